r35: release 1.6 under the release bars
=======================================

On the build of run r34, after its ``make signoff`` had ended, with the
``runs/signoff.csv`` that r34 wrote::

    signoff run signoff/celle_ec.toml --release --out <own folder>

It ran 29 minutes (15:20:05 to 15:49:15), exit code 0, and gave::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  design       14 of 14 items passed, 54 s
    PASS  bench        16 of 16 items passed, 67 s
    PASS  coverage     3 of 3 items passed, 162 s
    PASS  equiv        6 of 6 items passed, 202 s
    PASS  rtl          6 of 6 items passed, 255 s
    PASS  mutants      2 of 2 items passed, 320 s
    PASS  lvs          7 of 7 items passed, 455 s
    PASS  slack        42 of 42 items passed, 616 s
    PASS  gatesim      24 of 24 items passed, 695 s
    PASS  power        4 of 4 items passed, 914 s
    PASS  routing      6 of 6 items passed, 1049 s
    PASS  drc          3 of 3 items passed, 1074 s
    PASS  ir           2 of 2 items passed, 1160 s
    PASS  clocks       16 of 16 items passed, 1735 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    PASS  size, structure, crossings, placement, grid, electrical, parasitics,
          corners, macros, exceptions, constrained, sdc
    SIGNOFF PASS celle_ec: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing is open: the release bars allow no pending row of sign-off's own, and
the configuration has none. The record check found every figure of the run
within its tolerance of the rows that r34 wrote, and the lock check found none
of the 51 locked files missing or changed (the limits, the bench file list,
the models and the cases). The project's own rows, utilization and the views
read-back, are not sign-off's and stand in ``signoff/pending`` as in r34.
