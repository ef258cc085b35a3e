r09: release 1.1 from a clean checkout
======================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a fresh clone of
commit 3213503 with an empty build folder: synthesis, every layout stage, the
hand-off views, the whole sign-off run and the project's own checks, 57
minutes in all. The run wrote ``runs/signoff.csv``. The layout is attempt K of
run r08: the pass-through stages beside their pins and the kernel table, the
scan chains stitched again after the tree, and hold repaired once on the
global routes. Its routed netlist, DEF and text views are equal to those of
the working build from which the views in ``views/`` were committed.

.. image:: r09_final.png
   :width: 600

.. image:: r09_units.png
   :width: 600

The pass-through registers (pink) stand in two columns, at the west edge
beside the ``pt_in`` pins and west of the kernel table at the heights of the
``pt_out`` pins. The rest of the placement is that of r06.

Excerpt of the sign-off report::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  bench        14 of 14 items passed, 91 s
    PASS  coverage     3 of 3 items passed, 266 s
    PASS  equiv        6 of 6 items passed, 310 s
    PASS  mutants      2 of 2 items passed, 404 s
            note: survivor 1 (all): rtl/ec_clock_gate.sv:12: ...u_gate_accumulate.enable stuck at 1
            note: survivor 102 (control): rtl/ec_clock_gate.sv:12: ...u_gate_operand.enable stuck at 1
    PASS  lvs          7 of 7 items passed, 721 s
    PASS  gatesim      20 of 20 items passed, 930 s
    PASS  slack        42 of 42 items passed, 1022 s
    PASS  power        4 of 4 items passed, 1077 s
    PASS  ir           2 of 2 items passed, 1478 s
    PASS  drc          3 of 3 items passed, 1569 s
    PASS  clocks       16 of 16 items passed, 2704 s
    PASS  crossings, design, size, structure, placement, rtl, grid, macros, electrical, parasitics,
          corners, routing, constrained, exceptions, sdc
    OPEN  goals        4 of 5 items passed, 0 s
            fail die_area_um2: 57136 (at most 55780) [open: ...]
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN celle_ec (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, levels, faults, record

The lock check reads N/A in a clone without the specification's lock folder
beside it; the working copy compares it.

Figures against release 1.0:

=================================== ==================== ====================
figure                              r06 (release 1.0)    r09 (release 1.1)
=================================== ==================== ====================
cells put in by hold repair         12,144 (``hold*``)   2,102
placed cells without taps, fillers  90,832               80,827
standard-cell area                  13,831 um2           13,301 um2
utilization (routed)                63.7%                62.8%
setup slack, SS                     +14.8 ps             +32.6 ps
hold slack, SS / TT / FF            +33.7 / +26.8 /      +24.4 / +15.0 / +9.5 ps
                                    +16.5 ps
hold repair margin                  25 ps twice          0 after the tree,
                                                         10 ps on global routes
power of the workload (estimate)    122.1 mW             123.2 mW
IR drop, VDD / VSS                  1.25% / 1.37%        1.27% / 1.43%
clock-pin slew, TT                  21.5 ps              23.0 ps
port skew, sign-off (SS)            35.5 ps              12.3 ps
port skew, own script (SS)          10.1 ps              6.5 ps
SLVT, RVT                           5.5%, 72.3%          5.7%, 71.2%
wire length                         850,257 um           845,365 um
global route overflow               550                  716
=================================== ==================== ====================

Sign-off's hold at FF (+9.5 ps) equals the flow's final figure, and lies
0.5 ps under the 10 ps margin of the repair on global routes. The worst hold
path at FF is a scan link between two sibling leaves.

The power of the workload rose by 1.1 mW. The cells on the pass-through path
(port buffers, stages, the middle hop and their hold cells) draw 5.17 mW
against 4.14 mW in r06, and the rest of the block 118.1 mW against 118.0 mW.
In r06 the bus ran 155 um or more from each ``pt_in`` pin to a port buffer
far inside the block, and that wire was driven from outside, so the block's
figure did not count it. Now the middle hop carries the same distance inside
the block. Within the rest, the 10,000 fewer hold cells saved 0.49 mW, and the
clock buffers and gates drew 0.44 mW more (1,403 cells against 1,372) and the lanes
0.27 mW more. The figures come from the per-instance table of the power
check of r06 and r09. Power recovery (``repair_timing -recover_power 100``
after the hold repair on the global routes) was tried once on this layout
and changed no cell, because every move it tried was taken back.

Worst paths
-----------

From sign-off's timing of the functional mode. The shift mode has the same
worst hold path and no worse setup path.

.. list-table::
   :header-rows: 1

   * - check
     - slack
     - startpoint
     - endpoint
     - stages
   * - setup at SS
     - +32.6 ps
     - port ``pt_in[153]``
     - ``u_passthrough.first_q[153]``
     - input delay 407 ps after the reference register's late clock, port
       buffer 32 ps, three hold cells 181 ps (HB4xp67 104 ps), against a
       capture clock 46 ps earlier than that reference, 22 ps of uncertainty
       and 18 ps of setup time
   * - hold at FF
     - +9.5 ps
     - ``u_lms.coef_addr[9]``
     - scan input of ``u_coef.clear_addr[4]``
     - clock to output 26 ps, against a capture clock 28 ps later on a sibling
       leaf, 25 ps of that credited back as common path, 8 ps of
       uncertainty and 5 ps of hold time

The hold cells that the input ports need at FF (run r08) cost setup at SS,
where an HB4xp67 takes 104 ps, and the pass-through inputs now set the worst
setup slack.

Own checks
----------

Every own check passed on the same build (``make signoff`` exit 0): scan shift
through the 16 chains (15 of 1,075 ``core_clk`` registers and one of 416
``smp_clk`` registers), the four-state reset check on the RTL and the routed
netlist, the lane-gate check in all ten bench runs, port skew (``core_clk``
354.4 ps at SS with -6.5 and +5.5 ps, 215.9 ps at FF with -4.1 and +3.1 ps;
``smp_clk`` within 1.4 ps), the Vt mix (SLVT 5.7%, LVT 23.2%, RVT 71.2% of
80,827 cells), utilization 62.8% (a miss listed in ``signoff/pending``), the
floorplan check with its pass-through items, equivalence of the routed netlist
with the RTL, and the views read-back, whose 32 pessimistic ``us_data`` hold
misses pass under ``views_readback`` in ``signoff/pending``.

What failed or went unchecked: the goal on the die area, listed in
``signoff/pending`` with its cause. The power of the workload is 1.1 mW above
release 1.0, for the cause above, so the aim of a lower figure was not met.
Global-route overflow over the adjusted capacity grew from 550 to 716 tracks,
all in the SRAM tier, and detailed routing was clean. The IR-drop and power
figures rest on the specification's estimated SRAM powers, and every path
through an SRAM on its typical-only timing model, so they are estimates.
