r25: the release bars on release 1.4
====================================

``signoff run signoff/celle_ec.toml --release`` ran on the build of run r24,
in the same clone of commit 3d0388b beside the specification's lock folder,
with the ``runs/signoff.csv`` that r24 had just written and an out folder of
its own. It took 60 minutes. Under ``--release`` nothing may be open, and the
record check compares every figure with the recorded one.

Excerpt of the report::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  lock         3 of 3 items passed, 3 s
    PASS  bench        15 of 15 items passed, 89 s
    PASS  equiv        6 of 6 items passed, 342 s
    PASS  mutants      2 of 2 items passed, 452 s
    PASS  rtl          6 of 6 items passed, 452 s
    PASS  lvs          7 of 7 items passed, 835 s
    PASS  gatesim      22 of 22 items passed, 898 s
    PASS  slack        42 of 42 items passed, 1077 s
    PASS  power        4 of 4 items passed, 1328 s
    PASS  ir           2 of 2 items passed, 1682 s
    PASS  drc          3 of 3 items passed, 1682 s
    PASS  clocks       16 of 16 items passed, 2535 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    PASS  size, design, structure, coverage, crossings, placement, grid, macros,
          parasitics, electrical, corners, routing, constrained, exceptions, sdc
    N/A   frozen, antenna, levels, faults
    SIGNOFF PASS celle_ec: 30 passed; not applicable: frozen, antenna, levels, faults

The lock check found none of the 49 locked files missing or changed, no
pending row off the locked list and the locked limits included. Every recorded
figure was measured again and equals the recorded value: setup slack
+26.2 ps, hold slack +9.7 ps, die area 55,717 um2, 67,730 synthesized cells,
13,114 um2 of cells and 122.7 mW.

The four checks that read N/A have nothing to judge in this configuration:
it freezes nothing, the kit has no antenna rules, the block has a single level
and no fault is listed. The project's own checks are not part of this run;
r24 ran them on the same build, and the utilization check passed there by its
listed row.
