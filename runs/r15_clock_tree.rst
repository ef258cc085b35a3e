r15: the cancel slot gates in the clock tree
============================================

The routed layout of release 1.1 (r09) holds 2,102 cells put in by hold
repair, and ``make hold-buffers`` ends 820 of them on register D pins in
``u_cancel``. About 750 stand in front of the cancel slot registers
(``u_cancel.g_slot[*].data``), which load the hold registers of the lanes
(``u_lanes.g_lane[*].u_lane.hold``) through one inverter and no other logic.
This run moves the two slot gates in the tree once it is built. It is a flow
experiment on the 1.1 floorplan, rebuilt from the ``6_place`` of release 1.1
with ``make cts route final THREADS=4`` and timed by the flow's own
extraction, and not a sign-off.

Cause
-----

Clock paths of the slot registers and of the registers that launch into them,
in the routed layout of r09 with the flow's extraction. Levels count the cells
from the root buffer to the register, and arrivals are in ps.

=====================  =========  ======================  ==============  ==============  ==============  ==============
branch                 registers  levels                  gate CLK, SS    gate CLK, FF    registers, SS   registers, FF
=====================  =========  ======================  ==============  ==============  ==============  ==============
slot 0                 748        7, gate, 3              244.2           149.0           356.6 to 364.9  213.0 to 221.0
slot 1                 748        6, gate, 2              254.5           155.3           353.6 to 357.7  211.4 to 215.5
lane hold, 11 gates    68 each    7 or 8, gate, 1         258.2 to 299.7  156.7 to 181.7  350.1 to 361.7  207.4 to 215.2
=====================  =========  ======================  ==============  ==============  ==============  ==============

Lane 9 has two buffer levels below its gate.

A slot gate drives 748 registers through two or three buffer levels, where a
lane's hold gate drives 68 through one. The tree builder makes up for the
extra levels by hanging the slot gates one or two levels higher, so the slot
registers are clocked only a few ps after the lanes (about 6 ps at FF for slot
0), not the 30 ps that r08 gives. The hold paths are narrow because the two
branches part near the trunk, so most of both clock paths carries the 5%
derates with little common path to credit. The same branches stood after the
tree of this build before any repair, and the worst slot path there (placement
estimate, FF) was::

    u_lanes.g_lane[0].u_lane.hold[2] -> u_cancel.g_slot[0].data[2], hold +6.2 ps
    common path to clkbuf_2_0_0_core_clk, credit 10.0 ps
    launch clock 212.9 ps (early, 132.8 ps of it not common), capture clock 249.5 ps (late, 159.4 ps)
    data 46.0 ps (clock to QN 36.7 ps, inverter 9.2 ps), uncertainty 8.0 ps, hold time 5.2 ps

No slot D pin missed hold after the tree, and 15 lay under 10 ps. On the
global routes before repair the worst was +5.7 ps, with 50 pins under the
10 ps margin. The repair on the global routes still put cells at 513 slot D
pins, 400 of them with 15 to 30 ps of slack, because it also pads ends that
meet the margin narrowly. Together with the pins padded after the tree, 617
of the 1,496 slot D pins ended with 750 cells in r09.

Change
------

After the tree, the SRAM clock buffers and the constraints with the built
tree, ``flow/cts.tcl`` takes each clock gate that matches
``early_gate_pattern`` (``*u_gate_slot*``). It finds the gate's registers
through its buffers and the registers that launch into their D pins through
the timer's fan-in, and feeds the gate from the net above its own, a level at
a time, until its latest register is clocked no later than the earliest
launching register at SS and FF. A tree buffer left without loads is
removed. Gates and registers are found by pattern and query, so the step
carries over to a new placement. The stage log::

    cts: u_cancel.g_slot[0].u_gate_slot.u_icg, 748 registers up to 8.2 and 9.3 ps after the earliest of 748 launching registers at slow and fast, raised 1 buffer level
    cts: u_cancel.g_slot[1].u_gate_slot.u_icg, 748 registers up to 7.5 and 6.5 ps after the earliest of 748 launching registers at slow and fast, raised 1 buffer level

One level was enough for both gates, and the buffer that had fed slot 0's gate
alone was removed. In the routed layout:

