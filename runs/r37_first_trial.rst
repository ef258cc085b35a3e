r37: first trial of celle_ec_1500
=================================

The sources, floorplan, pins, spare grid and flow settings of release 1.6,
built at 666.7 ps with ``make final GRADE=celle_ec_1500 THREADS=8`` from an
empty build folder (2 min 46 s), then timed by sign-off alone with
``signoff run signoff/celle_ec_1500.toml --only timing`` (26 minutes). Nothing
was changed before the paths were read.

The constraints of this trial still held the transmit, upstream, residual and
pass-through ports to the 1.35 GHz budgets in ps (296, 333 and 407 ps), which
the grade's view SDC showed (``set_input_delay 407.0000 ... pt_in[0]``). That
is 29.3, 33.0 and 40.3 ps more outside delay than the grade's shares of
266.7, 300.0 and 366.7 ps, so the port paths of this trial are pessimistic by
those amounts. Sign-off accepts it, because a larger input or output delay
only tightens the limit.

Flow figures
------------

Flow slack at SS (setup) and FF (hold), with the flow's own extraction from
the tree on. The 1.35 GHz column is the build of release 1.6 (r34).

===================================  ==============  ==============
stage                                ``celle_ec``    this trial
===================================  ==============  ==============
synthesis estimate, worst slack      -101.6 ps       -201.3 ps
after placement repair               +30.5 / -0.4    +14.1 / +0.7
after the tree and its repair        +2.7 / +8.1     +1.1 / +5.3
global route, after repair           +16.9 / +10.3   +11.6 / +10.1
global-route overflow after repair   370             312
final                                +33.2 / +10.4   +8.7 / +10.1
router violations                    0               0
===================================  ==============  ==============

Synthesis reported its worst path from ``u_capture.port_ready_q`` to
``tx_ready``, a port path under the 296 ps output delay.

Sign-off timing
---------------

================  ==============  ==============
figure            ``celle_ec``    this trial
================  ==============  ==============
setup SS          +40.3 ps        +17.1 ps
hold SS, TT, FF   +28.9, +15.6,   +24.7, +15.2,
                  +7.4 ps         +9.8 ps
port skew         8.2 ps          19.5 ps (bar 33.3 ps)
clock-pin slew    31.8 ps         26.4 ps
================  ==============  ==============

The groups slack, electrical, parasitics, corners, clocks, constrained and
sdc passed. The exceptions group failed with "3 of 18 exceptions have no
reason" at lines 99 to 101 of the functional SDC, because the port budgets
were rewritten in the working tree while the run was going (the next
commit). The check reads the reasons from the file when it ends, and by then
those lines held the reset input delays. Every later run starts from a clean
checkout that nothing edits.

Slack by class
--------------

``scripts/slack_classes`` on sign-off's SS table, core_clk endpoints of the
functional mode (scan inputs and smp_clk endpoints are counted apart)::

    class                               endpoints  worst ps     <0   0-25  25-50 50-100  >=100
    lane reduction                           2244     +39.7      0      0     10    773   1461
    merge and final add                       638     +22.3      0     12    241    191    194
    accumulator loop                          748     +25.2      0      0     35    247    466
    echo product twiddle and rotation        1319     +20.0      0      5    182    480    652
    registered SRAM reads                    1625    +126.1      0      0      0      0   1625
    kernel tap broadcast                     1796    +105.4      0      0      0      0   1796
    pass-through middle hop                   257    +138.2      0      0      0      0    257
    clock-gate enables                        104     +53.5      0      0      0     13     91
    port paths                                780     +17.1      0    120    251    145    264
    other                                    8268     +22.3      0      1     18    387   7862
    total                                   17779     +17.1      0    138    737   2236  14668

The worst path of each class near the bottom:

- port paths: ``pt_in[183]`` into ``u_passthrough.first_q[183]``, +17.1 ps
  under the 407 ps budget (40.3 ps more than the grade's)
- echo product: ``u_product.s6_echo[5]`` into ``s7_rot_sum[11]``, +20.0 ps
- merge and final add: lane 6 ``product_sum_q[60]`` into ``term_q[53]``,
  +22.3 ps
- other: ``u_sequencer.pstate[1]`` into ``u_capture.slot_rank[4]``, +22.3 ps
- accumulator loop: lane 2 ``term_q[0]`` into ``g_accumulate[0].value[32]``,
  +25.2 ps

No class misses. The repair plan is therefore only to give the ports their
shares of the period, and to keep every other setting of release 1.6: no
SLVT beyond what setup repair takes (9.7% here), no change of margins,
density or tree, and no RTL change, since no report shows a path that the
layout cannot close.

Own reports on the trial
------------------------

- Vt mix by stage: SLVT 6.9% after placement repair, 10.2% after the tree,
  9.7% routed and final, RVT 57.1% final (``celle_ec``: 4.6, 4.4, 5.2 and
  5.2%, RVT 71.8%).
- Port skew: 754 ``core_clk`` port registers within 15.7 ps of their mean at
  SS and 9.4 ps at FF, 37 ``smp_clk`` ones within 1.2 and 1.0 ps.
- Hold cells: 1,216 (register D 623, scan inputs 281, other logic 169, SRAM
  inputs 138, mixed 5), against 1,437 in release 1.6.
- Leakage: 2.707 mW at SS and 1.926 mW at TT (``celle_ec``: 2.388 and
  1.877 mW), the macros' 1.805 mW included. Every cell is weighed at an input
  duty of 0.5, so the TT figure is about 0.4% below sign-off's, which weighs
  by the workload.
- Flow check: passes, with no pending row.

The spare census of this trial is not the grade's: it is taken again on the
whole sign-off of the record run.
