include = "signoff/wfq_slice.limits.toml"
design = "designs/wfq_slice_eco.json"

[files]
synth = "build/flow/wfq_slice_patch/results/asap7/wfq_slice/base/1_2_yosys.v"
odb = "build/flow/wfq_slice/results/asap7/wfq_slice/patch/6_final.odb"
gds = "build/flow/wfq_slice/results/asap7/wfq_slice/patch/6_final.gds"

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
reason = "the slice has no reset synchronizer to bypass, and its clock gates open on scan_en; the port keeps the interface that every level shares"

# Functional ECO on release 1.0's finished slice. The patch's new flop joins a clock leaf, the gates that it leaves
# dead are removed, and the fill cells under the new cells are taken out.
[frozen]
start = "build/flow/wfq_slice/results/asap7/wfq_slice/eco/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_enqueue/chain2_blocked$_SDFFE_PN0P_", "FILLER_*"]
reason = "chain2_blocked is the patch's new flop, on the clock leaf of chain_blocked; the removed gates drive nothing once the patch's logic drives their loads; fill cells under the new cells make room for them"

# no start cell moves
[[goal]]
figure = "cells_moved"
max = 0
