r48: release 1.8 from a clean checkout, both grades
===================================================

A fresh clone of commit 3c9d351 beside the lock folder, with an empty build
folder::

    make signoff SIGNOFF_ARGS=--record THREADS=8

It ran once, 56 minutes (21:24 to 22:20), exit code 0. The checks on the RTL
alone ran first, then for each grade the flow from synthesis, the views of
both modes, the whole sign-off run with ``--record`` and the project's own
checks on the layout, the views read-back and ``make joint-hold`` among them.
A CI run (``env -i PATH=$PATH bash .ci/run``) on another fresh clone of the
same commit ran beside it and passed in 18 min 17 s.

Verdicts
--------

::

    PASS  rebuilt      9 of 9 items passed, 3 s
    ...
    PASS  slack        42 of 42 items passed, 524 s
    ...
    SIGNOFF PASS celle_ec: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS celle_ec_1500: 29 passed; not applicable: frozen, antenna, levels, faults, record

The ``rebuilt`` item now holds the two shift-mode Liberty views of each grade
as well. Each run wrote its 19 figures to ``runs/signoff.csv``, and they came
out equal to the rows of run r39, so the file did not change.

The final DEF and netlist of both grades keep the sums of run r39
(``b3668c97...`` and ``d602c54f...`` for ``celle_ec``, ``de002163...`` and
``4a361860...`` for ``celle_ec_1500``), the LEF of both grades is the file of
release 1.7, and ``eco/start.sha256`` is unchanged. The layout pictures of
run r39 therefore show these layouts too.

Own checks
----------

Every own check passed on both layouts. Utilization passes only by its
listed rows (62.8% and 63.0% routed). The views read-back passed at SS and FF
in both modes of both grades with no miss over 5 ps, and no views read-back
row is listed any more::

    PASS views readback func slow: 0 optimistic or clock-tree and 0 pessimistic misses over 5 ps
    PASS views readback func fast: 0 optimistic or clock-tree and 0 pessimistic misses over 5 ps
    PASS views readback shift slow: 0 optimistic or clock-tree and 0 pessimistic misses over 5 ps
    PASS views readback shift fast: 0 optimistic or clock-tree and 0 pessimistic misses over 5 ps

Hold counted with the joint switching of inputs on one net, which stands in
for sign-off's hold at such cells (``celle_ec.joint_inputs`` and
``celle_ec_1500.joint_inputs`` in ``signoff/pending``)::

    PASS joint hold func SS: worst hold 28.92 ps with joint inputs, at least 0 ps      (celle_ec)
    PASS joint hold func TT: worst hold 15.59 ps with joint inputs, at least 0 ps
    PASS joint hold func FF: worst hold 7.46 ps with joint inputs, at least 0 ps
    PASS joint hold func SS: worst hold 26.62 ps with joint inputs, at least 0 ps      (celle_ec_1500)
    PASS joint hold func TT: worst hold 15.83 ps with joint inputs, at least 0 ps
    PASS joint hold func FF: worst hold 5.95 ps with joint inputs, at least 0 ps

The shift-mode figures of both grades equal or exceed these.

=================================  ===============  =================
figure                             ``celle_ec``     ``celle_ec_1500``
=================================  ===============  =================
largest read-back difference,      3.0 ps, 2.5 ps   3.1 ps, 2.7 ps
SS and FF, both modes
pins compared, func and shift      699, 715         699, 715
hold with joint switching, FF      +7.5 ps          +5.9 ps
hold cells on paths that lose      224 of 1,437     204 of 1,609
hold with joint switching, FF
=================================  ===============  =================
