r24: release 1.4 from a clean checkout
======================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a fresh clone of
commit 3d0388b beside the specification's lock folder, with an empty build
folder: synthesis, every layout stage with the 45 spare groups, the hand-off
views, the whole sign-off run and the project's own checks, 59 minutes in all,
exit code 0. The run wrote ``runs/signoff.csv``. Its synthesized netlist and
final DEF are byte for byte those of build H of run r20, from which the
committed views were made, and sign-off's ``rebuilt`` check found the
committed views and feed points equal to the ones just built.

.. image:: r24_final.png
   :width: 600

.. image:: r24_units.png
   :width: 600

Excerpt of the sign-off report::

    PASS  rebuilt      7 of 7 items passed, 4 s
    PASS  lock         3 of 3 items passed, 4 s
    PASS  bench        15 of 15 items passed, 105 s
    PASS  coverage     3 of 3 items passed, 226 s
    PASS  equiv        6 of 6 items passed, 312 s
    PASS  rtl          6 of 6 items passed, 397 s
    PASS  mutants      2 of 2 items passed, 422 s
            note: survivor 1 (all): rtl/ec_clock_gate.sv:12: ...u_gate_accumulate.enable stuck at 1
            note: survivor 102 (control): rtl/ec_clock_gate.sv:12: ...u_gate_operand.enable stuck at 1
    PASS  placement    4 of 4 items passed, 576 s
    PASS  lvs          7 of 7 items passed, 749 s
    PASS  slack        42 of 42 items passed, 953 s
    PASS  gatesim      22 of 22 items passed, 1008 s
    PASS  power        4 of 4 items passed, 1231 s
    PASS  routing      6 of 6 items passed, 1454 s
    PASS  drc          3 of 3 items passed, 1535 s
    PASS  ir           2 of 2 items passed, 1611 s
    PASS  clocks       16 of 16 items passed, 2432 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  size, structure, design, crossings, grid, macros, electrical, parasitics,
          corners, exceptions, constrained, sdc
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS celle_ec: 29 passed; not applicable: frozen, antenna, levels, faults, record

Equivalence (``equiv`` and ``rtl``), LVS, gate-level simulation of all 11
bench runs, power and the views pass with the spares in, with no entry for
them in the configuration.

The project's own checks, run by the same target on the same layout, all
pass: scan shift through the 16 chains (lengths 416 to 1,075, as in release
1.3, with no spare in any), the four-state reset check, the lane gates in all
11 bench runs, the sounding tail, equivalence of the routed netlist with the
RTL, port skew (13.4 ps at SS, 9.8 ps at FF), the Vt mix, the floorplan check,
the spare check on the final DEF and on the netlist view, and the views
read-back. The spare check reads::

    PASS spare plan: 45 groups of 26 cells in build/celle_ec/spares.txt, 45 in the settings, 0 with another mix
    PASS spare places: 1170 of 1170 at their planned place, 0 moved or missing , 0 not planned
    PASS spare ties: 0 faults on inputs not tied in their group or outputs in use
    PASS spare netlist: 1170 of 1170 in build/celle_ec/views/celle_ec.v, 0 faults
    PASS spare reach: 4305 control registers, the least served has 32 two-input gates and 2 registers within 50 um

Two checks pass by their listed rows::

    PASS utilization: 62.8%, below the 64% target, a miss listed in signoff/pending that passes for that reason
    PASS views readback slow: 0 optimistic and 33 pessimistic misses over 5 ps, the pessimistic ones listed in signoff/pending

The views read-back now finds ``us_valid`` 5.4 ps pessimistic at SS beside
the 32 ``us_data`` pins (up to 16.2 ps at SS and 8.5 ps at FF), and the
pending row says so.

Figures
-------

===================================  ==========================  ==========================
figure                               r17 (release 1.3)           r24 (release 1.4)
===================================  ==========================  ==========================
spare cells                          none                        45 groups, 1,170 cells,
                                                                 113.5 um2
