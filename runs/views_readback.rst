Views read-back
===============

``make views BUILD=build/celle_ec THREADS=4`` ran with the view scripts of
commit 2f775b5 on the routed layout of r04, whose stage inputs equal those of
commit d8af095, so no stage before the views was run again. The text views were then read back as the chip reads them with
``make views-readback``, and their port timing was compared with sign-off's at
the same corner. A sign-off slack run on the same layout
(``signoff run signoff/celle_ec.toml --only slack``) passed 42 of 42 items in
1,006 s, with setup at +30.5 ps and hold at +1.9 ps as in r04.

Views
-----

``make views`` took 2 min 27 s from an empty views folder, of which the
extraction of the SPEF view took about 1 min 40 s. A second build from an empty
folder took 2 min 11 s and gave the six text views byte for byte again.

==================  ======================  ==========  ==========================================
view                file                    size        read back
==================  ======================  ==========  ==========================================
LEF                 ``celle_ec.lef``        116 kB      717 signal pins, M7 supply pins
Liberty, SS         ``celle_ec_ss.lib``     1.82 MB     717 pins, 402 setup and 400 hold arcs
Liberty, FF         ``celle_ec_ff.lib``     1.80 MB     717 pins, 402 setup and 400 hold arcs
SDC, func           ``celle_ec_func.sdc``   297 kB      read on the routed netlist, no unmatched name
SDC, shift          ``celle_ec_shift.sdc``  297 kB      not read back
Vt-mix report       ``celle_ec_vtmix.rpt``  166 B       SLVT 18.2%, LVT 15.7%, RVT 66.1%, PASS
routed netlist      ``celle_ec.v``          11.4 MB     29 ports, 717 bits
SPEF                ``celle_ec.spef``       145 MB      equal to sign-off's SS.spef but for its date
GDS                 ``celle_ec.gds``        155 MB      not read back
==================  ======================  ==========  ==========================================

The LEF and both Liberty views were read in a fresh session each around a top
that wires every port of the block to a top port of its own name. Their pin
names and directions equal the 717 port bits of the routed netlist. OpenROAD
reads the LEF and both Liberty views as well.

Port figures
------------

Sign-off reports slack by endpoint and no port arrivals, so its figures were
taken from flat timing of the routed netlist in OpenROAD, the timer that
sign-off runs, on sign-off's own ``SS.spef`` and ``FF.spef`` and with the
functional SDC view. Each port's delay was set to zero against its clock at the
clock port and the clock uncertainty to zero, so that each figure is counted
from the clock edge at the clock port: the setup and hold that an input needs,
and the latest and earliest clock to output. The Liberty side is timed the
same way with the SDC's driving cells, loads and derates at the top. With the
functional SDC as sign-off reads it, this flat timing gave every output port
sign-off's slack, offset by one constant for each corner and check (2.4 to
5.3 ps) that comes from another choice of reference register. With the SDC
view the offset is 0.4 ps at SS and 1.3 to 1.4 ps at FF.

Worst figure of each group, and the largest difference at a single port, at SS
(``celle_ec_ss.lib``):

=======  ==================  =======  ========  ==========  =========================
group    figure              view     sign-off  difference  largest at a port
=======  ==================  =======  ========  ==========  =========================
tx_*     setup               21.4     15.4      +6.0        +6.0 ``tx_data[32]``
tx_*     hold                211.4    210.8     +0.6        -4.9 ``tx_data[32]``
tx_*     clock to out, max   623.1    622.4     +0.7        +0.7 ``tx_ready``
tx_*     clock to out, min   525.5    525.8     -0.3        -0.3 ``tx_ready``
us_*     setup               -1.1     -1.7      +0.5        +1.9 ``us_data[24]``
us_*     hold                224.6    224.7     -0.2        +15.4 ``us_data[31]``
us_*     clock to out, max   557.2    556.8     +0.4        +0.4 ``us_ready``
us_*     clock to out, min   463.9    464.1     -0.2        -0.2 ``us_ready``
res_*    setup               -16.3    -16.9     +0.6        +0.6 ``res_ready``
res_*    hold                215.8    210.5     +5.3        +5.3 ``res_ready``
res_*    clock to out, max   529.9    529.6     +0.3        +0.6 ``res_data[14]``
res_*    clock to out, min   419.0    419.3     -0.3        -0.3 ``res_data[14]``
pt_*     setup               -79.2    -82.0     +2.8        +10.3 ``pt_in[124]``
pt_*     hold                258.2    258.8     -0.6        -10.8 ``pt_in[124]``
pt_*     clock to out, max   562.6    562.1     +0.5        +0.6 ``pt_out[92]``
pt_*     clock to out, min   392.3    392.4     -0.2        -0.6 ``pt_out[232]``
ts_*     setup               79.4     80.5      -1.1        -1.2 ``ts_time[15]``
ts_*     hold                63.0     61.6      +1.4        +1.4 ``ts_tag[1]``
=======  ==================  =======  ========  ==========  =========================

