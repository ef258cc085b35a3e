r18: the release bars on release 1.3
====================================

``signoff run signoff/celle_ec.toml --release`` ran on the build of run r17,
in the same clone of commit f0651ad beside the specification's lock folder,
with the ``runs/signoff.csv`` that r17 had just written. It took 48 minutes.
Under ``--release`` nothing may be open, and the record check compares every
figure with the recorded one.

Excerpt of the report::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      7 of 7 items passed, 5 s
    PASS  bench        15 of 15 items passed, 120 s
    PASS  equiv        6 of 6 items passed, 462 s
    PASS  mutants      2 of 2 items passed, 523 s
    PASS  lvs          7 of 7 items passed, 946 s
    PASS  gatesim      22 of 22 items passed, 1103 s
    PASS  slack        42 of 42 items passed, 1168 s
    PASS  ir           2 of 2 items passed, 1689 s
    PASS  drc          3 of 3 items passed, 1810 s
    PASS  clocks       16 of 16 items passed, 2875 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    PASS  design, size, structure, coverage, crossings, rtl, placement, grid, macros,
          electrical, parasitics, corners, power, routing, exceptions, constrained, sdc
    N/A   frozen, antenna, levels, faults
    SIGNOFF PASS celle_ec: 30 passed; not applicable: frozen, antenna, levels, faults

The lock check found none of the 49 locked files missing or changed, no
pending row off the locked list and the locked limits included. Every recorded
figure was measured again and equals the recorded value: setup slack
+29.9 ps, hold slack +9.5 ps, die area 55,717 um2, 67,730 synthesized cells,
12,976 um2 of cells and 122.3 mW.

The four checks that read N/A have nothing to judge in this configuration:
it freezes nothing, the kit has no antenna rules, the block has a single level
and no fault is listed. Release 1.3 is the first release whose whole run and
release run both end in SIGNOFF PASS. The project's own checks are not part of
this run; r17 ran them on the same build, and the utilization check passed
only by its listed row.
