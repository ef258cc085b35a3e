r08: hold cells and the pass-through stages
===========================================

The routed layout of r06 held 12,144 cells that hold repair had put in (named
``hold*`` by the repair), 13% of its 90,832 cells. ``make hold-buffers``
follows each of them to the pins that end its chain: about 10,200 ended on a
scan input. The chains were stitched by location after the first global
placement, before the tree, so most links joined flops on different clock
leaves, and hold was repaired to 25 ps at the tree and again at global route.
In the same layout both pass-through stages stood in the north-east of the
logic strip (``first_q`` at x = 155 to 273 um), so every ``pt_in`` bit ran
155 um or more before its first register.

Eleven layouts (A to K) were placed from the RTL of c2f50cf at the r06 outline,
and all but A were routed through detailed routing with the flow's own extraction.
All ten routed with no DRC violation and no antenna violation.

Changes
-------

- The pass-through registers are placed by script before global placement
  (``flow/pass_through.tcl``): each ``first_q`` register on the row nearest its
  ``pt_in`` pin from 1 um east of the core's west edge, each ``second_q``
  register 8 um west of the kernel table at the height of its ``pt_out`` pin,
  and the port buffers beside them. They are held FIRM through global
  placement and released for legalization.
- The chains are stitched again once the tree stands (``stitch_chains 1`` in
  the clock-tree stage). Each chain keeps its strip and its ends at the south
  pins. Within the strip the flops of each clock leaf stay together, the
  leaves of one parent net stay together, and within each 20 um band the
  groups run from the latest clock to the earliest, so that a link between
  two leaves launches no earlier than it captures. Each end of a chain takes
  the flop nearest the mean clock at SS and FF from among its 200 nearest
  neighbours in the chain, because the ends are port registers.
- Hold is repaired after the tree only where it fails, and to the margin on
  the global routes.
- Hold repair leaves out HB1xp67 and HB2xp67.

Attempts
--------

Hold cells are counted by ``make hold-buffers`` after the tree and in the
routed layout. Cells exclude taps and fillers. Slack is the flow's own, setup
at SS and hold at FF, after detailed routing.

.. list-table::
   :header-rows: 1

   * - attempt
     - change against the attempt before
     - hold cells (tree)
     - hold cells
     - cells
     - std area (um2)
     - overflow
     - setup (ps)
     - hold (ps)
   * - r06
     - release 1.0
     - 11,359
     - 12,599
     - 90,832
     - 13,831
     - 550
     - +15.8
     - +10.2
   * - A
     - stages placed, chains by leaf, margin 25
     - 8,386
     - not routed
     -
     -
     -
     -
     -
   * - B
     - margin 15
     - 2,574
     - 4,334
     - 82,787
     - 13,400
     - 630
     - +13.1
     - +12.7
   * - C
     - margin 10
     - 2,250
     - 4,122
     - 82,599
     - 13,386
     - 484
     - +14.0
     - +10.3
   * - D
     - 0 after the tree, 10 on global routes
     - 1,937
     - 4,117
     - 82,443
     - 13,369
     - 582
     - +26.7
     - +9.2
   * - E
     - 0 and 5
     - 1,937
     - 4,087
     - 82,415
     - 13,367
     - 502
     - +24.9
     - +7.5
   * - F
     - D, chains by arrival in 20 um bands, without HB1 and HB2
     - 1,130
     - 2,311
     - 80,912
     - 13,297
     - 604
     - +25.0
     - +9.9
   * - G
     - F with HB1 and HB2
     - 1,919
     - 4,014
     - 82,270
     - 13,356
     - 632
     - +25.1
     - +2.2
   * - H
     - F, leaves grouped by parent net
     - 1,010
     - 2,194
     - 80,811
     - 13,286
     - 544
     - +19.3
     - +10.2
   * - I
     - H with 10 after the tree
     - 1,004
     - 2,110
     - 80,778
     - 13,284
     - 660
     - +31.8
     - +7.1
   * - J
     - H, chain ends nearest the mean at FF, from 32 flops
     - not read
     - 2,040
     - 80,554
     - 13,261
     - 593
     - +31.2
     - +10.2
   * - K
     - H, chain ends nearest the mean at SS and FF, from 200 flops
     - not read
     - 2,102
     - 80,827
     - 13,301
     - 716
     - +28.3
     - +9.5

The count for r06 here includes the delay cells that the repair left under
other names (port buffers resized to HB1xp67), so it is 12,599 against the
12,144 named ``hold*``.

Attempt A alone showed what the restitch gains: 90% of the links (14,912 of
16,525) now join flops of one leaf. Its 25 ps margin still put 4,848 cells on
links within one leaf. Lowering the margin (B, C) took the cells after the
tree down to a quarter, but the repair on the global routes put back as many
again: in C it found 50 endpoints below 0 ps and put in 1,806 cells to lift
every endpoint to 10 ps, since the endpoints that the first repair had left
just above its margin fell below it on the new estimates. Moving the margin to the global routes alone (D) changed little
by itself. Leaving out the two fastest delay cells (F against G) halved the
count: the repair then uses HB3xp67, HB4xp67, BUFx2 and BUFx4, one cell where
it took two or three HB1xp67. Grouping leaves by their parent net (H) halved
the cells on scan links again, from 553 to 251, because a link between two
leaves of one parent shares all of the tree but the last buffer.

