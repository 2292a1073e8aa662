==========================
Zaniah-WFQ Specification
==========================

Zaniah-WFQ is the egress weighted-fair-queuing scheduler of a 32-port switch. One block serves eight egress ports
at 850 MHz on ASAP7. It is built from a hardened partition, ``wfq_slice``, placed eight times (one slice per egress
port), and a top level, ``wfq_top``, which holds the ingress crossbar, the AHB-Lite slave with its clock crossing,
the weight configuration path and the per-slice counters.

A slice schedules by approximate fair queuing on calendar levels. Each descriptor gets a finish tag, is kept in one
of three levels of ``BINS`` bins, and leaves through the egress pull port in tag order, up to the approximations
bounded in `Approximations and their bounds`_. Every port, register and ordering rule seen from outside is given in
the Zaniah-WFQ Interface specification.

Parameters
==========

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Name
     - Value
     - Note
   * - ``BINS``
     - 32
     - bins per level, parameter of ``wfq_slice``, never overridden at instantiation
   * - ``L``
     - 4 cycles
     - egress answer latency
   * - nodes
     - 1,024
     - four banks of 256, bank = node bits 9:8
   * - reserved tail nodes
     - 3 x ``BINS`` = 96
     - one per bin, always owned
   * - admission limit
     - 1,024 - 96 = 928
     - descriptors held by a slice, its pipeline included
   * - ``G``
     - 16 to 18, reset 16
     - fine-bin width 2^G tag units, register GRAN of each slice
   * - flows
     - 512 a slice
     - default inverse weight 1

``BINS`` was set to 32 after the first synthesis (`Size`_). Throughput does not depend on it. The RTL derives every
figure that does from the parameter, so ``BINS`` = 64 is also supported, with G from 13 to 15, 192 reserved tails
and an admission limit of 832. At 128 the parameters give G from 10 to 12, but the 7-bit offset does not fit the
6-bit offset field of the node word, so the node format does not support 128. The figures below are for ``BINS`` =
32 unless stated.

Descriptor and tag formats
==========================

A descriptor is 48 bits and leaves the block unchanged. Its fields (egress port, flow, length, buffer handle) are
given in the Zaniah-WFQ Interface specification (Descriptor).

The flow-state word holds the last tag of the flow in bits 47:0 and its 16-bit inverse weight in bits 63:48. A
descriptor node holds the descriptor in bits 47:0, the next node in bits 57:48 and its bin offset at the level below
in bits 63:58. At ``BINS`` = 32 the offset takes bits 62:58 and bit 63 is 0.

Tags and virtual time (V) are 48-bit unsigned numbers that wrap. Every comparison between two of them is made on
their 48-bit difference read as a signed number. A tag unit is the unit of length x inverse weight.

Tags, levels and bins
=====================

Finish tag
----------

The enqueue pipeline forms F = max(V, last tag) + length x inverse weight. The increment is at most
16,383 x 65,535 = 1,073,659,905, just below 2^30. The multiply is exact.

Windows
-------

A fine (level-0) bin is 2^G tag units wide, a level-1 bin is ``BINS`` fine bins (2^(G+5)), and a level-2 bin is
``BINS`` level-1 bins (2^(G+10)). V is the start of a fine bin. Its fields are the fine offset f_V = V[G+4:G], the
level-1 offset l_V = V[G+9:G+5] and the level-2 index K = V >> (G+10). They are kept in registers beside V.

G is held as a registered one-hot select of its three legal values. A GRAN write, accepted only while the slice is
empty, leaves V as it is, and V's fields for the new width are taken from it by truncation one cycle after the
write. No descriptor can reach the append stage in that cycle, so the delay is not seen.

The windows are aligned. Level 0 holds the fine bins of V's level-1 bin. Level 1 holds the level-1 bins of the
level-2 bin K. Level 2 holds the level-2 bins K+1 to K+31, each in slot (index mod 32). Slot K of level 2 holds the
due level-2 bin itself, which has entries only while it drains after V entered it. The level-2 window W is therefore
31 level-2 bins, 31 x 2^(G+10) tag units.

Clamps
------

Two clamps keep every tag inside the windows.

Saturation (tag stage). The window ends at Wend = ((K + 32) << (G+10)) - 1. A tag with F - V > Wend - V is set to
Wend. The saturated value is binned and is also written back as the flow's last tag, so every stored tag stays less
than W + 2^(G+10) = 2^(G+15) ahead of V and a backlogged flow never wraps past V.

Late-tag raise (append stage). V can move while a tag is in the pipeline. Every tag T with T - V < 0 at the append
stage is raised to V, that is to V's fine bin, whichever level V's fine bin is served from. Raising only the tags
below the level-0 window would reorder a flow whose earlier descriptor waits in a draining coarse bin.

Range of G
----------

G has two bounds at ``BINS`` = 32.

* One maximum increment must fit in the window, so that a flow that starts at V is never saturated by one
  descriptor: 1,073,659,905 <= 31 x 2^(G+10). G = 15 gives 1,040,187,392, below the largest increment, and G = 16
  gives 2,080,374,784, so G >= 16.
* The flow ages must tell a stale last tag from one that may still be ahead of V (`Flow ages`_). A stored tag lies
  less than 2^(G+15) ahead of V (`Clamps`_). V takes at most one level-2 step in two cycles, and a step stays inside
  the window, so V advances by less than 2^(G+15) in any two cycles. The ages need 2^(G+15) <= 2^45, that is
  G <= 30.

The legal range is G_min to G_min + 2, with G_min = 31 - 3 x log2(``BINS``): 16 to 18 at ``BINS`` = 32 and 13 to 15
at 64. The lower end is the first bound. The second lies far above the range, so the upper end is a choice rather
than a limit. GRAN is decoded into a one-hot select of three widths, and a larger G would widen every bin and the
bounds of `Approximations and their bounds`_ with them. A GRAN write stores values below 16 as 16 and values above
18 as 18.

Append rules
------------

At most one enqueue reaches the append stage a cycle. Its tag T, after the late-tag raise, is placed by the first
rule that matches, with the state of that cycle. A due bin is draining while its count is not zero or a move out of
it is still in flight.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Rule
     - Condition
     - Target and stored offset
   * - 1
     - T - V < 0
     - T := V, then the rules below
   * - 2
     - T >> (G+10) = K and the due level-2 bin is draining
     - level-2 slot K, offset T[G+9:G+5]
   * - 3
     - T >> (G+5) = V >> (G+5) and the due level-1 bin is draining
     - level-1 bin l_V, offset T[G+4:G]
   * - 4
     - T >> (G+5) = V >> (G+5)
     - level-0 bin T[G+4:G]
   * - 5
     - T >> (G+10) = K
     - level-1 bin T[G+9:G+5], offset T[G+4:G]
   * - 6
     - otherwise
     - level-2 slot (T >> (G+10)) mod 32, offset T[G+9:G+5]

Rules 2 and 3 keep the descriptors of one flow in arrival order: while a due bin still holds older descriptors, a
newer one with a tag in its range joins its tail instead of overtaking it in the level below.

The append stage evaluates the rules with V and the draining state of its own cycle. When a tag enters the stage,
its fine, level-1 and slot indices and a flag for level-2 bin K are registered against V of that cycle. A level-1
serve or a served level-2 move (`Dequeue`_) can move V to a later level-1 bin while the stage holds the tag, so the
flag "in V's level-1 bin" of rules 3 and 4 is not fixed at entry. It is formed again in every cycle from the
registered flag for bin K and the registered level-1 index, as (in bin K) and (index <= l_V), together with the flag
(in bin K) and (index < l_V) for a tag that V has passed. Such a tag is raised to V there and then, which is the
late-tag raise applied to the newer V: it goes to level-0 bin f_V by rule 4, or to the due level-1 bin with offset
f_V by rule 3. Both compares are registered to keep them off the stage's fire decision, so they lag V by one cycle.
V moves this way only while the due level-2 bin drains, when rule 2 uses neither flag, so the stage fires in the cycle
after such a move only if the due level-2 bin still drains. A level-2 step never meets a tag in the stage (`Virtual
time`_), so the flag for bin K stays valid.

Slice
=====

The slice's data flows from the north edge (ingress) to the south edge (egress). Its units are the enqueue
pipeline with the flow ages, the bin manager, the descriptor store with its bank arbiter, the migration
engine, the dequeue and the egress port.

Enqueue pipeline
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - c0
     - ingress port register, flow-state read (bank = flow bits 8:7, row = flow bits 6:0) and the flow's age
   * - c1
     - flow-state data, V in place of a last tag of age two, last-tag bypass, multiply stage 1
   * - c2
     - multiply stage 2, increment (30 bits)
   * - c3
     - F = max(V, last) + increment, saturation, write-back of the tag bits under the write mask
   * - c4
     - append stage: late-tag raise, append rules, one descriptor-store write

A later enqueue to the same flow takes the newest tag from a bypass while the older descriptor is still in c3 or c4
or its write is pending, so the recurrence max(V, F) + increment closes in one cycle. The multiply is written as
partial products summed over two stages, because the approved list has no adder cells.

A descriptor one or two places behind one of the same flow skips the flow-state read and takes the older
descriptor's weight along with the bypassed tag. A tag write is skipped when one of the next two descriptors is of
the same flow and writes a newer tag. Two flows in turn on one flow-state bank therefore leave both of its ports
free for weight accesses.

A weight write keeps both kinds of reuse away from the descriptors in c0 to c2 in the cycle of its grant, because
they carry the old weight. The next descriptor to leave c0 reads its word, and the one after it may take a weight
only from the descriptor one place ahead. Every descriptor that leaves c0 after the grant cycle therefore uses the
new weight. At most four descriptors of the flow keep the old one, those in c0 to c3 in the grant cycle, since a
read in the write's cycle returns the old word.

``ingress_ready`` is a flop. It is high when the slice is out of reset and initialised, the port's one-entry skid
buffer is empty, and the descriptors held plus those in the pipeline plus 2 are at most the admission limit. The
skid entry takes a transfer committed while the pipeline stalls, and the 2 covers the transfers already committed
when the flop falls.

Flow ages
---------

