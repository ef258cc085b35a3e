r03: frozen outline, 11 lanes, and the IR drop at the chip's M8 feeds
=====================================================================

The outline was frozen at the floor of the macro tiers (345.24 x 172.62 um)
and the flow ran to GDS on commit 86af04a, with 11 lanes, port buffers, an
own buffer on each SRAM clock pin and scan outputs gated with ``scan_en``.
The whole sign-off run then passed every check but one.

Excerpt of the sign-off report::

    PASS  bench        14 of 14 items passed
    PASS  crossings    6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power, drc, routing, lvs, grid, placement, macros, sdc, constrained, exceptions, goals
    FAIL  ir           fail drop/VDD: 3.2396 % (at most 3), 22.7 mV at rebuffer10607 (86.886, 170.91)
                       fail drop/VSS: 4.0681 % (at most 3), 28.5 mV at rebuffer762 (86.859, 171.18)
    figures: setup_slack_ns=0.00653 hold_slack_ns=0.009894 die_area_um2=59595 power_mw=120.74 lane_cycles=1.2364e+05

The feeds were the 64 points a net where the assumed M8 straps cross the M7
straps. On the layout of r02 the same kind of feed gave 4.4% on ``VDD`` and
3.8% on ``VSS``, worst at the die edges that lay furthest from a feed; the M7
straps were then made twice as dense and the assumed M8 straps of the two nets
interleaved from 10 um, which moved the worst points. In r03 the drop stays
under 2% across the lane field and the middle of the macro field, and rises
to 2.6 to 4.1% only along the north and south ends of the macro columns
(x up to 100 um), where the SRAMs' supply current comes up from their M4 pins
through M5 and M6. The M5 and M6 straps were therefore made twice as dense
for r04.

Utilization at the frozen outline is 59.9% of the 58,447 um2 core (standard
cells, taps and macros), a miss of the 64% target. The 64% rectangle would
need a core of about 54,700 um2, 165.4 um high, which cannot hold two tiers
of 84 um macros and their gap.

Worst paths
-----------

The layout was rebuilt from commit 86af04a. This record gives no flow
figures to compare against, but the rebuild's utilization (59.9%) and the
sign-off slacks of its timing (``signoff run signoff/celle_ec.toml --only
slack``, ``setup_slack_ns=0.00653 hold_slack_ns=0.009894``) are those of the
whole run above. The flow's own final figures of the rebuild are +5.9 ps of
setup slack at SS and +10.1 ps of hold slack at FF. The worst paths below are
in the functional mode, and the shift mode has the same worst hold path and
no worse setup path.

.. list-table::
   :header-rows: 1

   * - check
     - slack
     - startpoint
     - endpoint
     - stages
   * - setup at SS
     - +6.5 ps
     - port ``pt_in[170]``
     - ``u_passthrough.first_q[170]``
     - input delay 407 ps after the mean clock arrival, port wire 4 ps,
       hold buffer 74 ps, port buffer 36 ps, two more hold buffers 133 ps,
       setup 22 ps, uncertainty 22 ps, with the capture clock 37 ps before
       the mean
   * - hold at FF
     - +9.9 ps
     - port ``pt_in[107]``
     - ``u_passthrough.first_q[107]``
     - input delay 0 ps after the mean clock arrival, port wire 14 ps, port
       buffer 33 ps, wire 2 ps, against a capture clock 30 ps after the mean,
       uncertainty 8 ps and a hold time of 0.5 ps

Three buffers from the hold repair make up 207 ps of the worst setup path,
which has no logic between the port and its register.
