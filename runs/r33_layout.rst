r33: the layout of release 1.6
===============================

Every layer is built again from the folded sources (run r32) with the
outline, macros and pins of release 1.4, and with the clock tree's new
port-register set. The layout was built with ``make final views THREADS=8``
at commit 0b503d1, and again with ``make final`` at commit ba6429a in an
empty build folder, each time with the same final DEF and netlist::

    b3668c9732220c5329f8e01ee91fd6c6982e3e11c6612fc1ca7a322b9c4c310a  9_final.def
    d602c54ffd19183e26750810ddf32114a6da49d2c250872c7418cfba55fa394e  9_final.v

Flow figures are the flow's own; the sign-off figures come from a
whole sign-off run on this build (``--out`` of its own), which is a trial of
the record run r34, not a record.

.. image:: r34_units.png
   :alt: final layout, standard cells coloured by unit, spare cells in red

The picture is that of run r34, whose final DEF is byte for byte this one.

Outline, macros, pins and LEF
-----------------------------

The die is 333.816 x 166.908 um and the floorplan places the 14 macros at the
places and orientations of release 1.4. The pin placer chose new places for
the new netlist, so the floorplan no longer runs it: ``scripts/pin_places``
writes ``flow/pin_places.tcl`` from the LEF of release 1.4, one
``place_pin`` for each of the 717 signal pins with its layer, centre and
size, and the floorplan sources it. ``views/celle_ec.lef`` of this build is
equal byte for byte to ``views/celle_ec.lef`` of release 1.4 (commit 3d0388b),
so there is no difference to list.

Reset bypass
------------

The first build of the folded sources with the flow of release 1.5 missed
setup by 155.8 ps after the tree and 106.3 ps at the end. The worst paths ran
from ``core_rst_n`` through an OA222 (``_076603_``, inputs A2 and C1 on the
pin) into the enable of the clock gate of ``u_lms.u_gate_queue``. Synthesis
had built the bypass select of ``ec_reset_sync`` (``test_mode ? pin : rst_q``)
with a redundant consensus term, through which the pin stays sensitized when
``test_mode`` is 0, so the pin was timed in functional mode to every load of
the synchronized reset. The bypass is now an AND of the pin with
``test_mode`` on a kept net ``pin_reset`` (commits 3335c98 and f4c95aa), and
the synthesis estimate went from a 129 ps miss to about 70 ps before
placement, as in release 1.4.

The flow check's new item ``flow_reset_paths`` lists the worst paths from the
reset pins and fails if one ends outside its synchronizer. On the floorplan
of the bad netlist it fails::

    flow_reset_paths     FAIL     24 worst paths from the reset pins, 20 beyond their synchronizers u_lms.u_gate_queue.u_icg/ENA

and on this build it passes::

    flow_reset_paths     pass     6 worst paths from the reset pins, 0 beyond their synchronizers

Port registers and chain heads
------------------------------

The tree's port-register step and ``make port-skew`` take the registers
behind ``tx_*``, ``us_*``, ``res_*``, ``pt_*``, ``ts_*`` and ``scan_in*``,
grouped by clock. The chains are stitched before the step, and each head is
an ungated flop that is no SRAM read register, no synchronizer stage and no
tail, settled against the mean of the functional port registers. A first
version took the heads from the start of each chain only and stopped with
"no flop of a chain may be its head", because 14,596 of the 16,542 flops are
gated and whole strips hold only gated flops. From the tree log::

    scan: core_clk heads against the mean of 740 port registers, 239.7 ps at fast and 388.9 ps at slow
    scan: smp_clk heads against the mean of 37 port registers, 76.8 ps at fast and 135.0 ps at slow
    cts: smp_clk, 37 port registers, 0 moved, farthest from the mean at slow 4.8 ps before and 4.8 ps after
    cts: core_clk, 749 port registers, 42 moved, farthest from the mean at slow 12.6 ps before and 6.8 ps after

The 16 heads of the final netlist, as ``make port-skew`` lists them:

======  ===============================================
chain   head
======  ===============================================
0       ``u_capture.in_data[4]``
1       ``u_capture.in_data[12]``
2       ``u_cancel.b_shift[1]``
3       ``u_cancel.b_k[5]``
4       ``u_lms.word_addr[6]``
5       ``u_capture.macro[0]``
6       ``u_product.stream_word[7]``
7       ``u_product.stream_word[6]``
8       ``u_product.stream_word[9]``
9       ``u_lanes.first[5]``
10      ``u_product.stream_n[6]``
11      ``u_passthrough.second_q[18]``
12      ``u_passthrough.second_q[21]``
13      ``u_passthrough.second_q[23]``
14      ``u_passthrough.second_q[25]``
15      ``u_align.u_smp.event_time_q[1]`` (``smp_clk``)
======  ===============================================

None is gated or an SRAM read register. ``make port-skew`` on the final
layout::

    port_skew: 9_final, extracted (9_final.spef), limit 30 ps, 695 ports (tx_* us_* res_* pt_* ts_* scan_in*)
    slow     smp_clk        126.9       -4.2        1.7       -4.2  u_align.u_smp.event_cp_q[6]$_DFF_P_
    fast     smp_clk         72.1       -3.0        1.6       -3.0  u_align.u_smp.event_tag_q[3]$_DFF_P_
    slow     core_clk       368.5       -7.2        6.4       -7.2  u_passthrough.second_q[3]$_DFF_P_
    fast     core_clk       227.0       -5.5        4.1       -5.5  u_passthrough.second_q[3]$_DFF_P_
    PASS port skew: every register within 30 ps of the mean at slow and fast

