r07: release run
================

``signoff run signoff/celle_ec.toml --release --out ...`` ran once, in the
clean checkout of run r06 with its build folder, after the checkout was moved
to commit 0570511, which adds the figures of r06 in ``runs/signoff.csv`` and
changes documents only. The layout, the views and every sign-off input are
those of r06. The release bars allow nothing open, so the die-area goal that
r06 left open fails here, and the verdict is SIGNOFF FAIL.

Excerpt of the sign-off report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  bench        14 of 14 items passed, 123 s
    PASS  coverage     3 of 3 items passed, 280 s
    PASS  mutants      2 of 2 items passed, 521 s
    PASS  gatesim      20 of 20 items passed, 934 s
    PASS  slack        42 of 42 items passed, 1287 s
    PASS  clocks       16 of 16 items passed, 3160 s
    PASS  ir           2 of 2 items passed, 2107 s
    PASS  drc          3 of 3 items passed, 1988 s
    PASS  lvs          7 of 7 items passed, 944 s
    PASS  design, size, structure, placement, crossings, equiv, rtl, grid, electrical, parasitics,
          corners, macros, power, routing, exceptions, constrained, sdc
    FAIL  goals        4 of 5 items passed, 0 s
            fail die_area_um2: 57136 (at most 55780) [open: 57,136 um2 against at most 55,780: ...]
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL celle_ec (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults

The figures equal those of r06: setup +14.8 ps at SS, hold +16.5 ps at FF,
IR drop 1.37%, 90,832 placed cells, 122.1 mW. The record check found all 21
main figures within 2% of ``runs/signoff.csv``, and the rebuilt check found
the committed views and IR feed points equal to the build. The worst paths
are those of r06. The run took 53 minutes.

What failed: the goal on the die area, for the cause given in r05 and in
``signoff/pending``. Nothing else failed, and no check was left out.
