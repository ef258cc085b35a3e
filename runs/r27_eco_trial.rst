r27: the metal-only ECO of release 1.5, first trial
===================================================

The release 1.5 change (Interface, section Reading LMS_EN) was built as a
metal-only ECO on the layout of release 1.4 (start sums of run r26), timed on
sign-off's parasitics of that layout (those of run r24, the same DEF)::

    make eco-views ECO_PARASITICS=<r24's sign-off parasitics> THREADS=8

The stage's outputs were the same in every later rerun: the final DEF of the
ECO has the SHA-256 ``6d9269f4b3edf077d7b1b8d9faee5420a207082fbbcf419a2615554216f5acf8``.

The cone
--------

Synthesis of the patched RTL gives the new register
``u_cancel.lms_en_symbol$_DFFE_PP_`` (``DFFHQNx1``) with an AO21, an OAI21,
an AO21, an AOI21 and two INV before its D, and a new ``b_lms`` cone.
``scripts/eco_spares`` found one changed end, ``u_cancel.b_lms``, whose routed
cone has 211 gates. The one pin of that cone that can carry the new function
alone is input E of the OR5 ``_125484_``, which read the QN of the ``LMS_EN``
register. Its new value is a function of three routed signals, and the new
register's next state of four (QN nets of the registers named):

===========================  ==========================================  ====================================
function                     signals                                     tree of spare kinds
===========================  ==========================================  ====================================
pin E of ``_125484_``        ``lms_en``, ``a_first``, the new register   XOR2(lms_en, AOI21(lms_en, held,
                                                                         OAI21(lms_en, held, a_first)))
next state of the register   the register, ``a_valid``, ``a_first``,     XNOR2(lms_en, NOR2(NOR2(a_valid,
                             ``lms_en``                                  a_first), XNOR2(held, lms_en)))
===========================  ==========================================  ====================================

Both trees were checked on the same 16,384 random samples as the netlists:
with the pin moved, ``b_lms`` gets the new next state on every sample. No gate
is left without loads, because the ``LMS_EN`` register's QN still feeds the
new gates and the scan input of ``cancel_en``.

Spares used
-----------

========================  ==========  =========================  ====================
spare                     kind        role                       to its loads (um)
========================  ==========  =========================  ====================
``spare_3_01_dffhqn_0``   DFFHQNx1    the new register           29.9
``spare_3_01_oai21_0``    OAI21x1     selection                  1.9
``spare_3_01_aoi21_0``    AOI21x1     selection                  0.7
``spare_3_01_xor2_0``     XOR2x2      selection, into the pin    18.8
``spare_3_01_nor2_4``     NOR2x1      next state                 1.1
``spare_4_01_xnor2_0``    XNOR2x2     next state                 28.0
``spare_3_01_nor2_0``     NOR2x1      next state                 0.7
``spare_3_01_xnor2_0``    XNOR2x2     next state                 2.1
========================  ==========  =========================  ====================

A group holds one XNOR2, so the second comes from the group on the line above
(``spare_4_01``, 28 um north). Every spare lies within 19 um of the moved pin.

Timing
------

The stage judged the path through the moved pin with the plan's reach table:
99.7 ps for three gates and their wires, against +489.5 ps through that pin at
the start (the ``b_lms`` endpoint itself has +80.3 ps, on its path from
``a_k``). From the stage's report (start on sign-off's parasitics, global
route and final on the flow's extraction):

==================================  ============  ============  ============
path                                start         global route  final
==================================  ============  ============  ============
through ``_125484_/E``, setup SS    +489.5 ps     +329.7 ps     +340.4 ps
through ``_125484_/E``, hold SS     +124.8 ps     +142.1 ps     +142.2 ps
through ``_125484_/E``, hold FF     +53.2 ps      +66.4 ps      +66.6 ps
into the spare register, setup SS   none (tied)   +382.3 ps     +393.0 ps
into the spare register, hold SS    none          +120.6 ps     +123.3 ps
into the spare register, hold FF    none          +53.8 ps      +55.9 ps
design, setup SS                    +25.4 ps      +9.3 ps       +19.2 ps
design, hold FF                     +9.7 ps       +10.0 ps      +10.1 ps
==================================  ============  ============  ============

