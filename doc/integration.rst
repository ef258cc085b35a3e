Integration notes
=================

``celle_ec`` is a hard block that cancels the downstream echo in one 192 MHz
upstream sub-band. The chip places six instances, three sub-bands on each of
two RF ports. A 257-bit bus of the chip runs through each instance on its way
to the next sub-band.

The block is a 2:1 rectangle of 333.816 x 166.908 um (55,717 um2) with its
short edges on the west and east. It is the smallest 2:1 outline whose rows
hold the upright kernel table (Design plan, section Floorplan). The block has
no core ring: its 618 rows of 0.27 um (333.72 x 166.86 um) are inset by 24 nm
at the north and south edges and 48 nm at the west and east, and its drawn
shapes reach the die edge. Spacing to the neighbouring blocks and to the
chip's own routing is the chip's. The thirteen 256x128 SRAMs stand in one tier
along the south edge from x = 20.52 um, and the 2048x39 kernel table stands at
the east end, at x = 312.12 to 332.45 um and y = 0.14 to 166.74 um. Positions
in these notes are in um from the die's south-west corner, and the figures of
the layouts are those of release 1.9 (run r53) unless another run is named.
Release 1.9 builds every layer of both
grades again with the outline, macros, pins and LEF of release 1.4 (section
Release 1.9). Releases up to 1.2 had an
outline of 338.04 x 169.02 um with the core inset by 1.08 um, and every
position here moved with the new outline.

Speed grades
------------

The block comes in two speed grades with the same function, outline, macros,
pins and LEF, so either drops into the same place on the chip. The chip picks
one grade for all six instances by the core clock that it runs, and takes
that grade's views, which stand in ``views/GRADE/`` and are built in
``build/GRADE/views`` by ``make views GRADE=GRADE``.

=================  ========  ==========  ======================================
grade              core_clk  period      views
=================  ========  ==========  ======================================
``celle_ec``       1.35 GHz  740.7 ps    ``views/celle_ec/``
``celle_ec_1500``  1.5 GHz   666.7 ps    ``views/celle_ec_1500/``
=================  ========  ==========  ======================================

The module and the LEF macro are ``celle_ec`` in both grades, and the files
of each folder have the same names, so a chip swaps grades by the folder
alone. The two grades are separate layouts from separate netlists: their
Liberty views, SDC views, routed netlists, SPEF and GDS differ, their base
layers differ, and a mask set serves one grade only. The faster grade has
more SLVT cells and leaks more (section Power grid). Running
``celle_ec_1500`` below 1.5 GHz is safe for setup, and its hold checks do
not depend on the period, but its views are characterized at 666.7 ps, and a
chip that runs at 1.35 GHz should take ``celle_ec``.

Pins
----

Each signal pin is a shape of 0.024 x 0.084 um that reaches 84 nm into the die
from its edge. The positions below are pin centres, along the edge.

==========================  =====  ========  ====  =====  ========================
ports                       edge   clock     pins  layer  position (um)
==========================  =====  ========  ====  =====  ========================
``tx_*``                    west   core_clk  52    M4     y = 87.996 to 101.676
``pt_in[256:0]``            west   core_clk  257   M4     y = 129.180 to 166.044
``us_*``                    north  core_clk  39    M5     x = 42.492 to 85.260
``res_*``                   north  core_clk  37    M5     x = 64.956 to 73.884
``pt_out[256:0]``           east   core_clk  257   M4     y = 129.180 to 166.044
``ts_*``                    south  smp_clk   37    M5     x = 9.516 to 17.580
clocks and resets           south            4     M5     x = 9.372 to 18.156
``scan_*``, ``test_mode``   south            34    M5     x = 0.732 to 18.012
==========================  =====  ========  ====  =====  ========================

The west edge carries 309 pins, the east 257, the north 76 and the south 75.
The function of each port is given in Interface, section Ports. The four
``us_tag`` pins stand apart at x = 42.492 to 42.636 um, and the other
upstream pins lie at x = 66.108 to 85.260 um around the residual pins. All
south pins lie west of the SRAM tier. North and south pins keep 0.1 um clear
of the block's M5 straps, which reach the die edge, and no north pin stands
over the kernel table.

Each ``pt_out[i]`` pin stands at the height of ``pt_in[i]``, and both buses
run in bit order from bit 0 at y = 129.180 um upward on a 0.144 um pitch.
Two instances placed side by side in the same orientation therefore join
with straight M4 wires.

Clocks
------

