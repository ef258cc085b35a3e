r39: release 1.7 from a clean checkout, both grades
===================================================

A fresh clone of commit 30eb583 beside the lock folder, with an empty build
folder::

    make signoff SIGNOFF_ARGS=--record THREADS=8

It ran once, 83 minutes (17:22 to 18:46), exit code 0. The checks on the RTL
alone ran first, then for each grade the flow from synthesis, the views, the
whole sign-off run with ``--record`` and the project's own checks on the
layout. A CI run (``env -i PATH=$PATH bash .ci/run``) on another fresh clone
of the same commit ran beside it and passed in 24 min 53 s with both grades'
flows, flow checks, equivalence, scan and reset checks, early sign-off,
floorplan and spare checks.

Verdicts
--------

::

    SIGNOFF PASS celle_ec: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS celle_ec_1500: 29 passed; not applicable: frozen, antenna, levels, faults, record

Each run wrote its 19 figures to ``runs/signoff.csv``. The rows of
``celle_ec`` are those of release 1.6 unchanged, and the grade's rows are
new. Every own check passed on both layouts. Utilization and the views
read-back pass only by their listed rows, ``celle_ec.utilization`` and
``celle_ec.views_readback`` as in release 1.6, and
``celle_ec_1500.utilization`` (63.0% routed) and
``celle_ec_1500.views_readback`` (37 pins at SS and 36 at FF, up to 15.1
and 8.3 ps, all pessimistic).

The final DEF and netlist of ``celle_ec`` keep the sums of release 1.6
(``b3668c97...``, ``d602c54f...``). Those of the grade are
``de002163...`` and ``4a361860...``, equal to the build of run r38.

.. image:: r39_1500_units.png
   :alt: final layout of celle_ec_1500, standard cells coloured by unit, spare cells in red

Figures
-------

==================================  ======================  ======================
figure (sign-off unless said)       ``celle_ec``            ``celle_ec_1500``
==================================  ======================  ======================
period                              740.7 ps                666.7 ps
setup SS                            +40.3 ps                +27.9 ps
hold SS, TT, FF                     +28.9, +15.6, +7.4 ps   +26.6, +15.8, +9.2 ps
flow final setup, hold FF           +33.2, +10.4 ps         +23.3, +9.5 ps
port skew, own script SS / FF       7.2 / 5.5 ps (749),     8.2 / 5.7 ps (752),
                                    4.2 / 3.0 ps (37)       1.2 / 0.8 ps (38)
port skew, sign-off SS              8.2 ps (749),           9.7 ps (752),
                                    4.0 ps (37), bar 37.0   0.9 ps (38), bar 33.3
clock-pin slew TT                   31.8 ps                 20.2 ps
SLVT, RVT                           5.2%, 71.8%             10.7%, 56.4%
power of the workload               122.5 mW                137.0 mW
leakage TT (sign-off), SS (own)     1.884, 2.388 mW         1.954, 2.795 mW
IR drop VDD, VSS                    1.44%, 1.40%            1.43%, 1.53%
hold-repair cells                   1,437                   1,609
GR overflow after repair            370                     651
router violations, DRC              0, 0                    0, 0
synthesized cells                   67,857                  68,640
placed cells, without taps          78,596                  79,584
cell area                           13,106 um2              13,203 um2
wire length                         804,782 um              823,612 um
utilization, routed                 62.8%                   63.0%
mutants, control mutants            96.7%, 95.0%            96.7%, 95.0%
==================================  ======================  ======================

The grade's workload ran with ``+period_ns=0.6667`` ahead of sign-off's
``+period_ns=0.7407`` (``activity/run.log.cmd``), took 42,350 ns against
47,051 ns at 1.35 GHz, and the power check found the clock within 1% of the
SDC's period.

Hold cells by class
-------------------

==========================  ============  =================
end of the chain            ``celle_ec``  ``celle_ec_1500``
==========================  ============  =================
register D                  819           889
scan input                  252           302
SRAM input                  128           242
other logic                 122           176
output port                 113           0
scan enable                 3             0
total                       1,437         1,609
==========================  ============  =================

The grade takes 172 more hold cells than release 1.6. The largest rises are
at the history SRAM inputs (232 against 123) and the capture unit's register
D inputs (123 against 43), while the pass-through inputs take the same
(514 against 513), and the output ports none. The count is reported, not
bounded, for this grade.

Slack by class
--------------

``make slack-classes`` on the grade's SS table::

    class                               endpoints  worst ps     <0   0-25  25-50 50-100  >=100
    lane reduction                           2244     +54.8      0      0      0    614   1630
    merge and final add                       638     +32.6      0      0    133    311    194
    accumulator loop                          748     +32.2      0      0     18    260    470
    echo product twiddle and rotation        1287     +28.9      0      0     82    483    722
    registered SRAM reads                    1656     +93.2      0      0      0      9   1647
    kernel tap broadcast                     1796     +78.0      0      0      0      2   1794
    pass-through middle hop                   257    +126.1      0      0      0      0    257
    clock-gate enables                        104     +44.6      0      0      1     12     91
    port paths                                777     +37.2      0      0    229    175    373
    other                                    8272     +27.9      0      0     16    399   7857

The worst path is ``u_sequencer.pstate[1]`` into ``u_capture.slot_rank[2]``
(+27.9 ps), then the echo product's rotation (+28.9 ps) and the lanes'
accumulator and final add (+32.2 and +32.6 ps).

Spare census and reach
----------------------

``make slack-census`` on each grade's SS table:

==============  ======================  ======================
slack at least  ``celle_ec``            ``celle_ec_1500``
==============  ======================  ======================
50 ps           4,292 (100.0%)          4,246 (98.9%)
75 ps           4,274 (99.6%)           4,074 (94.9%)
100 ps          4,126 (96.1%)           3,787 (88.2%)
125 ps          3,769 (87.8%)           3,377 (78.7%)
150 ps          3,399 (79.2%)           3,105 (72.3%)
200 ps          3,064 (71.4%)           2,575 (60.0%)
==============  ======================  ======================

The grade's worst control endpoint is ``u_cancel.b_biased[67]`` at +36.0 ps,
and 63 endpoints outside the control units have their worst path from one of
them below 100 ps, the worst ``u_capture.slot_rank[2]`` at +27.9 ps. With
``make spare-check SPARE_REPORT_REACH='20 30 40'`` on the grade's layout,
56.2%, 92.8% and 100.0% of the 4,306 control registers have a whole group
within 20, 30 and 40 um (``celle_ec``: 57.5%, 91.6% and 100.0%). The plan
takes 30 um as the grade's reach (Design plan, section Spare cells).

What was not run
----------------

The grade's own checks do not include the ECO targets, since no ECO is
defined. Leakage at SS weighs every cell at an input duty of 0.5 and the
SRAMs at their typical figure, so it is an estimate, as are all figures that
involve the SRAMs.
