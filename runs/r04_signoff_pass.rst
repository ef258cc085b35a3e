r04: SIGNOFF PASS at the frozen outline
=======================================

The M5 and M6 straps were made twice as dense (5.4 um for each net) after
r03 showed up to 4.1% of drop at the north and south ends of the macro
columns. The flow ran from a clean build folder to GDS on commit 496f25d,
with the RTL frozen at c2f50cf, and the whole sign-off run passed.

.. image:: r04_final.png
   :width: 600

.. image:: r04_units.png
   :width: 600

The second picture colours every standard cell by its unit and shows the
capture, configuration and history logic between the west SRAM columns, the
LMS, product and alignment logic beside the coefficient SRAMs, and the lanes
filling the east, with the cancel and window logic among them and the
pass-through stages along the north and south edges.

Flow figures (the flow's own extraction):

=============== ================================= =================
stage           setup at SS                       hold at FF
=============== ================================= =================
placement       +23.3 ps                          +2.2 ps (before the tree)
clock tree      +17.5 ps                          +19.6 ps
global route    +12.5 ps, 35 tracks over the      +18.1 ps
                adjusted capacity on 35 edges
final           +23.6 ps, TNS 0                   +6.4 ps
=============== ================================= =================

Excerpt of the sign-off report::

    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  crossings    6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 160 points of power.sources; VSS at the 128 points of power.sources
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS celle_ec: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures:

=============================== ==================== ==========================
figure                          before (r03)         after (r04)
=============================== ==================== ==========================
setup slack, SS                 +6.5 ps              +30.5 ps
hold slack, FF                  +9.9 ps              +1.9 ps
IR drop, worst rail             4.07%                1.68% (11.8 mV)
clock-pin slew, TT              within 60 ps         26.0 ps
port skew                       within the bar       17.2 ps
clock skew                                           31.2 ps
power (workload)                120.7 mW             121.5 mW
placed cells                                         86,650
utilization                     59.9%                60.3%
=============================== ==================== ==========================

The project's own checks on the same layout (``make port-skew vtmix util
check-floorplan scan-check reset-check equivalence``) all pass: port skew
+14.8 ps at SS and +14.1 ps at FF from the mean, SLVT 18.2%, LVT 15.7% and
RVT 66.1% of 86,650 cells, 16 chains of 1,075 (core) and 416 (sample clock)
flops, no unknown control output after either reset, and the routed netlist
proved equal to the RTL.

What remains thin or unchecked: hold at FF has 1.9 ps of margin. The IR-drop
and power figures rest on the SRAM powers that the specification estimates,
and all SRAM timing on their typical-only model, so they are estimates. The
utilization is 60.3%, a miss of the 64% target that the floor of the macro
tiers causes. The feed points of the IR analysis rest on the assumed M8
strap positions stated in the integration notes.

Worst paths
-----------

The worst paths below come from the sign-off timing of the functional mode
(``signoff run signoff/celle_ec.toml --only slack``) on a rebuild of this
layout that gave the same flow figures and the same sign-off slacks. The
shift mode has the same worst hold path and no worse setup path.

.. list-table::
   :header-rows: 1

   * - check
     - slack
     - startpoint
     - endpoint
     - stages
   * - setup at SS
     - +30.5 ps
     - ``u_capture.hist_we``
     - ``addr_in[7]`` of the history SRAM ``u_history.g_macro[3]``
     - clock to Q 100 ps, write-hit decode and select 178 ps, address mux
       82 ps, four hold buffers 260 ps, setup 50 ps, uncertainty 22 ps,
       with the SRAM clock 27 ps earlier than the launch clock
   * - hold at FF
     - +1.9 ps
     - port ``pt_in[206]``
     - ``u_passthrough.first_q[206]``
     - input delay 0 ps after the mean clock arrival, port wire 1 ps, port
       buffer 24 ps, wire 12 ps, against a capture clock 31 ps after the
       mean, uncertainty 8 ps and a hold time of -3 ps

Four buffers from the hold repair (``hold*`` cells) make up 260 ps of the
worst setup path.
