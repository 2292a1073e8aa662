Slice placed with the append stage's room judged without the engine's bank
===========================================================================

Run R08 placed ``wfq_slice`` at commit 266a7d3 (``make place-slice`` on a clean checkout) with one change over run R07: while the
migration engine holds a move, the append stage judges room in a bank queue as if the move's write went to the same
bank. The engine's bank follows its clamp against V, and waiting for it was the head of R07's worst chain. The
testbench passes with unchanged figures (steady 1000/1000, migrating 981/973, latency 4).

.. code-block:: text

   worst slack max -120.25
   tns max -148916.44
   Startpoint: u_level1/g_one_table.u_table/u_macro
   Endpoint: u_store/migrate_bypass_q[60]$_DFF_P_
    239.80  239.80 v u_level1/g_one_table.u_table/u_macro/rdata_out[9] (fakeregfile_64x64)
    525.72 v u_dequeue/_2002_/Y (AO21x2_ASAP7_75t_R)
    891.63 v u_store/g_bank[0].u_queue/_2712_/Y (OR5x1_ASAP7_75t_L)
   1227.02   data arrival time

.. list-table::
   :header-rows: 1

   * - Figure
     - R07
     - R08
   * - WNS / TNS at placement
     - -185.8 ps / -465 ns
     - -120.3 ps / -149 ns
   * - worst endpoints
     - bin tails and counts
     - the store's bypass registers
   * - die, utilisation
     - 74.36 x 304.56 um, 54.5%
     - 74.25 x 304.02 um, 54.4%

The worst chain now starts at a bin table's read data, chooses the dequeue's read address, and compares it with
the four entries of that bank's write queue to pick the bypass word (the newest match). The next step is to
register the bypass compare against the queue's addresses a cycle earlier, where the address is known from a
register, or to split the choice of the bypass word from its use. The placement still misses the aim of -59 ps.
