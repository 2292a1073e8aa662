include = "signoff/wfq_slice.limits.toml"
design = "designs/wfq_slice.json"

[files]
synth = "build/flow/wfq_slice/results/asap7/wfq_slice/base/1_2_yosys.v"
odb = "build/flow/wfq_slice/results/asap7/wfq_slice/eco/6_final.odb"
gds = "build/flow/wfq_slice/results/asap7/wfq_slice/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/wfq_slice/wfq_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/wfq_slice/wfq_slice.sdc"]

# partition port budgets, derived from the top's budgets and the slice's place under the north band
[[timing.port]]
name = "egress*"
modes = ["func"]
input_ns = [0.0, 0.825]
output_ns = [0.0, 0.825]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after floorplan and stitches the chains after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice's logic has no clock gate and no reset synchronizer, so nothing in it reads test_mode; the port keeps the interface that every level shares"
