Run r42: the cause of the views' hold difference
================================================

Release 1.7's Liberty views asked up to 16.1 ps (``celle_ec``) and 15.1 ps
(``celle_ec_1500``) more hold than flat timing of the routed netlist at the
``us_data`` and ``us_tag`` pins. The release 1.7 layouts of both grades were
timed flat at SS and FF, on sign-off's own ``SS.spef`` and ``FF.spef`` of runs
r40 and r41 and with the functional SDC view, in the layout tool and in
OpenROAD, the timer that sign-off runs. The earliest path of each traced pin
was reported in both timers with its slews and loads, and the delay
calculation of every cell on it was listed arc by arc. The kit's Liberty
tables were read for the same cells and interpolated at the same slew and
load. No layout, view or constraint was changed for this run.

Cause
-----

Each traced path passes one cell whose input on the path shares its net with
another input of the same cell. Synthesis leaves many such cells: 9,260 in
``celle_ec`` and 9,567 in ``celle_ec_1500``, most of them ``OA332x1`` with
A2 and A3 or B2 and B3 on one net, and ``AO32x1`` with A2 and A3 on one net.
Both timers take the same table arcs for these cells, to 0.03 ps. The layout
tool's timer then counts the inputs that carry one signal as switching
together, and OpenROAD counts each input alone. Where a falling edge turns on
parallel pull-up devices, switching together makes the cell faster, and the
layout tool takes 8 to 16 ps off the early delay. The views are written by the
layout tool, so their hold arcs hold that shorter delay, and flat timing in
OpenROAD does not.

The layout tool with the joint switching turned off agrees with OpenROAD
within 0.5 ps at every one of the 34,727 hold endpoints of ``celle_ec`` inside
the block at SS (the output ports differ by 21 to 36 ps for another reason,
below). With the joint switching on, 5,101 endpoints lose hold slack, by up to
76.5 ps (``u_lanes.g_lane[6].u_lane.term_q[57]``), and the worst hold of the
block stays +28.9 ps.

Traced cells
------------

The table gives, for each traced pin, the cell on its earliest path whose
input shares a net, the arcs of the kit's Liberty from that input for the
falling output, with their conditions and their values at the arc's slew and
load, and the delay that each timer takes. Delays and slews are in ps, loads
in fF, and hold slack is that of the pin's earliest path in flat timing.

.. list-table::
   :header-rows: 1

   * - grade, corner, pin
     - cell, pins on one net
     - slew, load
     - arcs (condition: value)
     - OpenROAD
     - layout tool
     - hold slack, OpenROAD / layout tool
   * - ``celle_ec``, SS, ``us_data[31]``
     - ``_095004_`` AO32x1_R, A2 with A3
     - 50.0, 0.72
     - A1·A3·B1·!B2: 52.82; A1·A3·!B1·B2: 50.61; A1·A3·!B1·!B2: 46.49; none: 52.82
     - 46.46
     - 30.12 (46.46 less 16.34)
     - 92.31 / 76.25
   * - ``celle_ec``, FF, ``us_data[31]``
     - ``_095004_`` AO32x1_R, A2 with A3
     - 27.9, 0.81
     - 25.58; 24.17; 22.56; none: 25.58
     - 22.56
     - 14.16 (less 8.40)
     - 31.99 / 23.66
   * - ``celle_ec_1500``, SS, ``us_data[11]``
     - ``_094776_`` AO32x1_R, A2 with A3
     - 31.5, 0.67
     - 48.17; 46.03; 41.30; none: 48.17
     - 41.31
     - 26.10 (less 15.21)
     - 82.00 / 66.97
   * - ``celle_ec_1500``, FF, ``us_data[11]``
     - ``_094776_`` AO32x1_R, A2 with A3
     - 20.0, 0.77
     - 23.86; 22.53; 20.74; none: 23.86
     - 20.73
     - 12.82 (less 7.91)
     - 32.81 / 24.97
   * - ``celle_ec_1500``, SS, ``us_tag[0]``
     - ``_123470_`` AO32x1_R, A2 with A3
     - 44.6, 0.46
     - 49.73; 47.56; 43.43; none: 49.73
     - 43.44
     - 27.65 (less 15.79)
     - 109.28 / 97.87
   * - ``celle_ec_1500``, FF, ``us_tag[0]``
     - ``_123470_`` AO32x1_R, A2 with A3
     - 24.2, 0.54
     - 23.91; 22.54; 20.89; none: 23.91
     - 20.89
     - 12.83 (less 8.06)
     - 42.21 / 34.25
   * - ``celle_ec_1500``, SS, ``tx_type[0]``
     - ``_119949_`` AO33x2_L, B1 with A1
     - 11.2, 0.49
     - A1·A2·!A3·B2·B3: 40.87; A1·!A2·A3·B2·B3: 38.48; A1·!A2·!A3·B2·B3: 31.21;
       !A1·A2·A3·B2·B3: 35.98; !A1·A2·!A3·B2·B3 + !A1·!A2·A3·B2·B3: 29.30;
       !A1·!A2·!A3·B2·B3: 27.15; none: 40.87
     - 27.16
     - 26.09 (less 1.07)
     - 61.67 / 56.65

