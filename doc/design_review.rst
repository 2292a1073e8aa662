=========================
Zaniah-WFQ Design Review
=========================

The plan was reviewed against the requirements by working concrete cases through it: ordinary operation, limits
and mode changes, and the area, timing, power and pin budgets. Each finding below has the case that failed, its
severity, the fix now in the specification or the reason for none, and the testbench run or flow run that covers it.
Testbench runs are named as in the specification (Figures the testbench confirms).

Findings on the plan
====================

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 29 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - O1
     - With a two-entry crosspoint and a registered credit return, a credit spent in cycle 0 is back in cycle 3, so
       one input reaches one slice at 0.667 a cycle, below the 0.70 of a 400G port at 64-byte frames.
     - serious
     - The crosspoint depth covers the credit round trip: two entries with a one-cycle return, three with a
       registered one.
     - stream
   * - O2
     - A flow's second descriptor, enqueued after its coarse bin became due, goes straight to level 0 and leaves
       before the first, which still waits in the coarse bin.
     - serious
     - While a due bin drains, an enqueue with a tag in its range joins its tail (append rules 2 and 3).
     - draining, per-flow order check in every run
   * - O3
     - A tag formed in fine bin 63 as V enters the next level-1 bin lands at offset 63 of the new bin, or is read as
       far ahead.
     - serious
     - A tag behind V at the append stage is raised to V's fine bin.
     - draining
   * - O4
     - With level 0 empty, the dequeue and the migration engine both take the due coarse bin's head, so one
       descriptor leaves twice and the next is lost with its node.
     - serious
     - Only the engine moves a due bin. The dequeue takes only the due level-1 bin's head, through the same head
       pointer, with one removal a cycle.
     - workload, draining, check that every descriptor leaves once
   * - O5
     - With egress paused, the read of a popped free node's successor loses to writes in the same bank and returns
       a node that is already a bin's tail, merging two lists.
     - serious
     - Free nodes are kept in a bitmap per bank in flops, so no successor is read (this replaces the plan's
       prefetched free-list head).
     - fill
   * - O6
     - The scrub reads flow 12, an enqueue then writes its tag, and the scrub's later write of V erases it.
     - moderate
     - The scrub's write is dropped if the enqueue wrote the flow after the scrub's read, and both write the tag
       bits only. Release 1.4 removes the scrub, so the case no longer arises (S14).
     - onebank, on releases 1.0 to 1.3
   * - L1
     - With egress paused, 513 descriptors of 16,383 bytes at inverse weight 65,535 put a flow 5.5 x 10^11 ahead
       of V, past 2^39 of a 40-bit tag, so the 514th is served first.
     - serious
     - 48-bit tags, the last tag saturated at the end of the level-2 window, and G limited to three values
       derived from ``BINS`` (16 to 18 at 32).
     - backlog
   * - L2
     - Level 2 maps bin c + ``BINS`` onto the slot of bin c while c still drains, and two clamped descriptors of
       one flow migrate by their true offsets in reverse order.
     - serious
     - Level 2 holds ``BINS`` - 1 bins ahead, and the saturated tag itself is binned and written back.
     - backlog
   * - L3
     - Enqueues to flows 0 to 3 keep flow-state bank 0 busy, so a weight write to flow 100 never ends, the bus
       hangs, and idle flows are never scrubbed.
     - serious
     - A weight access takes the port after 16 cycles of waiting, holding the enqueue for one cycle. Releases 1.0
       to 1.3 visit idle flows with the scrub, which takes its port after 16 cycles kept out, from release 1.3 on
       only once V has moved 2^45 tag units since the start of its previous pass (S10). Release 1.4 removes the
       scrub, because the flow ages keep stale tags from being read as ahead of V, so idle flows need no visit
       (S14).
     - onebank, directed test of the scrub's bound on release 1.3, directed test of the flow ages (``age_bank``)
       on release 1.4
   * - L4
     - The core completes write W1 after ``hresetn``, and its acknowledge is taken as the next write's, which is
       then lost. A reset of the crossing's data registers could turn W1 into a write of zero to address zero.
     - serious
     - Core accesses are bounded, the crossing's address and data registers have no reset, a new request waits for
       the acknowledge to fall, and the minimum reset lengths are derived (2 ``clk``, 16 ``hclk`` cycles).
     - resets, both_resets
   * - L5
     - A pull made while the slice is empty is answered 110 cycles later when a descriptor arrives, and pulls
       during reset are either taken or lost.
     - serious
     - Every pull is answered exactly 4 cycles later, empty when nothing can be served, and pulls during reset and
       initialisation are answered empty.
     - workload (latency figure), resets
   * - B1
     - In a 25 um band about 550 wires cross its middle against about 640 usable M4 and M6 tracks, before any
       local routing.
     - serious
     - The band height is derived from the track count (at least 30.2 um at half the tracks). The flow sets it at
       45.9 um, 33% of the tracks, in a top of 687.3 x 358.0 um.
     - global-route overflow of the top at its first full pass (none in run R04)
   * - B2
     - At about 2.6 W/mm2, bumps 50 um apart give about 2.1% drop at the top against a 2% share.
     - serious
     - Bumps on a 40 um pitch per rail, and the 3% split as 0.75% in a slice and 2.25% at the top.
     - static IR-drop check at both levels
   * - B3
     - The top's 14,000-cell estimate is below its own crosspoint, skid, counter and AHB flops (about 9,000), which
       with their logic give 17,000 to 18,000 cells.
     - serious
     - The top's planned size is set from the first synthesis, with no padding or cutting of function.
     - first synthesis cell count
   * - B4
     - 192 eleven-bit counts, each with its own adder moving by up to three a cycle, cost about 7,700 cells and
       put the slice over 24,000.
     - moderate
     - Tails and counts are written like a register file from one shared +1 and -1 a level. The counts stay,
       because the requirements keep a count per bin.
     - first synthesis cell count, choice of ``BINS``