==============  ===========  ===============  ================================
clock           frequency    pin (south, M5)  use
==============  ===========  ===============  ================================
``core_clk``    1.35 GHz     x = 9.372 um     all ports except the timestamps
``smp_clk``     204.8 MHz    x = 13.692 um    timestamp events (``ts_*``)
==============  ===========  ===============  ================================

The two clocks are taken as asynchronous, and no phase or frequency relation
between them is assumed. All crossings between them are inside the block. In
shift mode both clocks are driven from the tester at 100 MHz.

The mean clock arrival at the registers behind the ports is the block's
insertion delay. The table gives it for both grades in run r53 with the
extracted parasitics, together with the earliest and the latest of those
registers against the mean, as ``make port-skew`` prints them. The
``core_clk`` rows cover the registers behind the ``tx_*``, ``us_*``, ``res_*``
and ``pt_*`` ports and ``scan_in[0]`` to ``scan_in[14]`` (752 in ``celle_ec``
and 749 in ``celle_ec_1500``), and the ``smp_clk`` rows the 38 registers
behind ``ts_*`` and ``scan_in[15]``, the ports with a delay in functional mode.
Up to release 1.5 the rows left out the scan inputs, and gave 348.1 ps and
214.5 ps for ``core_clk`` (run r24).

=================  ============  ======  ============  ===================
grade              clock         corner  mean arrival  earliest, latest
=================  ============  ======  ============  ===================
``celle_ec``       ``core_clk``  SS      350.3 ps      -6.3 ps, +8.5 ps
``celle_ec``       ``core_clk``  FF      213.7 ps      -5.7 ps, +4.7 ps
``celle_ec``       ``smp_clk``   SS      127.0 ps      -0.4 ps, +0.3 ps
``celle_ec``       ``smp_clk``   FF      72.1 ps       -0.5 ps, +0.4 ps
``celle_ec_1500``  ``core_clk``  SS      389.2 ps      -3.1 ps, +4.6 ps
``celle_ec_1500``  ``core_clk``  FF      239.5 ps      -3.6 ps, +4.7 ps
``celle_ec_1500``  ``smp_clk``   SS      131.0 ps      -0.5 ps, +0.8 ps
``celle_ec_1500``  ``smp_clk``   FF      74.7 ps       -0.6 ps, +0.9 ps
=================  ============  ======  ============  ===================

The limit on the port registers is 30 ps either side of the mean.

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
                    core registers and the configuration registers are          pass-through
                    reset, the history is emptied, and every descriptor and
                    estimate is dropped. After release the coefficients are
                    cleared in 256 cycles, and the readies stay low until the
                    clear ends. The descriptor queue is emptied on both
                    sides. A kernel-table write that has been accepted is
                    carried out, also one that still waits for the table.
``smp_rst_n``       Timestamp events are ignored, and the kept downstream       transmit, upstream and residual
                    events and a waiting upstream event are dropped. The        streams, descriptors already taken up,
                    descriptor queue is emptied on both sides.                  pass-through
==================  ==========================================================  ======================================

Cancellation resumes as Interface, section Reset, states for ``smp_rst_n``.
Upstream symbols without a descriptor pass
uncancelled and flagged, so a reset of the timestamp side does not stall the
upstream stream. Reset in test mode is described under Scan.

Coefficient hold
----------------

The function of these notes is that of release 1.2, which release 1.3 carries
in its sources. From release 1.2 an ``LMS_STEP`` field of 15 holds its
subcarrier group. On a sounding symbol the group's coefficients keep their
values and its residuals carry ``res_flags`` bit 1 = 0, while the other groups
adapt at their own steps. The controller can thus keep a group whose sounding
residuals are corrupted by narrowband ingress out of training. Interface,
section LMS update, gives the rule.

Under release 1.1 a field of 15 was legal and gave the smallest step, with
the update divided by 2^26 (``rnd(..., 26)``). A controller that used step 15
under release 1.1 sees the new behaviour: the group no longer adapts, and its
residuals show ``res_flags`` bit 1 = 0. The smallest step that still adapts is
now 14 (``rnd(..., 25)``). Steps 0 to 14, ``LMS_EN``, the reset value
0x44444444 and every port, register address, memory and clock are as in
release 1.1.

Pass-through
------------

``pt_out`` is ``pt_in`` delayed by exactly two ``core_clk`` cycles. The two
register stages have no reset and no enable, and the bus runs through either
reset. The stage registers are scan flops in the chains, and while
``scan_en`` is 1 ``pt_out`` carries chain data instead of the bus.

