Functional ECO of the flow ages (release 1.4, first layout)
===========================================================

Run R36 makes release 1.4's RTL (``eco/age/age.patch``: a two-bit age for each of the 512 flows, and no scrub) as a
functional ECO on release 1.3's finished slice. It is the first layout of the change. It routes with no marker, but
it misses timing by far at both corners, so the slice is not signed off and the top was not built on it. Threads are
pinned as in R35: four for every step and eight for the ECO route.

The patch
---------

``make synth-slice-age`` synthesised the patched copy (``make eco-age-rtl``) with release 1.0's settings, and its cell
audit passed: 62,741 cells against release 1.3's 56,938. ``flow/wfq_slice/eco_age_patch.py``, which uses
``eco_patch.py``'s netlist model, compared release 1.3's finished slice with it and wrote the edits, checked on fresh
values:

.. code-block:: text

   new registers: 1026
   registers removed: 83
   outputs of removed registers still read, held by a tie cell: 19
   changed nets: 1639, earliest: 48, mended at observed pins: 248, built again without reuse: 12
   cells added: 5713
   new gates left driving nothing and dropped: 22
   cells removed: 1587
   observed points compared on fresh values: 8850, mismatches: 0

Three rules were added to the comparison while it was brought up:

* A flow's decode is one on a few of the 8,192 vectors, so a net built on it can equal an unrelated net on every
  vector. The first version reused ``rst_n`` in place of the ``kept`` term of age flops, and the fresh values showed 23 of
  them wrong. The new
  registers' inputs are now built from the synthesis' gates wherever a sparse value reaches them, and an observed
  point that a reused net gets wrong on the fresh values (12 write-data pins of the flow-state banks) is built again
  the same way.
* The scrub's 83 registers are removed (``eco/age/removed``). Where release 1.3 must equal release 1.4 they are held
  at zero, which leaves the scrub idle, and the banks' addresses and write data, which the idle scrub still steered,
  are compared only against release 1.4's synthesis (``eco/age/differ``).
* A gate that drives a scan input stays, because some hold buffers of chain links also drive functional loads that
  the patch removes.

The stage
---------

``flow/wfq_slice/age_apply.tcl`` makes the edits on release 1.3's layout. It closes each chain over the removed
registers, makes the new flops scan flops and places the 1,024 age flops in a grid over four free areas around the
enqueue: the band above it between the flow-state banks (flows 0 to 374) and three strips beside the banks' inner
edges. The 3,839 gates reached from the age flops through nets of new cells alone start inside those areas. Each 16
flows get a BUFx12f leaf, each four leaves a branch buffer on the net that feeds the nearest leaf of the tree, each 32
flows a scan-enable buffer, and the age flops form four chain segments of 256. Nets that gained more than 16 new loads
get buffer trees (58 nets, among them 516 new loads of ``port_desc[37]`` and 913 reset pins, which move off the
``rst_n`` port's net first).

The first two attempts left 2,667 and 1,069 markers after 64 passes of the router. Most lay under new cells, between a
new net and an old net whose wires were kept. The first attempt had also left the old nets with many new loads
unbuffered (``port_desc[37]`` carried 514 pins) and had placed about 1,400 of the ages' gates in the enqueue, where
cells then filled up to 84% of a 5 um bin. The third attempt placed only into bins below 70%, kept a site clear beside
each new cell while legalising, and after the route's 1,021 markers ran ``eco_repair.tcl``, which routed the nets of
the markers and of every cell within 1 um of one again. That left no marker:

.. code-block:: text

   age patch: 7833 fill cells taken out under 6136 new cells
   age patch: 7180 nets touched, 1051 lost their wires
   eco patch: routed with 7182 nets routed again, 1021 markers left
   eco repair: radius 1 um: 8981 nets of the markers and of 16324 cells near them, 8979 lost their wires
   eco patch: routed with 11231 nets routed again, 0 markers left

Each route stopped once on DRT-1231 at ``u_enqueue/port_desc[36]$_DFFE_PP_/SI``, the flop that ``stage1_aged`` now
precedes in its chain, and went on after that cell's nets were released.

Timing
------

The final report read setup -378.97 ps at SS (TNS -232.08 ns) and hold -42.46 ps at FF:

.. code-block:: text

   Startpoint: u_enqueue/stage3_last[6]$_DFFE_PP_
      13   20.9  327.0  222.9  599.5 ^ u_enqueue/stage3_last[6]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
       4   48.2  725.8  331.2 1824.7 ^ eco_age_cell_9531/Y (NOR2x1_ASAP7_75t_R)
                 545.7   22.5 1847.2 ^ u_enqueue/g_bank[2].u_flow_state/u_macro/wdata_in[46]
                              -379.0   slack (VIOLATED)

   Startpoint: u_enqueue/age_high[447]$_DFF_P_   (clock 203.3 ps)
   Endpoint: u_enqueue/age_low[448]$_DFF_P_      (clock 279.7 ps)
     0.8  250.4 v u_enqueue/age_low[448]$_DFF_P_/SI
                -42.5   slack (VIOLATED)

The patch's gates keep their synthesis sizes and drive the wires they are given. A NOR2x1 drives the write data of
all four flow-state banks, 48 fF at 726 ps of slew, and ``stage3_last`` drives the copies of the tag logic that the
write data was built again from. The first hold miss is a chain link between two leaves of the new clock: flows 447
and 448 lie on branches fed from different nets of the tree, 76 ps apart at FF. The stage has no step that sizes,
buffers or repairs hold on the new logic before or after the route, and the Vt step then stopped on STA-2204 (an
instance that is not an object), so the stage did not finish.

The next attempt needs ``repair_design`` and setup repair on the new cells after legalisation and before the route,
a chain order that crosses between clock leaves only where hold allows it, and a hold repair on the routed layout
before the Vt step. None of these ran here.

Not done
--------

Sign-off of ``wfq_slice_age`` and ``wfq_top_age`` did not run, the top's views of this slice were not written, and
``signoff/wfq_slice_age.toml`` has no frozen exceptions or goals for the patch's cells yet. Release 1.3 stays the
current release.

.. image:: images/wfq_slice_r36_age.png
   :width: 200

The new cells are marked in magenta.