Findings on a second reading
============================

A second reading of the plan, with the fixes above, found five more cases. Each held for the plan and is fixed in
the specification. The first of them fell short again in the RTL, as the row after it gives.

.. list-table::
   :header-rows: 1
   :widths: 38 9 33 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A descriptor from level 2 migrates twice, level 2 to 1 and 1 to 0. At six bank accesses and two engine
       moves a descriptor, with one move a cycle, a slice is capped at 0.5 descriptors a cycle, below 0.75.
     - serious
     - While the due level-2 bin drains the engine moves only from it, and the dequeue serves the due level-1 bin
       straight from its list, so a level-2 descriptor moves once while its bin drains (four accesses a
       descriptor).
     - workload migrating figures, with 512 flows a slice, GRAN 16, 64-byte frames and inverse weight 65,535
   * - With the fix above, the RTL still spends four bank accesses on every migrating descriptor, and the engine's
       reads, made one at a time, lose bank conflicts to the dequeue. The workload run first measured 735 and 730
       per mille migrating, below 750.
     - serious
     - Served move: with level 0 empty, a pull returns the oldest move out of the due level-1 bin still waiting
       for its write, and the write is dropped, so such a descriptor costs two accesses. The run now measures 981
       and 973 per mille.
     - workload migrating figures
   * - Freed nodes go through the write queue of their bank, which drains only into cycles that no read uses. When
       the dequeue reads that bank every cycle the queue fills, and the only way out is to stall the dequeue.
     - serious
     - Free lists are 256-bit bitmaps per bank in flops, so a free needs no bank access.
     - fill
   * - V moves through level-1 bins while a level-2 bin is still partly drained. A later move targets a level-1
       bin behind V, which V would have to go back to serve.
     - serious
     - A move whose target is behind V goes to V's bin, and V never decreases.
     - draining, per-flow order check
   * - Moves from level 2 into empty bins each take a node from the migration reserve. With the store full of
       arrivals the reserve runs out, the engine waits for a node that only a dequeue of a moved descriptor would
       free, and the slice hangs.
     - serious
     - Every bin always owns its tail node, so a move needs no new node, and admission stops at
       1,024 - 3 x ``BINS`` descriptors (928 at 32).
     - fill
   * - A flow's descriptor is moved to V's fine bin 20 because its own bin 12 is behind V. The flow's next tag, in
       fine bin 15, reaches the append stage after V reached 20. Raised only when below the level-0 window, it goes
       into level-0 bin 15 and leaves first.
     - serious
     - Every tag behind V's fine bin is raised to it at the append stage.
     - draining, per-flow order check

Review of the revised specification
===================================