The stages stand at these places in run r53, given as the span in x of their
257 registers each, from the west edge of the westmost register to the east
edge of the eastmost, as ``make check-floorplan`` prints it for the final
layout.

=====================================  ======================  ===========================
stage                                  ``celle_ec``, x (um)    ``celle_ec_1500``, x (um)
=====================================  ======================  ===========================
first (``u_passthrough.first_q``)      0.4 to 4.5              0.6 to 4.5
second (``u_passthrough.second_q``)    300.5 to 304.4          279.9 to 304.7
=====================================  ======================  ===========================

The placement stage puts each register and its port buffer on a free site of
the row nearest its pin. The heights of the registers in the final layouts
were not measured for release 1.9. The first stage lies in the west band
beside the ``pt_in`` pins, and every ``pt_in`` buffer stands within 4.8 um of
its pin in ``celle_ec`` and 1.0 um in ``celle_ec_1500``. The second stage
lies west of the kernel table, within 11.6 um of it in ``celle_ec`` and
32.2 um in ``celle_ec_1500``, so each ``pt_out`` bit runs from its buffer
across the table to its pin and drops to M4 in the 1.4 um strip east of the
table. Those runs were 23 to 31 um long in run r17, 80% of them on M6, and
were not measured on the release 1.9 layouts. The middle hop carries the bus
across the die in one cycle with 89% (``celle_ec``) and 91%
(``celle_ec_1500``) of its wire on M4 and M6, and with 3.9 and 3.3 buffers
and inverters a bit.

Port timing
-----------

Input and output delays are taken against the mean clock arrival at the
block's port registers. The arcs of the Liberty views include the block's
clock latency, and the chip times its side of each port against the budget
below. The inputs are characterized with a ``BUFx4_ASAP7_75t_R`` driver and
the outputs with an 8 fF load. The minimum delay at each port is 0 ps.

==============================================  ========  ===============  ==============  ===================
ports                                           clock     share of period  ``celle_ec``    ``celle_ec_1500``
==============================================  ========  ===============  ==============  ===================
``tx_*``                                        core_clk  40%              296 ps          266.68 ps
``us_*``, ``res_*``                             core_clk  45%              333 ps          300.015 ps
``pt_*``                                        core_clk  55%              407 ps          366.685 ps
``ts_*`` (inputs only)                          smp_clk   50%              2,440 ps        2,440 ps
``scan_en``, ``test_mode``, chains 0 to 14      core_clk  40%              296.28 ps       266.68 ps
chain 15 (``scan_in[15]``, ``scan_out[15]``)    smp_clk   40%              1,953.12 ps     1,953.12 ps
``core_rst_n``                                  core_clk  40%              296.28 ps       266.68 ps
``smp_rst_n``                                   smp_clk   40%              1,953.12 ps     1,953.12 ps
all ports, shift mode                           100 MHz   40%              4,000 ps        4,000 ps
==============================================  ========  ===============  ==============  ===================

Every row but the last holds in functional mode. The pass-through has the
largest outside share because its far endpoints are in the neighbouring
sub-bands. The reset pins reach only the catch registers of their
synchronizers, and the block bounds that inside path to one period of its
clock with no hold check. Setup is checked at SS (0.63 V, 100 C) with 5%
on-chip variation and hold at SS and FF (0.77 V, 0 C). Setup uncertainty is
22 ps on ``core_clk`` and 150 ps on ``smp_clk``, and hold uncertainty is 8 ps
on both.

The worst hold slack inside the block at FF in run r53 is +10.3 ps for
``celle_ec`` and +9.9 ps for ``celle_ec_1500``, in sign-off and with the joint
switching of section Hand-off views alike. The views
count the clock latency inside the block, and the hold checks at its ports
include its clock tree. At every port the views agree with flat timing of the
routed netlist within 5 ps, except for hold at the ``us_data`` pins and
``us_valid`` in a timer that times each input of a gate alone, where they ask
more (section Hand-off views). No flat timing of a chip with this block has
been run, so these notes derive no further hold margin for the block's ports.

Power grid
----------

The supply pins of the block are its vertical M7 straps, which run the full
height of the die from y = 0 to 166.908 um. Positions are those of the centre
lines.

=======  ========  =======  ===========  ===========  ======
net      width     pitch    first strap  last strap   straps
=======  ========  =======  ===========  ===========  ======
``VSS``  0.544 um  10.8 um  x = 5.448    x = 329.448  31
``VDD``  0.544 um  10.8 um  x = 6.120    x = 330.120  31
=======  ========  =======  ===========  ===========  ======

