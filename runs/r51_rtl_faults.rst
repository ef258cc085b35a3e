Run r51: four RTL faults of release 1.8 mended, and a first flow of both grades
===============================================================================

Four faults of release 1.8 in the sources that both grades share were mended,
each with an own check that fails on the release 1.8 sources (a25472d) and
passes on the mended ones, at 11 and 6 lanes and at 0.7407 and 0.6667 ns.

.. list-table::
   :header-rows: 1

   * - fault
     - mend
     - check
     - release 1.8
     - mended
   * - a configuration write held by held slots never starts the capture time-out
     - any beat waiting at the port while every slot is held counts (ec_tx_capture)
     - make capture-timeout-check
     - FAIL, tx_ready 0 for 69,536 cycles, write not taken (4 of 4 runs)
     - PASS, write at W + 65,538, header at W + 65,539
   * - a header evicts the newest complete symbol
     - a header takes an empty slot, the capturing slot or the oldest, and waits while that is held
     - make header-slot-check
     - FAIL, windows 1 and 2 of 5 pass uncancelled (8 of 8 runs); header_wait FAIL (4 of 4)
     - PASS, every window cancelled; longest transmit wait 28,840 cycles
   * - a waiting kernel-table write is lost in a core reset
     - the write is granted in the first reset cycle, when no tap is read (ec_kernel)
     - make kernel-reset-check
     - FAIL, about 3,836 residuals a reset cancelled with the stale tap (4 of 4 runs)
     - PASS
   * - a verdict in the time-out's drop cycle hangs the upstream path
     - the drop masks a cancel verdict in stage a (ec_cancel)
     - make timeout-first-check
     - FAIL, us_ready low for 4,096 cycles at n = W + 65,534 (3 of 51 trials a run)
     - PASS, 51 of 51 trials

The locked testbench's twelve runs, the lane-gate, sounding-tail, LMS_EN stall
and descriptor-queue checks passed on each mended unit alone. On the merged
sources the four new checks pass (4, 12, 4 and 4 runs). The merged sources
were not yet run through the locked testbench's runs and the older own
checks, nor through sign-off's bench, mutants and coverage.

Both grades' flows then ran on the merged sources (commit d161b4a, 8 threads):

.. list-table::
   :header-rows: 1

   * - grade
     - flow setup at SS
     - flow hold at FF
     - router violations
     - final DEF
   * - celle_ec
     - +22.5 ps
     - +8.7 ps
     - 0
     - 99d984e6
   * - celle_ec_1500
     - +8.8 ps
     - +3.0 ps
     - 0
     - bd6252bf

Both flow checks pass. Not run on these layouts: the views, the whole sign-off
run, the release runs and the project's own checks on the layout. The flow's
hold at FF is below its 10 ps repair target in both grades, and the faster
grade's setup margin fell from +27.9 ps (sign-off, release 1.8) to +8.8 ps
(flow). Release 1.9 is therefore not signed off.
