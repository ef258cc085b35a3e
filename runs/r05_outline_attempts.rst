r05: floorplans at the smallest outline
========================================

The specification's goal on the die area is 55,780 um2, the 2:1 die of 64%
utilization around the 35,010 um2 of cells, taps and macros at RTL freeze.
Its core would be 164.9 um high, 1.7 um lower than the kernel table, so no
floorplan reaches it. The smallest 2:1 die whose core holds the table upright
is 338.04 x 169.02 um (618 rows, 57,136 um2), and only with the thirteen
256x128 SRAMs in a single tier, since two tiers need 170.16 um of core. The
floorplans below were placed and routed on the frozen RTL and the same
netlist, and judged at placement and global route. The single-tier variants
stand in the floorplan script of commit cf99f30, and the two tiers in its
current form.

Attempts
--------

====  =====================================================================
no.   arrangement
====  =====================================================================
1     two tiers of SRAMs flush with the north and south core edges, kernel
      table after the coefficient columns facing east, lane field east of
      it (run r04, the outline frozen at RTL freeze, 345.24 x 172.62 um)
2     one tier along the north edge, SRAMs in facing pairs with 7 um
      channels from the west edge, kernel table after them facing east,
      lane field east of the table and in the strip below the tier
3     as 2, with the kernel table between the history and the coefficient
      SRAMs, so that the lanes lie under the coefficients
4     one tier along the south edge behind a free west region of 47 um,
      6 um channels, kernel table at the east end facing west with an
      8.6 um strip beyond it; in 4b the first history SRAM faces the west
      region
5     as 4b with 9 um channels, a west region of 29.7 um and no rows beyond
      the kernel table
6     as 5 with 0.5 um between SRAMs that stand back to back, a west region
      of 26.7 um, and a hold repair margin of 25 ps in place of 20 ps
====  =====================================================================

Attempts 2 to 6 have the outline 338.04 x 169.02 um. Setup is at SS and hold
at FF, from the flow's own estimates and extraction. Overflow counts the
global router's tracks over the adjusted capacity, before and after the
repair at global route.

====  ======  =========  ==========  ==========  ===============  ==========  ===========  =========
no.   util.   setup,     hold,       setup,      overflow         setup,      final setup  router
              placed     placed      tree                         global      and hold     DRC
====  ======  =========  ==========  ==========  ===============  ==========  ===========  =========
1     60.3%   +23.3 ps   +2.2 ps     +17.5 ps    66, 35           +12.5 ps    +23.6,       0
                                                                              +6.4 ps
2     61.2%   +17.2 ps   +10.1 ps    -55.1 ps    574, 425         -148.0 ps   stopped
3     61.2%   +15.0 ps   +7.1 ps     -68.0 ps    1,357            stopped
4     61.2%   +25.9 ps   +2.1 ps     +4.6 ps     528, 474         +16.3 ps    stopped
4b    61.2%   +28.0 ps   -2.6 ps     +11.0 ps    852              stopped
5     63.3%   +20.2 ps   +0.2 ps     +3.6 ps     860, 753         -13.5 ps    +0.5,        6
                                                                              +3.0 ps
6     63.3%   +21.3 ps   +0.3 ps     +4.6 ps     730, 685         +12.5 ps    +20.4,       0
                                                                              +7.3 ps
====  ======  =========  ==========  ==========  ===============  ==========  ===========  =========

Utilization is taken on the placed layout for attempts 2 to 4 and on the
routed one for 1, 5 and 6; the tree and repairs add about 1.5 points.

Diagnosis
---------

In attempts 2 and 3 all logic shares the 82 um strip beside the tier, and the
kernel table stands in that strip's west-east flow. The table blocks M1 to M4
over its full height, so every net that crosses it has M6 alone. In attempt 2
the lanes spread to both sides of the table, and global routing overflowed
on 425 edges at x = 260 to 300 um, around the table, with -148 ps of setup
after repair. After the clock tree the worst path already ran from
``us_valid``, whose pins had only the 48 um of north edge beyond the tier, to
the clock-gate enable of the estimate buffer (-55 ps). Attempt 3 put the history reads across the table as well and
overflowed on 1,357 edges at x = 180 to 200 um.

Attempt 4 moves the tier to the south edge, so that the ``us_*`` and
``res_*`` pins have the whole north edge above the cancel unit, and puts the
table at the east end, where only the pass-through crosses it. Timing held
(+16.3 ps at global route), but the overflow stayed at 474 edges, in two
places that the picture of its placement shows. The history control and LMS
cells collected in the south-west corner of the west region, behind the
first history SRAM, whose pins faced away from them. The coefficient and LMS
cells filled the 8.6 um strip east of the table and reached back over it.
Every channel was also 6 um wide for two facing pin edges, half the room
per pin of the two-tier floorplan. Attempt 4b turned the first SRAM to face
the west region, which did not clear it (852 edges before repair, most of
them at the east end).

.. image:: r05_attempt4_placed.png
   :width: 600

Attempt 5 widened the channels to 9 um and removed the rows beyond the table.
Detailed routing then finished with 6 violations, all M4 spacing between
SRAMs that stood back to back 20 nm apart. Attempt 6 keeps 0.5 um between
them and routed with no violation, 20.4 ps of setup and 7.3 ps of hold in
the flow's extraction. The overflow against the adjusted capacity stays high
(685 edges), because the router's estimate takes a quarter of every layer
away, but detailed routing found real tracks for it.

.. image:: r05_attempt2_placed.png
   :width: 600

The second picture is the placement of attempt 2, with the lanes (light blue)
on both sides of the kernel table.

Outcome
-------

Attempt 6 is the design's outline: 338.04 x 169.02 um, 57,136 um2 against
59,595 um2 for the two tiers, at 63.3% utilization against 60.3%. It is
still 2.4% above the goal of 55,780 um2, which the height of the kernel table
puts out of reach, so the die-area goal and the utilization target stay in
``signoff/pending`` with these figures. The two-tier floorplan remains in the
script as the fallback (``macro_arrangement two_tier``).

What was not done: attempts 2 to 4b were stopped at global route or in
detailed routing, so their final timing and DRC are unknown. No attempt ran
the whole sign-off; the adopted layout's run is r06.
