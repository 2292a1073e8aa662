============================
Zaniah-WFQ Interface
============================

The block takes 48-bit descriptors on eight ingress ports, schedules them per egress port by weighted fair queuing
and returns each descriptor unchanged on the pull port of the egress port named in its bits 47:45. Inverse weights,
the tag granularity and the counters are reached over a 32-bit AHB-Lite port. This document gives what is seen at
the ports of ``wfq_top`` and of its partition ``wfq_slice``. The scheduling rules themselves are those of the
Zaniah-WFQ Specification.

Conventions
===========

Every port is sampled and driven at the rising edge of its clock. A valid/ready transfer happens at a rising edge at
which both are high. Valid may fall, and the descriptor change, at any edge without a transfer. Cycle numbers count
rising edges of ``clk`` (``core_clk``), cycle 0 being the cycle in which a request is at the pin. Reset pins are
active low. All outputs come straight from flops, with no combinational path from an input.

Descriptor
==========

A descriptor is 48 bits and leaves the block unchanged. Every value of every field is legal.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 47:45
     - egress port, which selects the slice
   * - 44:36
     - flow within the slice
   * - 35:22
     - length in bytes (0 to 16,383)
   * - 21:0
     - buffer handle, opaque to the scheduler

Ports of wfq_top
================

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - ``core_clk``
     - core clock, 850 MHz (1.176 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, asserted asynchronously, released through a synchroniser
   * - ``hclk``
     - in
     - 1
     - ``hclk``
     - fabric clock, 400 MHz (2.5 ns), asynchronous to ``clk``. It may stop between AHB transfers, and the core
       domain does not depend on it.
   * - ``hresetn``
     - in
     - 1
     - async
     - fabric reset, asserted asynchronously, released through a synchroniser
   * - ``ingress<i>_valid``
     - in
     - 1
     - ``core_clk``
     - descriptor offered on ingress port i (i = 0 to 7)
   * - ``ingress<i>_ready``
     - out
     - 1
     - ``core_clk``
     - the port takes the offered descriptor at this edge
   * - ``ingress<i>_desc``
     - in
     - 48
     - ``core_clk``
     - descriptor, format in the specification
   * - ``egress<i>_pull``
     - in
     - 1
     - ``core_clk``
     - request for one descriptor of egress port i, at most one a cycle
   * - ``egress<i>_valid``
     - out
     - 1
     - ``core_clk``
     - answer of the pull made 4 cycles earlier carries a descriptor
   * - ``egress<i>_desc``
     - out
     - 48
     - ``core_clk``
     - descriptor of the answer, 0 when ``egress<i>_valid`` is low
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - slave select
   * - ``ahb_haddr``
     - in
     - 32
     - ``hclk``
     - address, bits 15:0 decoded, bits 31:16 ignored
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - NONSEQ and SEQ start a transfer, IDLE and BUSY do not
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - 1 = write
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - must be 2 (word)
   * - ``ahb_hburst``
     - in
     - 3
     - ``hclk``
     - ignored, a burst is served as a sequence of single transfers
   * - ``ahb_hprot``
     - in
     - 4
     - ``hclk``
     - ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - bus ready, the address phase is taken when it is high
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - low inserts wait states
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 0 = OKAY, 1 = ERROR
   * - ``scan_en``
     - in
     - 1
     - all
     - scan shift enable, 0 in mode ``func``
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in test: bypasses the reset synchronisers and opens every clock gate
   * - ``scan_in``
     - in
     - 37
     - per chain
     - [4s+3:4s] slice s, [35:32] top ``core_clk`` chains, [36] top ``hclk`` chain
   * - ``scan_out``
     - out
     - 37
     - per chain
     - chain outputs, numbered as ``scan_in``

The egress ports connect straight to slice i, so their timing and latency at the top pins equal those at the slice.

Ports of wfq_slice
==================

All ports are on ``clk``. The top drives ``rst_n`` and every ``cfg_*`` input from registers, and registers every
``stat_*`` output.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - ``core_clk``
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable, and test mode, which nothing in the slice reads, since its logic has no clock gate and no
       reset synchroniser
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the slice's four scan chains, ``scan_out`` tied low in the RTL and driven after stitching
   * - ``ingress_valid``
     - in
     - 1
     - descriptor offered
   * - ``ingress_ready``
     - out
     - 1
     - the slice takes the offered descriptor at this edge
   * - ``ingress_desc``
     - in
     - 48
     - descriptor
   * - ``egress_pull``
     - in
     - 1
     - pull, at most one a cycle
   * - ``egress_valid``
     - out
     - 1
     - answer of the pull 4 cycles earlier carries a descriptor
   * - ``egress_desc``
     - out
     - 48
     - descriptor, 0 when ``egress_valid`` is low
   * - ``cfg_valid``
     - in
     - 1
     - one-cycle request pulse, never a second before ``cfg_done``
   * - ``cfg_write``
     - in
     - 1
     - 1 = write, sampled in the cycle of ``cfg_valid``
   * - ``cfg_addr``
     - in
     - 10
     - register address, sampled in the cycle of ``cfg_valid``
   * - ``cfg_wdata``
     - in
     - 16
     - write data, sampled in the cycle of ``cfg_valid``
   * - ``cfg_done``
     - out
     - 1
     - one-cycle pulse that ends the request
   * - ``cfg_error``
     - out
     - 1
     - with ``cfg_done``: the request was refused and changed nothing
   * - ``cfg_rdata``
     - out
     - 16
     - with ``cfg_done``: read data
   * - ``stat_enq``
     - out
     - 1
     - high in the cycle after each ingress transfer
   * - ``stat_deq``
     - out
     - 1
     - high in the cycle after each answer with ``egress_valid`` high
   * - ``stat_mig``
     - out
     - 1
     - high in the cycle after each migration move (level 2 to 1 or level 1 to 0), which is made when its write
       enters a bank queue or when a pull selects it as a served move

Ingress
=======

An ingress port of ``wfq_top`` takes a descriptor at every edge where valid and ready are both high. Ready comes
from a flop. It is low while the core domain is in reset or initialising, and otherwise falls when the port's skid
buffer is full, which happens when the crosspoint of the head descriptor's slice holds no credit. One input can
stream to one slice at one descriptor a cycle while that slice keeps up, and a slice that holds back stops only the
inputs whose head descriptor is for it. A head descriptor that waits for its slice also blocks the descriptors
behind it on the same input, so uniform random traffic does not reach one descriptor a cycle at every slice.

``ingress_ready`` of a slice is low while the slice is in reset or initialising, while its enqueue pipeline is held
(by a full write queue, a weight access that takes its flow-state port by force, and by an announced step of V,
which holds tags out of the append stage and stops the pipeline once the stage's two-entry input is full), and once
the descriptors held (OCC) plus those in its enqueue pipeline reach 927 (831 at ``BINS`` = 64). A slice offered a
descriptor in every cycle with no pull therefore fills to 928 (832) and never holds more. With ``rst_n`` high at the
pin from cycle 0 on, ``ingress_ready`` of a slice is first high in cycle 129.

Stale last tags never hold the pipeline, because the flow ages that handle them use no flow-state port (Zaniah-WFQ
Specification, Flow ages). Traffic with every tag in level 0 therefore loses no cycle of ``ingress_ready`` to them,
whatever V did before, also with every flow on one flow-state bank. At the flow-state ports only a weight access
that takes its port by force holds the pipeline, for one cycle, and the specification derives how often the AHB
crossing lets that happen (AHB-Lite slave and crossing).

Egress and the answer latency
=============================

Every pull is answered exactly ``L`` = 4 cycles later. A pull high at the pin in cycle n gives ``egress_valid`` and
``egress_desc`` at the pin in cycle n + 4, with the descriptor of the earliest bin that could be served, or
``egress_valid`` low when none could. A pull answered empty is not kept, and a later arrival never answers an
earlier pull. No answer is ever given without a pull, and each descriptor taken at ingress leaves exactly once,
unless a core reset drops it.

The testbench measures the pull latency as the number of cycles from the pull to its answer at the pins. It is 4 in
every cycle, which meets the bound of 5.

Slice registers
===============

The top reaches these over ``cfg_*``. Every request ends with ``cfg_done`` within 20 cycles of ``cfg_valid`` when
the slice is initialised. A request that arrives during initialisation is held and served after it.

.. list-table::
   :header-rows: 1
   :widths: 16 12 8 10 54

   * - ``cfg_addr``
     - Name
     - Access
     - Reset
     - Content
   * - 0x000 to 0x1FF
     - WEIGHT[f]
     - RW
     - 1
     - inverse weight of flow f, 16 bits, written into bits 63:48 of the flow-state word only
   * - 0x200
     - GRAN
     - RW
     - 16 (13 at ``BINS`` = 64)
     - G in bits 4:0, stored within 16 to 18 (13 to 15 at ``BINS`` = 64). A write below that range is stored as its
       lowest value and one above it as its highest. A write while OCC is not 0 or the enqueue pipeline holds a
       descriptor is refused with ``cfg_error`` and changes nothing
   * - 0x201
     - OCC
     - RO
     - 0
     - descriptors held, 0 to 928 (832 at ``BINS`` = 64). A descriptor is counted from its entry into the append
       stage until its answer (cycle 4 of the pull that selects it). A write is ignored and ``cfg_error`` stays low
   * - others
     - none
     - none
     - none
     - read 0, a write is ignored, ``cfg_error`` stays low

An inverse weight of 0 is legal and gives a zero increment, as does a length of 0.

AHB register map
================

Registers are 32 bits wide and word aligned, at ``ahb_haddr[15:0]``. Bits not listed read 0 and are ignored on
write. In the table s is the slice (0 to 7) and f the flow (0 to 511). Core registers are reset by ``rst_n``. STATUS
bit 0 comes from a synchroniser without reset, so it takes its reset value of 0 at power-up and in a core reset
only, and a fabric reset leaves it as it is.

.. list-table::
   :header-rows: 1
   :widths: 22 12 8 8 12 38

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Content
   * - 0x0000
     - ID
     - fabric
     - RO
     - 0x5A570100
     - block identifier
   * - 0x0004
     - STATUS
     - fabric
     - RO
     - 0
     - bit 0: the core is out of reset and every slice is initialised, synchronised to ``hclk``
   * - 0x0008
     - SNAPSHOT
     - core
     - WO
     - none
     - a write of any value copies all 24 counters into their snapshot registers in one core cycle
   * - 0x0100 + 16 s
     - GRAN[s]
     - core
     - RW
     - 16
     - slice s GRAN, bits 4:0
   * - 0x0104 + 16 s
     - OCC[s]
     - core
     - RO
     - 0
     - slice s OCC, bits 9:0
   * - 0x0200 + 16 s
     - ENQ[s]
     - core
     - RO
     - 0
     - snapshot of descriptors taken by slice s, 32 bits, wrapping
   * - 0x0204 + 16 s
     - DEQ[s]
     - core
     - RO
     - 0
     - snapshot of descriptors returned by slice s, 32 bits, wrapping
   * - 0x0208 + 16 s
     - MIG[s]
     - core
     - RO
     - 0
     - snapshot of migration moves in slice s, 32 bits, wrapping
   * - 0x8000 + 0x800 s + 4 f
     - WEIGHT[s][f]
     - core
     - RW
     - 1
     - inverse weight of flow f of slice s, bits 15:0

ID and STATUS answer with no wait state. A core register access holds ``ahb_hreadyout`` low while it crosses to the
core and back, and ends within 24 ``hclk`` cycles of its address phase.

AHB errors
----------

The following end with the two-cycle ERROR response (``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high)
and change nothing:

* an access to a core register while STATUS bit 0, as seen in the ``hclk`` domain, is 0;
* an access that the core refuses: a GRAN write that the slice refuses (Slice registers), or any core access that
  reaches the core while it is in reset or initialising;
* an address that is not in the map, including the unused words of each 16-byte slice group;
* a write to ID, STATUS, OCC, ENQ, DEQ or MIG, and a read of SNAPSHOT;
* ``ahb_hsize`` other than 2, or an address whose bits 1:0 are not 0.

Transfers with ``ahb_htrans`` IDLE or BUSY get a zero-wait OKAY answer.

Resets
======

Core reset
----------

``rst_n`` asserted clears every ``core_clk`` flop of the top and the slices within 3 cycles. Every descriptor held
in the crossbar or a slice is dropped, every counter and snapshot is cleared, and every ``ingress<i>_ready`` and
``egress<i>_valid`` is low. A descriptor offered in the cycle in which ``rst_n`` falls may be dropped after ready
was seen high. An egress answer in the first two cycles after ``rst_n`` falls may still carry a descriptor, which
then counts as delivered. After ``rst_n`` rises, each slice initialises its memories for 128 cycles (every inverse
weight to 1, every last tag to 0, every bin head to its reserved tail) and GRAN returns to 16. The ingress ports
open once every slice has finished, 2 + 1 + 128 = 131 cycles after ``rst_n`` rises plus the top's ready registers,
within 136 cycles. STATUS bit 0 follows within 3 ``hclk`` cycles. A core reset alone leaves the AHB slave running:
core register accesses end with ERROR until STATUS bit 0 is 1, and an access in flight when ``rst_n`` falls ends
with OKAY or ERROR (either may happen) and never takes effect after the reset.

The minimum length of ``rst_n`` is 2 ``clk`` cycles, with both clocks running. The derivation is in the
specification (Clocks and resets).

Fabric reset
------------

``hresetn`` asserted resets the AHB slave and the fabric half of the crossing. While ``hresetn`` is low and up to
the second ``hclk`` edge after it rises, the slave drives ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY and takes no
transfer. The fabric reset ends at that second edge. An address phase sampled at the first or second edge after
``hresetn`` rises is ignored, so a manager keeps ``ahb_htrans`` IDLE there. One sampled at the third edge, the first
cycle after the reset ends, or later is served normally. A core write whose request the core had already seen
when ``hresetn`` fell completes or not (either may happen) and is never applied twice or with other data. The core
domain keeps running: traffic, weights, GRAN, the counters and STATUS bit 0 are unchanged.

The minimum length of ``hresetn`` is 16 ``hclk`` cycles. A core access already taken must have acknowledged, and
the acknowledge must have crossed back, before the first request after the reset, which needs 12 ``hclk`` cycles
(derivation in the specification, Clocks and resets). The other 4 are margin.

Both resets
-----------

Together the resets do both of the above. No order between their releases is required.

Where requests meet
===================

This section gives the outcome wherever two requests can meet on one address or resource, or says that the order is
free.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - two enqueues to one flow
     - The slice takes them in the order of its ingress transfers, and they leave in that order. The later tag is
       max(V, earlier tag) + its own increment, taken from the bypass however close they are. From one ingress port
       to one slice the crossbar keeps order. From two ingress ports the order in which the crossbar delivers them
       is free.
   * - an enqueue and a migration into one bin
     - They never meet: while a coarse bin drains, an enqueue with a tag in its range joins that coarse bin, so the
       bins that the engine fills take no enqueue. Within any bin, descriptors leave in the order they were
       appended.
   * - an enqueue into a draining bin
     - The descriptor joins the tail of the draining bin, behind every descriptor already in it, and is moved or
       served after them. A bin counts as draining in the cycle of its last move, so an enqueue in that cycle
       joins it too and is moved next.
   * - a dequeue and an append on one bin
     - Both complete in the cycle. The dequeue takes the head, the append writes the tail node, and a descriptor
       appended to a bin with one descriptor becomes its new head. A descriptor appended in the cycle of a pull's
       selection is not seen by that pull.
   * - a dequeue and a migration on one descriptor
     - When level 0 is empty and a move out of the due level-1 bin still waits for its write, a pull returns that
       descriptor and the write is dropped. The same holds for a move out of the due level-2 bin when levels 0 and
       1 are both empty. The descriptor leaves once, four cycles after the pull and after every older descriptor of
       its flow. The move counts once in MIG.
   * - a read of a queued write
     - The read returns the data of the newest queued write to that node, never the older bank content.
   * - a configuration write against an enqueue
     - A weight write changes only the weight bits, an enqueue's tag write only the tag bits, so neither is lost. A
       descriptor taken at the slice's port after ``cfg_done`` of the weight write uses the new weight, and one
       taken before ``cfg_valid`` uses the old one unless the store's back-pressure still holds it ahead of the
       flow-state read when the write is granted. Any other descriptor of the flow uses either. At the top, every descriptor
       taken at an ingress pin after the write's data phase ends uses the new weight. A GRAN write is refused
       while the slice is not empty, by the rule in Slice registers. A descriptor taken at the slice's port in
       the cycle of an accepted GRAN write is binned with the old or the new G (free), and leaves normally.
   * - a weight access and an enqueue on one flow-state port
     - The enqueue has the port. A weight access that has been kept out of it for 16 cycles takes it in the next
       cycle and holds the enqueue pipeline for that cycle, which can lower ``ingress_ready``. Either way
       ``cfg_done`` comes within the bound of Slice registers.
   * - an enqueue to a flow whose last tag V has passed
     - The tag is V + its own increment, however far V has moved since the flow's last enqueue.
   * - two AHB accesses to one register
     - Accesses are served one at a time in bus order, so a read after a write returns the written value (after
       the GRAN clamp).
   * - an AHB access during a core reset
     - ERROR, with no effect, until STATUS bit 0 is 1. ID and STATUS answer normally.
   * - an AHB access during a fabric reset
     - Not taken, as in Fabric reset above.
   * - pulls during reset
     - Every pull made while its slice is in reset or initialising, and every pull whose answer cycle falls in a
       reset, is answered empty, apart from the first two answers after ``rst_n`` falls (Core reset). Pulls are
       never queued.
   * - egress answer latency
     - Exactly 4 cycles for every pull, empty or not, including the first pull after a reset.
   * - pulls to different slices
     - Independent. Each egress port answers only from its own slice.
   * - counters and SNAPSHOT
     - A SNAPSHOT write copies all 24 counters in one core cycle. An event in that cycle counts in the next
       snapshot. Counters wrap at 2^32.
   * - OCC read during traffic
     - Any value between the counts before and after the request. With no traffic for 10 cycles it equals the
       descriptors taken minus those returned.

Service order
=============

The testbench checks order as follows. Descriptors of one flow that reach a slice leave in the order they reached
it. Across flows a slice serves in tag order, except that a descriptor can leave ahead of one whose tag is smaller
by less than the bounds of the specification (Approximations and their bounds). A flow whose backlog times its
increment exceeds the level-2 window W gets more than its weighted share, by the factor given in the same section,
and shares follow the weights while W covers the backlog. Throughput and latency figures, with their definitions,
are given in the specification (Figures the testbench confirms).