While a flow is idle its last tag can fall any distance behind V, and the signed comparison at c3 reads a tag more
than 2^47 behind V as ahead of it. Every flow therefore has a two-bit age in flops (``age_high`` and ``age_low`` in
``wfq_enqueue``), 1,024 flops a slice, with two more for the crossing and the age flag of c1. The age counts the
times that V has entered a new multiple of 2^45 since the cycle of the flow's last tag write at c3, and stops at two.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Age (high, low)
   * - reset, or a tag write to the flow at c3
     - 00
   * - V enters a new multiple of 2^45
     - 00 to 01, 01 to 11, 11 stays
   * - weight write
     - unchanged

A tag write in the cycle of a crossing leaves the age at 00. The ages follow the enqueue's registered copy of V, the
same copy that c3 uses. V advances by less than 2^(G+15) in any two cycles (`Range of G`_), so it enters a new
multiple exactly when bit 45 of the copy changes, and a register of that bit gives the crossing. An age therefore
changes one cycle after the copy crosses.

The age of the port's flow is registered at c0 with the flow-state read. In c1 a word read with age 11 gives V in
place of its last tag, and a tag from the bypass is never replaced. The ages use no flow-state port, so they cost no
enqueue cycle.

A tag T written in cycle w, with V_w the copy of V in that cycle, lies from V_w to less than 2^(G+15) beyond it
(`Clamps`_). Once V has entered two new multiples of 2^45 it is more than 2^45 beyond V_w, and so beyond T, because
2^(G+15) <= 2^45 (`Range of G`_). V only grows, so V at c3 is at least the value taken in c1, and c3 forms the tag
from V, as max(V, T) would for such a T.

An age read in cycle r shows the crossings up to cycle r - 1. After a read of age 00 or 01, V in cycle r - 1 has
entered at most one new multiple since cycle w, so it lies less than 2 x 2^45 beyond the multiple at or below V_w,
and less than 2^46 beyond T. Without a stall c3 comes in cycle r + 3, four steps of V after cycle r - 1, in which V
moves by less than 2 x 2^(G+15). V at c3 then lies less than 2^46 + 2^(G+16) <= 2^47 beyond T, or T still lies
less than 2^(G+15) ahead of it, and the signed comparison reads T right in both cases. A stall that holds the read
tag in c1 to c3 adds V's advance during the stall, and T is read right while V moves by less than 2^46 - 2^(G+15)
from the read to c3. No cycle bound is given for such a stall (design review S14).

Idle flows are not visited. A stale last tag stays in its flow-state word until the flow's next enqueue, which
takes V in its place at age two and compares it with V at c3 otherwise. A scan that raised stale tags to V
beforehand would change no finish tag, so the flow state is not scanned.

Bin manager
-----------

Each level has ``BINS`` bins. A bin is a list through the descriptor store from its head to its tail. Every bin owns
one reserved tail node at all times, also while empty, and the tail holds no descriptor. At reset bin b of level l
owns the node in bank b[1:0], row l x ``BINS``/4 + b/4, with head = tail, so the 96 reserved tails take rows 0 to 23
of every bank.

* Heads are kept in the level's bin-table macro (bits 9:0 of the word), which uses 32 of its 64 rows. They change
  only when a reader removes a node, never on an append. A head read of the row written in the same cycle takes
  the new head from a forward, because the macro returns the old word.
* Tails (10 bits), counts (10 bits, 0 to 928), the occupancy bitmap and a one-descriptor flag are flops, 22 bits a
  bin, 2,112 flops over 96 bins. They are written like a register file. A level takes at most one append and one
  removal a cycle, so one +1 and one -1 are formed and steered to their bins.
* An append writes {descriptor, next = N, offset} into the bin's tail node and makes N, a newly allocated node, the
  tail.

Enqueue appends and engine moves never target one level in the same cycle. While the due level-2 bin drains, the
enqueue appends only to level 2 and the engine writes level 1. While only the due level-1 bin drains, the enqueue
appends only to levels 1 and 2 and the engine writes level 0. Otherwise the engine is idle. Removals from level 0
are made only by the dequeue, and removals from level 2 only from its due bin. Every removal from level 1 is made
from its earliest non-empty bin, by the engine or by the dequeue, one a cycle. Level-1 bins below V's level-1 bin
hold nothing, so the due level-1 bin is the earliest non-empty one whenever it holds a descriptor, and every
level-1 head read (engine load, step and dequeue) addresses the bin table with the lowest set bit of the level-1
bitmap.

The level-1 bin table has one reader at a time. The dequeue reads it only while the engine holds no level-1 source,
load or move. The engine loads a level-1 head only in a cycle in which no level-1 serve is chosen and none is in
flight, that is after the fourth cycle of the last serve, in which the serve writes the bin's new head. A serve
that leaves a bin with descriptors just as V reaches it would otherwise let the engine read the served node again
from the table, move it a second time, lose its successor and free its node twice.

Descriptor store
----------------

The store holds 1,024 nodes of 64 bits in four single-port banks of 256 (``fakeram_256x64``). Each bank has a
256-bit free bitmap in flops. Allocation takes the first free bit of the chosen bank and a free sets the bit, so
free-list traffic never uses a bank access. The bank of a new node is chosen round robin among banks with a free
node, preferring banks whose write queue is not full. A dequeued node is freed in the bitmap.

With 96 tail nodes reserved and at most 928 descriptors held, pipeline included, an allocation always finds a node.
A move needs no new node, so no separate reserve is kept for the migration engine.

Bank arbiter
------------

Each bank takes one access a cycle: the dequeue read first, then the migration read, then the oldest queued write.
Writes from the append stage and the migration engine enter a four-entry FIFO per bank. A read of a node that has a
queued write takes the data of the newest matching entry. A full queue stalls its source (the append stage or the
engine), never the dequeue. The engine's write enters first, so in a cycle in which the engine writes to the same
bank the append stage counts three entries as full.

Both pushes are decided late in their cycle, since the engine's waits on the step rules and the dequeue's served
move. A push therefore only counts its entry and records its slot, and the word, registered once for each source in
the store, is written into the slot in the next cycle. Until then the registered word stands in for the slot, for the
bank write and for the compare. A read compares its node with the entries of every bank at once and registers the
choice of entry, and the entry's word is taken in the next cycle beside the bank's read data. A valid entry is never
written in the cycle after its compare, because a bank that is read is not popped and every push goes to a slot beyond
the valid entries.

Migration engine
----------------