The AO32x1 conditions are listed in the same order in every row. At FF the
earliest path of ``tx_type[0]`` passes no such cell, and both timers give
24.2 to 24.5 ps there. Every other cell on the traced paths takes the same
delay in both timers within 0.1 ps. No input of a traced cell is held by the
mode's case analysis or by a tie cell, so no condition is false in either
timer for that reason, and both take the fastest state for the early delay.

Decision
--------

The arcs of the kit's Liberty each describe one input switching with the
others held. In the AO32x1 cells every condition of the A2 arc holds A3 high,
but A3 is on A2's net and falls with it, so none of the states occurs. What
occurs on every falling edge is A2 and A3 falling together with A1 high and
B1·B2 low, for which the kit has no table. Both timers start from the fastest
state (A1·A3·!B1·!B2), the state that matches the inputs before the edge. The
layout tool then counts the second device turning on, and OpenROAD does not.
A transistor-level simulation of the cell from the kit's extracted netlist
(run r47) gives 47.3 ps for A2 alone against the table's 46.5 ps, and 37.1 ps
for A2 and A3 together, 10.2 ps faster. The joint edge is therefore the
delay that the mode allows. The layout tool's 30.1 ps lies 6 to 7 ps below it,
on the safe side for hold, and OpenROAD's 46.5 ps lies 9 to 10 ps above it,
on the unsafe side. Sign-off's timer is the one that leaves out a state that
occurs, so its hold is optimistic wherever such a cell lies on an earliest
path, and the views, which the layout tool writes, are kept as they are (Design
plan, section Sign-off).

In the AO33x2 cell, B1's fastest state (!A1·!A2·!A3·B2·B3, 27.15 ps) holds A1
low, but A1 is on B1's net and is high before B1 falls, so that state cannot
occur. The fastest state that can occur is A1·!A2·!A3·B2·B3 at 31.21 ps. Both
timers take a shorter delay (27.16 and 26.09 ps), so both are pessimistic for
hold at this cell, and neither is optimistic.

=================  ==========================  ==========================================
cell, pins         grades                      delay counted as right
=================  ==========================  ==========================================
AO32x1, A2 and A3  ``celle_ec``,               the joint edge (37.1 ps at SS in run r47);
                   ``celle_ec_1500``           the layout tool is 7 ps below it, sign-off's
                                               timer 9 ps above it, optimistic for hold
AO33x2, B1 and A1  ``celle_ec_1500``           the state A1·!A2·!A3·B2·B3 (31.2 ps); both
                                               timers are below it, pessimistic for hold
=================  ==========================  ==========================================

The AO33x2 pair was not simulated at transistor level.

The views are therefore kept as the layout tool writes them. The read-back's
reference is now flat timing in the layout tool with the joint switching
counted (run r43), and an own check of hold at every corner counted the same
way stands in for sign-off's hold on the cells that it leaves optimistic (run
r46). The tool and the figures are in ``tools/README.rst``.

Before and after
----------------