Each ``VDD`` strap stands east of a ``VSS`` strap with a gap of 0.128 um.
Below M7 the grid has straps on M6 and M5 every 5.4 um for each net and the
M1 and M2 rails. The chip grid lands on the M7 straps from M8, with vias at
every crossing of a chip M8 strap with a block M7 strap of the same net.

The static IR-drop analysis of the block feeds each rail only at those
crossings and takes each of them as an ideal supply. It assumes that the M8
straps of the chip run horizontally across the block at a pitch of 40 um for
each net, with the two nets 20 um apart and the ``VDD`` straps centred on the
block's height: ``VDD`` at 3.454, 43.454, 83.454, 123.454 and 163.454 um and
``VSS`` at 23.454, 63.454, 103.454 and 143.454 um above the south edge. That gives
155 feed points on ``VDD`` and 124 on ``VSS``. These positions are an
assumption of the block, not figures of the chip grid, and the chip must place
its M8 straps at them, or the drop of the block must be analysed again at the
crossings of the chip grid. Nothing is assumed of M9. ``scripts/ir_sources``
writes the feed points from the routed layout, and sign-off compares them with
the committed copy in ``signoff/GRADE_sources.toml``, which are the same points for both grades.

With ``VDD`` straps at 10, 50, 90 and 130 um only, as the same rule placed
from the south edge gives, the top 39 um of the block were furthest from a
feed, and the drop on ``VDD`` read 2.97%, worst at the lanes under the north
edge (validation run before r06).

The block takes the whole 3% static drop limit (21 mV at 0.7 V) for its grid,
from the M7 straps down to the cells and macros, because the project has a
single level. The drop of the chip grid above M7 adds to it and is the
integrator's budget. Power and drop come from the workload run at each
grade's period, with the specification's SRAM estimates scaled with the
clock for the faster grade (1.667 mW for each 256x128 and 2.778 mW for the
2048x39). Leakage is sign-off's at TT, weighed by the workload, and the
project's own (``make leakage``) at SS, where each cell is weighed at an
input duty of 0.5 and the SRAMs have their typical figure. The figures are
of run r53 and are estimates.

=====================  ==============  =================
figure                 ``celle_ec``    ``celle_ec_1500``
=====================  ==============  =================
power of the workload  122.8 mW        138.4 mW
drop on ``VDD``        1.22%           1.50%
drop on ``VSS``        1.35%           1.59%
leakage at TT          1.899 mW        1.924 mW
leakage at SS          2.470 mW        2.633 mW
=====================  ==============  =================

The SRAMs leak 1.805 mW of each figure. The faster grade's SLVT cells leak
0.412 mW at SS against 0.319 mW in ``celle_ec`` (run r53), which is the price
of its speed for the always-on node's budget.

Layers
------

==========  =================================================
layers      use
==========  =================================================
M1 to M7    block signals, block clock trees and block grid
M4, M5      block signal pins
M7          block supply pins
M8, M9      chip grid and chip routing over the block
==========  =================================================

No wire of the block lies above M7. The obstructions of the LEF follow the
shapes of the block on each layer and do not cover the layers whole. The chip
must therefore keep its routing on M1 to M7 out of the outline with a blockage
of its own.

Scan
----

The block has 16 scan chains, chain ``i`` from ``scan_in[i]`` to
``scan_out[i]``. They hold every register except the four asynchronously
cleared catch registers of the reset synchronizers. The lengths are those
that ``make scan-check`` traces in the routed netlists of run r53.

=========  ============  =========================  ============================
chains     clock         registers, ``celle_ec``    registers, ``celle_ec_1500``
=========  ============  =========================  ============================
0 to 14    ``core_clk``  1,063 to 1,077             1,059 to 1,077
15         ``smp_clk``   416                        416
=========  ============  =========================  ============================

Shift runs at 100 MHz on both clocks with ``scan_en`` = 1 and
``test_mode`` = 1. The tester holds both reset pins inactive while the chains
shift. ``test_mode`` = 1 bypasses the reset synchronizers and drives the reset
of each domain straight from its pin, and the tester then controls the resets
between shifts. No chain mixes clocks, and the block has no lockup latch inside.
Where the chip joins a block chain to a chain on another clock, the lockup
latch belongs to the chip.

In functional mode ``scan_en`` and ``test_mode`` must be 0. Each
``scan_out`` pin is gated with ``scan_en`` and stays 0 in functional mode.
The chip times the shift with the shift views of its grade (section Hand-off
views).

