r53: release 1.9 from a clean checkout, both grades
===================================================

A fresh clone of commit d800dc8 beside the lock folder, with an empty build
folder::

    make signoff SIGNOFF_ARGS=--record THREADS=8

It ran once, 61 minutes (15:59 to 17:00), exit code 0. The checks on the RTL
alone ran first, then for each grade the flow from synthesis, the views of
both modes, the whole sign-off run with ``--record`` and the project's own
checks on the layout. The later release commit 6eb68e5 changes only records,
documents, sign-off's figures in ``runs/signoff.csv`` and the text of the
pending rows, so it builds the same layouts.

Verdicts
--------

::

    PASS  rebuilt      9 of 9 items passed, 3 s
    PASS  lock         3 of 3 items passed, 3 s
    PASS  mutants      2 of 2 items passed, 298 s
    PASS  slack        42 of 42 items passed, 454 s
    PASS  drc          3 of 3 items passed, 810 s
    SIGNOFF PASS celle_ec: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS celle_ec_1500: 29 passed; not applicable: frozen, antenna, levels, faults, record

Each run wrote its figures to ``runs/signoff.csv``. The final DEFs are
``2e37b18b...`` (``celle_ec``) and ``ae00c95b...`` (``celle_ec_1500``), as in
the project's build folders, and ``eco/start.sha256`` holds the sums of
``celle_ec``'s final DEF and netlist. The LEF of both grades is that of
release 1.7. The mutant draw caught 28 of 30 in each grade, with the three
survivors of run r52.

=================================  ========================  ========================
figure                             ``celle_ec``              ``celle_ec_1500``
=================================  ========================  ========================
setup at SS                        +34.2 ps                  +13.7 ps
hold at SS, TT, FF                 +26.0, +15.8, +10.3 ps    +23.4, +15.1, +9.9 ps
flow, final setup and hold         +26.5, +10.4 ps           +17.8, +10.0 ps
hold-repair cells                  2,406                     2,302
port skew, sign-off at SS          9.0 ps (752), 1.3 (38)    6.4 ps (749), 0.7 (38)
IR drop ``VDD``, ``VSS``           1.22%, 1.35%              1.50%, 1.59%
power of the workload              122.8 mW                  138.4 mW
leakage TT                         1.899 mW                  1.924 mW
cells synthesized, placed          68,057, 79,687            71,868, 83,033
wire length                        844,962 um                812,827 um
global-route overflow              418                       376
clock-pin slew at TT               31.5 ps                   20.7 ps
=================================  ========================  ========================

Own checks
----------

Every own check passed on both layouts. Utilization passes only by its
listed rows (63.0% and 63.6% routed)::

    PASS utilization: 63.0% of 55685 um2, below the 64% target, a miss listed as celle_ec.utilization in signoff/pending that passes for that reason
    PASS utilization: 63.6% of 55685 um2, below the 64% target, a miss listed as celle_ec_1500.utilization in signoff/pending that passes for that reason

The views read-back passed at SS and FF in both modes of both grades, the
largest difference 3.2 ps (``celle_ec``) and 3.4 ps (``celle_ec_1500``), both
at the earliest clock-tree arc of ``smp_clk``::

    PASS views readback func slow: 0 optimistic or clock-tree and 0 pessimistic misses over 5 ps

Hold counted with the joint switching of inputs on one net::

    joint_hold func  FF     34727     10.29     10.29    4705     24.93     10.31     41.45  u_history.g_macro[0].u_sram.rdata[5]$_DFF_P_/SI
    PASS joint hold func FF: worst hold 10.29 ps with joint inputs, at least 0 ps      (celle_ec)
    joint_hold func  FF     34727      9.92      9.92    4766     19.71     13.81     51.41  u_product.s6_twiddle[13]$_DFF_P_/SI
    PASS joint hold func FF: worst hold 9.92 ps with joint inputs, at least 0 ps       (celle_ec_1500)

The worst hold with joint switching equals sign-off's in both grades, since
the worst endpoints pass no cell with inputs on one net. Elsewhere 4,528 to
5,439 endpoints of ``celle_ec`` and 4,594 to 5,395 of the grade lose slack
that way, by up to 79.4 and 105.6 ps, so the ``tool:`` rows of sign-off's
hold at joint inputs stay, with these counts. The cells with inputs on one
net that switch in functional mode are 6,016 and 6,630.

Hold cells
----------

``celle_ec`` takes 2,406 hold cells against 1,437 in release 1.8 and 1,294 in
the layout of run r52. 720 of them stand at the D pins of
``u_window.chain``, the window unit's shift chain. In the hold path read at FF
from ``u_window.window_a[170]`` to ``u_window.chain[170]``, the chain's gated
branch (``u_gate_chain``) reached its register at 232.5 ps and the branch of
``u_gate_a`` the launching register at 202.5 ps. The tree builder's choice was
not traced further, and no target or check is missed by it. The grade's
2,302 hold cells stand most at the pass-through register D inputs (497), at
top-level logic (470) and at cancel-unit registers (348), and were not
traced.

With ``make spare-check SPARE_REPORT_REACH='20 30 40'`` on the same layouts,
70.8%, 96.2% and 100.0% of the 4,306 control registers of ``celle_ec`` have a
whole group within 20, 30 and 40 um, and 64.0%, 93.0% and 100.0% of the
grade's.

What was not run
----------------

No ECO target ran, since no ECO is defined. The probe of setup at cells with
inputs on one net (run r47) and the count of ``scan_out`` pins that a timer
without edges through held clock gates leaves untimed (run r43) were not
repeated on these layouts.

The layout pictures of ``celle_ec`` (``r53_final.png``, ``r53_units.png``) and
of ``celle_ec_1500`` (``r53_1500_final.png``, ``r53_1500_units.png``) are of
this build.