A review of the revised specification against the RTL found ten more cases. Findings 4 and 8 change only the
specification, so no testbench run applies to them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - An append and a V step in the same cycle: the tag is placed against the old V and committed while V
       steps, so it can overtake an older descriptor of its flow.
     - serious
     - V steps only in a cycle in which the append stage holds no tag, and new tags wait for the step.
     - draining
   * - 2
     - A bin-table head read in the cycle its row is written returns the old word, so a bin's old head is served
       again.
     - moderate
     - The new head is forwarded while its write is pending or in the same cycle.
     - draining, workload (every descriptor once)
   * - 3
     - The append stage is held by a full write queue in a cycle decided after ``ingress_ready`` was registered,
       so a committed transfer has nowhere to go.
     - moderate
     - The ingress port register has a one-entry skid buffer, and the append stage counts three queue entries as
       full when the engine writes to the same bank in that cycle.
     - fill
   * - 4
     - ``BINS`` of 32 or 128 does not match the node format, the reserved-tail count or the range of G written for
       64.
     - moderate
     - ``BINS`` is set to 32, and every figure that depends on it is derived from it. 32 and 64 fit the 6-bit
       offset field, and 128 is not supported because its offset needs 7 bits.
     - none, specification only
   * - 5
     - Uniform random traffic is limited by head-of-line blocking at the single skid buffer of each input, to
       0.85 to 0.89 a cycle at the lowest slice, so the steady figure cannot be met that way.
     - moderate
     - The steady figure is measured with a permutation of inputs to slices, and the claim that uniform traffic
       is not limited is removed.
     - stream, workload
   * - 6
     - The planned 48,000 cells a slice would need 79% utilization in 66 x 245 um.
     - moderate
     - The slice's height is set from the synthesised netlist, and ``BINS`` is set to 32 to bring the count
       toward the plan.
     - first synthesis record
   * - 7
     - An egress answer can carry a descriptor in the first cycles after ``rst_n`` falls, which the specification
       did not allow.
     - minor
     - Stated: an answer in the first two cycles after ``rst_n`` falls may carry a descriptor, which then counts
       as delivered.
     - resets
   * - 8
     - Every reserved tail is in bank 0, so appends to empty bins all write one bank.
     - minor
     - The reserved tails are spread over the banks (bank = bin bits 1:0).
     - none, specification only
   * - 9
     - The claim that a level-2 descriptor moves once and never twice is false, because level-1 bins that V has
       not reached when the level-2 bin empties are moved again. A level-1 step that waited for moves out of
       level 2 would stall V.
     - minor
     - The throughput text is corrected (about 1.02 to 1.13 moves a descriptor in the model), and the rule that a
       level-1 step does not wait for the due level-2 bin is stated.
     - workload
   * - 10
     - A core reset during a reply clears the reply registers while the fabric side may still sample them.
     - minor
     - The reply data and error registers have no reset.
     - resets

Review of the served move
=========================

The served move was given the same review. One fault was shown, by a directed simulation of the slice with two
stalls forced.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A tag waits in the append stage while a served move (or a level-0 dequeue) moves V's fine bin past it. The
       tag then goes to a level-0 bin behind V by rule 4 and leaves before an older descriptor of its flow that was
       still a waiting move.
     - serious
     - A rule-4 append goes to V's fine bin when that is later than the tag's own.
     - the directed test of the append stage (``make directed``), which fails without the fix
   * - 2
     - The specification said a move's target is clamped with V after the same cycle's dequeue; the RTL uses V at
       the start of the cycle. Nothing is stranded, because level 0 serves its lowest bin first.
     - minor
     - none in the RTL; the clamp is stated as built
     - draining, per-flow order check

Review of the timing changes
============================