At FF (``celle_ec_ff.lib``):

=======  ==================  =======  ========  ==========  =========================
group    figure              view     sign-off  difference  largest at a port
=======  ==================  =======  ========  ==========  =========================
tx_*     setup               4.7      4.3       +0.4        +5.0 ``tx_valid``
tx_*     hold                144.9    144.7     +0.2        -4.4 ``tx_data[32]``
tx_*     clock to out, max   356.6    356.2     +0.4        +0.4 ``tx_ready``
tx_*     clock to out, min   305.1    305.1     -0.0        -0.0 ``tx_ready``
us_*     setup               -18.5    -18.5     +0.0        +1.3 ``us_data[24]``
us_*     hold                144.4    144.3     +0.1        +7.8 ``us_data[31]``
us_*     clock to out, max   305.0    304.8     +0.2        +0.2 ``us_ready``
us_*     clock to out, min   262.5    262.5     -0.0        -0.0 ``us_ready``
res_*    setup               -25.5    -26.4     +0.9        +0.9 ``res_ready``
res_*    hold                138.5    136.2     +2.3        +2.3 ``res_ready``
res_*    clock to out, max   290.2    290.0     +0.1        +0.2 ``res_data[15]``
res_*    clock to out, min   235.2    235.4     -0.1        -0.1 ``res_data[2]``
pt_*     setup               -46.6    -50.8     +4.1        +8.1 ``pt_in[124]``
pt_*     hold                157.0    157.0     -0.0        -7.1 ``pt_in[124]``
pt_*     clock to out, max   333.2    333.1     +0.1        +0.5 ``pt_out[92]``
pt_*     clock to out, min   230.9    231.0     -0.1        -0.2 ``pt_out[83]``
ts_*     setup               19.4     20.5      -1.1        -1.1 ``ts_time[2]``
ts_*     hold                43.2     41.9      +1.3        +1.3 ``ts_valid``
=======  ==================  =======  ========  ==========  =========================

Figures are in ps. A positive difference in setup, hold or the latest clock
to output, or a negative one in the earliest clock to output, means that the
view is pessimistic.

Causes and fixes
----------------

The first read, against flat timing on the same extraction, gave the latest
clock to output of every group 25 to 29 ps early at SS and 14 to 17 ps at FF,
and the earliest 12 to 28 ps late. The Liberty views' clock-to-output and
clock-tree arcs carry no on-chip variation, while their setup and hold arcs
carry the block's 5%. With the SDC's derates applied at the top, as the chip
applies its own, every clock to output agreed within 1 ps. The integration
notes now say so.

The Liberty views were first written on the flow's own extraction, which
differs from sign-off's. Sign-off extracts with OpenROAD and the kit's via
resistances, and its clock tree came out 2 to 3 ps later and one net of the
``pt_out[250]`` path 12% heavier (16.7 fF against 14.8 fF). The SPEF view is
now extracted as sign-off extracts it, and the Liberty views are written on it.

=========================  =================================  ===============
worst group difference     Liberty on the flow's extraction   on the SPEF view
=========================  =================================  ===============
SS, ``tx_*`` setup         +12.5                              +6.0
SS, ``res_*`` setup        +7.3                               +0.6
SS, ``us_*`` setup         +6.2                               +0.5
SS, ``res_*`` hold         -0.7                               +5.3
SS, ``pt_*`` clock to out  -6.7                               +0.5
FF, ``pt_*`` clock to out  -11.1                              +0.1
FF, ``res_*`` setup        +5.2                               +0.9
=========================  =================================  ===============

Two causes remain, and neither was fixed here.