=====================  ======================  ==============  ==============  ==============  ==============
branch                 levels                  gate CLK, SS    gate CLK, FF    registers, SS   registers, FF
=====================  ======================  ==============  ==============  ==============  ==============
slot 0                 6, gate, 3              223.5           136.8           337.4 to 343.9  201.9 to 208.3
slot 1                 5, gate, 2              225.3           138.3           324.8 to 328.8  194.8 to 198.5
lane hold, 11 gates    as before               261.1 to 303.7  158.3 to 183.3  354.8 to 367.7  211.1 to 219.1
=====================  ======================  ==============  ==============  ==============  ==============

The worst hold slack into a slot D pin rose from +6.2 to +20.1 ps after the
tree and from +5.7 to +22.2 ps on the global routes before repair. The repair
on the global routes then put one cell at each of 2 slot D pins. From cts to
final the run took about 4 minutes at 4 threads.

Results
-------

Flow figures, setup at SS and hold at FF after final, with the flow's
extraction. Hold cells and cells are counted by ``make hold-buffers``, port
skew by ``make port-skew``, and clock-pin slew by the flow's
``clock_slew_report`` over both corners. Clock buffers are the buffers that
drive a clock net of either clock, the SRAM clock buffers included. The r09
count after the tree comes from ``make cts`` on the unchanged scripts in this
build, whose log equalled that of r09.

=========================================  ===================  ==============
figure                                     r09 (release 1.1)    r15
=========================================  ===================  ==============
hold cells                                 2,102                1,346
hold cells after the tree (``7_cts``)      995                  868
register D                                 1,598                842
register D, ``u_cancel``                   820                  73
slot D pins with a hold cell (cells)       617 (750)            2 (2)
register D, ``u_passthrough``              618                  578
register D, ``u_lanes``                    under 20             44
scan input                                 275                  266
SRAM input                                 143                  128
logic                                      81                   108
cells without taps and fillers             80,827               79,838
setup WNS, TNS (SS)                        +28.3 ps, 0          +23.4 ps, 0
hold (FF, SS)                              +9.5, +24.4 ps       +9.9, +25.3 ps
port skew, ``core_clk`` (SS)               -6.5, +5.5 ps        -7.8, +7.1 ps
port skew, ``core_clk`` (FF)               -4.1, +3.1 ps        -5.1, +3.7 ps
clock-pin slew                             34.7 ps              33.4 ps
clock buffers, clock gates                 1,298, 105           1,297, 105
global route overflow after repair         716                  543
router violations                          0                    0
=========================================  ===================  ==============

From ``make hold-buffers`` and ``make port-skew`` on the new build::

    hold_buffers: 9_final, 1346 hold buffers of 79838 cells without taps and fillers
      registers to register D                              92
      input port to register D                            750
    slow     core_clk       355.5       -7.8        7.1       -7.8  u_cancel.a_valid$_DFFE_PP_
    fast     core_clk       216.4       -5.1        3.7       -5.1  u_cancel.a_valid$_DFFE_PP_
    PASS port skew: every register within 30 ps of the mean at slow and fast

The latest slot register is now clocked 10.9 ps (slot 0) and 26.0 ps (slot
1) before the earliest lane hold register at SS, and 2.8 and 12.6 ps before it
at FF. Setup into the slot registers fell from +370.7 to +334.7 ps, and the
worst hold of the paths they launch rose from +15.0 to +20.2 ps. The worst
setup path of both layouts is the rotation stage of the echo product unit
(``u_product.s7_rot_sum`` to ``s8_rot``), which neither slot branch clocks.
Its 4.9 ps loss lies within the spread of attempts D to K of r08 (+19.3 to
+31.8 ps), which differed only in hold and chain settings. Port skew and
clock-pin slew stay far inside their limits of 30 and 60 ps. For 4.9 ps of
setup WNS and 1.3 ps more port skew the new tree saves 756 hold cells, so it
is the better of the two.

Other hold cells moved a little. Hold repair now puts 44 cells before lane
registers, most of them on the accumulator and tap stages of lane 5, and 108
on logic, against fewer than 20 and 81 in r09. The 578 cells on the ``pt_in``
registers sit behind input ports, where the tree does not help, and so do
most of the 73 left in ``u_cancel`` (the ``us_data`` registers ``a_y``).

Checks and what was not run
---------------------------

``make flow-check`` passed on the routed layout, ``make equivalence`` proved
the routed netlist equal to the RTL, and ``make scan-check`` shifted all 16
chains. ``signoff`` was not run, nor the views, the views read-back, the
reset and lane-gate checks, power or IR drop, so no sign-off figure is given
for this layout. The step does not yet appear in the Design plan, section
Clock tree.