Four changes took late decisions off wide register enables to meet placed timing: the bypass choice registered, the
pushes staged for a cycle, every V step announced by a register, and a one-hot copy of the engine's source bin. Each
was reviewed for what can meet on one entry or one cycle. No fault was shown. The cases worked through are listed
with the argument that closes each.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - No.
     - Case
     - Severity
     - Outcome
     - Covered by
   * - 1
     - A read picks a queue entry and takes its word a cycle later. The entry could be overwritten in between.
     - none
     - A bank that is read is not popped in that cycle, and every push goes to a slot beyond the valid entries, so
       the picked entry keeps its word for the next cycle.
     - every bench run, per-flow order check
   * - 2
     - A push counts its entry at once and writes the word a cycle later. A pop or a read of that slot in the next
       cycle would see the old word.
     - none
     - The staged word stands in for its slot in the pop, the bank write and both compares until it is written.
     - fill, backlog, one-bank runs
   * - 3
     - An announced step holds the loads and the engine's write, but the append stage may hold a tag that cannot
       fire, so the hold could last.
     - none
     - The tag fires once its bank queue pops and a node is free, and both come without the engine or a load, so the
       stage empties and the step is taken.
     - draining, backlog and migrating runs; figures unchanged (981 and 973 per mille)
   * - 4
     - The engine's one-hot source copy could differ from the source bin index.
     - none
     - Both are written only when a source is loaded, from the same value.
     - every bench run

Review of the level-1 serve
===========================

The level-1 serve of the specification was reviewed before its RTL by working cases through it cycle by cycle. Per-flow
order, the late-tag raise, saturation, V's monotony, the store bound of 928, resets, the 4-cycle answer, the bin-table
reads and the unchanged dequeue loop were found sound. The cycle that chooses the dequeue gains about four to six
gate levels, which is judged at placement. The faults shown, the points left open in the text and what the RTL
bench showed once the serve was built are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - A level-1 serve of bin 3 holding two descriptors moves V to bin 3 and leaves one. The engine then loads bin 3
       from the bin table before the serve's new head is written in its fourth cycle, moves the served descriptor a
       second time, loses the other one and frees one node twice.
     - serious
     - The engine's level-1 load waits until no dequeue read of level 1 is chosen or in flight (cycles 1 to 4 of
       the pull), so it reads the head that the serve wrote.
     - directed test of the stale head (``make directed``), which fails with the wait reduced to the same cycle;
       model test of the stale head
   * - S2
     - With few backlogged flows every level-2 step costs about 11 empty pulls for 32 descriptors (announcement and
       hold, engine head read, bank read, move queue, push, level-1 leftovers), and a migrating descriptor costs
       four bank accesses. The text reaches only 730 to 853 per mille on some traffic.
     - serious
     - A level-2 move still waiting for its write is served straight to the pull when levels 0 and 1 are empty
       (served level-2 move), so it costs two accesses and no push, occupancy update or head read. The step
       announcement at the last removal and the early level-2 head read were not built, because the bench
       measures 841 per mille or more without them and both add logic to the step and load paths.
     - bench run few_flow (841 and 842 per mille), workload migrating figures (981 and 973)
   * - S3
     - One flow with two-bin increments and 928 descriptors held spans 1,856 level-1 bins, past the window of 992,
       so its later tags saturate at the window's end and the figures describe a saturated flow.
     - moderate
     - The throughput section states the backlog at which each figure is measured and the backlog below which
       no tag saturates (496 descriptors a flow at two-bin increments).
     - bench run few_flow
   * - S4
     - Condition (a) held V whenever the append stage held a tag in level-2 bin K. Under steady enqueues V then stayed
       behind, later level-1 bins were served unsorted, and the migrating run moved only a third of its
       descriptors.
     - serious
     - The level-1 serve is made only while the due level-2 bin drains, when every tag of bin K goes to level 2 by
       rule 2, so condition (a) cannot arise and is removed. After the drain V steps by the announced level-1 step
       and the engine sorts each bin into level 0.
     - workload (every descriptor moved at least once), draining
   * - S5
     - The announced level-1 step was wanted in every cycle in which the due level-1 bin was empty, and held the
       append stage's loads while pulls were moving V by level-1 serves, which cut the enqueue rate.
     - moderate
     - The announced level-1 step is wanted only in a cycle without a level-1 serve.
     - bench run few_flow
   * - S6
     - With two flows in turn on one flow-state bank the enqueue reads and writes that bank in every cycle, and the
       scrub's forced accesses hold it in about 7% of cycles. The enqueue then takes 902 to 922 per mille, below
       the 916 to 979 that the dequeue reaches in those cases, so the store drains below the backlog that the run
       requires.
     - serious
     - A descriptor two behind one of its flow takes that descriptor's weight and skips the flow-state read, and
       the older descriptor's tag write is skipped. Two flows in turn then leave the scrub free ports, and the
       enqueue takes 916 to 983 per mille in those cases. Release 1.4 has no scrub, and the skipped accesses
       leave those ports to weight accesses.
     - bench runs few_flow (backlog checks) and onebank
   * - T1
     - The cycle that chooses the dequeue gains four to six gate levels, and the new V step, the served level-2 move
       and the append stage's per-cycle compares reach the late enables of the counts, the write queues and the
       stage.
     - moderate
     - Every new input of the choice is a flop. The append stage's compares are registered, and the bin tables'
       forward is registered in every cycle. At global placement the slice reads -35.6 ps and -2.86 ns on register
       paths, against -45.5 ps and -4.30 ns before the level-1 serve, and the dequeue loop +168.6 ps against
       +168.9 ps. The scan enable's tree reads up to -38.3 ps at that stage.
     - placement of the slice (``make place-slice``)
   * - A1
     - The cycle in which a level-1 serve writes the new head was not stated.
     - minor
     - Stated: cycle 4, as for level 0, with the forward for a read of that row in the same cycle.
     - draining, workload
   * - A2
     - Whether rule 5's flag "in V's level-1 bin" is registered or formed again was not stated.
     - minor
     - Stated: the stage registers the tag's level-1 index and its in-bin-K flag, and forms the flag again in
       every cycle from them and l_V. The compare is registered, and the stage waits one cycle after a V move that
       the drain's end leaves to rules 3 to 5.
     - directed test of the append stage
   * - A3
     - The text shared the due level-1 bin's head between the engine and the dequeue without saying which waits.
     - moderate
     - Stated: one reader at a time. The dequeue reads level 1 while the engine holds no level-1 source, load or
       move, and the engine's load waits for the dequeue's reads (S1).
     - directed test of the stale head
   * - A4
     - Whether an announced step holds pulls was not stated.
     - minor
     - Stated: the hold stops only the append stage's loads and the engine's write. Pulls are never held, and the
       announced level-1 step is not taken in a cycle with a level-1 serve.
     - draining
   * - A5
     - Whether condition (a) is judged before or after the stage's raise was not stated.
     - minor
     - Condition (a) is removed (S4).
     - none, specification only
   * - A6
     - The cycle in which the engine's source register is written was not stated.
     - minor
     - Stated: at the end of the load cycle, from the bin whose head is read, together with its one-hot copy.
     - every bench run