- Each pin's capacitance holds the wire to its port buffer as a lumped load.
  91 pins have 15 fF or more there, 86 of them ``pt_in`` and ``pt_out``
  bits. At such an input the view asks for more setup and less hold than flat
  timing, by up to 10.3 and 10.8 ps at ``pt_in[124]`` (25 fF), and by 6.0 ps
  of setup at ``tx_data[32]`` (17 fF). 44 of the 79 ports that differ by more
  than 5 ps at SS, and 27 of the 59 at FF, are of this kind. This is the only
  cause that makes a view optimistic, in hold.
- The early delays of ``AO32x1`` and ``AO22x1`` with a falling output are
  shorter in the layout tool that writes the views than in OpenROAD, by 15 ps
  (``_102669_`` on the ``us_data[31]`` path) and 5 ps (``_079145_`` on the
  ``res_ready`` path) at SS on the same slew and load. The views therefore ask
  for up to 15.4 ps more hold at ``us_data`` bits and 5.3 ps more at
  ``res_ready``, which is pessimistic. It was traced on ``us_data[31]`` and
  ``res_ready`` only. The other ``us_data`` bits (31 at SS, 32 at FF) show
  the same pattern.

The fix of the extraction also took away an error that had hidden the second
cause at ``res_ready``, whose hold moved from -0.7 to +5.3 ps.

Verdict
-------

``make views-readback`` fails at both corners against its bar of 5 ps. The
misses are the group figures ``tx_*`` setup (+6.0 ps) and ``res_*`` hold
(+5.3 ps) at SS, and single ports: 79 at SS and 59 at FF, the long-wire inputs,
the ``us_data`` bits and ``res_ready`` above, and at SS the setup of
``tx_type[0]``, ``tx_data[43]`` and ``tx_data[47]``, pessimistic by 5.4 to
6.0 ps, which was not traced. Every clock to output agrees within 0.7 ps. The only optimistic difference is
hold at long-wire inputs, 10.8 ps at most at SS and 7.1 ps at FF.

Not checked: the shift-mode SDC view was not read back, and the Liberty views
hold functional mode only, so the scan ports, ``scan_en``, ``test_mode`` and
the reset inputs were not compared. The LEF was checked for pin names and
directions, not for pin shapes or obstructions against the GDS, and the GDS was
not read. The views were built with 4 threads only, while ``make signoff``
defaults to 8. The ``rebuilt`` check passed 7 of 7 items when run alone
(``--only rebuilt``), but has not yet run within a whole sign-off run. Which of the two timers' early AO delays is right was not checked
against the kit's tables.

Single-tier layout
------------------

The views were built again with ``make views THREADS=8`` (1 min 59 s) on the
routed single-tier layout that run r06 rebuilt from a clean checkout, where
sign-off's rebuilt check found the committed text views and the built ones
equal. ``make views-readback THREADS=4`` then read them back on the
parasitics of sign-off's own extraction of that layout (3 min 43 s). The LEF
and both Liberty views again have 717 pins whose names and directions equal
the routed netlist's ports. The check fails at both corners against its 5 ps
limit.

Worst figure of each group at SS, in ps, and the largest difference at a
single port, the view minus flat timing:

=======  ==================  =======  ========  ==========  ===============================
group    figure              view     flat      difference  largest at a port
=======  ==================  =======  ========  ==========  ===============================
tx_*     setup               33.3     29.4      +3.9        +4.3 ``tx_data[44]``
tx_*     hold                225.8    225.7     +0.2        +0.9 ``tx_data[3]``
tx_*     clock to out, max   644.9    644.3     +0.6
us_*     setup               -3.1     -3.4      +0.3        +17.8 ``us_data[15]``
us_*     hold                250.9    250.9     -0.1        +19.4 ``us_data[28]``
us_*     clock to out, max   591.6    591.2     +0.4
res_*    setup               -31.1    -31.2     +0.1        +0.1 ``res_ready``
res_*    hold                228.0    227.6     +0.4        +0.4 ``res_ready``
res_*    clock to out, max   625.9    625.4     +0.5        +0.7 ``res_data[9]``
pt_*     setup               -104.6   -111.6    +7.0        +9.6 ``pt_in[31]``
pt_*     hold                280.3    284.7     -4.4        -7.8 ``pt_in[31]``
pt_*     clock to out, max   588.8    588.5     +0.2        +0.6 ``pt_out[0]``
ts_*     setup               71.2     72.4      -1.2        -1.2 ``ts_time[15]``
ts_*     hold                45.2     44.6      +0.6        +1.5 ``ts_time[15]``
=======  ==================  =======  ========  ==========  ===============================

