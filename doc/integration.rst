Integration notes
=================

``celle_ec`` is a hard block that cancels the downstream echo in one 192 MHz
upstream sub-band. The chip places six instances, three sub-bands on each of
two RF ports. A 257-bit bus of the chip runs through each instance on its way
to the next sub-band. The block is a 2:1 rectangle with its short edges on the
west and east. Its final size is fixed at RTL freeze and given by the LEF, and
it cannot be smaller than about 344.6 x 172.3 um (Design plan, section
Floorplan). The outline frozen at RTL freeze is 345.24 x 172.62 um.

Pins
----

==============================  =====  ==========  =====  ==========================================
interface                       edge   clock       pins   ports
==============================  =====  ==========  =====  ==========================================
transmit and configuration      west   core_clk    52     ``tx_valid``, ``tx_ready``, ``tx_type[1:0]``,
                                                          ``tx_data[47:0]``
pass-through in                 west   core_clk    257    ``pt_in[256:0]``
upstream subcarriers            north  core_clk    39     ``us_valid``, ``us_ready``, ``us_first``,
                                                          ``us_tag[3:0]``, ``us_data[31:0]``
residual                        north  core_clk    37     ``res_valid``, ``res_ready``, ``res_first``,
                                                          ``res_flags[1:0]``, ``res_data[31:0]``
pass-through out                east   core_clk    257    ``pt_out[256:0]``
timestamps                      south  smp_clk     37     ``ts_valid``, ``ts_kind``, ``ts_tag[3:0]``,
                                                          ``ts_cp[10:0]``, ``ts_time[19:0]``
clocks and resets               south              4      ``core_clk``, ``smp_clk``, ``core_rst_n``,
                                                          ``smp_rst_n``
test                            south              34     ``scan_en``, ``test_mode``,
                                                          ``scan_in[15:0]``, ``scan_out[15:0]``
==============================  =====  ==========  =====  ==========================================

The west edge carries 309 pins, the east 257, the north 76 and the south 75.
The function of each port is given in Interface, section Ports. The
``pt_out`` pins stand at the same heights as the ``pt_in`` pins, so two
instances placed side by side in the same orientation connect with straight
wires.

Clocks
------

==============  ===========  ================================================
clock           frequency    use
==============  ===========  ================================================
``core_clk``    1.35 GHz     all ports except the timestamps
``smp_clk``     204.8 MHz    timestamp events (``ts_*``)
==============  ===========  ================================================

The two clocks are taken as asynchronous, and no phase or frequency relation
between them is assumed. Both enter at the middle of the south edge. All
crossings between them are inside the block. In shift mode both clocks are
driven from the tester at 100 MHz.

Resets
------

Each reset pin is active low and may be asserted alone, at any time and for
any width. No order between the two resets is required, and neither needs the
other. The edges at which each reset takes effect are given in Interface,
section Reset.

==================  ==========================================================  ======================================
reset alone         effect                                                      keeps running
==================  ==========================================================  ======================================
``core_rst_n``      ``tx_ready``, ``us_ready`` and ``res_valid`` fall. The      timestamp side, kernel table contents,
                    core state and configuration registers are reset, and       pass-through
                    every descriptor and estimate is dropped. After release
                    the coefficients are cleared in 256 cycles, and the
                    readies stay low until the clear ends. The descriptor
                    queue is emptied on both sides.
``smp_rst_n``       Timestamp events are ignored, and the kept downstream       transmit, upstream and residual
                    events are dropped. The descriptor queue is emptied on      streams, descriptors already taken up,
                    both sides.                                                 pass-through
==================  ==========================================================  ======================================

Cancellation resumes with the first upstream symbol whose timestamps and
descriptor come after the reset. Upstream symbols without a descriptor pass
uncancelled and flagged, so a reset of the timestamp side does not stall the
upstream stream.

Pass-through
------------

``pt_out`` is ``pt_in`` delayed by two ``core_clk`` cycles. The two stages have
no reset and no enable, and run through either reset. The first stage sits near the west pins and
the second near the east pins, so each port path is short.

