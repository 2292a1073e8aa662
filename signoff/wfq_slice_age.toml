include = ["signoff/wfq_slice.limits.toml", "signoff/wfq_slice_age_frozen.toml"]
design = "designs/wfq_slice_age.json"

[files]
synth = "build/flow/wfq_slice_age/results/asap7/wfq_slice/base/1_2_yosys.v"
odb = "build/flow/wfq_slice/results/asap7/wfq_slice/age/6_final.odb"
gds = "build/flow/wfq_slice/results/asap7/wfq_slice/age/6_final.gds"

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

# The ages show at the ports only once V has moved 2^47 beyond an idle flow's last tag, which takes more cycles than
# the bench's runs allow. This slice-level run moves V ten multiples of 2^45 and back through every flow.
[[extra_bench]]
top = "age_wrap_tb"
files = ["tests/directed/age_wrap_tb.sv"]
plusargs = ["+segments=1"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after floorplan and stitches the chains after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice's logic has no clock gate and no reset synchronizer, so nothing in it reads test_mode; the port keeps the interface that every level shares"

# Functional ECO on release 1.3's finished slice, for the flow ages. The [frozen] table, with every removed cell named,
# is written by flow/wfq_slice/age_frozen.py from the patch's report and the stage's list of moved old cells (make
# age-frozen) and committed.
[[rebuilt]]
committed = "signoff/wfq_slice_age_frozen.toml"
built = "build/flow/wfq_slice/age/frozen.toml"