When V enters a coarse bin, that bin is due. The engine moves one descriptor a cycle at most. A move reads the head
node H of a due bin, writes {descriptor of H, next = H, offset'} into the target bin's tail node and makes H the
target's new tail. It allocates and frees nothing. The source head becomes H.next, the source count falls by one and
the target count rises by one.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Source
     - Target
     - Stored offset
   * - due level-2 bin
     - level-1 bin max(offset of H, l_V)
     - 0 (the level-0 offset is lost)
   * - due level-1 bin
     - level-0 bin max(offset of H, f_V)
     - not used

While the due level-2 bin drains, the engine moves only from it. Otherwise it moves from the due level-1 bin. The
engine loads a source by reading its head from the bin table, and its source registers (bin, level and the bin's
one-hot copy) are written at the end of that cycle. A move that still waits for its write can be taken by the
dequeue instead (served move, `Dequeue`_). A target behind V is replaced by V's bin, so V never decreases. The
target is clamped in the cycle of the move's write with V as it stands at the start of that cycle, which includes
every earlier V step. A descriptor read while V steps past its bin (A at offset 10 moves to level-1 bin 10, V steps
to 10 while B at offset 2 is read) therefore still lands in V's bin. A level-0 dequeue in the same cycle can leave
the target one fine bin behind V, and that bin is served first, because level 0 serves its lowest bin.

The append stage holds a tag for a cycle or more. A level-0 dequeue or a served move can move V's fine bin past it
meanwhile, so a rule-4 append goes to V's fine bin when that is later than the tag's own.

Dequeue
-------

A pull at the pin in cycle 0 is registered at the south edge and selects, in cycle 1:

#. the earliest non-empty level-0 bin (lowest set bit of the level-0 bitmap, the aligned windows need no rotation);
#. else, while the due level-2 bin drains and the engine holds no level-1 source, load or move, the head of the
   earliest non-empty level-1 bin e (level-1 serve), served straight from its list;
#. else the oldest move that still waits for its write (served move), when it comes from the due level-1 bin, or
   when it comes from the due level-2 bin and level 1 is empty;
#. else nothing, and the pull is answered empty.

The count is decremented at selection, the bank is read in cycle 2, the data arrives in cycle 3 and is registered in
the egress port flop, so the answer is at the pin in cycle 4. In cycle 4 the served node's next pointer is written
into the bin table as the bin's new head, for level 1 as for level 0. A pull of the same bin in cycle 2 or 3 takes
the head from the bank data or from the registered next pointer, and a head read of that row in cycle 4 takes it
from the table's forward. A dequeue from level 0 sets V to the start of the served bin, never lower.

A level-1 serve from the due bin (e = l_V) leaves V. A level-1 serve from a later bin (e > l_V) sets V to the start
of bin e (f_V = 0, l_V = e), so bin e becomes due, in the same cycle and without a hold, unless the engine's oldest
waiting move comes from level 2 and its clamped target (`Migration engine`_) is a level-1 bin below e. That move
can be written in cycle 1 against l_V of cycle 1, so V is then left, and the serve is made all the same. The test
needs no compare with e: the target lies below e exactly when no level-1 bin up to the target is occupied. The
append stage needs no such condition, because while the due level-2 bin drains every tag in bin K goes to level 2 by
rule 2.

Every input of the selection and of the V decision is a flop: the pull flop, the three occupancy bitmaps, the due
level-2 state, the engine's source, loop and move-queue registers and V's fields. The engine's clamped target is
formed from the stored offset of its oldest move and l_V, both registered. The level-1 bin e is the lowest set bit of
the level-1 bitmap, found in cycle 1 beside the level-0 one, and it addresses the level-1 bin table in that cycle, as
the level-0 bin addresses the level-0 table. V, f_V and l_V take their new values at the end of cycle 1. The
level-1 serve adds no register, so reset and initialisation are unchanged, and it allocates no node, so the admission
limit of 928 stands.

A level-1 serve never meets the announced level-1 step, which is not wanted in a cycle with a level-1 serve
(`Virtual time`_). While the due level-2 bin drains, the engine reads only level 2 and appends to level 1, and the
serve removes from the head of the same level, as an append and a dequeue meet on one bin.

While the due level-2 bin drains, level 0 receives nothing: every enqueue in its range joins it (rule 2) and the
engine moves only into level 1. The dequeue then serves level 1 in bin order and list order, so a descriptor moved
from level 2 while its bin drains is not moved again before it leaves. Level-1 bins that V has not reached when the
level-2 bin is empty are reached by the announced level-1 step and moved to level 0, so their descriptors move
twice. The level-1 table's single reader (`Bin manager`_) keeps the engine's load behind the serves in flight.

Per-flow order holds for a level-1 serve. Level 0 and the level-1 bins below e are empty, and no move out of level 1
waits. A list in level 1 holds each flow's descriptors in arrival order, because moves from the draining level-2 bin
arrive in list order and rule 2 keeps every enqueue in that bin's range behind them. An older descriptor of the
served flow can only wait in the draining level-2 bin if it arrived later than the served one, which the list order
excludes.

A served move takes the descriptor from the engine, which has already read it, and carries it through the same
stages to the pin in cycle 4. The move's write is dropped, the target bin is left as it is and the source node is
freed. A served level-1 move sets V to the start of its target level-0 bin, and a served level-2 move sets V to the
start of its target level-1 bin (f_V = 0), each only if that is later. The served move counts as one move on
``stat_mig``. Per-flow order holds. A served level-1 move leaves with level 0 empty and no older move from the due
level-1 bin waiting. A served level-2 move leaves with levels 0 and 1 empty and is the oldest move out of the due
level-2 bin, whose list holds each flow in arrival order. A later move whose target lies before the served one's is
then clamped to V's bin, an error within the bound of a target behind V (`Approximations and their bounds`_). A
waiting move out of the due level-1 bin keeps the level-1 serve off, so the two never meet, and a level-2 move is
served only with level 1 empty, when no level-1 serve can be made.

Back-to-back dequeues from one bin close a loop with no pipeline stage: bank read data, four-bank mux, write-queue
bypass mux and the next pointer to the bank address. A level-1 serve enters this loop exactly as a level-0 dequeue,
with the match on level and bin taken in cycle 1. The next bin's head is read from the bin table ahead of need, so a
change of bin costs no cycle.

Virtual time
------------

V takes at most one step a cycle, by the first rule that holds.

* The dequeue makes a level-1 serve from a bin e > l_V that sets V, or serves a level-2 move whose target lies
  beyond l_V (`Dequeue`_): V moves to the start of that level-1 bin.
* No level-1 serve is made, level 0 is empty, the due level-1 bin is not draining and a level-1 bin is not empty: V
  moves to the start of the earliest non-empty level-1 bin, which becomes due. This step does not wait for the due
  level-2 bin, which may still be draining.
* Levels 0 and 1 are empty, the due level-2 bin is not draining, the engine is idle and a level-2 slot is not empty:
  V moves to the start of the earliest non-empty level-2 bin, searching slots K+1 to K+31 in order, which becomes
  due.

A move out of a due bin keeps the bin draining until the move's write enters its bank's write queue or the dequeue
serves the move. A step does not wait for dequeue reads in flight, because the dequeue decrements the count at
selection.

The last two steps are announced. Once one is wanted, a register holds new tags out of the append stage and holds
the engine's write from the next cycle on, and the step is taken in the first held cycle in which the stage holds
no tag. Otherwise a tag placed against the old V would be committed against the new one and could overtake an older
descriptor of its flow, and a level-2 move clamped against the old V could be written behind the new one. Because
the hold comes from a register, neither the loads nor the engine's write wait on the step rules within a cycle. An
announced step costs one to two cycles of appends and engine writes. Pulls are never held: a pull made while a step
is announced is served as usual, and a level-1 serve in that cycle takes the place of the level-1 step. The due
level-2 bin stops draining once it is empty with no move or append to it in flight, and it does not drain again
before the next level-2 step.

The step made by a level-1 serve or a served level-2 move is not announced and holds nothing. Both are made only
while the due level-2 bin drains, when an append in bin K goes to level 2, and the level-1 serve's condition
(`Dequeue`_) covers the level-2 move that is written in its own cycle against the old V. A tag that enters the append
stage in that cycle was classified against the old V and is raised by the stage's level-1 compare (`Append rules`_).
A move written later is clamped against the new V. The level-0 window moves with l_V while level 0 is empty, so no
level-0 entry changes meaning.

Egress
------

Each pull is answered exactly ``L`` = 4 cycles later from a port register at the south edge, with ``egress_valid``
high and a descriptor, or low when nothing could be selected. No credit is kept, so the five-cycle bound holds by
construction and a pull never waits for a later arrival. Pulls during reset and initialisation are answered empty.

Configuration port
------------------

The top reaches a slice's registers over ``cfg_*``: the 512 inverse weights, GRAN and the occupancy OCC. A weight
write waits for a cycle in which the enqueue does not use its flow-state bank's write port. After 16 cycles of
waiting it takes the port and the enqueue pipeline stalls for that cycle. It writes the weight bits only, so the
write mask keeps it apart from a concurrent tag write. A weight read uses the bank's read port in the same way.
Every request ends within 20 cycles with ``cfg_done`` (17 cycles for the port, plus the read and the reply). A GRAN
write is refused while the slice is not empty, by the rule of Slice registers in the Zaniah-WFQ Interface
specification.

Throughput
----------

In steady state every tag falls in level 0, and a descriptor costs two bank accesses: the append write and the
dequeue read. One enqueue and one dequeue a cycle use two of the four bank accesses, which leaves the write queues
room to absorb bank conflicts.

A descriptor from level 2 moves once while its level-2 bin drains, because the dequeue serves level 1 straight
from its lists. It moves again, from level 1 to level 0, when V has not reached its level-1 bin by the time
the level-2 bin is empty. The reference model gives about 1.02 to 1.13 moves a descriptor for the migrating
workload. The engine makes one move a cycle, so it bounds a slice at 1 / 1.13 = 0.88 descriptors a cycle or more.
Had every level-2 descriptor moved twice, the bound would be 0.5.

A move that is written costs a read and a write, so with the append write and the dequeue read its descriptor costs
four bank accesses. Before the served move every migrating descriptor paid these four, and the engine's reads, made
one at a time, lost bank conflicts to the dequeue. This capped a slice near 0.8 descriptors a cycle, and the
workload run measured 735 per mille enqueued and 730 dequeued while migrating. A served move costs two accesses, the
append write and the move read, as in steady state. The workload run now measures 981 per mille enqueued and 973
dequeued while migrating, 1,000 each way in steady state, and a pull latency of 4 cycles (commit 78710d7).

Before the served move, 730 to 810 of the 3,000 pulls a slice in the migrating window were answered empty, nearly
all while a move out of the due level-1 bin was still in flight. Now 2,920 to 2,950 of them are served moves, and
the 50 to 80 empty answers fall around V's level-1 steps.

With only one or two flows backlogged and increments of one or two level-1 bins, each level-1 bin holds one or two
descriptors, and V steps to the next level-1 bin after nearly every descriptor. While the due level-2 bin drains, the
engine reads one of its descriptors a cycle and the pull takes it as a served level-2 move, which moves V to its
level-1 bin with no pull lost, no write, and two bank accesses a descriptor. A move that finds no pull is written into
level 1 and leaves by a level-1 serve. Only a level-2 step still costs pulls, once for every 16 to 64 descriptors:
the announcement and the wait for the append stage to empty, the engine's head read, its bank read and the move
queue, about six pulls in all. The reference model, which has no banks and no pipeline,
gives the figures below over 15,000 cycles after 15,000 cycles of warm-up, with every pull made and one descriptor
offered a cycle, 64-byte frames at G = 16 and 256-byte and 512-byte frames at G = 18. A figure is the lower of the
enqueue and dequeue rates.

.. list-table::
   :header-rows: 1
   :widths: 12 40 16 16 16

   * - Flows
     - Increment (tag units)
     - G = 16
     - G = 18
     - Before
   * - 1
     - one level-1 bin (2^(G+5))
     - 865
     - 865
     - 500
   * - 1
     - just under two level-1 bins (64 x 65,535)
     - 857
     - n/a
     - 625
   * - 1
     - two level-1 bins (2^(G+6))
     - 857
     - 857
     - 625
   * - 2
     - one level-1 bin
     - 928
     - 928
     - 660
   * - 2
     - just under two level-1 bins
     - 865
     - n/a
     - 500
   * - 2
     - two level-1 bins
     - 865
     - 865
     - 653
   * - 1
     - three level-1 bins
     - 857
     - n/a
     - 697
   * - 3
     - just under two level-1 bins
     - 906
     - n/a
     - 593
   * - 4
     - just under two level-1 bins
     - 928
     - n/a
     - 660
   * - 512
     - just under two level-1 bins (migrating workload)
     - 998
     - n/a
     - 995

The lowest model figure, 857, is that of one flow whose tags fill 16 level-1 bins of every level-2 bin. The model
has no pipeline, so it counts fewer pulls for each level-2 step and for each level-1 bin that the drain leaves to the
engine than the RTL.

The testbench's few_flow run measures the RTL on the lowest slice, over a window of 2,000 cycles. Each case sets
GRAN on every slice, gives fresh flows of 64-byte frames the inverse weight 32,768 (one level-1 bin at G = 16) or
65,535 (64 tag units short of two), fills the store to at least 864 descriptors a slice with egress paused, and then
pulls in every cycle. The warm-up lasts until every descriptor taken before the pulls has left, plus 300 cycles, and
the store must hold at least 864 descriptors at the start and at the end of the window. The printed figures
(``few_flow_enq_permille``, ``few_flow_deq_permille``) are the lowest of the four counted cases at G = 16. The cases
at G = 18 and with four flows are measured and not counted.

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 18 18 30

   * - G
     - Flows
     - Inverse weight
     - Enqueued (per mille)
     - Dequeued (per mille)
     - Note
   * - 16
     - 1
     - 32,768
     - 841
     - 842
     - counted
   * - 16
     - 1
     - 65,535
     - 844
     - 842
     - counted, tags saturate
   * - 16
     - 2
     - 32,768
     - 916
     - 916
     - counted
   * - 16
     - 2
     - 65,535
     - 841
     - 842
     - counted
   * - 16
     - 4
     - 65,535
     - 914
     - 913
     - not counted
   * - 18
     - 1
     - 32,768
     - 955
     - 955
     - not counted
   * - 18
     - 1
     - 65,535
     - 916
     - 916
     - not counted
   * - 18
     - 2
     - 32,768
     - 983
     - 979
     - not counted
   * - 18
     - 2
     - 65,535
     - 955
     - 955
     - not counted

The weakest traffic is one flow, or two flows whose tags share level-1 bins, at G = 16 (841 and 842 per mille): 32
descriptors a level-2 bin against about six lost pulls a level-2 step. At G = 18 the increments are a quarter and a
half of a level-1 bin, so a level-2 bin holds 64 to 128 descriptors of one flow and the steps cost less.
Before the level-1 serve and the served level-2 move the RTL gave 219 and 218 per mille on this run.

The figures hold with the store backlogged and no tag saturated. A flow's tags stay inside the window W of 992
level-1 bins while its backlog times its increment is below W: 992 descriptors a flow at one-bin increments and 496
at two. With one flow at two-bin increments the bench's backlog of 864 to 928 spans about 1,800 level-1 bins, so the
later tags of the flow are held at the window's end and pile into the last level-1 bin of the last level-2 bin. That
case is measured saturated, which puts about 30 descriptors into each level-2 bin instead of 16.

No enqueue cycle is lost to stale tags, because the flow ages use no flow-state port (`Flow ages`_). Traffic with
every tag in level 0 therefore reaches the steady figure of 1,000 per mille each way whatever V did before, also
with three or more flows in turn on one flow-state bank or with flows in order, which use both ports of a bank in
every cycle. At the flow-state ports only a weight access that has been kept out for 16 cycles holds the enqueue,
for one cycle (`Configuration port`_).

The migrating figure is defined with 512 backlogged flows a slice.

Pipeline hazards
================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Hazard
     - Resolution
   * - two enqueues to one flow in flight
     - last-tag bypass from c3, c4 and the pending write
   * - tag formed before V moves on
     - late-tag raise at the append stage
   * - last tag left far behind V by an idle flow
     - the read takes V in place of a last tag of age two (`Flow ages`_)
   * - read at c0 of the flow whose tag c3 writes in that cycle
     - the tag comes from the c3 bypass, so the age read with it is not used
   * - announced V step while the append stage holds a tag
     - the step waits for the stage to empty, and new tags wait for the step
   * - announced V step while the engine holds a level-2 move
     - the announced step holds the engine's write, so the move is clamped against the new V
   * - level-1 serve step in a cycle in which the append stage places a tag
     - cannot meet, a level-1 serve is made only while the due level-2 bin drains and rule 2 takes every tag of bin K
   * - level-1 serve step in a cycle in which the engine writes a level-2 move
     - V is left when the engine's oldest move comes from level 2 and targets a level-1 bin below the served one
   * - tag classified against V before a level-1 serve step
     - the stage compares its level-1 index with l_V in every cycle, registered, raises a tag that V has passed, and
       waits a cycle after the move once the drain is over
   * - level-1 serve and the announced level-1 step
     - the announced step is not wanted in a cycle with a level-1 serve
   * - level-1 serve and the engine on level 1
     - the serve waits while the engine holds a level-1 source, load or move out of level 1
   * - engine's level-1 load after a serve that left the bin with descriptors
     - the load waits until no level-1 serve is chosen or in flight, so it reads the head written in the serve's cycle 4
   * - served level-2 move and the level-1 serve
     - a level-2 move is served only with level 1 empty, when no level-1 serve can be made
   * - push into a write queue decided late in the cycle
     - the push counts the entry, the word is written a cycle later and stands in for the slot until then
   * - head read of a bin-table row written in the same cycle
     - the new head is forwarded
   * - enqueue and move into one level
     - cannot happen, by the draining rules
   * - read of a node with a queued write
     - bypass from the newest matching queue entry
   * - append and dequeue on a bin with one descriptor
     - the append writes the tail node, the dequeue reads the head and takes the tail as the new head
   * - engine and dequeue on the earliest level-1 bin
     - one removal a cycle, dequeue first, and both read the bin table at the lowest set bit of the level-1 bitmap
   * - served move and the engine's write of the same move
     - the engine holds back the write in the cycle in which the dequeue takes the move, then drops it, so the
       write never enters its queue
   * - weight access and the enqueue on one flow-state port
     - the enqueue has the port, and a weight access kept out for 16 cycles takes it and holds the enqueue for that
       cycle
   * - weight write and tag write to one word
     - disjoint write masks
   * - full write queue
     - stalls the append stage or the engine, never the dequeue

Top
===

Ingress crossbar
----------------

Each ingress port has a registered skid buffer at its north pin. Each crosspoint (input, slice) holds a small
buffer, and each slice's column has a round-robin arbiter that takes one descriptor a cycle from its eight
crosspoints into the slice. An input sends its head descriptor (slice from bits 47:45) to its crosspoint when it
holds a credit for it. Every path across the band starts and ends at a register. The crosspoint depth covers the
credit round trip: with the credit returned in one cycle two entries are enough, with a registered return three are
needed, so one input can stream to one slice at one descriptor a cycle. A slice that holds back stops only the
inputs whose head descriptor is for it.

Each input has a single skid buffer, so a head descriptor that waits for a credit blocks the descriptors behind it.
Uniform random traffic is therefore limited by head-of-line blocking: a simple simulation gives 0.85 to 0.89
descriptors a cycle at the lowest slice. The steady figure is measured with a permutation of inputs to slices
(`Figures the testbench confirms`_).

AHB-Lite slave and crossing
---------------------------

The slave runs on ``hclk``. The registers ID and STATUS are in the fabric domain and answer without wait states. An
access to a core register is carried to ``core_clk`` by a four-phase request and acknowledge through two-flop
synchronisers. The address and data registers of the crossing have no reset and are held stable while the request
is up. A new request waits until the previous acknowledge has fallen. On the core side, a request taken while the
core is not ready is refused with an error reply.

An access to a core register spends at most 28 core cycles on the core side: 3 to synchronise the request, 2 to
capture and issue it, 1 register to the slice, 20 in the slice, 1 reply register and 1 acknowledge flop. The fabric
side adds 1 hclk to raise the request, 3 to synchronise the acknowledge and 1 to answer, so an access takes at most
28 x 1.176 + 5 x 2.5 = 45.4 ns. A preceding access's return to zero adds at most 4 core and 3 hclk cycles, 12.2 ns.
Every access therefore ends within 24 hclk cycles of its address phase (57.6 ns = 23.0 hclk).

A weight access whose flow-state port the enqueue leaves free is granted in the cycle after ``cfg_valid``, and its
``cfg_done`` follows 3 cycles after ``cfg_valid`` for a read and 2 for a write. It spends at most 11 cycles on the
core side, so it ends within 11 x 1.176 + 5 x 2.5 = 25.4 ns (10.2 hclk) of its address phase once the preceding
access has returned to zero. One that is kept out for 16 cycles and takes its port by force takes 18.8 ns
(7.5 hclk) longer. The testbench therefore holds a weight access to a free port to 12 wait states.

Back to back, a new access reaches a slice's ``cfg_valid`` no sooner than 17 core cycles after the previous
``cfg_done``: 2 cycles for the reply and acknowledge registers, 5 hclk cycles (10.6 core cycles) for the fabric side
of the handshake and its return to zero, and 4 cycles to synchronise and issue the request. A weight access forced
after 16 kept-out cycles therefore takes a flow-state port at most once in 35 core cycles, or 36 after a read, and
holds a slice's enqueue in no more than one cycle in 35.

Weight configuration and counters
---------------------------------

Inverse weights live in the slices' flow state and are reached over ``cfg_*`` from the AHB crossing. Each slice's
``stat_enq``, ``stat_deq`` and ``stat_mig`` pulses drive 32-bit wrapping counters in the band above it. A write of
SNAPSHOT copies all 24 counters into snapshot registers in one core cycle, and the counter registers of the AHB map
read the snapshots.

Approximations and their bounds
===============================

The slice serves in tag order except in the cases below. A bound is the largest tag difference T_a - T_b for a
descriptor a served before a descriptor b with the smaller tag T_b, given in tag units and, in parentheses, at
G = 16. Divided by a flow's inverse weight it gives bytes of that flow.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Approximation
     - Bound
     - Reason
   * - FIFO service within a fine bin
     - below 2^G (65,536)
     - both tags lie in one fine bin
   * - level-0 offset lost on a move from level 2, and FIFO service of the due level-1 bin while level 2 drains
     - below 2^(G+5) (2,097,152)
     - both tags lie in one level-1 bin
   * - level-1 serve, head of the earliest non-empty level-1 bin in list order
     - below 2^(G+5) (2,097,152)
     - level 0 and the lower level-1 bins are empty, so both tags lie in the served bin
   * - level-1 serve while the draining level-2 bin still holds a tag of a lower level-1 bin
     - below 2^(G+10) (67,108,864)
     - both tags lie in the due level-2 bin
   * - move target behind V replaced by V's bin, from level 1, also after a served move
     - below 2^(G+5) (2,097,152)
     - V stays in the draining level-1 bin, so both tags lie in it
   * - move target behind V replaced by V's bin, from level 2
     - below 2^(G+10) (67,108,864)
     - V stays in the draining level-2 bin, so both tags lie in it

Two clamps also change tags. A tag that V passes between the tag stage and the append stage is raised to V, and
can then be served behind descriptors of V's bin whose tags are larger by less than the V step that passed it plus
one level-2 bin, at most 2^(G+15) when V steps to the furthest level-2 bin in that cycle. A flow more than W ahead
of V has its tags held at the window's end, and its later descriptors are served in arrival order behind the other
tags of that level-2 bin. Neither clamp reorders a flow.

The saturation clamp changes shares. While a flow's backlog times its increment exceeds W, its tags are held at the
window's end, and since the held tag is also written back as its last tag, the excess is dropped each time V reaches
that bin. The flow is then served about one backlog per W of V's advance, so its share exceeds its weight by a factor
of about backlog x increment / W. Weights hold while W covers the backlog, and G is chosen so that it does.

The level-1 serve and the served level-2 move apply while a level-2 bin drains and a pull finds level 0 empty, that
is mainly with few backlogged flows and with pulls faster than arrivals. A level-1 serve that leaves V behind the
served bin lets a tag formed meanwhile start from the older V, earlier by less than one level-2 bin, 2^(G+10). The
next level-1 serve or served level-2 move that sets V brings it up to the service.

Memories and wrappers
=====================

Every memory sits behind a project wrapper that instantiates the kit macro as ``u_macro``. The project writes the
behavioural models of the three macros with the kit's module and port names, because the kit's models are missing or
have other ports.

.. list-table::
   :header-rows: 1
   :widths: 18 20 22 8 16 16

   * - Use
     - Wrapper
     - Macro
     - Per slice
     - Size (um)
     - Area (um2)
   * - flow state
     - ``sram_flow_128x64``
     - ``fakeregfile_128x64`` (1R1W, write mask)
     - 4
     - 8.36 x 33.60
     - 280.90
   * - descriptor banks
     - ``sram_desc_256x64``
     - ``fakeram_256x64`` (single port)
     - 4
     - 16.72 x 42.00
     - 702.24
   * - bin tables
     - ``sram_bin_64x64``
     - ``fakeregfile_64x64`` (1R1W, write mask)
     - 3
     - 8.36 x 28.00
     - 234.08

A slice holds 4,634.8 um2 of macros, and the block 88 macros. In the models a write replaces the masked bits, read
data appears after the clock edge, a read of the row written in the same cycle returns the old word, and the read
data of ``fakeram_256x64`` in a write cycle is unknown. The macros have only a typical timing view, with a
clock-to-output of 218 ps and setup and hold of 50 ps at every corner, so they carry a 10% derate.

Other wrapped cells are ``cell_clock_gate`` (``ICGx1``), ``cell_sync2`` (two-flop data synchroniser, flops
``stage1_q`` and ``stage2_q``) and ``cell_reset_sync`` (two flops with asynchronous reset, bypassed in
``test_mode``).

Clocks and resets
=================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Clock
     - Port
     - Period
     - Domain
   * - ``core_clk``
     - ``clk``
     - 1.176 ns
     - slices, crossbar, counters, core half of the AHB crossing
   * - ``hclk``
     - ``hclk``
     - 2.5 ns
     - AHB slave and fabric half of the crossing

The clocks are asynchronous. Mode ``shift`` runs every clock at 10 ns with ``scan_en`` and ``test_mode`` high. Each
level has one clock tree. The SRAM clock pins hang on the register tree, and any useful skew toward them is chosen
from placed timing. The top balances its own registers against each slice's insertion delay, judged by flat timing.

The slice's tree is built from ``BUFx12f``, ``BUFx8`` and ``BUFx4f`` in RVT, with clock wires estimated on M5 (the
platform's default estimate is 2.7 times M5's resistance). The SRAM clock pins are taken off the clock net before
the tree is built, because the tree builder would give them a macro tree of their own that clocks them well ahead
of the registers. Each SRAM then gets a clock buffer of its own beside its pins, driven from the net above the
nearest leaf of the register tree, so that it is clocked at a leaf's depth without loading that leaf. Setup and hold are repaired
after the tree with the port budgets read again against the built tree.