The chains of release 1.9 are those of new netlists in both grades, so the
chip's patterns must be made again from the 1.9 netlist of its grade. The
register that holds ``LMS_EN`` for a symbol, a spare outside the chains in
release 1.5, is an ordinary scan register in a chain from release 1.6.

The spare cells (next section) are in no chain. Their inputs are tied and
their outputs open, so no pattern can reach them and none is needed. A spare
register that a metal-only fix puts to use stays outside the chains: it is a
plain ``DFFHQNx1`` with no scan input, so the logic that it feeds is not
controllable and the logic that feeds it is not observable through it. The
coverage of such a fix must be counted with the fix.

Spare cells
-----------

From release 1.4 the block carries 45 groups of 26 tied-off spare cells for
metal-only fixes, 1,170 cells in all (Design plan, section Spare cells). Each
group holds 8 NAND2, 8 NOR2, 2 INV, an AOI21, an OAI21, an XOR2, an XNOR2, a
BUFx4 and a register, all LVT, with a low and a high tie cell of RVT. The
instances are named ``spare_L_CC_KIND_N``, with the line ``L`` counted from
the south, the group ``CC`` from the west along its line and the cell kind and
index. The groups stand on six lines at y = 13.9, 41.7, 69.5, 97.4, 125.2 and
153.0 um, one in each SRAM channel and in the west band on the three southern
lines and seven on each northern line. Each spare register is clocked from
``core_clk`` through the tree with its data pin tied low. The spares have no
pin and no arc in the LEF and Liberty views, and they are part of the routed
netlist and the GDS.

Release 1.5 used 8 of the spares, in two groups, for a metal-only change of
function (Interface, section Reading LMS_EN). Release 1.6 builds that change
from the sources, so all 1,170 spares are free again, on the same grid and
with the same names. In both grades every control register has 32 free
two-input gates and 2 free registers within 50 um (run r53).

Release 1.9
-----------

Release 1.9 is a new revision of every layer of both grades, base layers
included, built from the sources with four faults of release 1.8 mended. The
outline, the macros' places and orientations, and the pins' places and layers
are those of release 1.4, and the LEF equals that of release 1.7 byte for
byte, so the chip's floorplan and top-level routing stand. No port changes in
timing budget. The Liberty and SDC views, the routed netlist, the SPEF and the
GDS of each grade are new and replace those of release 1.8, and every mask is
made again. The placement stage now keeps each ``scan_in`` port buffer on the
free site nearest its pin, within 1.4 um in both grades (run r53).

The function changes where release 1.8 departed from the interface:

- A header takes an empty slot first and otherwise the slot of the oldest
  symbol, and waits while that slot is held. Release 1.8 could take the slot
  of the newest complete symbol (Interface, section Transmit stream).
- The capture time-out counts while any beat of the transmit stream waits for
  a slot. In release 1.8 a configuration write that waited behind held slots
  never started it (Interface, section Projection and slot holding).
- A capture time-out that drops a descriptor in the cycle of its symbol's
  cancel verdict lets the rest of the symbol pass uncancelled. In release 1.8
  it stalled the upstream stream (Interface, section Projection and slot
  holding).
- A kernel-table write that has been accepted is carried out through a core
  reset, also one that still waits for the table. In release 1.8 a waiting
  write was lost, and the symbols after the reset were cancelled with the old
  tap (Interface, section Reset).

Release 1.7
-----------

Release 1.7 adds the grade ``celle_ec_1500`` and changes nothing of
``celle_ec``: its final DEF and netlist are those of release 1.6 byte for
byte (run r39), and its views are the same files, now in
``views/celle_ec/``. The faster grade has the same LEF byte for byte, with
its own Liberty and SDC views, netlist, SPEF and GDS in
``views/celle_ec_1500/`` and ``build/celle_ec_1500/views``.

Release 1.6
-----------

Release 1.6 is a new revision of every layer, base layers included, built
from the sources with the release 1.5 change folded in. The outline, the
macros' places and orientations, and the pins' places and layers are those of
release 1.4, and the LEF of release 1.6 equals that of release 1.4 byte for
byte, so the chip's floorplan and top-level routing stand. No port changes in
function or timing budget (Interface, section Reading LMS_EN). The Liberty and
SDC views, the routed netlist, the SPEF and the GDS are new and replace those
of releases 1.4 and 1.5, and every mask is made again. Inside, the flush
requests of the descriptor queue are set during their own domain's reset, the
register that holds ``LMS_EN`` for a symbol is scanned, and the clock tree
holds the registers behind every port with a functional delay, the scan
inputs included, to the mean of their clock.