At FF the worst figure of every group agrees within 3.8 ps (``pt_*`` setup)
and -2.6 ps (``pt_*`` hold), and single ports differ by up to 10.0 ps
(``us_data[27]`` hold). Clock to output agrees within 0.6 ps at both corners.

The causes are those found on the r04 layout. Each ``pt_in`` pin now has a
longer wire before its port buffer, because both bus stages stand in the
north-east of the logic strip, and the lumped pin capacitance of the view
moves setup by up to +9.6 ps and hold by up to -7.8 ps at SS against flat
timing. The hold difference lies on the unsafe side, so the chip should keep
at least 8 ps of hold margin at the ``pt_in`` pins when it times the block
from its Liberty view (Integration notes, section Port timing). The larger
differences at ``us_data`` bits lie on the safe side and come from the early
delays of AO cells, as before.

Release 1.1 layout
------------------

With the pass-through stages beside their pins (run r08, attempt K, which run
r09 rebuilt from a clean checkout with the same netlist and views), ``make
views-readback THREADS=8`` read the committed views back on the SPEF view.
The LEF and both Liberty views have 717 pins whose names and directions equal
the routed netlist's ports. The check now classes each miss over its 5 ps
limit as pessimistic or optimistic, and is one of ``make signoff``'s own
checks.

=======  ==================  =======  ========  ==========  ===============================
group    figure              view     flat      difference  largest at a port
=======  ==================  =======  ========  ==========  ===============================
tx_*     setup               -34.9    -39.5     +4.6        +4.8 ``tx_data[43]``
tx_*     hold                267.7    267.8     -0.1        +0.9 ``tx_data[47]``
tx_*     clock to out, max   617.8    617.3     +0.6        +0.6 ``tx_ready``
us_*     setup               -45.3    -45.9     +0.7        +4.9 ``us_data[31]``
us_*     hold                279.0    279.2     -0.1        +17.2 ``us_data[31]``
us_*     clock to out, max   640.7    640.1     +0.6        +0.6 ``us_ready``
res_*    setup               -52.2    -52.5     +0.3        +0.3 ``res_ready``
res_*    hold                285.9    285.4     +0.6        +0.6 ``res_ready``
res_*    clock to out, max   638.6    638.0     +0.6        +0.9 ``res_data[11]``
pt_*     setup               -108.5   -108.5    -0.1        -0.1 ``pt_in[145]``
pt_*     hold                252.2    252.0     +0.1        +0.1 ``pt_in[145]``
pt_*     clock to out, max   555.4    555.1     +0.3        +0.6 ``pt_out[250]``
ts_*     setup               25.0     26.9      -1.9        -2.3 ``ts_time[8]``
ts_*     hold                80.6     78.1      +2.5        +2.8 ``ts_time[0]``
=======  ==================  =======  ========  ==========  ===============================

The table is at SS. At FF every group's worst figure agrees within 2.5 ps,
and the largest single difference is +8.9 ps of hold at ``us_data[31]``.
Every ``pt_in`` and ``pt_out`` pin agrees within 0.6 ps at both corners, since
each ``pt_in`` buffer now stands within 6.6 um of its pin. The only misses are
the hold of the 32 ``us_data`` bits, +10.2 to +17.2 ps at SS and +7.9 to
+8.9 ps at FF, all pessimistic::

    PASS views readback slow: 0 optimistic and 32 pessimistic misses over 5 ps, the pessimistic ones listed in signoff/pending
    PASS views readback fast: 0 optimistic and 32 pessimistic misses over 5 ps, the pessimistic ones listed in signoff/pending

They pass because ``signoff/pending`` lists ``views_readback`` with these
figures. Their path is the one traced on the r04 layout: ``us_data[31]``
reaches ``u_cancel.a_y[31]`` through its port buffer and ``AO32x1``
``_102669_``, whose early delay the layout tool that writes the views takes
shorter than OpenROAD. Which of the two timers is right was again not checked
against the kit's tables.

Release 1.3 layout
------------------

The layout at the outline of the die-area goal (run r16, build D, which run
r17 rebuilds from a clean checkout) was read back with ``make views-readback
THREADS=8`` on the SPEF view. The LEF and both Liberty views again have 717
pins whose names and directions equal the routed netlist's ports.

