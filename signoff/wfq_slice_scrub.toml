include = "signoff/wfq_slice.limits.toml"
design = "designs/wfq_slice_scrub.json"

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
reason = "the slice's logic has no clock gate and no reset synchronizer, so nothing in it reads test_mode; the port keeps the interface that every level shares"

# Functional ECO on release 1.0's finished slice (after its Vt step). The patch's new flop joins its twin's clock
# leaf, and the five gates that the patch leaves dead are removed; every other start cell stays where it is.
[frozen]
start = "build/flow/wfq_slice/results/asap7/wfq_slice/eco/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_enqueue/chain2_blocked$_SDFFE_PN0P_", "u_enqueue._06125_", "u_enqueue._06128_", "u_enqueue._11722_",
  "u_enqueue._11723_", "u_enqueue._11724_"]
reason = "chain2_blocked is the patch's new flop, a scan flop on the clock leaf and scan-enable leaf of chain_blocked; _06125_, _06128_, _11722_, _11723_ and _11724_ are the gates of chain_blocked's old fan-out logic that drive nothing once the patch's logic drives their loads (flow/wfq_slice/eco_patch.py sweeps them)"

# The bounds follow from the patch (eco_patch.py's report) and from the stage's steps, not from a run's outcome,
# except nets_rerouted, whose bound was set after run R31 (figure 682) from the steps' own sizes given below.

# no start cell moves
[[goal]]
figure = "cells_moved"
max = 0

# the patch's 12 gates and its new flop
[[goal]]
figure = "cells_added"
max = 13

# the five gates that the patch leaves dead
[[goal]]
figure = "cells_removed"
max = 5

# the Vt step after the route swaps at most 200 cells (ECO_VT_MAX_SWAPS), each to the cell of the same name and
# footprint in a faster Vt
[[goal]]
figure = "cells_resized"
max = 200

# The route releases the 36 nets that the patch touches and, for each router stop on a pin without access point
# (at most three), the nets of that pin's cell (at most 5); the repair then releases the nets of the route's markers
# and of every cell within 1 um of one (R31: 40 markers, 806 nets), and within 5 um if markers remain. The bound
# allows 1,000 nets, about 1.7% of the slice's 57,872 nets.
[[goal]]
figure = "nets_rerouted"
max = 1000
