r30: release 1.5 from a clean checkout
======================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a fresh clone of
commit 352342e beside the specification's lock folder, with an empty build
folder: synthesis and every layout stage of release 1.4, its views, the whole
sign-off run of ``celle_ec`` and the project's own checks, then the ECO's
patched sources, synthesis, metal-only stage and views, the whole sign-off run
of ``celle_ec_eco2``, the own checks on the ECO layout, and the ECO's bench runs
on the release RTL. It took 1 hour 40 minutes and ended with exit code 2.

The base layout is that of release 1.4: its final DEF and netlist have the
sums of ``eco/start.sha256`` (run r26), which the ECO stage checked before it
started. The ECO's final DEF has the SHA-256
``6d9269f4b3edf077d7b1b8d9faee5420a207082fbbcf419a2615554216f5acf8``, the
same as the trial of run r27.

The failure
-----------

The whole sign-off run of ``celle_ec`` stopped in its DRC check, when the
machine's disk filled up while it wrote its layout windows::

    RuntimeError: Write error on file: .../celle_ec/signoff/whole/drc//window30.gds (errno=28),
    writing layer 88/0, writing cell 'celle_ec' in Cell.write
    OSError: [Errno 28] No space left on device

The disk held the build folders of earlier runs and a CI dry run that ran at
the same time. They were removed, and the run went on with the project's own
checks, the ECO and its sign-off run, which all had room. The checks that
``celle_ec``'s run had finished before the crash passed (lock, size,
structure, design, bench 15 of 15, coverage, crossings, equiv, rtl, mutants).
The whole sign-off run of ``celle_ec`` was then run again on the same build,
with ``--record`` and a folder of its own, once the ECO's run had ended::

    signoff run signoff/celle_ec.toml --record --out build/celle_ec/signoff/whole_rerun

It ran from 10:11 to 11:01 and gave, with every figure the same as run r24's
(``runs/signoff.csv`` gained only the rows of ``celle_ec_eco2``)::

    PASS  rebuilt      7 of 7 items passed, 4 s
    PASS  bench        15 of 15 items passed, 104 s
    PASS  equiv        6 of 6 items passed, 374 s
    PASS  lvs          7 of 7 items passed, 833 s
    PASS  gatesim      22 of 22 items passed, 980 s
    PASS  slack        42 of 42 items passed, 1287 s
    PASS  drc          3 of 3 items passed, 1705 s
    PASS  routing      6 of 6 items passed, 1740 s
    PASS  ir           2 of 2 items passed, 1784 s
    PASS  clocks       16 of 16 items passed, 3005 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS celle_ec: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks on the base layout had run in ``make signoff`` after
the crash, and all passed (utilization and the views read-back by their
listed rows). So ``make signoff`` itself ended with exit code 2, and the
release rests on its two sign-off verdicts and the own checks, with the base
run taken from the rerun. The crash is a fault of the machine's disk, not of
the design or the command, and no item was waived.

The ECO
-------

.. image:: r30_final.png
   :width: 600

.. image:: r30_units.png
   :width: 600

The second picture marks the 8 spares that the ECO used, in black and ringed,
in groups ``spare_3_01`` and ``spare_4_01``. Excerpt of the ECO's sign-off
report::

    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  lock         3 of 3 items passed, 3 s
    PASS  bench        16 of 16 items passed, 137 s
    PASS  coverage     3 of 3 items passed, 332 s
    PASS  mutants      2 of 2 items passed, 494 s
            note: survivor 1 (all): .../ec_clock_gate.sv:12: ...u_gate_accumulate.enable stuck at 1
            note: survivor 102 (control): .../ec_clock_gate.sv:12: ...u_gate_operand.enable stuck at 1
    PASS  equiv        6 of 6 items passed, 613 s
    PASS  frozen       7 of 7 items passed, 893 s
    PASS  rtl          6 of 6 items passed, 1002 s
    PASS  gatesim      24 of 24 items passed, 1098 s
    PASS  lvs          7 of 7 items passed, 1239 s
    PASS  slack        42 of 42 items passed, 1254 s
    PASS  power        4 of 4 items passed, 1457 s
    PASS  routing      6 of 6 items passed, 1771 s
    PASS  ir           2 of 2 items passed, 1846 s
    PASS  drc          3 of 3 items passed, 1947 s
    PASS  clocks       16 of 16 items passed, 2897 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  size, structure, design, placement, grid, crossings, macros, electrical,
          parasitics, corners, exceptions, constrained, sdc
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS celle_ec_eco2: 30 passed; not applicable: antenna, levels, faults, record

