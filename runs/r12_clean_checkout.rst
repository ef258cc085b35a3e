r12: release 1.2 from a clean checkout, both levels
===================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a fresh clone of
commit 91c1e77 beside the specification's lock folder, with an empty build
folder: synthesis and every layout stage of release 1.1, its views, its whole
sign-off run and its own checks, then the ECO of release 1.2 on that layout
and on the parasitics of that sign-off run, the ECO's views, the whole
sign-off run of ``signoff/celle_ec_eco1.toml`` and the own checks on the
ECO's layout. It took 113 minutes and wrote ``runs/signoff.csv``, which equals the
committed file of run r11.

The release 1.1 layout that make rebuilt is the one of commit 3213503:
``9_final.def``, the routed netlist ``9_final.v`` and the synthesized
netlist are byte for byte those of run r09's build, and the text views equal
those in ``views/``. Commits after 3213503 changed ``tools/tools.mk``,
``tools/checks.mk`` and the Makefile but no layout script, so this comparison
is what shows that the frozen 1.1 database stays the same. The ECO's DEF,
netlist and text views equal those of run r11 and ``views/eco1/``.

Excerpt of the sign-off report of ``celle_ec``::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  bench        14 of 14 items passed, 95 s
    PASS  equiv        6 of 6 items passed, 314 s
    PASS  mutants      2 of 2 items passed, 433 s
    PASS  lvs          7 of 7 items passed, 714 s
    PASS  gatesim      20 of 20 items passed, 829 s
    PASS  slack        42 of 42 items passed, 1152 s
    PASS  drc          3 of 3 items passed, 1641 s
    PASS  ir           2 of 2 items passed, 1714 s
    PASS  clocks       16 of 16 items passed, 2766 s
    PASS  size, structure, design, coverage, crossings, rtl, placement, grid, macros, electrical,
          parasitics, corners, power, routing, constrained, exceptions, sdc
    OPEN  goals        4 of 5 items passed, 0 s
    SIGNOFF OPEN celle_ec (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

Excerpt of the sign-off report of ``celle_ec_eco1``::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  lock         3 of 3 items passed, 3 s
    PASS  bench        15 of 15 items passed, 149 s
    PASS  equiv        6 of 6 items passed, 420 s
    PASS  mutants      2 of 2 items passed, 462 s
    PASS  frozen       7 of 7 items passed, 622 s
    PASS  gatesim      22 of 22 items passed, 857 s
    PASS  lvs          7 of 7 items passed, 934 s
    PASS  slack        42 of 42 items passed, 964 s
    PASS  drc          3 of 3 items passed, 1751 s
    PASS  ir           2 of 2 items passed, 1765 s
    PASS  clocks       16 of 16 items passed, 2654 s
    PASS  size, structure, design, coverage, placement, rtl, grid, crossings, macros, parasitics,
          electrical, corners, power, routing, exceptions, constrained, sdc
    OPEN  goals        9 of 10 items passed, 0 s
            fail die_area_um2: 57136 (at most 55780) [open: ...]
    SIGNOFF OPEN celle_ec_eco1 (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record

Own checks: every one passes on both layouts: scan shift through the
16 chains, the four-state reset check on the RTL and the routed netlist, the
lane-gate check in every run (10 on 1.1, 11 on 1.2), port skew within 30 ps,
the Vt mix, utilization and the floorplan checks (utilization by its listed
miss), equivalence of each routed netlist with its RTL, and the views
read-back (its ``us_data`` hold by the listed pessimistic miss).

========================================== ==================== ====================
figure                                     ``celle_ec``         ``celle_ec_eco1``
========================================== ==================== ====================
verdict                                    SIGNOFF OPEN         SIGNOFF OPEN
checks passed                              28                   29 (with frozen)
cells added, removed, moved, resized                            156, 148, 0, 0
nets routed again                                               583
setup slack, SS                            +32.6 ps             +31.8 ps
hold slack, SS / TT / FF                   +24.4 / +15.0 /      +24.4 / +15.0 /
                                           +9.5 ps              +9.5 ps
placed cells without taps, fillers         80,827               80,835
IR drop, VSS                               1.43%                1.43%
power of the workload                      123.2 mW             123.2 mW
========================================== ==================== ====================

The lock check passes here because the clone stands beside the
specification's lock folder. Not run: the release bars (``--release``) on
either configuration; both would fail on the die-area goal, which stays open.