The crossings are the request (fabric to core), the held address and write data (fabric to core), the acknowledge
and ``core_ready`` (core to fabric) and the reply data and error, held while the acknowledge is high (core to
fabric). The request, acknowledge and ``core_ready`` pass ``cell_sync2``. The held buses are sampled only after the
synchronised control bit that guards them. The reply data and error registers have no reset, so a core reset
during a reply cannot change the data that the fabric side is about to sample.

Resets
------

Each reset pin feeds only its ``cell_reset_sync``, which asserts at once and releases two edges after the pin rises.
Every other flop has a synchronous reset or none, because the ASAP7 scan flops have no asynchronous reset. The top
drives each slice's ``rst_n`` from one register per column, which also resets the band logic above that slice, so
every column leaves reset at the same edge and the crossbar credits agree. Every clock gate is enabled while its
domain is in reset.

A core reset alone empties the crossbar and the slices, clears the counters and re-initialises every slice. The AHB
slave keeps running and answers core accesses with ERROR until it sees ``core_ready``. A fabric reset alone resets
the AHB slave and the fabric half of the crossing, and traffic continues. The Zaniah-WFQ Interface specification
gives what each reset shows at the ports.

Minimum core reset. The reset reaches the top's flops at the first edge after ``rst_n`` falls, the slice reset
registers at the same edge, the slices' flops at the second edge and flops behind a clock gate at the third. The
synchroniser's output stays low until the second edge after the pin rises, so even a pulse that covers no edge
clears all of them, provided that it meets the minimum reset pulse width of the synchroniser's flops. The minimum is
set at 2 ``clk`` cycles, with both clocks running, to leave one cycle for the pin's phase. A slice runs until its
own flops are reset, so an egress answer in the first two cycles after ``rst_n`` falls may carry a descriptor,
which then counts as delivered. After release the slices stay closed for 2 (synchroniser) + 1 (slice reset
register) + 128 (initialisation) = 131 cycles. In that window the core side refuses every request, and the fabric
side, which sees ``core_ready`` fall within 3 ``hclk`` cycles, ends its access and withdraws the request within 5
``hclk`` plus 3 ``clk`` cycles (16 ns, 14 ``clk`` cycles). No request taken before a core reset is therefore served
after it.