The bench ran the twelve runs of the ECO on the patched RTL and the gate-level
simulation ran them on the ECO's routed netlist (24 items). The ``frozen``
check kept ports, pins, pin order, outline, clock tree, placement and base
layers of the release 1.4 DEF, with cells added, removed, resized and moved 0
and nets rerouted 14 (goals at most 0 and at most 28). The two mutant
survivors are those of release 1.4, in the lane clock gates, and none lies in
the change's cone. ``equiv`` paired the spare register with the new register
by itself.

Sign-off's slack at the ECO's two endpoints, in the ``func`` mode:

==================================  ===============  ===============
endpoint, check, corner             release 1.4      release 1.5
==================================  ===============  ===============
``b_lms`` D, setup, SS              +81.0 ps         +81.0 ps
``b_lms`` D, hold, SS               +124.8 ps        +131.6 ps
``b_lms`` D, hold, FF               +53.2 ps         +57.5 ps
spare register D, setup, SS         (tied low)       +398.3 ps
spare register D, hold, SS          (tied low)       +118.0 ps
spare register D, hold, FF          (tied low)       +53.3 ps
==================================  ===============  ===============

In release 1.4 the hold paths of ``b_lms`` began at the ``LMS_EN`` register
through the moved pin, and in 1.5 they begin at ``verdict_sounding``. The
setup path of ``b_lms`` from ``a_k`` is untouched.

The project's own checks on the ECO layout all passed: scan shift through the
16 chains (the spare register in none), the four-state reset check on the
patched RTL and the routed netlist with the sounding symbol after reset, the
lane gates in all 12 runs, the sounding tail, port skew, the Vt mix,
utilization and the views read-back by their listed rows, the floorplan
check, the spare check with the list of used spares, and equivalence of the
routed netlist with the patched RTL. ``make eco-bench-start`` found
``lms_symbol`` failing on the release RTL::

    PASS spares used: 8 spares and 1 moved pins as build/celle_ec_eco2/eco_spares_used.txt gives them, 0 faults
    PASS spare netlist: 1170 of 1170 in build/celle_ec_eco2/views/celle_ec.v, 0 faults
    spares left: 4305 control registers, the least served has 32 free two-input gates and 2 free registers within 50 um
    +test=lms_symbol fails on the release RTL

Figures
-------

=======================================  ========================  ========================
figure                                   release 1.4 (r24)         release 1.5 (r30)
=======================================  ========================  ========================
setup slack at SS                        +26.2 ps                  +26.2 ps
hold slack at SS, TT, FF                 +23.2, +14.6, +9.7 ps     +23.2, +14.6, +9.7 ps
spare cells used, free                   0, 1,170                  8, 1,162
nets routed again                        none                      14 (no neighbour moved)
masks made again                         all                       M1 to M6, V1 to V5
placed cells without taps and fillers    78,515                    78,515
wire length                              835,516 um                835,656 um
vias                                     822,390                   822,442
IR drop, ``VSS`` and ``VDD``             1.40%, 1.28%              1.40%, 1.28%
power of the workload                    122.7 mW                  122.7 mW
port skew, sign-off (SS)                 27.8 ps                   27.8 ps
SLVT, RVT                                6.0%, 67.4%               6.0%, 67.4%
synthesized cells                        67,730                    67,948
verdict                                  SIGNOFF PASS              SIGNOFF PASS (``celle_ec``,
                                                                   on its rerun), SIGNOFF PASS
                                                                   (``celle_ec_eco2``)
=======================================  ========================  ========================

The synthesized count is that of the patched RTL's own synthesis, which
sign-off's ``equiv`` compares the ECO against. The layout's cells are those of
release 1.4.

CI
--

``.ci/run`` on a fresh clone of 352342e in an empty environment passed in 23
minutes, with the ECO's patches, model tests, lock, design and bench on the
ECO configuration, its bench run on the release RTL, the ECO stage on the
flow's own parasitics, and its flow check, equivalence and spare check. It ran
beside this run, and its first try stopped on the full disk as well.

A second dry run, on commit d193c71 after the records of r30 and r31 and a
rename of the equivalence check's list variable, passed in 21 minutes, with
the spare register paired by the list in the ECO's equivalence proof.