Review of the served level-2 move and the weight reuse
======================================================

The served level-2 move and the enqueue's weight reuse (S2 and S6) were added after the review above and were
reviewed afterwards, from the requirements and the specification, by working cases through them cycle by cycle
and by random runs of the slice's RTL (1 to 8 flows on one flow-state bank, four seeds of about 45,000 cycles,
18,000 to 27,000 served level-2 moves each). The served level-2 move was found sound: it never meets a level-1
serve or the announced level-1 step in one cycle, keeps order within a flow and V's monotony, answers in four
cycles and allocates nothing. The weight reuse keeps tags in order within a flow, but not the rule for weight
writes. Weight writes during random traffic and resets from a random state were not part of the runs.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Finding
     - Severity
     - Fix or reason for none
     - Covered by
   * - S7
     - Flows 1 and 2 of one flow-state bank alternate one descriptor a cycle, and WEIGHT[1] is written while a flow-1
       descriptor reads its word in c0. The next descriptor of flow 2 reads and lifts the block, and each later
       flow-1 descriptor takes the weight of the one two places ahead, so the old weight stays in use for as long
       as the two flows alternate.
     - serious
     - A granted weight write keeps both reuse paths away from the descriptors then in c0 to c2. Release 1.0
       contains the fault. Release 1.1 carries the fix as a functional ECO of the slice's layout, with the RTL
       change as a patch in ``eco/``.
     - directed test of the weight write on the patched RTL (``make directed-eco``), which fails with release
       1.0's reuse planted back (``make directed-eco-fault``); a listed miss on release 1.0's RTL
   * - S8
     - A descriptor taken at the port three cycles before ``cfg_valid`` of a weight write, and held ahead of the
       flow-state read by the store's back-pressure until the write is granted, reads the new weight. The interface
       specification promised the old weight to every descriptor taken before ``cfg_valid``.
     - minor
     - The interface specification now excepts a descriptor held ahead of the read at the grant. The requirements
       fix only the descriptors taken after the write, and a descriptor held at the grant has no tag yet.
     - directed test of the weight hold (``make directed``)
   * - A7
     - The interface specification gave the outcome of a pull against a waiting move only for a move out of the
       due level-1 bin, not for the served level-2 move, which also shows at the ports.
     - minor
     - Stated in the interface specification (Where requests meet).
     - bench runs few_flow and workload (every descriptor leaves once, in order within its flow)