Minimum fabric reset. A request raised at the ``hclk`` edge just before ``hresetn`` falls is cleared at the next
edge, but the core can still take it. The core then acknowledges within 28 ``clk`` cycles (`AHB-Lite slave and
crossing`_), 28 x 1.176 = 32.9 ns after the request rose, and drops the acknowledge a cycle later. The acknowledge
synchroniser has no reset, and a fabric side that has seen the acknowledge high raises no new request until it
sees it low. The hazard is therefore a new request raised before the old acknowledge is seen. The reset
synchroniser releases at the second ``hclk`` edge after the pin rises, the first address phase is taken at the
third, and its request is raised at the fourth from the acknowledge as it stood at the second. With the pin low for
R ``hclk`` cycles after the request's edge, that second edge comes R + 2 cycles after it, so (R + 2) x 2.5 ns must
reach 32.9 ns: R >= 11.2, that is 12 ``hclk`` cycles. The minimum is specified as 16 ``hclk`` cycles for margin, and
the reset runs of the testbench apply both resets at their minimum lengths. The first AHB transfer after a fabric
reset is accepted at the third ``hclk`` edge after ``hresetn`` rises.

Initialisation
==============

After ``rst_n`` rises, each slice spends 128 cycles writing its memories, with ``ingress_ready`` low, pulls answered
empty and configuration requests held:

* every flow-state word to last tag 0 and inverse weight 1, 128 rows in each of the four banks in parallel;
* every bin head to its reserved tail node, 32 rows in each bin table.

Flops reset directly: tails to their reserved nodes, counts and bitmaps to 0, each free bitmap to all its nodes but
the reserved tails, V to 0, the flow ages to 00 and GRAN to G_min. ``core_ready`` rises when every slice has
finished.

Floorplan
=========

Slice
-----

The slice's outline is derived from its synthesised netlist when the floorplan is made. The core area A is the cell
area, with every flop counted at the size of the ``SDFHx1`` that replaces it at scan insertion, plus the macros'
4 x 702.24 + 4 x 280.90 + 3 x 234.08 = 4,634.8 um2, all divided by the utilization of 0.54. The slice's width w is
chosen so that the top comes out at 2:1. The row of eight slices, with seven 12 um channels and 9 um at each end,
must be twice the top's height, which is the slice's height A / w plus 55 um for the band and the margins:

   8 w + 7 x 12 + 18 = 2 (A / w + 55), which gives 4 w^2 - 4 w - A = 0 and w = (1 + sqrt(1 + A)) / 2.

The width is rounded up to the 0.054 um site grid and is the die's width, with the core 1.08 um inside each edge.
The core height is A over the core width, rounded up to an even number of 0.27 um rows so that the rail pairs stay
whole. The first ``BINS`` = 32 synthesis gives the outline below. The first estimate of 66 x 245 um was for 4,100
um2 of cells and no longer holds.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - cells, flops at scan size
     - 6,840.1 um2
   * - macros
     - 4,634.8 um2
   * - core area A
     - 21,249.8 um2
   * - w
     - 73.39 um, 73.44 um on the site grid
   * - rows
     - 1,106
   * - core
     - 71.28 x 298.62 um
   * - die
     - 73.44 x 300.78 um

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Region
     - Macros
     - Logic beside them
   * - north third
     - 4 flow state, two a side
     - ingress port register, enqueue pipeline and flow ages, configuration port
   * - middle
     - 3 bin tables, two west and one east
     - bin manager, migration engine, virtual time
   * - south third
     - 4 descriptor banks, two a side
     - bank arbiter, write queues, free bitmaps, dequeue loop, egress port registers

Every macro pin is on M4 along one edge, at x = 0 in the macro's own frame. The east column is placed unmirrored and
the west column mirrored (MY), so all pins face the channel. The tallest column (the west one) holds 2 x 33.6 +
2 x 28 + 2 x 42 = 207.2 um of macros, and the other 91 um of the core's height holds the gaps between them and the
north and south strips of port registers. The channel is 71.28 - 2 x 16.72 = 37.84 um wide beside the banks and
71.28 - 2 x 8.36 = 54.56 um beside the register files. A soft blockage 4.32 um wide along each pin edge keeps the
placer's cells off it and leaves room for hold buffers at the SRAM inputs. Beside a flow-state macro it is
4.32 x 33.6 = 145 um2, against 146 x 0.073 = 10.7 um2 for a ``BUFx2`` on each of its 146 inputs.

