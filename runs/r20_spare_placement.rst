r20: spare placement and its cost
=================================

The placement stage puts the 45 spare groups of the plan (Design plan,
section Spare cells) on their grid before any other cell is placed. This run
compares the cost of the groups at placement and global route with release
1.3 (run r16, build D) and with the flow's own spread from one run to the
next. Every build started from the synthesized netlist of the release 1.3
sources and ran to the filled layout. Figures are the flow's own: setup WNS
at SS after placement, after global routing with its repair and after the
final step, the global router's overflow after repair, and the cells that
hold repair put in (instances named ``hold*`` in the final netlist; that
count gives 1,336 for release 1.3, where ``make hold-buffers`` gives 1,341).

Spread without spares
---------------------

The flow turns any change of its input into a different tree and different
hold repair. Three builds without spares, with the placement density moved
by 0.001 from its setting of 0.68, show how far the figures move on their
own.

=========================  ==========  ========  ======  ==========  ==========
build                      place WNS   overflow  GR WNS  hold cells  final WNS
=========================  ==========  ========  ======  ==========  ==========
release 1.3 (0.680)        +21.2       524       +17.4   1,336       +23.7
C1, density 0.681          +17.1       258       +17.6   1,413       +17.6
C2, density 0.682          +22.0       262       +18.2   1,282       +25.5
C3, density 0.679          +32.4       407       +14.5   1,382       +15.5
=========================  ==========  ========  ======  ==========  ==========

C1 ran with 7 and with 8 threads and gave the same figures, so the builds
below with 7 threads compare with those with 8.

Builds with spares
------------------

=================================================  ==========  ========  ======  ==========  ==========
build                                              place WNS   overflow  GR WNS  hold cells  final WNS
=================================================  ==========  ========  ======  ==========  ==========
A, groups centred on each stretch                  +28.7       326       +14.7   2,089       +9.1
B, as A with the register clocks tied low          +27.2       422       +18.3   2,472       +17.8
E, as A with two groups moved 22 um west           +21.0       648       +0.5    1,907       +3.7
F, as A on the three southern lines only (24)      +21.3       419       -3.9    1,396       +21.0
G, as A on the three northern lines only (21)      +21.0       637       +3.8    2,255       -2.1
H, several groups from a quarter spacing           +18.4       410       +9.1    1,440       +19.2
I, several groups from three quarters              +24.4       589       -1.8    1,504       +21.4
=================================================  ==========  ========  ======  ==========  ==========

Build A, the grid as first written, added 753 hold cells, and its final WNS
fell to +9.1 ps. The worst path runs from ``term_q[1]`` to the accumulator of
lane 1 with 46 ps of clock skew against it and a hold cell of 42 ps on its D
pin. Hold repair on the global routes put in 1,143 cells against 448 in
release 1.3, 348 of them on ``u_cancel`` registers and 219 on lane registers.

The extra hold cells were not near the groups. The endpoints that hold
repair padded on the global routes had their nearest group at a median of
18.4 um, against 16.1 um for all registers, and 15% of them lay within 10 um
of a group, against 23% of all registers. So the groups did not crowd the
registers that needed the cells. Tying the register clocks low (B) made it
worse, so the 45 extra clock sinks are not the cause either. Moving the two
groups that stood inside the array of the cancel unit's 1,504 slot registers
(E) did not help, and the padded registers moved to the lanes and the
transmit capture.

F and G split the groups by region. The 24 groups of the SRAM tier and the
west band alone left the hold cells within the spread of the builds without
spares (1,396), and the 21 groups of the north field alone brought the loss
back (2,255). The loss follows the places of the north-field groups, which
the centred rule put at x = 22.1, 66.2, 110.4, 154.5, 198.7, 242.8 and
287.0 um on each of the three northern lines. Where in the tree those places
act was not found. Moved by a quarter of their spacing, to 11.0 um and on in
steps of 44.1 um (H), or by three quarters (I), the groups cost 27 and 91
hold cells over the highest build without spares, and A's loss of 14.6 ps of
final WNS against release 1.3 shrank to 4.5 and 2.3 ps.

Fix
---

Along a line with several groups, the first stands a quarter of the spacing
from the west end of its stretch, and the rest follow at the spacing. A lone
group, in the SRAM channels and the west band, stays centred. H is taken over
I, because its global-route figures are nearer release 1.3 (+9.1 ps at 410
tracks against -1.8 ps at 589, which is more than release 1.3's 524). The
count, mix and lines stay those of the plan. The grid as built keeps two
groups, 32 two-input gates and 2 registers, in reach of every control
register: the spare check's reach item passes on H.

H was routed in detail in the same stage as its global route, with an
overflow of 410 tracks after repair against 524 in release 1.3. As in every
build here, the route stage runs both routers in one go, so the global
figures were read after the detailed route had run. Read on 10 um tiles, the
overflow of H lies where that of release 1.3 lies, at the SRAM pin edges in
the channels, except for one tile (x = 110 to 120 um, y = 70 to 80 um) with 2
edges over capacity, at the pin edge of history SRAM 4, where release 1.3 had
none within 10 um. The router left no violation there.

Not checked
-----------

The tree's response to the group places was measured only through these
builds, and the mechanism was not traced. Each configuration ran once, except
C1. The spread without spares rests on four builds. Three more builds with
spares ran with 5 threads and densities of 0.681 and 0.682, and gave -12.7 to
-13.3 ps at global route on the history read paths into the echo product
unit. They are left out, because no build without spares ran with 5 threads
to compare them with, and whether the thread count or the density caused
that was not checked.