Sign-off's clocks check on this build counts the same sets in functional
mode, 749 ``core_clk`` and 37 ``smp_clk`` port registers, and reads::

    port_skew/func/SS/core_clk  0.0081639 ns (at most 0.037035), u_cancel.lane[3]$_SDFFE_PP0P_/CLK at 0.3804, mean 0.3722; 0 of 749 port registers over
    port_skew/func/SS/smp_clk   0.0039541 ns (at most 0.24414), u_align.u_smp.event_time_q[2]$_DFF_P_/CLK at 0.1322, mean 0.1282; 0 of 37 port registers over

so 8.2 ps at SS against its bar of 37.0 ps and the aim of 13.1 ps of release
1.3 (27.8 ps in release 1.4), and 7.4 ps at TT and FF. In shift mode it counts
764 and 38 registers and reads 13.2 ps, with the bar of 500 ps of that mode.

The read register far from its SRAM
-----------------------------------

In run r24 the read register ``rdata[27]`` of history SRAM 7 stood about
190 um from its SRAM and was a chain head. A probe on the inputs of release
1.5 printed its place after each step of the placement stage: at (10.2, 3.1)
um after the first global placement, before any chain link existed (the SI
pins were still tied to D), at (10.2, 3.1) after the stitching and at (10.5,
1.2) after the timing-driven placement. Its output drives read-mux cells
(OA332) at (16.9, 6.9) and (19.0, 6.1) um, which feed ``u_lms.word_data`` and
the other users in the west. So the wire-driven first placement put it beside
the cells that it feeds, and the chain links were not the cause. In this
build the placement stage reports::

    read registers: place, farthest from its SRAM 198.1 um over 14 SRAMs

and 8 to 34 of each history SRAM's 120 read registers (0 to 8 of each
coefficient SRAM's 128) lie more than 40 um from their macro, measured from
the final DEF. ``rdata[27]`` of history SRAM 7 stands at (5.0, 2.2) um.

The harm of run r24 came from the head choice, which now keeps read
registers off the heads. Holding the read registers in front of their SRAM's
pins was tried in two build folders of their own
(``READ_REGISTER_HOLD=place`` and ``first``, ``make final``):

==============================  ==========  ==========  ==========
figure                          free (r33)  held         held through
                                            throughout   the first
                                                         placement
==============================  ==========  ==========  ==========
farthest read register          198.1 um    5.1 um       102.4 um
setup slack at slow, final      +33.2 ps    +3.1 ps      +16.6 ps
hold slack at fast, final       +10.4 ps    +8.9 ps      -1.2 ps
overflow after repair (tracks)  370         767          1,710
hold cells                      1,437       1,733        not counted
hold cells in ``u_cancel``      56          154          not counted
==============================  ==========  ==========  ==========

Held throughout, the tree's mean arrival at the port registers fell from
368.5 to 344.3 ps at slow, which took setup from the pass-through inputs and
added 225 hold cells on them, and the hold cells exceed the 1,444 of release
1.4. The release leaves the read registers free.

Hold cells, spares and checks
-----------------------------

``make hold-buffers``: 1,437 hold cells of 78,596 cells without taps and
fillers (release 1.4: 1,444), by the pins that end their chain: register D
819 (930), scan input 252 (241), SRAM input 128 (151), logic 122, output
port 113, scan enable 3; on register D inputs of ``u_cancel`` 56 (84, 53 in
release 1.3), so the slot-gate raising of run r15 holds.

``make spare-check`` on the final DEF::

    PASS spare places: 1170 of 1170 at their planned place, 0 moved or missing , 0 not planned
    PASS spare ties: 0 faults on inputs not tied in their group or outputs in use, of 1170 spares left free
    PASS spare reach: 4306 control registers, the least served has 32 free two-input gates and 2 free registers within 50 um (u_lms.s6_step\[0\]$_DFF_P_)

``make flow-check`` on the routed layout passes every item: setup +33.2 ps at
slow, hold +10.4 ps at fast, 0 router violations, clock-pin slew at most 43.3
ps at slow. Global-route overflow after repair: 370 tracks (release 1.4:
410). Vt mix of the routed netlist: SLVT 5.2%, RVT 71.8% of 78,596 cells.

Trial sign-off
--------------

``signoff run signoff/celle_ec.toml --out`` (a folder of its own) on this
build took 27 minutes. Every check passes but ``record``, which compares with
the ``runs/signoff.csv`` of release 1.5 and fails on two figures:
``wire_length_um`` 804,780 against 835,516 and ``excepted_endpoints`` 6,246
against 6,242. The four more excepted endpoints are the D inputs of the two
flush requests, which in shift mode the reset pin of their own domain now
reaches (one path each from ``core_rst_n`` to ``rd_req_q`` and from
``smp_rst_n`` to ``wr_req_q``, none across), each under the reset's
``set_max_delay`` and its ``set_false_path -hold``; in release 1.5 the
requests had no reset term. The record run writes the new figures. Setup
+40.3 ps at SS; hold +28.9, +15.6 and +7.4 ps at SS, TT and FF; IR drop 1.44%
(``VDD``) and 1.40% (``VSS``); clock-pin slew 31.8 ps at TT; power of the
workload 122.5 mW.
