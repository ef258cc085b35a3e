r17: release 1.3 from a clean checkout
======================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a fresh clone of
commit f0651ad beside the specification's lock folder, with an empty build
folder: synthesis, every layout stage, the hand-off views, the whole sign-off
run and the project's own checks, 53 minutes in all, exit code 0. The run
wrote ``runs/signoff.csv``. Its synthesized netlist, routed netlist and final
DEF are byte for byte those of build D of run r16, from which the views and
feed points in the repository were committed, and sign-off's ``rebuilt`` check
found the committed copies equal to the ones just built.

.. image:: r17_final.png
   :width: 600

.. image:: r17_units.png
   :width: 600

Excerpt of the sign-off report::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  bench        15 of 15 items passed, 73 s
    PASS  placement    4 of 4 items passed, 160 s
    PASS  coverage     3 of 3 items passed, 213 s
    PASS  equiv        6 of 6 items passed, 324 s
    PASS  mutants      2 of 2 items passed, 437 s
            note: survivor 1 (all): rtl/ec_clock_gate.sv:12: ...u_gate_accumulate.enable stuck at 1
            note: survivor 102 (control): rtl/ec_clock_gate.sv:12: ...u_gate_operand.enable stuck at 1
    PASS  lvs          7 of 7 items passed, 778 s
    PASS  gatesim      22 of 22 items passed, 866 s
    PASS  slack        42 of 42 items passed, 934 s
    PASS  power        4 of 4 items passed, 1196 s
    PASS  drc          3 of 3 items passed, 1432 s
    PASS  routing      6 of 6 items passed, 1470 s
    PASS  ir           2 of 2 items passed, 1549 s
    PASS  clocks       16 of 16 items passed, 2439 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  size, structure, design, crossings, rtl, grid, macros, electrical, parasitics,
          corners, exceptions, constrained, sdc
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS celle_ec: 29 passed; not applicable: frozen, antenna, levels, faults, record

The die-area goal passes at 55,717 um2 (at most 55,780), and the bench runs
all 11 runs, ``hold`` among them, on the RTL and in gate-level simulation.
``frozen``, ``antenna``, ``levels`` and ``faults`` have nothing to judge in
this configuration, and ``record`` writes rather than compares under
``--record``; run r18 compares it.

The project's own checks, run by the same target on the same layout, all
pass: scan shift through the 16 chains, the four-state reset check, the lane
gates in all 11 bench runs, the sounding tail, equivalence of the routed
netlist with the RTL, port skew (9.9 ps at SS, 6.9 ps at
FF), the Vt mix, the floorplan check and the views read-back. The utilization
check passes by its listed row::

    PASS utilization: 62.6%, below the 64% target, a miss listed in signoff/pending that passes for that reason
    PASS views readback slow: 0 optimistic and 32 pessimistic misses over 5 ps, the pessimistic ones listed in signoff/pending

Outline against the views
-------------------------

``scripts/gds_extent`` reads every layer of the merged GDS of this build and
of the GDS view, and the LEF view:

==============  ==================================
extent          x0, y0, x1, y1 (um)
==============  ==================================
LEF size        0, 0, 333.816, 166.908
drawn shapes    0.000, 0.000, 333.816, 166.908
text labels     0.042, -0.022, 333.774, 166.930
==============  ==================================

Every drawn shape lies within the LEF outline, and the M7 straps and pins
reach its edges. The text labels that stand up to 22 nm outside it are the
``P_SUB`` pin labels of the cells on the outer rows, which the kit's cell
layouts place below the cell boundary. They are not mask shapes.

Figures
-------

===================================  ==========================  ==========================
figure                               r09 (release 1.1)           r17 (release 1.3)
===================================  ==========================  ==========================
die                                  338.04 x 169.02 um,         333.816 x 166.908 um,
                                     57,136 um2                  55,717 um2
core (rows)                          335.88 x 166.86 um,         333.72 x 166.86 um,
                                     56,045 um2                  55,685 um2
utilization, routed                  62.8%                       62.6%
synthesized cells                    70,359                      67,730
placed cells without taps, fillers   80,827                      77,213
hold-repair cells, all               2,102                       1,341
hold-repair cells, register D        1,598                       808
hold-repair cells, ``u_cancel`` D    820                         53
hold-repair cells, SRAM inputs       143                         229
hold-repair cells, scan inputs       275                         218
hold-repair cells, logic             81                          75
setup slack, SS                      +32.6 ps                    +29.9 ps
hold slack, SS / TT / FF             +24.4 / +15.0 / +9.5 ps     +26.0 / +15.3 / +9.5 ps
global-route overflow after repair   716                         524
router violations                    0                           0
IR drop, VDD / VSS                   1.27% / 1.43%               1.22% / 1.26%
SLVT, RVT                            5.7%, 71.2%                 6.2%, 68.8%
port skew, own script (SS / FF)      6.5 / 4.1 ps                9.9 / 6.9 ps
port skew, sign-off (SS)             12.3 ps                     13.1 ps
clock-pin slew, TT                   23.0 ps                     26.8 ps
power of the workload (estimate)     123.2 mW                    122.3 mW
wire length                          845,365 um                  841,997 um
verdict, whole run                   SIGNOFF OPEN (die area)     SIGNOFF PASS
verdict, ``--release``               SIGNOFF FAIL (die area),    SIGNOFF PASS, run r18
                                     run r10
===================================  ==========================  ==========================

The worst setup path at SS runs from the sequencer's command register to the
echo product unit (``u_sequencer.cmd_b`` to ``u_product.s1_distance[11]``),
and the worst hold path at FF is a scan link inside the echo product unit.
The hold-repair counts come from ``make hold-buffers`` on the same layout in
the working build (run r16, build D).

Not run or not checked here
---------------------------

The release bars ran separately on this build (run r18). The 19 rows of the
retired ``celle_ec_eco1`` configuration, which ``--record`` left in
``runs/signoff.csv``, were taken out when the file was committed, and the
rows of ``celle_ec`` are those that this run wrote. CI ran on the release
commit separately (see the README).