Release 1.5
-----------

Release 1.5 is a metal-only ECO of release 1.4. Every cell, spares and fill
included, keeps its master and place, so the base layers of release 1.4 stand,
and the masks to make again are those of the metal and via layers whose
shapes differ between the two GDS (``scripts/eco_diff``, run r27):

=============  ==================================================
layers         change
=============  ==================================================
M1             via landing pads of 44 new V1 vias
M2 to M6       wires of the 14 changed nets, and via pads
V1 to V5       cuts of the changed vias (134 via instances)
M7, V6         unchanged
=============  ==================================================

The router moved no neighbouring wire. The LEF, both SDC views and the Vt-mix
report of release 1.5 equal those of release 1.4, and its Liberty views are
built from the ECO layout (``make eco-views``, committed in ``views/eco2/`` at
commit 352342e).

The register that release 1.5 puts on a spare is the plain ``DFFHQNx1`` of
its group and stands outside the scan chains, whose order and lengths are
those of release 1.4. Scan cannot load it, and its output reaches a chain only
through ``b_lms``, so its faults and those of the seven gates of the change are
seen by a scan test only where capture cycles happen to set it. No fault
coverage was measured for them. The register has no reset, and the first beat
of each upstream symbol loads it before a later beat reads it.

SRAM estimates
--------------

The SRAMs have a typical timing view only, and their arcs carry a 10% derate
in place of the 5% of the cells. Their powers are the specification's
estimates, 1.5 mW for each 256x128 and 2.5 mW for the 2048x39, 22.0 mW in
all. The following figures rest on them and are estimates as well:

- the macro arcs in every Liberty view,
- hold into the SRAM pins, which is part of the hold slack of the block,
- the static IR drop,
- the power figure of the block.

Hand-off views
--------------

``make views GRADE=GRADE`` builds the hand-off views of a grade from its
routed database into ``build/GRADE/views``, and ``make views`` those of
``celle_ec``. The views of release 1.2 came from the ECO's
database, with the LEF of release 1.1 and Liberty figures within 0.8 ps of
1.1's (run r11). From release 1.3 the hold is in the sources, and the views
come from the release layout alone. The text views are committed in ``views/GRADE/`` as well,
and sign-off fails while a committed view differs from the one just built, so
after a new layout they are copied from the build folder and committed again.
The first line of each text view names the make target and the script that
wrote it, and a rebuild of the same layout gives the same bytes.

==============  ======================  ==================================================
view            file                    content
==============  ======================  ==================================================
GDS             ``celle_ec.gds``        the block layout with the cells' layouts merged in
                                        and the SRAMs as empty boxes, which the kit does
                                        not draw
LEF             ``celle_ec.lef``        outline, pins, M7 supply pins and obstructions
Liberty         ``celle_ec_*.lib``      port timing of each mode at SS (0.63 V, 100 C),
                                        for setup, and at FF (0.77 V, 0 C), for hold
routed netlist  ``celle_ec.v``          Verilog netlist of the routed block
SPEF            ``celle_ec.spef``       parasitics of the routed block, extracted as
                                        sign-off extracts them
SDC, func       ``celle_ec_func.sdc``   the functional constraints
SDC, shift      ``celle_ec_shift.sdc``  the scan-shift constraints
Vt-mix report   ``celle_ec_vtmix.rpt``  SLVT, LVT and RVT shares of the routed netlist's cells
==============  ======================  ==================================================

The GDS, the netlist and the SPEF are built only and never committed.

Each grade has four Liberty views, one for each mode and corner. Every view
describes the cell ``celle_ec`` under a library name of its own, so a chip can
load the views of both modes side by side.

===============================================  =================  ==========  ======  =====================
file                                             grade              mode        corner  library
===============================================  =================  ==========  ======  =====================
``views/celle_ec/celle_ec_ss.lib``               ``celle_ec``       functional  SS      ``celle_ec_ss``
``views/celle_ec/celle_ec_ff.lib``               ``celle_ec``       functional  FF      ``celle_ec_ff``
``views/celle_ec/celle_ec_shift_ss.lib``         ``celle_ec``       scan shift  SS      ``celle_ec_shift_ss``
``views/celle_ec/celle_ec_shift_ff.lib``         ``celle_ec``       scan shift  FF      ``celle_ec_shift_ff``
``views/celle_ec_1500/celle_ec_ss.lib``          ``celle_ec_1500``  functional  SS      ``celle_ec_ss``
``views/celle_ec_1500/celle_ec_ff.lib``          ``celle_ec_1500``  functional  FF      ``celle_ec_ff``
``views/celle_ec_1500/celle_ec_shift_ss.lib``    ``celle_ec_1500``  scan shift  SS      ``celle_ec_shift_ss``
``views/celle_ec_1500/celle_ec_shift_ff.lib``    ``celle_ec_1500``  scan shift  FF      ``celle_ec_shift_ff``
===============================================  =================  ==========  ======  =====================