Pins: ``ingress_*``, ``cfg_*``, ``stat_*``, ``clk``, ``rst_n`` and the scan pins on the north edge, and ``egress_*``
on the south edge. Signals use M1 to M6, and the supply pins are on M6.

Top
---

The eight slices stand in one row in port order, west to east, and the band of top logic runs along the north edge.
The top's outline is derived from the slice's abstract (LEF) when the floorplan is made, so it follows the slice.
Slice origins sit on a 0.432 um grid, the common multiple of the M5 pitch and the site width, so that the slices'
north and south pins land on the top's M5 tracks. The pitch is the slice width plus 12 um rounded down to that grid,
so a channel never exceeds 12 um. The die's height is the 2.16 um south margin, the slice, an 8 um strip in which
the band's wires drop into the slices' north pins and the band, rounded up to an even number of rows in the core,
plus the 1.08 um margin above the core.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Value
   * - slice
     - 73.44 x 300.78 um
   * - pitch
     - 73.44 + 12 = 85.44 um, 85.104 um on the 0.432 um grid
   * - channel
     - 85.104 - 73.44 = 11.664 um
   * - width
     - 7 x 85.104 + 73.44 + 2 x 9 = 687.168 um, 687.312 um on the grid
   * - height
     - 2.16 + 300.78 + 8 + 45.9 = 356.84 um to the band's top, 1,318 rows to 356.94 um, 358.02 um with the margin
   * - aspect ratio
     - 687.312 / 358.02 = 1.92

The first estimate, 630 x 300 um with a 45 um band, was drawn for a 66 x 245 um slice.

Every horizontal top wire runs in the band, because the slices own M1 to M6 and M7 is vertical. Its height is set by
the wires that cross its middle: the eight ingress buses (8 x 49 = 392 wires), the 32 crosspoint credits that cross
between the west and east halves, and the configuration, reset and scan wires, about 550 in all. They run east to
west on M4 and M6 and get 33% of those tracks, which leaves two thirds to the band's local routing. From the
technology LEF, M4 has a 0.048 um pitch (20.83 tracks a um) and M6 a 0.064 um pitch (15.63 tracks a um), 36.46
tracks a um together, so the band needs 550 / (0.33 x 36.46) = 45.7 um, which is 45.9 um on the row grid. The top's
own cells take about 5,900 um2 after synthesis, a fifth of the band's 685 x 45.9 um, so the band is set by wires,
not by area.

The band holds, above each slice, that slice's ingress skid buffer, its column of crosspoint buffers and arbiter,
and its counters. The AHB slave, the crossing and the configuration registers sit at its west end. The channels and
the margins beside the row take only buffers (repair, hold and egress port buffers), so the top's own logic stays in
the band. Each slice has a 1.08 um halo east and west and 0.54 um north and south, which leaves two rows under it
for its egress port buffers. Ingress pins are on the north edge above their columns, egress pins on the south edge
below their slices, both in port order 0 to 7, AHB pins with ``hclk`` and ``hresetn`` on the west edge, ``clk`` and
``rst_n`` at the middle of the north edge, and scan and test pins on the east edge.

Spare groups
------------

Both levels carry groups of spare cells for metal-only fixes (`Spare cells`_). The area is cut into tiles of about
the pitch, and a tile whose own standard cells cover at least a set area keeps one group, centred on the centroid of
those cells. The group's cells are placed in the runs of fill nearest that point, within forty rows of it, outside a
keep-out around every macro. A place is taken only where the old wires keep the layer's spacing from every pin and
obstruction of the cell on M1, V1 and M2 (``SDFHx1`` and ``ICGx1`` carry M2 of their own) and leave each pin two
free M2 crossings. Where no such place is near, the place that the fewest old nets cross is taken, and those nets
are routed again.

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 18 16 12

   * - Level
     - Area
     - Pitch
     - Tiles
     - Cells that keep a group
     - Keep-out
   * - ``wfq_slice``
     - the core, x = 1.08 to 73.278 um, y = 1.08 to 303.48 um
     - 24 x 24 um
     - 3 x 13 of 24.066 x 23.262 um
     - any
     - 5 um
   * - ``wfq_top``
     - the band north of the slices, x = 1.08 to 693.144 um, y = 309.0 to 360.72 um
     - 48 x 26 um
     - 14 x 2 of 49.433 x 25.86 um
     - 100 um2 of the top's own cells
     - 2 um

In the slice the groups cover the standard-cell area, and the keep-out keeps spare cells from under the macros'
halos and out of the gaps between the macros of a column. At the top the tile rule puts the groups where the band's
logic is: the crossbar columns, the AHB slave at the west end and the counters. The tiles at the band's east end,
above slice 7, hold too little of the top's logic and get no group, and neither do the channels and margins beside
the slices, which hold only buffers. How far a group reaches is derived in `Reach of a group`_.

Power grid
==========

The slice's grid has M1 and M2 rails along the rows and M5 and M6 straps on a 5.4 um pitch (0.12 and 0.288 um
wide), with its supply pins on M6. The macros' supply pins are M4 bars across their width. M5 straps on a 2.7 um
pitch over each macro meet them and carry the supply up to the M6 straps.

The slice's grid is judged with the fixed instances alone (macros and taps), because cells that the placer has not
yet legalised sit off the rails and read as unconnected. Every supply pin of every instance must then be on VDD or
VSS. An earlier report of unconnected VDD at the bin tables (PSM-0069) came from their tie cells, checked before they
were placed, and was not a fault of the grid.

The top repeats the rails and the M5 and M6 straps on a 10.8 um pitch in the band and the channels. Its M7 straps,
0.544 um wide on a 10.8 um pitch, cross the slices and meet their M6 pins. M8 and M9 form a mesh that carries power
only, one 1.6 um strap of each rail every 10 um. The via arrays between the upper layers use set cut pitches,
because pdngen's default arrays break the via spacing rule on V6 and the wire rules on V8, and do not
finish on V7.

.. list-table::
   :header-rows: 1
   :widths: 30 30

   * - Layers
     - Cut pitch (um)
   * - M6 to M7
     - 0.078
   * - M7 to M8
     - 0.2
   * - M8 to M9
     - 0.114

The chip feeds each rail from bumps on a 40 um pitch, each modelled as three points on its M9 strap under a 16 um
pad, about 17 x 9 bumps a rail over the 687 x 358 um die.

The static IR-drop limit of 3% of the supply is shared between the levels, because their drops add: 0.75% in a slice
and 2.25% at the top, which carries the current of all eight slices. At the 0.7 V of the typical corner at which
the drop is judged, that is 5.25 mV in a slice and 15.75 mV at the top.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 15 25

   * - Macro
     - Power (mW)
     - Per slice
     - Slice (mW)
     - Block (mW)
   * - ``fakeram_256x64``
     - 2.5
     - 4
     - 10
     - 80
   * - ``fakeregfile_128x64``
     - 3
     - 4
     - 12
     - 96
   * - ``fakeregfile_64x64``
     - 2
     - 3
     - 6
     - 48
   * - total
     -
     -
     - 28
     - 224

These are estimated macro powers at 850 MHz. The macros alone draw 28 / 0.7 = 40 mA a slice. Cell power comes from
the workload run's activity on the final netlist and is set from the first power run.

Timing budgets
==============

Every mode has a setup uncertainty of 35 ps and a hold uncertainty of 8 ps. OCV is 5% on cells and nets, early and
late, and 10% on the SRAMs. Port delays count from the mean clock arrival.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 14 38

   * - Interface
     - Clock
     - Input delay
     - Output delay
     - Inside the level
   * - top ingress
     - ``core_clk``
     - 530 ps
     - 530 ps
     - 646 ps to the skid buffer, registered at the north edge
   * - top egress
     - ``core_clk``
     - 765 ps
     - 765 ps
     - 411 ps from each slice's port register to the south pin
   * - top AHB-Lite
     - ``hclk``
     - 1,250 ps
     - 1,250 ps
     - 1,250 ps
   * - slice egress
     - ``core_clk``
     - 825 ps
     - 825 ps
     - 351 ps
   * - slice ingress, ``cfg_*``, ``stat_*``, ``rst_n``
     - ``core_clk``
     - 588 ps
     - 588 ps
     - 588 ps
   * - slice scan (mode ``shift``)
     - 10 ns
     - 3,000 ps
     - 3,000 ps
     - 7,000 ps

The slice's egress budget is the top's 765 ps plus 60 ps for the short wire and one buffer between the slice's south
pins and the die's, so 1,176 - 825 = 351 ps remain inside the slice, and the pull flop and the egress port flops
must stand at the south edge. The slice's other north-edge ports are driven or captured by registers in the band
directly above, and the wire and the band's logic take at most half the period, 588 ps. Scan ports get 30% of the
shift period.

The back-to-back dequeue loop has no pipeline stage. Of the 1,176 ps, the bank's clock-to-output with derate takes
218 x 1.1 = 240 ps, the address setup 50 x 1.1 = 55 ps and the uncertainty 35 ps, which leaves 846 ps for the bank
mux, the bypass mux and the wires, less the skew between the banks' clock pins. The bypass word itself is chosen in
the previous cycle, so only its two-way mux with the bank data lies in the loop. It is placed as one tight group
between the four banks.

Crossings are bounded by ``set_max_delay -ignore_clock_latency`` of at most 1.176 ns with ``set_false_path -hold``.
No path inside one clock is multicycle or false without a proof or a testbench assertion, and every exception has a
written reason.

Design for test
===============

Every flop but the reset synchronisers' is a scan flop. The flow swaps flops to ``SDFHx1`` with an odb script,
because the flow's own scan replacement fails on ASAP7, and stitches the chains by location. A slice has four chains
and the top five (four on ``core_clk``, one on ``hclk``), 37 in all. No chain mixes clocks, and no chain ends on the
first stage of a ``cell_sync2``. Chain lengths are set from the first synthesis. Clock gates are ``ICGx1`` cells
behind ``cell_clock_gate``, with their test enable driven by ``test_mode`` or ``scan_en``, so every clock runs in
shift. In ``test_mode`` the reset synchronisers are bypassed.

