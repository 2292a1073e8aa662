include = "signoff/wfq_slice.limits.toml"
design = "designs/wfq_slice_scrub.json"

[files]
synth = "build/flow/wfq_slice_scrub/results/asap7/wfq_slice/base/1_2_yosys.v"
odb = "build/flow/wfq_slice/results/asap7/wfq_slice/scrub/6_final.odb"
gds = "build/flow/wfq_slice/results/asap7/wfq_slice/scrub/6_final.gds"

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

# Functional ECO on release 1.1's finished slice (after its Vt step), for the scrub's force rule. Each of the 17 new
# flops joins the clock leaf and scan-enable leaf of the register that eco/scrub/twins names for it, and the 23 gates
# that the patch leaves dead are removed; every other start cell stays where it is.
[frozen]
start = "build/flow/wfq_slice/results/asap7/wfq_slice/patch/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_enqueue/u_scrub/pass_time*", "u_enqueue/u_scrub/previous_pass_time*", "u_enqueue/u_scrub/time_moved*",
  "u_enqueue/u_scrub/_767_", "u_enqueue/u_scrub/_768_", "u_enqueue/u_scrub/_769_", "u_enqueue/u_scrub/_770_",
  "u_enqueue/u_scrub/_771_", "u_enqueue/u_scrub/_772_", "u_enqueue/u_scrub/_773_", "u_enqueue/u_scrub/_774_",
  "u_enqueue/u_scrub/_775_", "u_enqueue/u_scrub/_776_", "u_enqueue/u_scrub/_777_", "u_enqueue/u_scrub/_778_",
  "u_enqueue/u_scrub/_933_", "u_enqueue/u_scrub/_934_", "u_enqueue/u_scrub/_935_", "u_enqueue/u_scrub/_936_",
  "u_enqueue/u_scrub/_937_", "u_enqueue/u_scrub/_938_", "u_enqueue/u_scrub/_939_", "u_enqueue/u_scrub/_940_",
  "u_enqueue/u_scrub/_941_", "u_enqueue/u_scrub/_942_", "u_enqueue/u_scrub/_943_"]
reason = "pass_time, previous_pass_time and time_moved are the mend's 17 new flops, scan flops on the clock leaf and scan-enable leaf of the register that eco/scrub/twins names for each; the 23 gates listed are the scrub's old force and count logic, which drive nothing once the patch's logic drives their loads (flow/wfq_slice/eco_patch.py sweeps them)"

# The bounds follow from the patch (eco_patch.py's report: 99 cells added, 23 removed, and the reset buffer of
# flow/wfq_slice/scrub_edits.tcl) and from the stage's steps, not from a run's outcome.

# no start cell moves
[[goal]]
figure = "cells_moved"
max = 0

# the patch's 82 gates, its 17 new flops and the new cells' reset buffer
[[goal]]
figure = "cells_added"
max = 100

# the 23 gates that the patch leaves dead
[[goal]]
figure = "cells_removed"
max = 23

# the Vt step after the route swaps at most 200 cells (ECO_VT_MAX_SWAPS), each to the cell of the same name and
# footprint in a faster Vt
[[goal]]
figure = "cells_resized"
max = 200

# The route releases the nets that the patch touches (155 with the new cells' nets) and, for each router stop on a
# pin without access point (at most three), the nets of that pin's cell (at most 5); the repair then releases the
# nets of the route's markers and of every cell within 1 um of one, and within 5 um if markers remain. Release 1.1's
# patch released 806 nets for 40 markers. The bound allows 1,000 nets, about 1.7% of the slice's nets.
[[goal]]
figure = "nets_rerouted"
max = 1000
