r06: the single-tier layout from a clean checkout
==================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a fresh clone of
commit af732ac with an empty build folder: synthesis, every layout stage, the
hand-off views, the whole sign-off run and the project's own checks. The run
wrote ``runs/signoff.csv``. The layout is the single tier of r05 (attempt 6)
with two later changes: the barred SLVT sizes stay barred in setup repair,
and each ``pt_out`` pin stands at the height of its ``pt_in`` pin. The same
layout had been through a whole sign-off run on the working copy before, with
the same verdict, and with the chip M8 straps assumed from the south edge,
where the drop on ``VDD`` read 2.97%. The assumed straps were centred on the
die before this run.

.. image:: r06_final.png
   :width: 600

.. image:: r06_units.png
   :width: 600

The second picture shows the cells by unit: capture, configuration and
alignment in the west region, the history and coefficient registers in the
channels between the SRAMs, the LMS update along the top of the tier, the
echo product unit beside the kernel table, and the lanes with the window and
the cancel unit under the north edge.

Excerpt of the sign-off report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  bench        14 of 14 items passed, 104 s
    PASS  coverage     3 of 3 items passed, 171 s
    PASS  mutants      2 of 2 items passed, 473 s
            note: survivor 1 (all): rtl/ec_clock_gate.sv:12: ...u_gate_accumulate.enable stuck at 1
            note: survivor 102 (control): rtl/ec_clock_gate.sv:12: ...u_gate_operand.enable stuck at 1
    PASS  gatesim      20 of 20 items passed, 907 s
    PASS  equiv        6 of 6 items passed, 390 s
    PASS  crossings    6 of 6 items passed, 328 s
    PASS  slack        42 of 42 items passed, 1124 s
    PASS  clocks       16 of 16 items passed, 2761 s
    PASS  electrical   13 of 13 items passed, 1115 s
    PASS  power        4 of 4 items passed, 1367 s
    PASS  ir           2 of 2 items passed, 1734 s
            note: static, with ideal supplies: VDD at the 155 points of power.sources; VSS at the 124 points of power.sources
    PASS  drc          3 of 3 items passed, 1678 s
    PASS  lvs          7 of 7 items passed, 846 s
    PASS  routing, grid, placement, macros, parasitics, corners, exceptions, constrained, sdc, size, design, structure, rtl
    OPEN  goals        4 of 5 items passed, 0 s
            fail die_area_um2: 57136 (at most 55780) [open: ...]
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN celle_ec (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

Flow figures (the flow's own extraction, SPEF read into each corner):

=============== ================================= =================
stage           setup at SS                       hold at FF
=============== ================================= =================
placement       +49.5 ps                          +0.1 ps (before the tree)
clock tree      +7.6 ps                           +23.5 ps
global route    +1.0 ps, 550 tracks over the      +25.0 ps
                adjusted capacity on 543 edges
final           +15.8 ps, TNS 0                   +10.2 ps
=============== ================================= =================

Figures against the last whole run of the two-tier layout:

=============================== ==================== ==========================
figure                          r04 (two tiers)      r06 (one tier)
=============================== ==================== ==========================
die                             345.24 x 172.62 um   338.04 x 169.02 um
die area                        59,595 um2           57,136 um2
utilization (routed)            60.3%                63.7%
setup slack, SS                 +30.5 ps             +14.8 ps
hold slack, FF                  +1.9 ps              +16.5 ps
hold repair margin              20 ps                25 ps
IR drop, worst rail             1.68%                1.37%
clock-pin slew, TT              26.0 ps              21.5 ps
port skew, sign-off             17.2 ps              35.5 ps
port skew, own script (SS)      14.8 ps              10.1 ps
power (workload)                121.5 mW             122.1 mW
placed cells                    86,650               90,832
SLVT, RVT                       18.2%, 66.1%         5.5%, 72.3%
=============================== ==================== ==========================

The flow's final hold at FF (+10.2 ps) now reads less than sign-off's, where
with one SPEF read for both corners it read 4.5 ps more (r04). With the hold
repair margin at 25 ps, sign-off keeps +16.5 ps of hold at FF, more than that
gap, and setup stays positive at every corner. The hold buffers went from
9,411 to about 13,200.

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
     - +14.8 ps
     - port ``us_valid``
     - enable of the estimate buffer's clock gate ``u_cancel.u_gate_estimate``
     - input delay 333 ps after the mean clock arrival, port buffer 43 ps,
       AND2 32 ps, two AO31 55 ps, against a clock-gate setup time of 117 ps
       and 22 ps of uncertainty
   * - hold at FF
     - +16.5 ps
     - port ``pt_in[247]``
     - ``u_passthrough.first_q[247]``
     - input delay 0 ps after the mean clock arrival, port wire 12 ps, port
       buffer 28 ps, wire 11 ps, against a capture clock 28 ps after the mean,
       8 ps of uncertainty and a hold time of -1 ps

Own checks
----------

Every own check passed on the same build (``make signoff`` exit 0, 55 min in
all): scan shift through the 16 chains (15 chains of 1,075 ``core_clk`` registers and
one of 416 ``smp_clk`` registers), the four-state reset check on the RTL and
the routed netlist, the lane-gate check in all ten bench runs, port skew
(``core_clk`` 339.2 ps at SS with -10.1 and +8.1 ps, 205.7 ps at FF with -5.1
and +4.9 ps; ``smp_clk`` 119.2 ps and 67.3 ps within 1.2 ps), the Vt mix
(SLVT 5.5%, LVT 22.2%, RVT 72.3% of 90,832 cells), utilization 63.7% of the
56,045 um2 core, the floorplan check, and equivalence of the routed netlist
with the RTL. The drop is 1.37% on ``VSS`` (9.6 mV) and 1.25% on ``VDD``.

What failed or went unchecked: the goal on the die area, listed in
``signoff/pending`` with its cause. Sign-off's port-skew item counts 755
registers, 15 more than the project's script, among them the read registers
of the last history SRAM at the east end of the tier, and reads 35.5 ps at SS
against its bar of 37 ps, above the plan's 30 ps. The IR-drop and power
figures rest on the specification's estimated SRAM powers, and every path
through an SRAM on its typical-only timing model, so they are estimates.
