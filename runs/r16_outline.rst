r16: the outline of the die-area goal
=====================================

Releases up to 1.2 inset the core by 1.08 um, the kit's example value, and
their smallest 2:1 die that holds the 166.6 um kernel table upright was
338.04 x 169.02 um (57,136 um2), over the locked goal of 55,780 um2. The
block has no core ring, so this run builds the same single-tier arrangement
with the rows inset only as far as the power grid's own shapes reach past
them. Four builds decided the floorplan and the clock tree. A and B ran on
the synthesized netlist of release 1.1 (70,373 cells), C and D on that of
the release 1.3 sources (67,744 cells). Every build went from synthesis to
the routed and filled layout with ``THREADS=8``. Figures are the flow's own,
with its extraction, and not sign-off's.

Outline
-------

618 rows of 0.27 um (166.86 um) hold the table from the first M4 track, and
617 rows fall 0.01 um short. The M1 and M2 rails are centred on the outer row
edges, 9 nm past them, but the vias from the outer rails up to the M5 straps
reach further: in the grid of release 1.1 the M5 straps start at y = 1.057 um
over a core edge at 1.080 um, 23 nm beyond it. A 9 nm inset would therefore
put M5 shapes 14 nm outside the die. The rows are inset by 24 nm at the north
and south edges, and 6,180 sites leave 48 nm at each end.

=====================  ============================  ==========
outline                size (um)                     area (um2)
=====================  ============================  ==========
release 1.1 die        338.040 x 169.020             57,136
release 1.3 die        333.816 x 166.908             55,717
release 1.3 core       333.720 x 166.860             55,685
goal                                                 at most 55,780
=====================  ============================  ==========

The floorplan command snaps the core's corner to the kit's site grid at the
origin, so the script builds the rows from the die's corner, moves them by
the inset and sets the core area from them. The tracks of M1 to M3 move with
the rows, so the cells see the kit's track pattern as before. The drawn shapes
of the GDS of build B fill exactly 0 to 333.816 by 0 to 166.908 um, read with
KLayout over every layer. Only text labels of the cells' ``P_SUB`` pins lie
up to 31 nm below the die, as they lay in the inset before.

Width budget
------------

With the 1.1 widths (west band 26.7 um, every channel 9 um) the table would
stand at x = 313.794 to 334.124 um, past the east core edge at 333.768 um,
and the floorplan script stops where it places the table. The layout tool's
messages for this stop and for the snapped core are kept in
``tools/README.rst``.

The SRAMs, the table, the channels of 9 um and the gaps take 307.4 um from the
west face of history SRAM 0 to the east face of the table, which leaves
26.4 um for the west band and the strip east of the table. The ``pt_out``
pins keep a strip east of the table for their M4 via drops (Design plan,
section Pass-through), 1.37 um from the table to the die edge, against
2.89 um in release 1.1.

Builds
------

=====  ==============================================  =========  ========  ========  ========  ========  =====
build  floorplan and tree                              placed     setup at  overflow  setup at  final     DRC
                                                       setup      GR (ps)   (tracks)  final     hold
                                                       (ps)                           (ps)      (ps)
=====  ==============================================  =========  ========  ========  ========  ========  =====
r09    release 1.1, 338.04 x 169.02 um                 +28.0      +21.1     716       +28.3     +9.5      0
A      west band 25.0 um, every channel 9 um           +26.1      -20.0     826       +14.5     +7.5      0
B      west band 20.5 um, history 1 to 6 at 10.5 um    +17.9      +23.6     304       +18.6     +10.7     0
C      B on the 1.3 netlist                            +21.2      -0.4      463       +13.5     +9.8      0
D      C with the slot gates raised in the tree        +21.2      +17.4     524       +23.7     +10.1     0
=====  ==============================================  =========  ========  ========  ========  ========  =====

Overflow is the global router's count after repair, over the capacity adjusted
by 0.25 on every layer. Every build routed with no router violation and no
antenna violation.

A: the west band paid for the whole loss of width, 25.0 um. Overflow rose to
826 tracks, 480 of them on vertical edges inside the channels between
history SRAMs 1 and 2 and between 3 and 4, at 10 to 40 um above the tier's
south edge. The worst path at global route ran from the LMS macro select
(``u_lms.word_macro[1]``) to the write data register ``u_lms.word_data[31]``
in a channel.

