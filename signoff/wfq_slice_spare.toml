include = "signoff/wfq_slice.limits.toml"
design = "designs/wfq_slice_eco.json"

[files]
synth = "build/flow/wfq_slice_patch/results/asap7/wfq_slice/base/1_2_yosys.v"
odb = "build/flow/wfq_slice/results/asap7/wfq_slice/spare/6_final.odb"
gds = "build/flow/wfq_slice/results/asap7/wfq_slice/spare/6_final.gds"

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

# Spare ECO on release 1.1's finished slice. The spare cells are placed into fill with every start cell locked and
# their tie nets are routed with every other wire held.
[frozen]
start = "build/flow/wfq_slice/results/asap7/wfq_slice/patch/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["eco_spare_*"]
reason = "eco_spare_* are the spare groups (doc/plan.rst, ECOs) and their tie nets: new cells with inputs held low by their own group's tie cells and outputs open, placed into fill, whose fill cells are taken out under them"

# no start cell moves, is removed or changes size
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# 38 groups of 20 cells (flow/wfq_slice/spares.txt)
[[goal]]
figure = "cells_added"
min = 760
max = 760

# The stage routes the 76 tie nets (two a group), the old nets whose wires cross a spare's own metal where no clear
# place lies near the group (run R33: 1), and the held nets that the router's markers name after each round, which
# lose their wires and are routed again with the tie nets in the next round (R33: 4 after the first round; the
# second ended with none). The repair then routes again the nets of every marker that names a spare in the merged
# layout, checked with every net as it is (R33: 55 nets, 32 of them old ones). The union of these lists is 113 nets.
# The repair's detailed route, in its incremental mode, also lays a few neighbouring nets afresh that it was not
# given (R33: 4), so the bound is 117. Every other net keeps its wires exactly.
[[goal]]
figure = "nets_rerouted"
max = 117
