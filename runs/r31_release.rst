r31: the release 1.5 ECO under the release bars
===============================================

On the build of run r30, after both of its whole sign-off runs had ended,
with the ``runs/signoff.csv`` that r30 wrote::

    signoff run signoff/celle_ec_eco2.toml --release --out <own folder>

It ran 52 minutes (11:05 to 11:57) and gave::

    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  lock         3 of 3 items passed, 4 s
    PASS  bench        16 of 16 items passed, 141 s
    PASS  coverage     3 of 3 items passed, 449 s
    PASS  mutants      2 of 2 items passed, 487 s
    PASS  equiv        6 of 6 items passed, 510 s
    PASS  frozen       7 of 7 items passed, 745 s
    PASS  rtl          6 of 6 items passed, 796 s
    PASS  gatesim      24 of 24 items passed, 929 s
    PASS  slack        42 of 42 items passed, 1007 s
    PASS  lvs          7 of 7 items passed, 1083 s
    PASS  power        4 of 4 items passed, 1345 s
    PASS  routing      6 of 6 items passed, 1791 s
    PASS  drc          3 of 3 items passed, 1872 s
    PASS  ir           2 of 2 items passed, 2071 s
    PASS  clocks       16 of 16 items passed, 2884 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    PASS  size, structure, design, placement, crossings, grid, macros, electrical,
          parasitics, corners, exceptions, constrained, sdc
    SIGNOFF PASS celle_ec_eco2: 31 passed; not applicable: antenna, levels, faults

Nothing is open: the release bars allow no pending row of sign-off's own, and
the ECO configuration has none. The record check found every main figure
within 2% of the rows that r30 wrote for ``celle_ec_eco2``, and the lock check
found the ECO's limits file equal to the specification's.

``celle_ec`` was not run under the release bars again. Its layout is that of
release 1.4 byte for byte (run r26), which run r25 passed under those bars,
and its whole run in r30 gave the same figures.