Approved cells
==============

The approved list is made by script at build time from the installed libraries. In every Vt (LVT, RVT and SLVT)
it removes:

* every logic drive below x1, that is every ``xp`` variant (in this kit xp2, xp25, xp33, xp5, xp67 and xp75),
  fillers excepted (``FILLERxp5`` stays);
* the AOI33, OAI33, AOI333 and OAI333 cells and their AO and OA forms (AO33, OA33, AO333, OA333);
* the full adder (``FAx1``), the half adder (``HAxp5``) and the majority cells (``MAJx2``, ``MAJx3``,
  ``MAJIxp5``).

The flow also bars ``DFFHQx4`` and the multi-bit flops that have only placeholder timing (``DFFHQNV2X``,
``DFFHQNH2V2X``, ``DFFHQNV4X``). Every instance at every routed level is on the list, clock-tree and hold buffers
included. RVT is always among the Vts used, because the port driver is an RVT cell, and SLVT is at most 25% of the
instances of each level. The hand-off carries a per-level audit of the list and the Vt shares.

Without adders and majority cells, the tag multiply, the tag comparisons and the bitmap priority trees are mapped to
plain gates.

ECOs
====

A change to a finished layout is made as an ECO on that layout's database. The RTL and scripts of the finished design
stay as they are, so that make rebuilds the database, and the ECO has its own sign-off configuration with a
``[frozen]`` table. The changes to the slice's RTL after its first layout are functional ECOs, each on the finished
slice of an earlier release: release 1.1 on release 1.0's, release 1.3 on release 1.1's and release 1.4
(`Flow ages`_) on release 1.3's. The Zaniah-WFQ Releases document gives each change. Release 1.2 adds spare cells
to the finished layouts of release 1.1 at both levels as a placement ECO, so that a fix after tape-out needs new
metal and via masks only.

Spare cells
-----------

A level's group is drawn from its own synthesised netlist: its most-used logic functions at x1 or x2, an inverter
and a buffer of x4 to drive a long ECO wire, scan flops of the size that the design uses, one clock gate and two tie
cells. Every master is an RVT cell on the approved list.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 30 24

   * - Cell
     - Slice
     - Top
     - Share of the function, slice / top
     - Use
   * - ``TIELOx1``
     - 2
     - 2
     -
     - holds the group's inputs
   * - ``AO21x1``
     - 2
     - 1
     - 12.5% / 1.8%
     - logic
   * - ``OA211x2``
     - 1
     - 1
     - 8.6% / 2.0%
     - logic
   * - ``NAND2x1``
     - 2
     - 2
     - 8.0% / 3.1%
     - logic
   * - ``NOR2x1``
     - 2
     - 2
     - 2.4% / 4.6%
     - logic
   * - ``AND2x2``
     - 1
     - 1
     - 4.3% / 3.6%
     - logic
   * - ``AO22x1``
     - 1
     -
     - 3.9% / 0.5%
     - logic
   * - ``OA21x2``
     - 1
     -
     - 3.6% / 1.6%
     - logic
   * - ``XNOR2x2``
     - 1
     -
     - 1.7% / 0.6%
     - logic
   * - ``OA222x2``
     -
     - 2
     - 0.2% / 9.2%
     - logic
   * - ``AND3x1``
     -
     - 1
     - 3.1% / 2.6%
     - logic
   * - ``OR3x1``
     -
     - 1
     - 1.6% / 2.4%
     - logic
   * - ``INVx1``
     - 2
     - 2
     - 12.3% / 7.7%
     - logic
   * - ``INVx4``, ``BUFx4``
     - 1 each
     - 1 each
     - 12.3% / 7.7%, 11.3% / 6.7%
     - long ECO wires
   * - ``SDFHx1``
     - 2
     - 3
     - 11.4% / 41.6%
     - registers
   * - ``ICGx1``
     - 1
     - 1
     - 0% / 0.9%
     - clock gating
   * - group
     - 20
     - 21
     -
     -

The shares are those of release 1.1's synthesised netlists, 56,833 cells in the slice and 32,088 at the top, with
every drive of a function counted together. A flop's share is that of ``DFFHQN``, which the flow replaces with
``SDFHx1``. The slice has no clock gate of its own, so its groups' ``ICGx1`` cells are the only clock gates that a
fix in the slice can use.

The slice holds 38 groups, 760 cells, and the top 22 groups, 462 cells. The aim is
1% to 2% of each level's synthesised cells, that is 568 to 1,137 in the slice and 321 to 642 at the top.

Every spare cell and tie net is named with the prefix ``eco_spare_``, so scripts and the frozen checks find them by the
pattern ``eco_spare_*``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Name
     - Object
   * - ``eco_spare_gGG_<cell>_k``
     - a spare cell, with GG the group's number in two digits, ``<cell>`` its master in lower case without the library suffix and
       k its copy in the group from 0 (``eco_spare_g07_nand2x1_1``)
   * - ``eco_spare_gGG_tie0``
     - driven low by one of the group's ``TIELOx1`` cells, holds every input of the group's gates, inverters and
       buffers
   * - ``eco_spare_gGG_tie1``
     - driven low by the group's other ``TIELOx1``, holds ``CLK``, ``D``, ``SI`` and ``SE`` of the flops and
       ``CLK``, ``ENA`` and ``SE`` of the clock gate

Both tie nets are low, and every output (``Y``, ``QN``, ``GCLK``) is left open. A tie net stays inside its group, so
a fix reconnects pins of the group that it uses and of no other. The flops and the clock gate hang from their own
tie net, so a fix that takes one of them leaves the logic inputs on ``tie0`` as they are.

A spare flop with ``CLK``, ``D``, ``SI`` and ``SE`` low never clocks. It keeps whatever state it powers up in, and
that state reaches nothing, because ``QN`` is open. The clock gate sees ``CLK``, ``ENA`` and ``SE`` low, so ``GCLK``
stays low. The spare flops and clock gates are on no clock net and no scan chain, so the level's clock tree
and chains are those of release 1.1.

Reach of a group
----------------

A fix that puts a spare gate into a path adds the gate's delay and two wires, from the path to the group and back.
For a group at a Manhattan distance d, the delay added at SS is about

   t(d) = 20.7 ps + 3.09 ps/um x d + 0.0060 ps/um2 x d^2

This was timed with an x1 gate (``NAND2x1``) driving the wire to the group, a spare ``NAND2x1`` driving it back and
an x1 input at the end, against the same driver and load joined directly, with the 5% late derate. The wire is an
even mix of M2, M3 and M4 from the platform's RC table, 0.0343 kohm and 0.176 fF per um (the table's units are those
of the timer, kohm and fF). The quadratic term is the Elmore delay of the two wires, r x c x d^2. In the SS tables
the delay of ``NAND2x1`` rises by 6.74 ps/fF and that of ``BUFx4`` by 1.77 ps/fF (2 to 12 fF, derated), so the two
x1 drivers' load alone gives 2 x 6.74 x 0.176 = 2.37 ps/um, and the slower input slew of the gates after each wire
gives the rest of the linear term. The sign-off extractions of release 1.1 give 0.160 fF and 0.028 kohm per um of
pin distance in the slice, and 0.175 fF and 0.024 kohm at the top (medians over two-pin nets of 20 um or more), so
the mix is not optimistic. A spare ``BUFx4`` driving the wire back costs 16 ps more at the group and is faster beyond
about 15 um. The figures of this section are made by ``scripts/spare_pitch.py``, which times a small netlist for
t(d) and reads the layouts and their extractions for the slack and the distances.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - d (um)
     - Added with a spare ``NAND2x1`` (ps)
     - Added with a spare ``BUFx4`` (ps)
   * - 0
     - 20.7
     - 36.7
   * - 10
     - 55.8
     - 59.0
   * - 20
     - 90.7
     - 87.3
   * - 30
     - 125.6
     - 115.0
   * - 40
     - 159.9
     - 141.8
   * - 60
     - 231.0
     - 195.9
   * - 80
     - 303.7
     - 249.4
   * - 100
     - 380.0
     - 305.5
   * - 120
     - 460.6
     - 364.5
   * - 160
     - 633.9
     - 489.1

The slack that a fix can spend is that of the level's register-to-register paths. The table gives the setup slack at
the ``D`` pins of the level's own registers whose worst path starts at a ``core_clk`` register, in mode ``func`` at
SS with propagated clocks and the sign-off extraction, on release 1.1's signed-off layouts (the slice of R31 and the
top of R32). The reach D is the distance at which t(d) equals the lower quartile, so that three register paths in
four can take a spare at that distance. Taking the quartile instead of the median is the margin, 36 ps in the slice
and 125 ps at the top.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 16 12 16 16

   * - Level
     - Endpoints
     - Worst (ps)
     - Lower quartile (ps)
     - Median (ps)
     - Reach D at the quartile (um)
     - Reach at the median (um)
   * - ``wfq_slice``
     - 4,549
     - 6.4
     - 49.6
     - 86.0
     - 8.3
     - 18.6
   * - ``wfq_top``
     - 12,355
     - 13.3
     - 495.1
     - 619.8
     - 128.5
     - 156.9

On a full grid of tiles Px x Py with each group at its tile's centre, every point of the area lies within Px/2 +
Py/2 of a group, to which the group adds its own extent E. E is taken as the side of a square that holds the group's
cells in the free share of the rows. A slice group takes 2.48 um2 (E = 2.1 um) and a top group 2.89 um2 (E = 1.9
um). The groups stand at the centroids of the cells instead, and some tiles keep none, so the distance is also
measured from every cell to the nearest group that the tile rule gives on the same layouts. The table gives the
bound and the farthest cells, with the delay that a fix adds there and the share of the register endpoints above
that have this much slack. The run record of the spare ECO measures the groups as placed.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 16 18

   * - Level and cells
     - Bound or farthest cell (um)
     - Place (um)
     - Added (ps)
     - Endpoints with the slack
   * - slice, full grid, 23.7 + 2.1
     - 25.7
     -
     - 110.6
     - 42.2%
   * - slice, every cell
     - 26.3
     - 43.1, 302.8 (at the north edge)
     - 112.5
     - 41.6%
   * - top band, full grid, 37.6 + 1.9
     - 39.6
     -
     - 158.5
     - 97.2%
   * - top band, every cell but buffers, inverters and ties
     - 77.9
     - 629.3, 309.6
     - 295.9
     - 91.4%
   * - top band, every cell
     - 141.2
     - 692.2, 336.0 (a buffer beside the scan pins)
     - 550.3
     - 64.3%