The chip loads the views of its grade by the mode that it times, and each mode
takes the SDC view of the same mode for the block.

=================  ====================================================  ======================
chip mode          Liberty views                                         SDC view
=================  ====================================================  ======================
functional timing  ``celle_ec_ss.lib``, ``celle_ec_ff.lib``              ``celle_ec_func.sdc``
scan shift         ``celle_ec_shift_ss.lib``, ``celle_ec_shift_ff.lib``  ``celle_ec_shift.sdc``
=================  ====================================================  ======================

Each Liberty view is written with its own corner alone loaded, because with
both corners loaded the fast view would take the slow clock-to-output and hide
hold at the chip. The views are written from the constraints of their mode
without the driving cells, so that the chip's own driver of each pin, the
clock pins included, is counted once. In the functional views ``scan_en``,
``test_mode`` and ``scan_out`` have no arcs.

The shift views time the chains at 100 MHz on both clocks, with the port
budgets of the shift constraints (section Port timing). Their arcs are the
same in both grades and at both corners.

=========================================================  =========  ============  ===============  ====
ports                                                      direction  clock         arcs             pins
=========================================================  =========  ============  ===============  ====
``scan_in[14:0]``                                          input      ``core_clk``  setup and hold   15
``scan_out[14:0]``                                         output     ``core_clk``  clock to output  15
``scan_in[15]``                                            input      ``smp_clk``   setup and hold   1
``scan_out[15]``                                           output     ``smp_clk``   clock to output  1
``tx_valid``, ``tx_type``, ``tx_data``                     input      ``core_clk``  setup and hold   51
``us_valid``, ``us_first``, ``us_tag``, ``us_data``        input      ``core_clk``  setup and hold   38
``res_ready``                                              input      ``core_clk``  setup and hold   1
``pt_in``                                                  input      ``core_clk``  setup and hold   257
``tx_ready``, ``us_ready``                                 output     ``core_clk``  clock to output  2
``res_valid``, ``res_first``, ``res_flags``, ``res_data``  output     ``core_clk``  clock to output  36
``pt_out``                                                 output     ``core_clk``  clock to output  257
``ts_*``                                                   input      ``smp_clk``   setup and hold   37
``core_rst_n``                                             input      ``core_clk``  setup            1
``smp_rst_n``                                              input      ``smp_clk``   setup            1
``scan_en``, ``test_mode``                                 input                    none             2
=========================================================  =========  ============  ===============  ====

The reset pins have no hold arc, because the tester holds them inactive while
the chains shift. ``scan_en`` and ``test_mode`` are held at 1 in shift mode
and have no arc. The shift views are written by the same timer as the
functional ones, which passes the clock through a gate whose test enable is
held at 1, so the arcs of the registers behind the clock gates include those
gates.

The Liberty views are written on the SPEF view, which is extracted by OpenROAD
with the kit's via resistances, so that they rest on the same parasitics as
sign-off. The block's 5% on-chip variation is in some kinds of arc and not in
others, and the chip applies its derates to the block's instances as follows.

====================================  ================  =====================================
arc of the views                      holds the 5%      the chip applies
====================================  ================  =====================================
setup and hold at the inputs          yes               no derate (``-cell_check`` stays 1)
clock to output                       no                ``set_timing_derate -cell_delay``,
                                                        0.95 early and 1.05 late
clock tree (``min_clock_tree_path``,  no                the same cell derates, to the tree
``max_clock_tree_path``)                                that it builds to the block
pulse width and period at the clocks  no                none
====================================  ================  =====================================

The chip's own nets and cells up to the block's pins take the chip's derates
as usual. ``make views-readback`` applies exactly this, and with it the views
of both grades and both modes agree with flat timing of the routed netlist
within 5 ps at every pin that has an arc, at SS and FF, and within 3.4 ps in
run r53. Without the cell derate the clock-to-output figures came out 26 to
31 ps early at SS in run r43.