Review of the weight-reuse fix
==============================

The fix for S7 (``eco/s7_weight_reuse.patch``) was reviewed before the slice's functional ECO, from the
requirements, the interface specification, the patch and the enqueue's RTL, by working cases through it cycle by
cycle: a weight write granted with the written flow in c0 (leaving or held), in c1, in c2, in c3 and with none in
flight, writes two and three cycles apart to one flow and to two flows, writes to either flow of an alternating
pair and to a third flow on the same bank or another, stalls around the grant, a grant with c0 empty, and a reset
in the grant cycle, in the next and in both. A bench of the enqueue alone then ran those cases as sweeps and at
random (about 9.7 million cycles and 2.6 million descriptors), checking each descriptor's weight against the
flow-state words it could have read, its tag against a model, order and loss, and every weight read. It found no
error on the patched RTL and 13,276 in the single-write sweep on release 1.0. A grant two cycles after the
previous one is the closest that the configuration handshake allows. The fix adds at most two flow-state reads a
write and changes no rule of the specification. At one write every two cycles an alternating pair loses every
reuse, which leaves 0.958 descriptors a cycle, the rate of three flows in turn without writes.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S9
     - The patch's comment said that the descriptors in c0 to c2 at a weight write's grant hold the old weight. A
       descriptor held in c0 by the store's back-pressure in the grant cycle reads later and takes the new weight,
       which the interface specification allows.
     - minor
     - The comment now names the descriptors that leave c0 in or before the grant cycle. The netlist is
       unchanged.
     - directed tests of the weight hold and the weight sweep on the patched RTL (``make directed-eco``)

Review of the scrub's force rule
================================

Steady traffic with three or more flows in turn on one flow-state bank lost about one enqueue in 24 to the scrub's
forced accesses (S10). The new rule (``eco/scrub/scrub_force.patch``) was reviewed before any layout work, from the
requirements, both specifications, the patch and the scrub's RTL, by working cases through it cycle by cycle and by a
bench of the scrub alone: three flows of one bank in turn with V at 2^20 every third cycle for 4.2 x 10^8 cycles, and
the scrub's bank requested in every cycle with V at its fastest at G = 18, 19 and 20 for 3 x 10^5 cycles (about four
wraps of V), with and without a forced weight read at each visit and once with a core reset in mid-pass, checking
every flow's staleness in every cycle. The first passes after reset, a flow visited first in one pass and last in the
next, the modulo-256 compare across the wrap of V, the kept-out count that stops at 16, the enable, the dropped write
after an enqueue write, a core reset in mid-pass and GRAN writes were found sound, and G = 20 was shown to need the
bound. A tag that the enqueue has read and that a stall holds in c1 to c3 while V moves is not in the bound's budget;
at G = 18 the margin is 6.15 x 10^13, about 14,300 cycles of V at its fastest, and the length of such stalls was not
checked.