=======  ==================  =======  ========  ==========  ===============================
group    figure              view     flat      difference  largest at a port
=======  ==================  =======  ========  ==========  ===============================
tx_*     setup               -22.5    -22.5     +0.0        +0.4 ``tx_data[1]``
tx_*     hold                267.9    267.8     +0.1        +0.4 ``tx_data[32]``
tx_*     clock to out, max   610.7    610.2     +0.5        +0.5 ``tx_ready``
us_*     setup               -34.5    -35.4     +0.9        +0.9 ``us_valid``
us_*     hold                271.9    271.9     -0.0        +16.8 ``us_data[15]``
us_*     clock to out, max   603.5    603.1     +0.4        +0.4 ``us_ready``
res_*    setup               -78.9    -79.6     +0.8        +0.8 ``res_ready``
res_*    hold                284.4    284.7     -0.2        -0.2 ``res_ready``
res_*    clock to out, max   619.1    618.8     +0.3        +0.7 ``res_data[5]``
pt_*     setup               -105.5   -105.5    -0.0        -0.1 ``pt_in[106]``
pt_*     hold                248.6    248.5     +0.1        +0.1 ``pt_in[31]``
pt_*     clock to out, max   555.5    555.4     +0.2        +0.6 ``pt_out[256]``
ts_*     setup               33.3     32.8      +0.6        +0.9 ``ts_cp[10]``
ts_*     hold                71.7     72.2      -0.6        -0.7 ``ts_cp[10]``
=======  ==================  =======  ========  ==========  ===============================

The table is at SS. At FF the largest difference of a group's worst figure is
+3.4 ps (``us_*`` hold), and every ``pt_in`` and ``pt_out`` pin agrees within
0.4 ps. The only misses are again the hold of the 32 ``us_data`` bits, +9.3
to +16.8 ps at SS and +7.8 to +8.7 ps at FF, all pessimistic, and they pass
because ``signoff/pending`` lists ``views_readback`` with these figures::

    PASS views readback slow: 0 optimistic and 32 pessimistic misses over 5 ps, the pessimistic ones listed in signoff/pending
    PASS views readback fast: 0 optimistic and 32 pessimistic misses over 5 ps, the pessimistic ones listed in signoff/pending

Release 1.4 layout
------------------

The layout with the spare cells (run r24, the same as build H of run r20) was
read back by ``make views-readback THREADS=8`` on the SPEF view. The LEF and
both Liberty views again have 717 pins whose names and directions equal the
routed netlist's ports. The spares add no pin and no arc.

=======  ==================  =======  ========  ==========  ===============================
group    figure              view     flat      difference  largest at a port
=======  ==================  =======  ========  ==========  ===============================
tx_*     setup               -20.0    -19.9     -0.1        +0.3 ``tx_data[2]``
tx_*     hold                259.3    259.0     +0.3        +0.9 ``tx_data[39]``
tx_*     clock to out, max   641.0    640.4     +0.6        +0.6 ``tx_ready``
us_*     setup               -25.1    -26.8     +1.7        +1.7 ``us_valid``
us_*     hold                265.1    264.6     +0.5        +16.2 ``us_data[10]``
us_*     clock to out, max   590.6    590.1     +0.4        +0.4 ``us_ready``
res_*    setup               -34.4    -36.0     +1.6        +1.6 ``res_ready``
res_*    hold                251.3    247.0     +4.4        +4.4 ``res_ready``
res_*    clock to out, max   629.7    629.3     +0.4        +0.9 ``res_data[4]``
pt_*     setup               -99.6    -99.4     -0.2        -0.2 ``pt_in[121]``
pt_*     hold                254.9    254.6     +0.3        +0.3 ``pt_in[160]``
pt_*     clock to out, max   538.7    538.3     +0.4        +0.5 ``pt_out[95]``
ts_*     setup               52.2     53.4      -1.2        -1.4 ``ts_time[11]``
ts_*     hold                71.5     69.8      +1.7        +1.8 ``ts_tag[1]``
=======  ==================  =======  ========  ==========  ===============================