The route guides of A show why the channels fill from the bottom. Each SRAM
has its 128 read-data pins in its lower 37 um and its 128 write-data pins
above them, and the read and write registers stand in the channel, so the
read data run north and the write data south inside it. Nets crossing the
middle height of each channel on M3, M5 and M7, counted by
``scripts/channel_demand`` and by the guides at heights of 10 to 84 um:

=============================  ===========  ==================  ============
channel                        width (um)   peak nets, A        peak, D
=============================  ===========  ==================  ============
history 1 and 2                9.5 / 11.0   451 (20 um)         512
history 3 and 4                9.5 / 11.0   455 (20 um)         533
history 5 and 6                9.5 / 11.0   437 (38 um)         487
history 7 and 8                9.5          212                 179
coefficient 0 and 1            9.5          246                 350
coefficient 2 and 3            9.5          299                 330
=============================  ===========  ==================  ============

A 9.5 um channel offers 610 vertical tracks on M3, M5 and M7, about 435 at the
adjusted capacity after its straps, and an 11.0 um channel about 505. The
channel between history SRAMs 7 and 8 carries less than half of that, and the
coefficient channels at most about 350.

B: the three channels between history SRAMs 1 and 6 are 1.5 um wider (11.0 um
between macro faces), and the west band is 20.5 um. Overflow fell to 304
tracks, and the vertical overflow in the channels to 15. What is left lies
on horizontal edges in the gcells that straddle an SRAM's pin edge, where the
macro leaves 6 tracks. Setup at global route went from -20.0 to +23.6 ps. At
placement the standard cells cover 12.9% of the west band in B against
16.4% of release 1.1's band (17.3% in A): the band holds capture,
configuration, alignment, the sequencer and the first pass-through stage,
and the placer spreads the rest of the logic east of it.

C: the release 1.3 netlist on B's floorplan gives 463 tracks of overflow and
-0.4 ps of setup at global route, which repair on the global routes cannot
see, and +13.5 ps once routed.

D: the tree step of run r15 raises each of the two cancel slot gates by one
level (``cts: u_cancel.g_slot[0].u_gate_slot.u_icg, 748 registers up to 7.9
and 6.0 ps after the earliest of 748 launching registers at slow and fast,
raised 1 buffer level``, and 10.4 and 8.2 ps for slot 1). Setup at global
route comes to +17.4 ps and after routing to +23.7 ps. D is the layout of
release 1.3.

.. image:: r16_placed_units.png
   :alt: placed cells of build D, coloured by unit

Hold-repair cells
-----------------

``make hold-buffers`` on the routed layouts, by the pins that end each chain
and for the units that change most:

=============================  ============  ============  ============
class                          r09           C             D
=============================  ============  ============  ============
every hold cell                2,102         1,248         1,341
register D                     1,598         762           808
register D, ``u_cancel``       820           143           53
register D, ``u_passthrough``  618           514           550
register D, ``u_capture``      90            48            79
SRAM input                     143           179           229
scan input                     275           197           218
logic                          81            108           75
=============================  ============  ============  ============

At the new outline the tree builder already hangs the slot gates closer to
the lanes, so C has 143 cells on the slot registers instead of 820. The tree
step takes that to 53 and gains 10 ps of setup at the end of the flow, while
the cells behind the input ports and at the SRAM inputs, which the step does
not touch, vary by about 50 each way between the two runs. D keeps the step.

Port skew (own script) is 9.9 ps at SS and 6.9 ps at FF in both C and D, and
the clock-pin slew at SS 40.8 ps in both. The Vt mix of D is SLVT 6.2% and RVT
68.8%, and its utilization 62.6% (77,213 cells, 7,540 taps, 14 macros over
55,685 um2).

Not checked here
----------------

This run is the flow alone. Sign-off of layout D is in the release record.
Builds A and B carry the 1.1 netlist and were not simulated or proven
equivalent. The net counts come from the route guides, which name a net
once for each gcell it may use, and the track counts leave out the via
blockage of the straps.