Finding S14 came after release 1.3 was signed off. Release 1.4 gives every flow an age (Zaniah-WFQ Specification,
Flow ages) and removes the scrub, because with the ages a stale tag raised to V never changes a finish tag. That
removal closes S10, S11 and S14 in release 1.4 and makes S12 and S13, which concern the scrub's pass bound, moot.
Weight accesses then meet only the enqueue at the flow-state ports.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S10
     - Flows 0, 9 and 18 in turn on flow-state bank 0 of every slice, 64-byte frames at inverse weight 1 and GRAN 16.
       The enqueue reads and writes the bank in nearly every cycle, so a scrub visit to it is kept out for 16 cycles
       and then takes the read port, and the write port when the tag is behind V, by force. Each forced access holds
       the enqueue, the lowest slice takes 958 per mille, and ``ingress_ready`` is low in about 99 cycles of 2,400 a
       port. Eight flows of one bank in turn and flows 0 to 511 in order lose the same.
     - serious
     - A visit takes a port by force only once bits 47:40 of V have moved by 32 (2^45 tag units) since the start of
       the previous pass. Releases 1.0 to 1.2 contain the fault. Release 1.3 carries the fix as a patch in ``eco/``.
       Release 1.4 removes the scrub, so no flow-state access but a forced weight access holds the enqueue (S14).
     - bench run onebank on release 1.3's and release 1.4's RTL (a listed miss on release 1.1's), directed test
       of the scrub's bound on release 1.3, directed test of the flow ages (``age_bank``) on release 1.4
   * - S11
     - Flows 0, 1 and 2 of bank 0 in turn at one descriptor a cycle, inverse weight 16,384 at G = 18 (increments of
       2^20, every tag in level 0). No pass ends, V reaches 2^45 in cycle 100,663,302, and the scrub then forces
       about two passes of the bank, 506 forced accesses in 7,135 cycles, every 100,663,296 cycles. The first text
       of the rule said that such traffic never forces.
     - moderate
     - None in release 1.3's RTL, whose specification gave the cost as at most about 4 x 10^-5 of the enqueue
       cycles. That estimate was wrong (S14). Release 1.4 removes the scrub and with it the forced accesses.
     - directed test of the flow ages (``age_bank``, S14) on release 1.4
   * - S12
     - A weight read of a flow in the next visit's bank, issued in the last cycle of the previous visit, reaches its
       16 kept-out cycles together with the scrub and takes the port first. A visit takes 20 cycles and
       a pass 10,240, not 19 and 9,728, and the worst staleness at G = 19 is 1.230 x 10^14, above the bound as first
       written though below 2^47.
     - minor
     - The bound counts the weight access: 2^45 + 5,123 x 2^(G+15), which keeps G <= 19. The weight request keeps
       its 20-cycle bound, so the RTL stays. The crossing brings a forced weight access to a slice at most once in
       35 cycles, so at most every other visit takes 20 cycles and a pass ends within 9,984. Moot in release 1.4,
       which has no scrub. A weight access there still ends within 20 cycles.
     - directed test of the scrub's bound on release 1.3, whose weight phase forces weight reads and writes at the
       crossing's fastest rate in the cycles of the scrub's forced accesses (20-cycle visits, 9,984-cycle passes,
       worst tag 7.77 x 10^13 behind V against 7.92 x 10^13), and its fault 7. On release 1.4 the weight bound
       is covered by onebank.
   * - S13
     - The scrub reads V from the enqueue's register, and the flag adds a second one, so the first forced access
       comes two cycles after V crosses the threshold, not one.
     - minor
     - Range of G counts two cycles. The budget holds. Moot in release 1.4, which has no scrub. Its flow ages read
       V from the same register and show a crossing one cycle after that register crosses, a lag that the
       specification counts (Flow ages).
     - none on release 1.3: the directed test of the scrub's bound drives the scrub's V input without the
       enqueue's register. On release 1.4 the directed test of the flow ages drives V through that register.
   * - S14
     - Flows 0, 9 and 18 of flow-state bank 0 in turn, every tag in level 0, once V has moved 2^45 since the start
       of the scrub's previous pass. The bank's pass stops at its next visit there, the scrub forces about two
       passes of the bank, and the enqueue loses cycles (``ingress_ready`` low in 9,643 of 285,396 offered cycles in
       ``make age-bank-scrub``). Earlier traffic can
       have made most of that advance, so an episode can begin soon after the three flows start. S11 counted only
       their own advance of V and gave episodes at least 1.26 x 10^7 cycles apart, about 4 x 10^-5 of the cycles.
     - serious
     - Every flow has a two-bit age in flops (1,024 a slice), cleared by its tag write and advanced each time V
       enters a new multiple of 2^45, and the enqueue's read takes V in place of a last tag of age two. The scrub
       is removed, so no enqueue cycle is lost to stale tags. Release 1.3 contains the fault, and release 1.4
       carries the fix as a patch in ``eco/``. A read tag that a stall holds in c1 to c3 while V moves
       by 2^46 - 2^(G+15) or more can still be misread, and no cycle bound is given for such a stall. At G = 18 it
       needs about 16,000 cycles of V at its fastest.
     - directed test of the flow ages (``age_bank``), which offers flows 0, 9 and 18 and idle flows of bank 0
       in every cycle while V crosses 16 or more multiples of 2^45 and wraps at least twice, and checks every
       tag and that no cycle is lost