Attempt J chose the chain ends by the FF arrival after the tree, and the end
``u_history.g_macro[7].u_sram.rdata[55]`` then arrived 36.3 ps after the mean
at SS in the routed layout, against sign-off's 37 ps window. Attempt K chose
them at both corners from 200 flops, and the ends lie within -6.7 and
+17.3 ps of the mean at SS. K is the flow of release 1.1.

Overflow over the adjusted capacity ranged from 484 to 716 tracks among
attempts that differ only in hold settings, and in every attempt it lies in
the SRAM tier, most of it in the channel between history SRAMs 3 and 4 at
x = 100 to 125 um, as in r06. None lies in the band of the pass-through
bus (y = 130 um and up). Detailed routing was clean in all ten, so the
growth from 550 (r06) to 716 (K) was accepted, and is listed here.

Hold margin
-----------

A partial sign-off run (``--only timing``) on attempt C read hold at FF as
+7.5 ps where the flow read +10.3 ps, and setup at SS as +21.1 ps where the
flow read +14.0 ps. Its worst hold path runs from ``scan_in[5]`` to the first
register of its chain. In attempts D to K the flow's extracted hold at FF came
out within 0.3 ps of the 10 ps repaired on global routes (H: 10.2 and 10.2).
The margin of 10 ps therefore leaves about 7 ps at sign-off, and the r06 gap
(the flow 6.3 ps pessimistic, caused by the long ``pt_in`` wires) no longer
applies.

Remaining hold cells
--------------------

In attempt K, 2,102 cells remain:

==================================================  =====
class                                               cells
==================================================  =====
inputs to their first registers                     797
cancel slot registers, fed by the lane registers    about 800
scan links between leaves                           258
SRAM data inputs of the history                     138
other register-to-register paths and logic          about 100
==================================================  =====

- Input ports. The input delay counts from the register at the mean clock
  arrival, and at FF the early arrival of that register (5% off) is checked
  against the late arrival of the first register (5% on), with no common
  path to credit. At ``pt_in[5]`` in attempt D these were 203.1 and 239.1 ps,
  so with 8 ps of uncertainty and 3.4 ps of hold time the bit needed 47 ps,
  of which its port buffer gave 13. 618 of these cells are on ``pt_in``,
  about two a bit.
- Cancel slot registers (``u_cancel.g_slot[*].data``) capture the lane
  result registers. The slot clock gate drives its registers through two
  levels of buffers and the lane gates through one, so the slots are clocked
  about 30 ps after the lanes.
- The SRAM model asks for 50 ps of hold at every input pin.

Pass-through
------------

``make check-floorplan`` on K reads ``first_q`` at x = 1.5 to 7.5 um, all in
the west region, ``second_q`` at x = 302.5 to 307.3 um, within 12.3 um of the
kernel table, and every ``pt_in`` buffer within 6.6 um of its pin. The middle
hop on global routes, from ``reports/8_pass_through_global.rpt``::

    pass-through middle hop, global_route: 257 bits on 1237 nets, 81048 um, longest bit 356.2 um, 3.8 cells a bit
      M2        6510 um   8.0%
      M4       41861 um  51.6%
      M6       31603 um  39.0%

(M3, M5 and M7 carry under 1% each.) The bus runs on the horizontal layers
M4 and M6 across the logic strip, with 3.8 buffers and inverters a bit over
about 300 um, and its setup is met at SS.

Own checks on the r06 layout
----------------------------

``make util`` and the floorplan check's utilization item now compare with the
64% target and pass a miss only where ``signoff/pending`` lists the key
``utilization``. On the routed layout of r06, once with ``signoff/pending``
and once with a copy without that row (``CHECK_PENDING``)::

    PASS utilization: 63.7%, below the 64% target, a miss listed in signoff/pending that passes for that reason
    FAIL utilization: 63.7%, below the 64% target and not listed in .../pending_without_utilization
    PASS utilization: 63.7% of 56045 um2, below the 64% target, a miss listed in signoff/pending that passes for that reason
    FAIL utilization: 63.7% of 56045 um2, below the 64% target and not listed in .../pending_without_utilization

The two failing runs exited with status 1, and a missing pending file fails
too. ``make views-readback`` now classes each miss over 5 ps as pessimistic or
optimistic and is one of ``make signoff``'s own checks. On the views of r06 it
failed at both corners::

    FAIL views readback slow: 37 optimistic and 100 pessimistic misses over 5 ps
    FAIL views readback fast: 7 optimistic and 53 pessimistic misses over 5 ps

The optimistic misses were the hold of ``pt_in`` bits with long wires to
their buffers (up to 7.8 ps at SS), and they fail whatever
``signoff/pending`` lists. On the views of attempt K the only misses are the
hold of the 32 ``us_data`` bits, pessimistic by up to 17.2 ps at SS and 8.9 ps
at FF, and every ``pt_in`` and ``pt_out`` pin agrees within 0.6 ps.

Not checked
-----------

Sign-off was run on attempt C only, and only its timing group. The power of
the workload was not read for any attempt. Attempts J and K were not counted
after the tree.
