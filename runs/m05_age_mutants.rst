Mutants of release 1.4
======================

Record M05 is the mutant runs of release 1.4's copy (``eco/age/age.patch``, with the testbench of
``eco/age/wfq_tb.patch``), made with ``make test-age`` at four jobs before the slice's first layout of run R36.

.. list-table::
   :header-rows: 1

   * - Run
     - Figure
     - Bar
   * - slice, all mutants (bench alone)
     - 25 of 30, 83.3% (2 proved equivalent and replaced)
     - 85%, missed
   * - slice, control mutants
     - 17 of 20, 85%
     - 70%
   * - slice, all mutants with the extra bench ``age_wrap``
     - 27 of 30, 90%
     - 85%, not counted at a release
   * - top coverage
     - lines 100% (1,057 of 1,057), branches 99.1% (453 of 457)
     - 90%
   * - top, all mutants
     - 27 of 30, 90%
     - 85%
   * - top, control mutants
     - 19 of 20, 95%
     - 70%

Slice mutants 0 (``age_high[67]`` stuck at 0) and 19 (``kept`` of flow 226 inverted) leave a flow's age at 00, which
shows at the ports only when that flow's last tag lies 2^47 to 2^48 behind V. V never passes the largest tag, and one
enqueue raises it by at most 1,073,659,905, so V needs at least 131,080 enqueues into one slice to move 2^47. The top
bench simulates about 8,000 cycles a second and V moved about 2^27.2 a cycle at GRAN 18 with the largest increment,
so 2^47 takes about 110 s, against the bench's 40 s of which its runs already use 29.7 s (slice) and 33.8 s (top).
The directed test ``age_wrap`` (about 105,000 cycles a second at the slice) moves V ten multiples of 2^45 and catches
both, and ``signoff/wfq_slice_age.toml`` runs it as an extra bench. The release bar counts the bench alone, so the
slice's miss stood in ``signoff/pending`` as ``wfq_slice_age:mutants`` until run R38's sign-off, which counts the
extra bench and found nothing failing under the row; the row was then removed, and the release bar stands unmet.

The other slice survivors lie outside the change: 9 (``level1_active`` stuck at 1) and 28 (``level1_bin[0]``
inverted), which ``level1_serve`` catches, and 27 (a ``newer_hit`` term of the write queue stuck at 0), for which no
directed test was found. Control survivors are 96 (proved equivalent by ``make mutant-proofs-age``), 101
(``step_level1`` of the migration stuck at 0) and 103 (``level1_update`` of the dequeue stuck at 0, which
``level1_serve`` catches).

Top survivor 0 (``crossed`` inverted in the ``age_high`` update) needs one crossing of 2^45 with a tag ahead of V, and
``age_bank``'s sixth fault is that mutant. Survivors 11 (``first_pending_q`` stuck at 1) and 15 (``hreset_n`` stuck
at 1 in the AHB read gate) were not answered by a test in this record, and control survivor 91 is proved unseen by
``shadow91``.
