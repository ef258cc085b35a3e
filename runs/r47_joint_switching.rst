Run r47: transistor-level delays of inputs on one net
=====================================================

``make joint-switching`` simulated three cells from the kit's extracted cell
netlists and device models in ngspice, at SS (0.63 V, 100 C) and FF (0.77 V,
0 C), with delays at 50% and slews from 10% to 90% as the libraries give
them, a linear input ramp and a pure capacitive load. Each input of a pair on
one net was driven alone, with the other inputs in the state of the table's
fastest arc, and then both together. It took 32 s on 4 cores.

=======  ======  ==========  ====  =====  =====  ==========
cell     corner  case        edge  table  SPICE  SPICE slew
=======  ======  ==========  ====  =====  =====  ==========
AO32x1   SS      A2 alone    fall  46.50  47.28  17.09
AO32x1   SS      A3 alone    fall  48.87  49.57  17.36
AO32x1   SS      A2 with A3  fall         37.08  14.80
AO32x1   SS      A2 alone    rise  46.26  48.79  21.21
AO32x1   SS      A2 with A3  rise         53.91  21.00
AO32x1   FF      A2 alone    fall  26.40  26.82  8.41
AO32x1   FF      A2 with A3  fall         20.27  7.38
AO32x1   FF      A2 alone    rise  25.27  26.81  9.84
AO32x1   FF      A2 with A3  rise         30.76  9.93
OA332x1  SS      A2 alone    fall  61.76  63.63  21.92
OA332x1  SS      A2 with A3  fall         69.36  21.91
OA332x1  SS      A2 alone    rise  50.61  54.06  22.30
OA332x1  SS      A2 with A3  rise         45.68  20.96
OA332x1  SS      B2 alone    rise  45.28  47.81  20.49
OA332x1  SS      B2 with B3  rise         40.11  19.30
AO331x1  SS      A1 alone    rise  55.19  56.85  22.86
AO331x1  SS      A1 with B1  rise         40.32  18.87
AO331x1  SS      A1 with B1  fall         60.55  20.17
=======  ======  ==========  ====  =====  =====  ==========

Delays and slews are in ps, at 50.1 ps input slew and 0.72 fF for falling
outputs, 64.2 ps and 0.73 fF for rising ones. The full table, with every
single-input case and the side inputs, is in the target's report. The
simulation reads 0.3 to 3.6 ps slower than the kit's tables for each input
alone, so the set-up is close to the one that characterized them.

Where a pair of inputs on one net turns on parallel devices, the joint edge
is 10 to 15 ps faster than either input alone at SS (AO32x1 falling, OA332x1
and AO331x1 rising), and 6.5 ps faster at FF for AO32x1. On the other edge,
where the pair drives devices in series, it is 5 to 7 ps slower. For hold the
faster edge counts: at the AO32x1 of the ``us_data`` paths the layout tool
takes 30.1 ps (run r42), the simulation gives about 36 ps at the table's
calibration, and OpenROAD takes 46.5 ps.

The slower edge matters for setup, where both timers take the single-input
table: at such a cell on a setup path their delay is 5 to 7 ps short at SS.
A probe in OpenROAD on the SPEF view took the worst setup path of every
functional endpoint under 80 ps of slack at SS (591 in ``celle_ec``, 1,650 in
``celle_ec_1500``) and counted the cells on it whose input on the path shares
a net. 30 and 101 paths pass one or two such cells. Charged 7 ps for each,
the worst of them keeps +46.5 ps (``u_lanes.g_lane[5].u_lane.term_q[28]``,
one AO32x1) and +36.4 ps (``u_lanes.g_lane[7].u_lane.term_q[25]``, one
OA332x1), above the worst setup of each grade (+40.3 and +27.9 ps). The
probe looked at each endpoint's worst path only, and it is no check of the
project.

The AO33x2 pair of run r42 (B1 with A1) was not simulated. The ngspice build
runs the devices' model at version 111 and ignores four parameters of the
kit's model cards, which were written for version 107, and warns about them.
