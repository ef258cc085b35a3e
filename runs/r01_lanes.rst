r01: lane count at the first syntheses
======================================

The lane count is the one size parameter. It was set by the placed
instance count, which the plan puts at about 85,000, with every lane a full
lane and nothing else changed.

Synthesis of the same RTL at three lane counts gave about 3,300 cells a
lane:

====== ================== ==========
lanes  synthesized cells  registers
====== ================== ==========
11     65,928             15,682
12     70,622             16,382
13     72,533             17,116
====== ================== ==========

The flow was then run to placement at 11 and 12 lanes on the RTL of commit
9291856, with 9,489 taps in both:

====== =================== ================= ==================
lanes  placed instances    from 85,000       WNS at SS (placed)
====== =================== ================= ==================
11     83,433              -1,567            +23.4 ps
12     86,935              +1,935            +15.3 ps
====== =================== ================= ==================

Eleven lanes come nearest, so ``LANES`` is 11. The testbench measures 11
lanes and 11,240 cycles a symbol, which is 123,640 lane cycles against the
specification's goal of at most 126,600, and 39% of the 28,700-cycle
symbol. All ten runs of the testbench pass at 11 lanes.

The syntheses at 11 and 13 lanes were made on the RTL of commit 3d855ad and
the one at 12 lanes on ee78a69; the placement runs of both counts are on
9291856.
