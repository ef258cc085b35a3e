r19: figures behind the spare-cell plan
=======================================

This run builds nothing. It takes three readings that the spare-cell plan
rests on (Design plan, section Spare cells): the cell kinds that synthesis
makes of the five control units, the setup slack of their endpoints in
sign-off's report of release 1.3, and the delay that two spare gates and a
wire add at a given distance.

Cell kinds
----------

The synthesized netlist of release 1.3 (``build/celle_ec/2_floorplan.def``,
before the scan swap) was read with

::

    python3 scripts/unit_picture --kinds u_config,u_sequencer,u_align,u_cancel,u_lms \
        build/celle_ec/2_floorplan.def -

which assigns a register to its unit by name and a gate to the unit of the
registers in its cone. The five units hold 14,629 cells: ``u_config`` 325,
``u_sequencer`` 1,157, ``u_align`` 1,516, ``u_cancel`` 5,005 and ``u_lms``
6,626. The plan's table gives fifteen of the 41 kinds. The others are AO21
293, OA331 248, OA22 217, AND3 212, OA21 166, AND4 136, AO221 118, AND5 89, OR3
78, AO332 67, AO33 40, AO331 37, OA211 36, OA33 23, ICG 22, OR4 18, OA222 17,
AO22 16, MAJ 16, OR5 15, AOI22 9, AOI211 4, AOI221 4, NOR3 2, AO222 1 and
OA221 1. Registers, inverters and the AO32
and OA332 gates make up 69% of the cells. Two-input NAND and NOR gates are
2.0% and AOI21 and OAI21 1.6%.

Slack of the control endpoints
------------------------------

Sign-off's timing of the release run r18 (``timing/func/SS/sta.tsv`` in its
out folder) lists the worst setup slack at SS of every endpoint. The data pins
of the five units' registers and the enables of their clock gates are 4,383
endpoints, without the scan inputs.

==============  ====================  ======
slack at least  endpoints             share
==============  ====================  ======
50 ps           4,382                 100.0%
75 ps           4,367                 99.6%
100 ps          4,235                 96.6%
125 ps          3,994                 91.1%
150 ps          3,749                 85.5%
160 ps          3,675                 83.8%
200 ps          3,217                 73.4%
==============  ====================  ======

The worst of them is ``u_sequencer.resolve_tag[1]`` at +46.3 ps, from the
``us_valid`` input. Fourteen endpoints outside the five units have their worst
path from one of them below 100 ps, led by the sequencer's ``cmd_b`` into
``u_product.s1_distance[11]`` at +29.9 ps, the block's worst path.

Reach
-----

``make spare-reach`` builds a small netlist of its own for each case: a
register, an ``INVx1`` of RVT as the existing driver, a NAND2 and a NOR2 of
the spare flavor with their other input at its non-controlling value, and a
register D pin, with the wires as distributed RC lines at the flow's
signal-wire estimate (0.0323 kohm and 0.173 fF per um). It times them at SS
with the functional SDC's 5% late derate and gives the slack lost against the
driver on the D pin directly. "One way" has a wire only from the last spare
gate to the D pin, "both ways" also one from the driver to the first gate, and
"with BUFx4" puts the group's buffer after the two gates.

========  =========  ==============  =========  =========  ==============  =========
wire      LVT, one   LVT, with       LVT, both  RVT, one   RVT, with       RVT, both
          way        BUFx4           ways       way        BUFx4           ways
========  =========  ==============  =========  =========  ==============  =========
10 um     37.8 ps    56.6 ps         53.3 ps    49.2 ps    74.9 ps         67.7 ps
20 um     49.2 ps    61.5 ps         78.7 ps    65.3 ps    79.7 ps         101.0 ps
30 um     62.3 ps    65.4 ps         105.5 ps   81.3 ps    84.4 ps         133.4 ps
40 um     75.1 ps    69.4 ps         132.1 ps   97.1 ps    89.4 ps         165.4 ps
50 um     88.0 ps    74.1 ps         159.0 ps   113.2 ps   95.7 ps         198.2 ps
60 um     101.4 ps   79.7 ps         186.1 ps   129.3 ps   102.2 ps        230.3 ps
80 um     128.2 ps   92.4 ps         241.0 ps   162.0 ps   115.8 ps        295.3 ps
========  =========  ==============  =========  =========  ==============  =========

At the level of 100 ps the LVT gates reach 50 um one way with 12.0 ps left,
and RVT gates about 40 um. The reach is set at 50 um with LVT spares.

Not checked
-----------

The wire model is the flow's average signal layer, not a routed wire, and the
driver and load stand for a typical case. The unit of a gate comes from its
cone, so the counts of gates shared between units are approximate. The slack
figures are those of release 1.3, before any spare was placed.
