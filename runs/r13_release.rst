r13: release run of release 1.2
===============================

``signoff run signoff/celle_ec_eco1.toml --release --out ...`` ran once on the
build folder of run r12, from a clone of commit 6d5dfab beside the
specification's lock folder. That commit adds records and documents only, so
the layouts, the views and every sign-off input are those of r12 (release
1.2, commit 91c1e77). The release bars allow nothing open, so the die-area
goal, which the ECO keeps from release 1.1, fails here, and the verdict is
SIGNOFF FAIL. It took 45 minutes.

Excerpt of the sign-off report::

    PASS  lock         3 of 3 items passed, 3 s
    PASS  rebuilt      7 of 7 items passed, 4 s
    PASS  bench        15 of 15 items passed, 133 s
    PASS  coverage     3 of 3 items passed, 423 s
    PASS  equiv        6 of 6 items passed, 442 s
    PASS  mutants      2 of 2 items passed, 476 s
    PASS  frozen       7 of 7 items passed, 646 s
    PASS  gatesim      22 of 22 items passed, 832 s
    PASS  lvs          7 of 7 items passed, 936 s
    PASS  slack        42 of 42 items passed, 1058 s
    PASS  drc          3 of 3 items passed, 1697 s
    PASS  clocks       16 of 16 items passed, 2697 s
    PASS  size, structure, design, placement, grid, rtl, crossings, macros, parasitics, electrical,
          corners, power, routing, ir, exceptions, constrained, sdc
    FAIL  goals        9 of 10 items passed, 0 s
            fail die_area_um2: 57136 (at most 55780) [open: ...]
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL celle_ec_eco1 (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, faults

Every figure of ``runs/signoff.csv`` for ``celle_ec_eco1`` was matched within
2%, and the ECO's bounds held: 156 cells added, 148 removed, none moved or
resized, 583 nets routed again. The release bars of ``celle_ec`` were not run
again on 1.2, since its layout is byte for byte that of run r10's.
