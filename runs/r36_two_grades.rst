r36: two speed grades from one source tree
==========================================

Release 1.7 adds the 1.5 GHz grade ``celle_ec_1500`` beside ``celle_ec``. The
Makefile variable ``GRADE`` now sets the core period (740.7 or 666.7 ps) and
the build folder (``build/GRADE``). The period reaches the constraints as
``CORE_PERIOD``, from the Makefile for synthesis, every layout stage and the
views, and from the ``[[mode]]`` variables of each sign-off configuration, so
each mode keeps one SDC. The constraints stop when ``CORE_PERIOD`` is not
set, and so does synthesis, which would otherwise only warn on the failed
SDC line. This run checks that the plumbing alone moves nothing, that a
folder built at one period is never taken as built at the other, and that a
pending row of one grade never passes a miss of the other.

Commit fc04c29, 8 threads.

Same layout for celle_ec
------------------------

``make final`` on the existing ``build/celle_ec`` reran from synthesis,
because the period file joined every stage's stamp, and took 2 min 17 s. The
final DEF and netlist keep the sums of release 1.6 (run r34), which
``eco/start.sha256`` holds::

    b3668c9732220c5329f8e01ee91fd6c6982e3e11c6612fc1ca7a322b9c4c310a  build/celle_ec/9_final.def
    d602c54ffd19183e26750810ddf32114a6da49d2c250872c7418cfba55fa394e  build/celle_ec/9_final.v

The hand-off views rebuilt from it equal the committed ones byte for byte,
now under ``views/celle_ec/``.

A folder of one grade made for the other
----------------------------------------

A copy of that build folder was made twice. ``make final BUILD=<copy>`` ran
nothing. ``make final GRADE=celle_ec_1500 BUILD=<copy>`` rewrote the period
file from 740.7 to 666.7 and reran every stage from synthesis (one synthesis
and eight layout runs in its log). Its final DEF and netlist equal those of
``build/celle_ec_1500`` made from empty in r37 (``0726c88c...`` and
``dcae3e9e...``), so the grade's flow repeats exactly at a pinned thread
count.

Pending rows by grade
---------------------

The flow check now takes only rows keyed ``GRADE.check`` of the grade that
make passes. On the routed grade layout timed at 640 ps, so that
``flow_setup_slack`` fails, with a pending file that holds only
``celle_ec_1500.flow_setup_slack``::

    GRADE=celle_ec       flow_setup_slack     FAIL     -18.0 ps at slow, tns -2926.7 ps
                         FAIL flow check: 1 failed, 0 pending
    GRADE=celle_ec_1500  flow_setup_slack     pending  -18.0 ps at slow, tns -2926.7 ps
                         PASS flow check: 1 pending

The utilization, floorplan and views read-back checks match
``GRADE.utilization`` and ``GRADE.views_readback`` the same way, and the two
rows of release 1.6 are now ``celle_ec.utilization`` and
``celle_ec.views_readback``.