Port timing
-----------

Input and output delays are taken against the mean clock arrival at the
block's port registers, and those registers lie within 30 ps of that mean. The
arcs of the Liberty views include the block's clock latency, and the chip
times its side of each port against the budget below. The block's inputs are characterized with a
``BUFx4_ASAP7_75t_R`` driver and its outputs with an 8 fF load. The minimum
delay at every port is 0 ps.

==============================  ==========  ==============  ===================
ports                           clock       outside budget  share of period
==============================  ==========  ==============  ===================
``tx_*``                        core_clk    296 ps          40%
``us_*``, ``res_*``             core_clk    333 ps          45%
``pt_*``                        core_clk    407 ps          55%
``ts_*`` (inputs only)          smp_clk     2,440 ps        50%
scan and test, func mode        core_clk    296 ps          40%
all ports, shift mode           100 MHz     4,000 ps        40%
==============================  ==========  ==============  ===================

The pass-through has the largest outside share because its far endpoints are
in the neighbouring sub-bands. Setup is met at SS (0.63 V, 100 C) with 5%
on-chip variation, and hold at SS and at FF (0.77 V, 0 C).

Power grid
----------

The block's supply pins are its M7 vertical straps, for ``VDD`` and ``VSS``.
The chip grid on M8 and M9 must land on them with vias at every crossing of a
chip M8 strap with a block M7 strap.

The block's static IR-drop analysis feeds each rail only at those crossings.
It assumes that the chip's M8 straps of each net run horizontally at a pitch
of 40 um across the block, with the two nets interleaved: ``VDD`` at 10, 50,
90, 130 and 170 um and ``VSS`` at 30, 70, 110 and 150 um above the block's
south edge. These positions are an assumption of the block, not figures of the
chip grid. The feed points are written by ``scripts/ir_sources`` from the
routed layout into ``signoff/celle_ec_sources.toml``. If the chip's M8 straps are further apart, the
block's drop must be analysed again with the chip's crossings.

The block takes the whole 3% static drop limit for its own grid, from the M7
straps down to the cells and macros. The drop of the chip grid above M7 adds to
it and is the integrator's budget. The macro powers used in the analysis are
estimates, so the block's IR-drop figure is an estimate as well.

Layers
------

==========  ===============================================
layers      use
==========  ===============================================
M1 to M7    block signals, block clock trees and block grid
M7          block supply pins
M8, M9      chip grid and chip routing over the block
==========  ===============================================

No wire of the block lies above M7, and the LEF obstructs M1 to M7 over the
block.

Scan
----

The block has 16 scan chains, chain ``i`` from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 14 hold ``core_clk`` registers and chain 15 holds
the ``smp_clk`` registers. Shift runs at 100 MHz on both clocks with
``scan_en`` = 1 and ``test_mode`` = 1. No chain mixes clocks, so the block
needs no lockup latch inside. Where the chip joins a block chain to a chain on
another clock, the lockup latch belongs to the chip. In functional mode
``scan_en`` and ``test_mode`` must be 0.

Hand-off views
--------------

``make views`` builds the hand-off views from the routed database.

=====================  ==============================================================
view                   content
=====================  ==============================================================
GDS                    the block layout with the macro layouts merged in
LEF                    outline, pins, M7 supply pins and obstructions
Liberty, SS            timing at SS (0.63 V, 100 C), for setup
Liberty, FF            timing at FF (0.77 V, 0 C), for hold
routed netlist         Verilog netlist of the routed block
SPEF                   parasitics extracted from the routed block
SDC                    the block constraints of both modes, ``func`` and ``shift``
Vt-mix report          SLVT, LVT and RVT shares of the routed netlist's cells
=====================  ==============================================================

The macro arcs in both Liberty views rest on the typical-only SRAM models with
a 10% derate, so their figures are estimates. The views are built from the
best routed database until the block is signed off, and the project README
states the sign-off status. No view has been built yet.