Flat timing there counts the inputs of a gate that carry one signal as
switching together, as the timer that writes the views does. The block has
6,016 such cells that switch in functional mode in ``celle_ec`` and 6,630 in
``celle_ec_1500`` (run r53, ``make joint-hold``). Where such inputs turn on
parallel devices the cell is faster than the kit's table for either input
alone (run r47). A timer that times each input alone, as
OpenROAD does, reads up to 16 ps less hold at the ``us_data`` pins in flat
timing than the views ask, and the views are the safer figure (run r42).

Each pin's capacitance includes the wire from the pin to its port buffer as a
lumped load. The port buffers of ``pt_out`` stand beside the second
pass-through stage, and the ``pt_in`` and ``scan_in`` buffers within 4.8 um of
their pins (run r53). The other port buffers were not measured for release
1.9. At every ``pt_in`` and ``pt_out`` pin the views agree with flat timing
within 0.5 ps (run r53).

``scan_en`` and ``test_mode`` are held by case analysis in both modes, so
neither has an arc in any view. The chip treats them as static pins. After
either changes, the block needs the times below before the next edge of each
clock. They come from the routed netlist, with the pin freed and timed
against each clock (run r53), and are the same in both modes.

=================  =============  ==========  ==========  ==========  ==========
grade              pin            core_clk,   core_clk,   smp_clk,    smp_clk,
                                  SS          FF          SS          FF
=================  =============  ==========  ==========  ==========  ==========
``celle_ec``       ``scan_en``    1,948 ps    993 ps      1,108 ps    550 ps
``celle_ec``       ``test_mode``  428 ps      210 ps      924 ps      440 ps
``celle_ec_1500``  ``scan_en``    2,669 ps    1,251 ps    1,227 ps    581 ps
``celle_ec_1500``  ``test_mode``  388 ps      194 ps      829 ps      390 ps
=================  =============  ==========  ==========  ==========  ==========

After the edge, ``scan_en`` must hold its old value for 254 ps (``celle_ec``)
and 164 ps (``celle_ec_1500``), and ``test_mode`` for 177 ps and 219 ps, the
largest over both clocks and corners.

The SDC views are the sign-off constraints as the timer writes them, with
every port budget resolved. Each port delay refers to the register clock pin
nearest the mean clock arrival (``-reference_pin``), so the SDC views apply to
the routed netlist with its SPEF and not to the Liberty views.

In the shift view that pin is never behind a clock gate. Shift mode holds
the test enable of every clock gate at 1 through ``scan_en``, and OpenROAD
passes no rising edge through such a gate, so a reference pin behind a gate
would leave every port of its clock untimed there. Where the pin nearest the
mean arrival is behind a gate, the shift view refers instead to the ungated
register clock pin whose arrival is nearest that pin's at both corners.

=================  ============  ===================================================  =========================
grade              clock         shift view reference pin                             as in the functional view
=================  ============  ===================================================  =========================
``celle_ec``       ``core_clk``  ``u_lanes.g_lane[8].u_lane.load[3]$_SDFF_PP0_/CLK``  no
``celle_ec``       ``smp_clk``   ``u_align.u_fifo.words_q[1][37]$_DFFE_PP_/CLK``      yes
``celle_ec_1500``  ``core_clk``  ``spare_3_00_dffhqn_0/CLK``                          no
``celle_ec_1500``  ``smp_clk``   ``u_align.u_fifo.words_q[2][35]$_DFFE_PP_/CLK``      yes
=================  ============  ===================================================  =========================

The functional views refer to pins behind a clock gate for ``core_clk``:
``u_lanes.g_lane[7].u_lane.product_carry_q[40]$_DFF_P_/CLK`` in ``celle_ec``
and ``u_lms.s1_x[57]$_DFF_P_/CLK`` in ``celle_ec_1500``. Their arrivals, the
mean of early and late on the SPEF view, are 356.7 ps at SS and 216.0 ps at
FF in ``celle_ec`` and 399.9 ps and 246.6 ps in ``celle_ec_1500``. Those of
the shift views' pins are 356.7 ps and 216.0 ps, and 399.6 ps and 247.0 ps
(run r53). The shift view of ``celle_ec_1500`` refers to the clock pin of a
spare register (section Spare cells), which the tree clocks like any other.
In run r43 a timer that passes no edge through a held gate left 14 of the 16
``scan_out`` pins of either grade untimed in shift mode, because the last
register of those chains was behind a clock gate, and the release 1.9
netlists were not counted again. The shift Liberty views time all 16.

The macro arcs in every Liberty view rest on the typical-only SRAM models with
a 10% derate, so their figures are estimates. The views are built from the
best routed database until the block is signed off, and the project README
states the sign-off status.