The table is at SS. At FF the worst ``us_*`` hold of the views is 6.3 ps above
flat timing, and every other group's worst figure agrees within 3.4 ps
(``res_*`` setup). Every ``pt_in`` and ``pt_out`` pin agrees within 0.5 ps at
both corners. The misses are the hold of the 32 ``us_data`` bits, +8.8 to
+16.2 ps at SS and +7.2 to +8.5 ps at FF, and now ``us_valid`` at +5.4 ps at
SS, all pessimistic. They pass because ``signoff/pending`` lists
``views_readback`` with these figures::

    PASS views readback slow: 0 optimistic and 33 pessimistic misses over 5 ps, the pessimistic ones listed in signoff/pending
    PASS views readback fast: 0 optimistic and 33 pessimistic misses over 5 ps, the pessimistic ones listed in signoff/pending


Release 1.6 (run r34)
---------------------

``make views-readback`` ran in the record run r34 on the views of the 1.6
layout. The LEF and both Liberty views have 717 pins whose names and
directions equal those of the routed netlist, and the LEF is the one of
release 1.4 byte for byte. Worst figure of each group at SS, in ps, as the
check prints it (view, flat timing of the routed netlist on the SPEF view,
their difference, and the largest difference at a single port)::

    tx_*   setup                   -40.7    -41.5     +0.8  +0.8 tx_valid
    tx_*   hold                    291.4    291.4     +0.1  +0.6 tx_data[41]
    us_*   setup                   -74.9    -75.4     +0.4  +0.5 us_data[27]
    us_*   hold                    301.2    300.0     +1.2  +16.1 us_data[31]
    res_*  setup                   -91.1    -91.2     +0.0  +0.0 res_ready
    res_*  clock to out, max       650.5    650.4     +0.2  +0.7 res_data[9]
    pt_*   setup                  -142.9   -142.9     -0.0  +0.0 pt_in[80]
    pt_*   clock to out, max       585.0    584.9     +0.1  +0.5 pt_out[256]
    ts_*   setup                    31.3     32.6     -1.3  -1.4 ts_time[6]
    ts_*   hold                     82.3     80.5     +1.8  +1.8 ts_time[6]

The misses are the hold of 31 of the 32 ``us_data`` bits (all but
``us_data[1]``), +9.7 to +16.1 ps at SS and +7.8 to +8.4 ps at FF, all
pessimistic; ``us_valid`` now agrees within 5 ps. Against release 1.4 (+8.8 to
+16.2 ps and +7.2 to +8.5 ps at all 32 bits, and ``us_valid`` +5.4 ps at SS)
no figure is worse::

    PASS views readback slow: 0 optimistic and 31 pessimistic misses over 5 ps, the pessimistic ones listed in signoff/pending
    PASS views readback fast: 0 optimistic and 31 pessimistic misses over 5 ps, the pessimistic ones listed in signoff/pending

Release 1.7, celle_ec_1500 (run r39)
------------------------------------

``make views-readback GRADE=celle_ec_1500`` ran in the record run r39 on the
views of the 1.5 GHz grade. The LEF and both Liberty views have 717 pins
whose names and directions equal those of the routed netlist, and the LEF is
that of ``celle_ec`` byte for byte. The views of ``celle_ec`` are those of
release 1.6 and read back as above. Worst figure of each group at SS, in ps::

    tx_*   setup                   -71.9    -71.9     +0.1  +0.5 tx_data[21]
    tx_*   hold                    293.4    288.4     +5.1  +5.1 tx_type[0]
    us_*   setup                   -90.0    -90.2     +0.3  +0.5 us_data[22]
    us_*   hold                    291.3    291.0     +0.3  +15.1 us_data[11]
    res_*  setup                   -91.2    -90.5     -0.6  -0.6 res_ready
    res_*  clock to out, max       634.8    634.2     +0.5  +0.6 res_data[1]
    pt_*   setup                  -155.5   -155.6     +0.1  +0.1 pt_in[142]
    pt_*   clock to out, max       577.3    577.1     +0.2  +0.3 pt_out[54]
    ts_*   setup                    23.0     24.4     -1.3  -1.5 ts_time[9]
    ts_*   hold                     78.4     76.9     +1.6  +2.0 ts_time[9]

The misses are all pessimistic: at SS the hold of 30 ``us_data`` bits, the
four ``us_tag`` bits and ``tx_type[0]`` and ``tx_type[1]`` (+5.1 ps), up to
+15.1 ps, and at FF 32 ``us_data`` and four ``us_tag`` bits, up to +8.3 ps.
The largest miss is below that of ``celle_ec`` (16.1 and 8.4 ps), but the
grade's misses reach six more pins. The cells on the paths of those six were
not traced, so their cause is taken to be that of the ``us_data`` misses
without proof::

    PASS views readback slow: 0 optimistic and 37 pessimistic misses over 5 ps, the pessimistic ones listed in signoff/pending
    PASS views readback fast: 0 optimistic and 36 pessimistic misses over 5 ps, the pessimistic ones listed in signoff/pending

