Slice placed with the served move and the shortened paths
=========================================================

Run R05 took ``wfq_slice`` at commit 0102e00 through synthesis, the derived floorplan, global and detailed
placement (``make place-slice``, ``make detail-slice``). That commit holds the registered GRAN select, V's
registered fields, the parallel tail lookups and the served move. Timing is at SS with ideal clocks and placement
parasitics.

.. code-block:: text

   worst slack max -274.62
   tns max -784130.00
   Startpoint: u_time/time_fine[3]$_SDFF_PP0_
   Endpoint: u_store/g_bank[0].u_queue/entry_data[127]$_DFFE_PP_
    108.88 1028.57 ^ u_store/_3927_/Y (AND3x1_ASAP7_75t_R)
    108.53 1267.90 ^ u_store/g_bank[0].u_queue/place7280/Y (BUFx2_ASAP7_75t_R)
           1375.17   data arrival time

.. list-table::
   :header-rows: 1

   * - Figure
     - R03 (detailed placement)
     - R05
   * - WNS
     - -125.9 ps
     - -274.6 ps
   * - TNS
     - -294 ns
     - -784 ns
   * - die
     - 73.44 x 300.78 um
     - 73.60 x 301.32 um

.. image:: images/wfq_slice_r05.png
   :alt: placed wfq_slice, run R05
   :width: 300

The worst paths now all end on the write queues' data and address registers. V's fine bin feeds the engine's
target clamp, the append stage's rule choice and its fire decision, and that decision selects the queue slot of
every entry's 72 data and address bits, a net of several hundred loads. A placement of the same RTL without the
served move had given +73 ps; the served move's gating of the engine's push lies on this path. The fix that
follows takes the fire decision out of the entry registers' enables.