At the top the tiles lie well inside the reach. Every cell of the band but its buffers, inverters and ties is within
77.9 um of a complete group, against a reach of 128.5 um. The 43 cells beyond the reach are buffers at the band's
east edge beside the scan pins (x = 680 to 693 um). Of the 808 cells below the band, 8 are logic cells in the strip
over the slices' north pins, within 94.3 um of a group. The others are buffers, inverters and ties, and those in the
channels and margins beside the slices are up to 419 um from a group.

In the slice the reach is 8.3 um, and 18.6 um at the median slack. A full grid with Px/2 + Py/2 + E = 8.3 um has
tiles of 6.2 um and would take about 450 groups, 16% of the slice's cells, so the slice's pitch cannot follow from
its reach. With tiles of 24 um the slack of the path decides whether a fix can use a spare. The farthest cell, 26.3
um from a complete group, needs 113 ps, which 42% of the slice's register endpoints have at SS. A fix on a path
whose slack is less than t(d) to its nearest group fails its own setup check. It can then only be made by resizing
or swapping a cell's Vt, which changes base layers, so it is not a metal-only fix.

Metal-only fixes
----------------

A fix that uses spare cells changes only wires and vias, on M1 to M6 and V1 to V5 in the slice and on M1 to M7 and
V1 to V6 at the top. M8 and M9 carry power and stay as they are. Nothing below M1 changes (wells, active, gates, the
Vt implants and V0), so a fix adds, moves or resizes no cell and swaps no Vt.

* Gate. The inputs that the fix uses leave ``tie0`` and its output drives the fix's load. An input that the fix
  does not use stays on ``tie0``. The fix takes the nearest group whose t(d) fits in the path's slack.
* Flop. ``CLK`` moves from ``tie1`` to the nearest leaf net of the clock that the fix's logic runs on. This adds a
  sink to that leaf, so the fix's sign-off must time the leaf's skew and the hold of every path through the flop
  again. ``D`` comes from the fix's logic. To keep full scan, the flop is linked into the nearest chain between two
  neighbouring chain flops (``SI`` from the earlier flop's ``QN``, its ``QN`` to the later flop's ``SI``), and
  ``SE`` goes to the scan-enable leaf of those two flops. ``SDFHx1`` has only ``QN``, so the added flop inverts the
  rest of its chain, and the scan shift check must be run again on the changed chain.
* Clock gate. ``CLK`` goes on a leaf net as for a flop, ``ENA`` comes from the fix's logic, and ``SE`` goes to the
  net that opens the level's other clock gates in test (``test_mode`` or ``scan_en`` at the top). The slice has no
  other clock gate, and there ``SE`` takes a scan-enable leaf. The registers behind ``GCLK`` are timed as sinks of
  the new gated clock.

The fix's sign-off configuration starts from the layout with the spare cells, and its ``[frozen]`` table keeps these
items:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Kept
   * - ``placement``
     - no start cell moved or removed
   * - ``base_layers``
     - the same cells in the same places, fill included, with ``layers`` listing the routing metals and vias above
   * - ``pins``, ``pin_order``, ``outline``
     - pin shapes, edges and order, die and core
   * - ``clock_tree``
     - its cells, places and sinks, except the spare flops and clock gates that the fix puts on a leaf, which are
       named under ``except`` with the reason

``netlist`` and ``logic`` are not kept, because a fix changes connections and function.

Size
====

The requirements estimate about 24,000 cells a slice and 14,000 at the top, 206,000 in all, and the crosspoint
buffers bring the top nearer 18,000. The planned counts against which the synthesised netlists are judged are 48,000
cells a slice and 28,000 at the top, and a netlist may hold up to 1.5 times its planned count. The first synthesis,
at ``BINS`` = 64, gave about 50,000 cells a slice: 43,000 in the scheduler core, 7,472 of them flops, and 7,100 in
the enqueue unit. ``BINS`` was therefore set to 32, the value from 32 to 128 nearest the estimate of 24,000, with no
padding or cutting of function.

The flow synthesises each level hierarchically with ``-noabc`` and an empty adder map, on RVT and then LVT cells.
Mapping the slice with ABC and ``ABC_AREA`` = 1 gave 57,821 cells and placed 21 ps worse, so ``-noabc`` is kept.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Synthesised
     - Estimate
     - Planned
     - Limit (1.5 x)
   * - ``wfq_slice``
     - 55,493
     - 24,000
     - 48,000
     - 72,000
   * - ``wfq_top``, own cells
     - 32,088
     - 14,000 (18,000)
     - 28,000
     - 42,000

Both levels are over the estimates and within their limits. Three structures make them large:

* The node pool's four 256-bit free bitmaps, with their find-first logic, take about 11,700 cells whatever the
  value of ``BINS``. They replace the free lists, whose traffic could overflow a bank's write queue.
* The four write queues hold four node writes each, and every bank read compares its node with all of its queue's
  entries to take the newest matching data.
* At the top, the 64 crosspoint buffers hold 9,280 of the 13,339 flops, because each needs three entries to cover
  the credit round trip.

The whole block is therefore about 8 x 55,500 + 32,100 = 476,000 cells against the 206,000 planned. The slice
count is that of the frozen RTL, which stages the write-queue words and registers the bypass choice for timing.

Figures the testbench confirms
==============================

The workload, few_flow and onebank runs of the top testbench print each figure as ``FIGURE <name> <value>``.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Figure
     - Bound
     - Definition
   * - ``steady_enq_permille``, ``steady_deq_permille``
     - 1,000
     - 1,000 x descriptors taken (returned) by the lowest slice / cycles of the window, over 2,000 cycles or more,
       with every input saturated and sending to its own slice under a permutation of inputs to slices, and every
       tag in level 0
   * - ``steady_bank_enq_permille``, ``steady_bank_deq_permille``, ``steady_order_enq_permille``,
       ``steady_order_deq_permille``
     - 1,000
     - as the steady figure, with each slice offered its flows in a fixed turn, flows 0, 9 and 18 (all on
       flow-state bank 0) for steady_bank and flows 0 to 511 in order for steady_order, 64-byte frames at inverse
       weight 1 and GRAN 16, and 100 descriptors a slice taken with egress paused before a window of 2,000 cycles
   * - ``steady_bank_ready_low_cycles``, ``steady_order_ready_low_cycles``
     - 0
     - cycles in which an input drives ``ingress_valid`` high and its ``ingress_ready`` is low, from the first offer
       to the end of the window, summed over the eight inputs
   * - ``steady_pair_enq_permille``, ``steady_pair_deq_permille``, ``steady_burst_enq_permille``,
       ``steady_burst_deq_permille``, ``steady_pair_ready_low_cycles``, ``steady_burst_ready_low_cycles``
     - 1,000, 1,000, 1,000, 1,000, 0, 0
     - as steady_bank, with 1,024-byte frames, flows 0 and 9 in turn for steady_pair, and flows 0, 9 and 18 in
       turn in bursts of 30 rounds with one descriptor of flow 300 (flow-state bank 2) between bursts for
       steady_burst, while the weights of idle flows whose ports the enqueue leaves free are written and read back
       within the window
   * - ``migrating_enq_permille``, ``migrating_deq_permille``
     - at least 750
     - as above, with 512 backlogged flows a slice, GRAN 16, 64-byte frames and inverse weight 65,535, so that
       each increment is 4,194,240 tag units, just under two level-1 bins, and every descriptor is migrated at
       least once
   * - ``few_flow_enq_permille``, ``few_flow_deq_permille``
     - at least 750
     - 1,000 x descriptors taken (returned) by the lowest slice / cycles of the window, lowest of the four counted
       cases of the few_flow run (`Throughput`_)
   * - ``pull_latency_max_cycles``
     - at most 5
     - largest number of cycles from a pull to its answer at the pins, over the whole run (4 by design)

Other runs check the rest of the specification. The steady_bank, steady_order, steady_pair and steady_burst figures
and the onebank run as described are those of the testbench with ``eco/scrub/wfq_tb.patch`` and
``eco/age/wfq_tb.patch`` applied (``make eco-age-tb``).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Checks
   * - workload
     - the figures above, per-flow order and every descriptor once, activity for power
   * - few_flow
     - the few-flow figures, one to four backlogged flows at one- and two-bin increments (`Throughput`_)
   * - stream
     - one input streaming to one slice at one descriptor a cycle
   * - draining
     - enqueues into bins while they drain, V passing partly filled bins, per-flow order
   * - fill
     - the store filled to 928 with egress paused, then drained, every descriptor once
   * - backlog
     - one flow far ahead of V (saturation), per-flow order
   * - onebank
     - all traffic on one flow-state bank: weight writes that must end within their bound, also against three flows
       in turn that keep both ports of the bank busy, no enqueue cycle lost with eight flows in turn on bank 0 of
       one slice and with idle flows in half of its rows, the steady_bank and steady_order figures, and the
       steady_pair and steady_burst figures, in which every weight access to a port that the enqueue leaves free
       ends within 12 wait states and no cycle is lost
   * - resets
     - each reset alone at its minimum length, in mid-traffic, in each cycle of a crossing transfer, and an access
       in the first cycle after it ends
   * - both_resets
     - both resets together and overlapping, from a random start state
   * - ahb
     - the register map, reset values, access kinds and every error case
   * - weights
     - service shares against inverse weights, within the stated bounds

Estimates
=========

The SRAM models have a typical view only. Every figure that rests on them is an estimate: the slack of every path
to or from a macro (the dequeue loop, the flow-state read, the bin-table read), the hold fixing at the SRAM inputs,
the macro powers, and the power and IR-drop figures that include them.