Shift-mode views
----------------

Both grades now have Liberty views of shift mode, ``celle_ec_shift_ss.lib``
and ``celle_ec_shift_ff.lib``, written by the layout tool as the functional
ones are, one corner a session, from the shift constraints without their
driving cells and on the SPEF view. ``make views THREADS=4`` ran with three
sessions at a time on copies of the release 1.7 layouts (48 s for
``celle_ec``, 46 s for ``celle_ec_1500``), and no stage before the views ran
again. In both grades the functional Liberty views, the LEF, the functional
SDC view and the Vt-mix report came out equal to the committed ones byte for
byte, and a second build of the shift views of ``celle_ec`` gave the same
bytes.

Shift mode holds ``scan_en`` at 1, and ``scan_en`` drives the test enable of
every clock gate. The two timers differ at such a gate. With the shift
constraints, the kit's libraries, the routed netlist and the SPEF view, the
rising edge of ``core_clk`` reaches the gate ``u_lms.u_gate_queue.u_icg`` and
the register ``u_lms.queue[279]$_DFFE_PP_`` behind it as follows (early and
late arrival, in ps):

================  ======  ============  ============
pin               corner  layout tool   OpenROAD
================  ======  ============  ============
gate ``CLK``      SS      278.2, 315.6  278.2, 315.6
gate ``GCLK``     SS      306.9, 351.0  none
register ``CLK``  SS      345.8, 398.4  none
gate ``CLK``      FF      175.2, 198.4  172.0, 195.0
gate ``GCLK``     FF      189.4, 215.4  none
register ``CLK``  FF      213.4, 244.3  none
================  ======  ============  ============

OpenROAD passes only the falling edge through the gate (5,367.5 to
5,421.6 ps at the register at SS). The layout tool passes the rising edge, so
the shift models are written from the shift constraints as they stand, and
the arcs of the registers behind the gates include those gates.

Every Liberty view of shift mode has 717 pins. The shift SDC view gives 715
ports a delay, and each of them but ``scan_en`` and ``test_mode``, which are
held by case analysis, has its arcs against the clock of that delay: setup
and hold at 400 inputs, setup alone at ``core_rst_n`` and ``smp_rst_n``
(which have a hold false path), and clock to output at 311 outputs, all 16
``scan_in`` and ``scan_out`` pins among them. Compared the same way, the
functional view lacks the 16 ``scan_out`` arcs, as it should.

The shift SDC view of ``celle_ec`` in release 1.7 referred every ``core_clk``
port delay to ``u_lms.queue[279]$_DFFE_PP_/CLK``, the pin that the layout tool
takes as nearest the mean arrival. That view does not time in OpenROAD. Read
on the routed netlist with the SPEF view, it gives no warning, every
``core_clk`` port has an infinite slack, and a path report through
``pt_in[0]`` gives only::

    No paths found.

The shift-mode session of ``flow/views.tcl`` now moves a reference pin behind
a clock gate to the ungated register clock pin whose arrival (the mean of
early and late) is nearest its own at both corners, and logs the move::

    views: core_clk refers to u_lms.queue[279]$_DFFE_PP_/CLK behind a clock gate (372.1 ps at slow, 228.8 ps at fast), now to u_passthrough.second_q[9]$_DFF_P_/CLK (371.6 ps, 229.4 ps)
    views: smp_clk refers to u_align.u_smp.wait_count_q[2]$_DFFE_PP_/CLK, which no clock gate drives

The new view differs from that of release 1.7 in that pin name alone, on
1,350 lines. Both pins of ``celle_ec_1500`` are ungated, so its shift view is
unchanged. Ports with a setup slack in OpenROAD, of those with a delay other
than ``scan_en`` and ``test_mode``:

=========================  ==================  =================
view                       ``core_clk`` ports  ``smp_clk`` ports
=========================  ==================  =================
``celle_ec``, release 1.7  0 of 673            40 of 40
``celle_ec``, new          659 of 673          40 of 40
``celle_ec_1500``          659 of 673          40 of 40
=========================  ==================  =================

