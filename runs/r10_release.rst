r10: release run of release 1.1
===============================

``signoff run signoff/celle_ec.toml --release --out ...`` ran once on the
build folder of run r09, from a clone of commit cb7f35a beside the
specification's lock folder. That commit adds the figures of r09 in
``runs/signoff.csv`` and changes documents only, so the layout, the views and
every sign-off input are those of r09 (release 1.1, commit 3213503). The
release bars allow nothing open, so the die-area goal that r09 left open fails
here, and the verdict is SIGNOFF FAIL.

Excerpt of the sign-off report::

    PASS  lock         3 of 3 items passed, 3 s
    PASS  rebuilt      7 of 7 items passed, 4 s
    PASS  bench        14 of 14 items passed, 129 s
    PASS  coverage     3 of 3 items passed, 200 s
    PASS  mutants      2 of 2 items passed, 572 s
    PASS  lvs          7 of 7 items passed, 1064 s
    PASS  gatesim      20 of 20 items passed, 1223 s
    PASS  slack        42 of 42 items passed, 1445 s
    PASS  power        4 of 4 items passed, 1684 s
    PASS  drc          3 of 3 items passed, 1995 s
    PASS  ir           2 of 2 items passed, 2092 s
    PASS  clocks       16 of 16 items passed, 3042 s
    PASS  design, size, structure, crossings, equiv, rtl, placement, grid, macros, electrical,
          parasitics, corners, routing, constrained, exceptions, sdc
    FAIL  goals        4 of 5 items passed, 0 s
            fail die_area_um2: 57136 (at most 55780) [open: 57,136 um2 against at most 55,780: ...]
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL celle_ec (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults

The lock check compared the locked limits and the locked testbench (``tb/``,
``tests/cases``, ``tests/scan``, ``tests/reset`` and ``tests/gating``) with
the project's copies, and found them equal. The figures equal those of r09:
setup +32.6 ps at SS, hold +9.5 ps at FF, IR drop 1.43%, 80,827 placed cells,
123.2 mW. The record check found all 21 main figures within 2% of
``runs/signoff.csv``, and the rebuilt check found the committed views and IR
feed points equal to the build. The worst paths are those of r09. The run took
51 minutes.

What failed: the goal on the die area, for the cause given in r05 and in
``signoff/pending``. Nothing else failed, and no check was left out.