The largest difference at a single pin of each port group, over its figures,
for each grade, mode and corner, with the read-back's reference timed in
OpenROAD as in release 1.7 and with the joint switching counted (run r43), in
ps. A positive figure in setup, hold or the latest clock to output means that
the view is pessimistic. Release 1.7 had no shift-mode views; the shift
columns read back the views of run r45.

.. list-table::
   :header-rows: 1

   * - group
     - ``celle_ec`` func SS
     - ``celle_ec`` func FF
     - ``celle_ec`` shift SS
     - ``celle_ec`` shift FF
     - ``celle_ec_1500`` func SS
     - ``celle_ec_1500`` func FF
     - ``celle_ec_1500`` shift SS
     - ``celle_ec_1500`` shift FF
   * - ``tx_*``
     - -1.2 / -1.1
     - -0.8 / -0.8
     - -1.2 / -1.1
     - -0.8 / -0.8
     - +4.9 / -0.6
     - +3.5 / -0.4
     - +4.9 / -0.6
     - +3.5 / -0.4
   * - ``us_*``
     - +15.9 / +0.6
     - +8.4 / +0.2
     - +15.9 / +0.6
     - +8.4 / +0.2
     - +14.9 / +0.5
     - +8.2 / -0.2
     - +14.9 / +0.5
     - +8.2 / -0.2
   * - ``res_*``
     - +0.5 / +0.6
     - +0.3 / +0.3
     - +0.5 / +0.6
     - +0.3 / +0.3
     - +2.8 / +0.6
     - +1.6 / +0.3
     - +0.5 / +0.6
     - +0.3 / +0.3
   * - ``pt_*``
     - -0.4 / +0.4
     - +0.4 / +0.3
     - -0.4 / +0.4
     - +0.4 / +0.3
     - -0.3 / -0.3
     - +0.4 / +0.3
     - -0.3 / -0.3
     - +0.4 / +0.3
   * - ``ts_*``
     - -2.9 / -2.9
     - -2.3 / -2.3
     - -2.9 / -2.9
     - -2.3 / -2.3
     - -2.9 / -3.0
     - -2.4 / -2.4
     - -2.9 / -3.0
     - -2.4 / -2.4
   * - ``scan_in*``
     - -2.8 / -2.8
     - -2.4 / -2.3
     - -2.8 / -2.8
     - -2.4 / -2.3
     - -3.2 / -3.0
     - -2.7 / -2.7
     - -3.2 / -3.0
     - -2.7 / -2.7
   * - ``scan_out*``
     - no arc
     - no arc
     - +3.0 / +2.9
     - +2.5 / +2.5
     - no arc
     - no arc
     - +3.1 / +3.0
     - +2.6 / +2.5
   * - ``core_rst_n``
     - +0.5 / +0.4
     - +0.3 / +0.4
     - +0.2 / +0.4
     - +0.4 / +0.4
     - -0.2 / -0.3
     - -0.1 / -0.2
     - -1.2 / -0.3
     - -0.1 / -0.2
   * - ``smp_rst_n``
     - -2.7 / -2.7
     - -2.2 / -2.2
     - -2.6 / -2.7
     - -2.1 / -2.2
     - -2.4 / -2.4
     - -2.0 / -2.0
     - -2.3 / -2.4
     - -2.0 / -2.0
   * - clock pins
     - +3.0 / +3.0
     - +2.5 / +2.5
     - -20.2 / +3.0
     - +19.7 / +2.5
     - +3.0 / +3.1
     - +2.6 / +2.6
     - -32.7 / +3.1
     - -15.3 / +2.6

Output ports
------------

For the hold of an output port whose delay refers to a register clock pin,
OpenROAD takes that pin's early arrival without pessimism removal, and the
layout tool its late arrival less the removal, so the layout tool reads the
output ports' hold 21 ps (``tx_ready``, ``us_ready``), 25 ps (``res_*``) and
36 ps (``pt_out``) lower. Both are far above 0 (OpenROAD +119 ps at
``pt_out`` at SS). The read-back times every port from the clock port with
no reference pin, so this difference does not enter it.