The design figures at global route and final come from the flow's own
parasitics, which the flow's final stage of release 1.4 also gives as +19.2 ps.
No cell was sized or added.

Routing and masks
-----------------

14 nets changed their pins: the 8 new nets of the spares' outputs, the QN
nets of ``lms_en``, ``a_first`` and ``a_valid``, and the tie nets of the two
groups. The router reported no violation and no antenna fault, and moved no
neighbouring wire (``scripts/eco_diff`` against the start DEF). Between the two
GDS, the standard-cell and macro instances are identical in cell and place,
and 134 via instances and the wires of M2 to M6 differ::

    eco_diff: layer 19/0 M1 drawing: top-cell shapes 2880 and 2880, 0 differ, in 44 via instances that differ
    eco_diff: layer 20/0 M2 drawing: top-cell shapes 331342 and 331357, 42 differ, in 88 via instances that differ
    eco_diff: layer 30/0 M3 drawing: top-cell shapes 297598 and 297612, 28 differ, in 61 via instances that differ
    eco_diff: layer 40/0 M4 drawing: top-cell shapes 103154 and 103168, 20 differ, in 40 via instances that differ
    eco_diff: layer 50/0 M5 drawing: top-cell shapes 81175 and 81189, 19 differ, in 29 via instances that differ
    eco_diff: layer 60/0 M6 drawing: top-cell shapes 28613 and 28616, 3 differ, in 6 via instances that differ
    eco_diff: layers whose shapes differ 11: 19/0 M1 drawing, 20/0 M2 drawing, 21/0 V1 drawing, 25/0 V2 drawing,
    30/0 M3 drawing, 35/0 V3 drawing, 40/0 M4 drawing, 45/0 V4 drawing, 50/0 M5 drawing, 55/0 V5 drawing,
    60/0 M6 drawing

M1 changes only by the landing pads of new V1 vias. M7 and V6 are unchanged.

Sign-off, partial
-----------------

``signoff run signoff/celle_ec_eco2.toml --only frozen,equiv`` on the trial::

    PASS  equiv        6 of 6 items passed, 317 s
    PASS  frozen       7 of 7 items passed, 445 s

with 16,546 registers' next states proved equal to the synthesized patched
RTL, the spare register among them under its own name, and the frozen figures
cells added, removed, resized and moved 0, nets rerouted 14. The ECO's goal on
nets rerouted is set at 28, twice the trial's count: release 1.2's router moved
171 neighbours for 433 changed nets (40%), and twice the count leaves room for
that share. ``--only lock,design,bench,mutants,coverage`` passed (bench 16 of
16, coverage 3 of 3, mutants 2 of 2 with the two survivors of release 1.4 in
the lane clock gates, none in the change's cone).

The project's own checks on the trial layout: scan shift, lane gates (12
runs), port skew (740 registers, within 30 ps), Vt mix, utilization (its
listed row), the floorplan check and the spare check (8 used, 1,162 free, the
least served control register still with 32 free two-input gates and 2 free
registers) passed. Three failed first, and were fixed:

- The four-state reset check on the netlist (the descriptor queue's flush
  requests, run r29).
- The sounding-tail check, whose case the patched testbench looked for in the
  ECO's case folder. The patched testbench now takes its case folder from
  ``+cases=``.
- The equivalence check, which found no partner for the spare register
  among the RTL's registers and gave no answer. The stage now writes which
  spare register stands for which new register, and the check renames it in
  its copy of the netlist, so that the search can pair them. The proof then
  passed. A rename list that names a spare not in the netlist stops the
  check.

After these fixes the reset check (RTL and netlist), the sounding-tail check
and the equivalence check passed on the same layout. The views read-back was
not rerun after them.