utilization, routed                  62.6%                       62.8%
utilization at the freeze area       62.9%                       62.9%
synthesized cells                    67,730                      67,730
placed cells without taps, fillers   77,213                      78,515 (77,345 without
                                                                 the spares)
placed instances with taps           84,753                      86,055
cell area without taps               12,976 um2                  13,114 um2
hold-repair cells, all               1,341                       1,444
hold-repair cells, register D        808                         930
hold-repair cells, ``u_cancel`` D    53                          84
hold-repair cells, SRAM inputs       229                         151
hold-repair cells, scan inputs       218                         241
hold-repair cells, logic             75                          122
setup slack, SS                      +29.9 ps                    +26.2 ps
hold slack, SS / TT / FF             +26.0 / +15.3 / +9.5 ps     +23.2 / +14.6 / +9.7 ps
global-route overflow after repair   524                         410
router violations                    0                           0
IR drop, VDD / VSS                   1.22% / 1.26%               1.28% / 1.40%
SLVT, RVT                            6.2%, 68.8%                 6.0%, 67.4% (6.1%, 68.3%
                                                                 without the spares)
port skew, own script (SS / FF)      9.9 / 6.9 ps                13.4 / 9.8 ps
port skew, sign-off (SS)             13.1 ps                     27.8 ps (bar 37.0 ps)
clock-pin slew, TT                   26.8 ps                     21.5 ps
power of the workload (estimate)     122.3 mW                    122.7 mW
wire length                          841,997 um                  835,516 um
verdict, whole run                   SIGNOFF PASS                SIGNOFF PASS
===================================  ==========================  ==========================

The worst setup path at SS is now inside lane 9 (``product_sum_q[12]`` to
``term_q[25]``), and the worst hold path at FF a scan link of the window
chain. The spares raise the routed utilization by 0.2 points. The freeze-area
figure is the same, because it counts the cells, taps and macros of RTL
freeze, and the spares are not logic of the freeze.

Sign-off's port skew rose from 13.1 to 27.8 ps, the one figure that moved by
more than a few ps. Its worst register is ``rdata[27]`` of history SRAM 7,
one of the 120 read registers behind that SRAM's clock gate. Most of them
stand in the channel east of the SRAM, and a few, this one among them, about
190 um away in the south-west corner of the west band, as in release 1.3. The
gated branch reaches that corner from the gate at x = 100.7 um through a
buffer beside the gate and a 96 um wire to a buffer at x = 8.1 um, and the
corner leaf comes 28 ps after the mean at SS. In release 1.3 the gate was an
``ICGx8DC`` and drove a buffer half way, at x = 63.4 um, and every register
of sign-off's set was within 13.1 ps of the mean. The project's own port-skew
script counts 740 registers against sign-off's 755 and leaves these out, so
the tree step that moves far port registers to a nearer leaf does not see
them. The nearest spare group stands 14 um from the corner leaf. The loss
lies in the tree of one gated branch, which the changed placement built
differently, and not at a group's place, so the groups were not moved for it.
It is not fixed in this release and stands among the README's open points.
The item passes against its bar of 37.0 ps.

Outline against the views
-------------------------

``scripts/gds_extent`` on the merged GDS and the LEF view: drawn shapes
0.000, 0.000 to 333.816, 166.908 um, equal to the LEF size, and text labels
0.042, -0.031 to 333.774, 166.947 um, which reach 39 nm past the die edge
(22 nm in release 1.3). They are the cells' pin labels on the outer rows, not
mask shapes.

Not run or not checked here
---------------------------

The release bars ran separately on this build (run r25). CI ran on a fresh
clone of commit a756712, whose build inputs are those of 3d0388b, in an empty
environment (``env -i PATH=... bash .ci/run``) and passed in 12 minutes, with
the spare check on the final layout. The metal-only use of the spares, with
sign-off's ``frozen`` check, is the next job and was not tried here.