The 14 ports left untimed are ``scan_out`` pins whose last chain register is
behind a clock gate: all of chains 0 to 14 but chain 10 in ``celle_ec``, and
all but chain 1 in ``celle_ec_1500``.

An OpenROAD session that holds the ``SE`` pins of the 16,542 scan flops at 1
in place of ``scan_en``, and leaves the gates' test enables free, clocks
every register. Its mean-arrival pins are those of sign-off's shift mode
(``u_lms.queue[166]$_DFFE_PP_/CLK`` and
``u_align.u_fifo.words_q[3][13]$_DFFE_PP_/CLK``), and from the last register of
each chain to its ``scan_out`` pin it gives the setup and hold slack of
sign-off's shift mode in run r40 within 0.005 ps at SS and FF. Slack in ps of
``celle_ec``:

================  ==================================================  ========  =======  ========  =======
pin               last register                                       setup SS  hold SS  setup FF  hold FF
================  ==================================================  ========  =======  ========  =======
``scan_out[0]``   ``u_capture.assembly[26]$_DFFE_PP_``                5,751.7   188.2    5,864.2   90.0
``scan_out[1]``   ``u_lms.word_data[49]$_DFF_P_``                     5,723.0   214.2    5,851.3   99.5
``scan_out[2]``   ``u_lms.queue[96]$_DFFE_PP_``                       5,706.8   229.0    5,834.6   114.8
``scan_out[3]``   ``u_lms.s2_carry[49]$_DFF_P_``                      5,694.9   231.5    5,823.9   118.6
``scan_out[4]``   ``u_history.g_macro[4].u_sram.rdata[115]$_DFF_P_``  5,682.5   248.2    5,817.1   131.5
``scan_out[5]``   ``u_lanes.g_lane[6].u_lane.hold[59]$_DFF_P_``       5,711.5   220.5    5,831.2   117.6
``scan_out[6]``   ``u_lanes.g_lane[7].u_lane.hold[54]$_DFF_P_``       5,717.4   214.3    5,834.6   113.2
``scan_out[7]``   ``u_history.g_macro[5].u_sram.rdata[77]$_DFF_P_``   5,669.3   262.8    5,802.4   140.6
``scan_out[8]``   ``u_lanes.g_lane[7].u_lane.term_q[0]$_DFF_P_``      5,680.8   240.3    5,810.6   130.0
``scan_out[9]``   ``u_window.chain[175]$_DFF_P_``                     5,717.8   220.4    5,822.4   124.0
``scan_out[10]``  ``u_window.load_b[0]$_SDFF_PP0_``                   5,666.3   263.2    5,783.1   160.5
``scan_out[11]``  ``u_window.window_a[509]$_SDFF_PP0_``               5,709.9   223.3    5,819.7   128.8
``scan_out[12]``  ``u_product.s6_twiddle[48]$_DFF_P_``                5,670.9   260.7    5,794.7   145.0
``scan_out[13]``  ``u_product.s7_rot_sum[1]$_DFF_P_``                 5,682.0   243.6    5,811.5   131.5
``scan_out[14]``  ``u_lms.coef_buffer[34]$_DFFE_PP_``                 5,665.4   267.5    5,770.2   174.0
``scan_out[15]``  ``u_align.u_fifo.words_q[1][16]$_DFFE_PP_``         5,601.5   205.7    5,725.3   97.6
================  ==================================================  ========  =======  ========  =======

With ``scan_en`` free, its own path through the ``scan_out`` gates is the worst
path at every ``scan_out`` pin of that session (324.3 ps of setup at
``scan_out[14]``, and -7,992.7 ps at ``scan_out[15]``, where the path crosses
to ``smp_clk`` under the bound of one core period). A read-back of the shift
views against such a session must therefore time the ``scan_out`` pins from
the chain registers alone.

Release 1.8 (runs r43 and r48)
------------------------------

``make views-readback`` now reads back the views of both modes and compares
every pin that has an arc, and its reference is flat timing in the layout
tool with the inputs of a gate that carry one signal switching together,
because that is what the views hold and what a transistor-level simulation
supports (runs r42 and r47). The ``us_data`` misses of every release above
came from that joint switching. Both grades pass in both modes at SS and FF,
the largest difference at a pin being 3.1 ps, and the table of each group
before and after is in run r43. The shift views are read back with
``scan_en`` held, so the ``scan_out`` pins are timed from the chain registers
alone.
