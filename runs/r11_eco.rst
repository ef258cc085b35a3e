r11: the coefficient-hold ECO on the routed layout of release 1.1
=================================================================

Release 1.2 holds a subcarrier group whose ``LMS_STEP`` field is 15 (Interface,
section LMS update). It is built as a functional ECO on the routed database of
release 1.1: ``make eco`` applied the patches in ``eco/`` to a copy of the
sources, synthesized the patched RTL with the project's script, worked out the
patch against the routed netlist, and ran ``flow/eco.tcl`` on a copy of
``build/celle_ec/9_final.odb``, timed on sign-off's parasitics of that layout.
The start was the working build of release 1.1, equal to that of run r09.
``make eco-views``, the whole sign-off run of ``signoff/celle_ec_eco1.toml``
with ``--record``, and the project's own checks on the ECO's build
(``make eco-checks``) followed.

.. image:: r11_eco_cells.png
   :width: 600

The picture shows the 62 x 32 um window around the change. The new cells are green,
the places of the removed gates are hatched red, and every other cell is grey.
The new cells took the rows where the old group-step multiplexer stood, and a
few stand farther east, next to the step registers whose outputs they read.

The patch
---------

``scripts/eco_patch`` simulates the new netlist and the routed netlist on the
same random values of every register, input port and macro output (16,384
patterns), and compares the inputs of every register, clock gate and macro
and every output port but the scan outputs. Five registers differ:

- ``u_cancel.b_lms``, whose next state now leaves out a group at step 15.
- ``u_cancel.b_shift[0..3]``, the group's step. Their RTL is unchanged, but
  ``lms_step[4*a_k[11:6] +: 4]`` reads past the 240 bits of the field for the
  group codes 60 to 63, which the RTL leaves undefined. The new synthesis
  fills those codes differently, and the simulation shows every difference
  there: 115 to 126 patterns differ at each bit, none with a group below 60.
  Sign-off's equivalence compares the routed netlist with the new synthesis
  register by register, so these registers take the new cones too.

For each, the new netlist's fan-in cone is copied gate by gate until a net is
reached whose values equal a net of the routed netlist, which is then reused.
A net whose values are almost all 0 or all 1 is never reused, since random
values cannot tell such functions apart. The patch adds 156 cells and 156
nets. The routed gates that drive nothing afterwards go: 148 cells, the old
step multiplexer and the ``b_lms`` enable. No register is added, so no scan
chain changes.

The first trial removed 165 gates, because the sweep counted only the routed
netlist's loads and dropped 17 gates whose outputs the copied cones read.
Sign-off's structure check found 10 undriven pins (``eco1_cell_10.A`` and
others). The sweep now counts the new cells' inputs, and the ECO script checks
that every changed net has exactly one driver, which stops it on the faulty
edits at ``_041727_``.

Layout
------

The new cells start at the mean of the cells that they connect to. Fillers
are taken out in a window of twice a cell's width on each side, on its row and
the rows next to it (619 fillers). With a window on the cell's own row alone,
23 cells found room only up to 29 um away. Every start cell is locked through
legalisation and repair, and held by ``dont_touch`` in repair with every
unchanged net, so repair sizes and buffers the new cells alone. In one trial
the start cells were locked only around the last legalisation, and repair's
own legalisation moved two of them by 0.16 um, which sign-off's frozen
placement check found. They are now locked from the start of repair, and the
script stops if any start cell has moved or turned.

Lines of the ECO's log::

    eco: start on .../parasitics, setup at slow wns 33.3 ps, tns 0.0 ps; hold at fast 9.5 ps, tns 0.0 ps
    eco: cells added 156, removed 148, nets with other pins 424, nets dropped 148
    eco: fillers taken out 619
    eco: nets routed again 424
    eco: global route, setup at slow wns -97.0 ps, tns -413.5 ps; hold at fast 10.1 ps, tns 0.0 ps
    eco: global route after repair, setup at slow wns 20.7 ps, tns 0.0 ps; hold at fast 10.1 ps, tns 0.0 ps
    eco: start cells moved 0
    eco: drc violations 0
    eco: antenna violations 0
    eco: final, setup at slow wns 28.3 ps, tns 0.0 ps; hold at fast 9.5 ps, tns 0.0 ps

The copied cones come from synthesis unsized, so the path from ``a_k[11]``
through the group decoder and the step multiplexer to ``b_lms`` missed by
97 ps on the global routes. Repair resized 64 of the new cells, 51 of them to
another Vt, and swapped pins on 7. The whole ECO takes under three minutes on
8 threads, of which detailed routing of the changed nets takes about a minute.

The ECO's own bounds
--------------------

The trial measured 156 cells added, 148 removed, none resized or moved, and
583 nets routed again: the 424 nets whose pins changed and 159 neighbours
that the router moved to make way. The configuration bounds cells moved and
resized at 0, cells added at 190 (a fifth more, for buffers or hold cells that
repair may add on some of the new nets), cells removed at 165 (a tenth more;
the count follows from the two netlists alone) and nets routed again at 875
(half as many again, because the neighbours that the router moves vary).

Bench
-----

The patched model, case generator and testbench add the run ``hold``: held
groups at both band edges (0 and 59) and between adapting neighbours at
several steps, ``LMS_EN`` toggled, and step 15 written between two sounding
symbols. Each held group carries residuals with ``|r.X|`` of about 2^27 on a
first sounding symbol, and the generator stops unless the 1.1 rule would have
moved every held ``H`` and changed every residual that reads it in the next
symbol. All 320 held subcarriers and their 320 later residuals qualify.

On the 1.1 RTL, with the patched bench and the regenerated cases, ``hold``
fails on the flags and on the next symbols' data, 640 errors in all::

    ERROR residual 0: got data f5ba7903 first 1 flags 2, expected data f5ba7903 first 1 flags 0 (segment 1, cycle 8396)
    ERROR residual 3840: got data f5b87907 first 1 flags 0, expected data f5b87909 first 1 flags 0 (segment 2, cycle 20614)
    BENCH FAIL 640 errors, first: residual 0: ...

The bench prints its first 8 errors, all flags; the data errors were read from
a scratch copy with a higher report limit. ``lms`` fails there too, with 784
errors.

The regenerated cases equal the locked ones but for ``lms_res.hex``, where
784 of 31,324 residuals differ, all in the held groups 15, 31 and 47 but one.
``scripts/compare_cases tests/cases build/celle_ec_eco1/src/tests/cases lms``
lists them::

    lms_steps.hex: same (129 words)
    lms_tx.hex: same (9743 words)
    lms_us.hex: same (31325 words)
    lms_res.hex: 784 of 31324 residuals differ
    symbol 1 (tag 5, first beat 0)
      group 15 (k 960 to 1023): 64 flags only (flags 2 to 0); residuals 960 to 1023
      group 31 (k 1984 to 2047): 64 flags only (flags 2 to 0); residuals 1984 to 2047
      group 47 (k 3008 to 3071): 64 flags only (flags 2 to 0); residuals 3008 to 3071
    symbol 2 (tag 6, first beat 3840)
      group 15 (k 960 to 1023): 24 data only (largest change 2); residuals 4800 to 4853
      group 47 (k 3008 to 3071): 11 data only (largest change 1); residuals 6850 to 6911
    symbol 3 (tag 7, first beat 7680)
      group 15 (k 960 to 1023): 35 flags only (flags 2 to 0), 29 flags and data (flags 2 to 0; largest change 2); residuals 8640 to 8703
      group 31 (k 1984 to 2047): 64 flags only (flags 2 to 0); residuals 9664 to 9727
      group 47 (k 3008 to 3071): 53 flags only (flags 2 to 0), 11 flags and data (flags 2 to 0; largest change 1); residuals 10688 to 10751
    symbol 4 (tag 8, first beat 11520)
      group 15 (k 960 to 1023): 34 data only (largest change 2); residuals 12480 to 12537
      group 47 (k 3008 to 3071): 13 data only (largest change 1); residuals 14530 to 14591
    symbol 5 (tag 9, first beat 15360)
      group 15 (k 960 to 1023): 30 data only (largest change 2); residuals 16320 to 16378
      group 47 (k 3008 to 3071): 11 data only (largest change 1); residuals 18373 to 18431
    symbol 6 (tag 10, first beat 19200)
      group 15 (k 960 to 1023): 34 data only (largest change 2); residuals 20160 to 20217
      group 47 (k 3008 to 3071): 14 data only (largest change 1); residuals 22210 to 22271
      group 48 (k 3072 to 3135): 1 data only (largest change 1); residuals 22274 to 22274
    symbol 7 (tag 11, first beat 23040)
      group 15 (k 960 to 1023): 25 data only (largest change 2); residuals 24000 to 24058
      group 47 (k 3008 to 3071): 11 data only (largest change 1); residuals 26050 to 26111
    symbol 12 (tag 0, first beat 27388)
      group 15 (k 960 to 1023): 36 flags only (flags 2 to 0), 28 flags and data (flags 2 to 0; largest change 2); residuals 28348 to 28411
      group 31 (k 1984 to 2047): 64 flags only (flags 2 to 0); residuals 29372 to 29435
      group 47 (k 3008 to 3071): 55 flags only (flags 2 to 0), 9 flags and data (flags 2 to 0; largest change 1); residuals 30396 to 30459
    by class: 499 flags only, 208 data only, 77 flags and data

Symbols 1, 3 and 12 are sounding; symbol 2 is not, symbol 4 runs with
``LMS_EN`` = 0, and symbols 5 to 7 read ``H`` at other offsets. The partial
symbols 8 to 11 and 13 end before group 15. The classes:

=============== ===== ==========================================================
class           count where and why
=============== ===== ==========================================================
flags only      499   the three sounding symbols: bit 1 drops, and the residual,
                      formed before the update, is unchanged
flags and data  77    later sounding symbols in groups 15 and 47, where 1.1 had
                      moved ``H`` by 1 or 2 and 1.2 kept it
data only       208   symbols that read ``H`` without adapting (not sounding,
                      ``LMS_EN`` = 0, other offsets), by 1 or 2 codes
=============== ===== ==========================================================

Group 31 changes in its flags alone, because its residuals never reached
2^25 and 1.1 left its ``H`` unchanged too. The one residual outside the held
groups is k = 3074 at an offset of 64, where the kernel spreads group 47's
changed ``H`` over the next eight subcarriers.

Mutants were drawn on the patched RTL: 29 of 30 and 19 of 20 caught, with the
same two power-only clock-gate enables as in release 1.1 surviving. The draw
held no mutant in the patch's cone, so eight were made by hand in scratch
copies (``a_hold`` stuck at 0 and at 1, the compare against 14, 13, 11 and 7,
the compare inverted, a wrong group index): ``hold`` and ``lms`` catch each
one. Coverage is 99.9% of lines and 99.0% of branches.

Sign-off
--------

``signoff run signoff/celle_ec_eco1.toml --record`` took 51 minutes and gave
SIGNOFF OPEN, with only the die-area goal open, which the ECO keeps from
release 1.1. Excerpt of the report::

    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  lock         3 of 3 items passed, 3 s
    PASS  bench        15 of 15 items passed, 172 s
    PASS  coverage     3 of 3 items passed, 430 s
    PASS  equiv        6 of 6 items passed, 474 s
    PASS  mutants      2 of 2 items passed, 508 s
    PASS  frozen       7 of 7 items passed, 700 s
            pass placement: 0 changes
            note: placement: frozen.except allows 148 changes
    PASS  rtl          6 of 6 items passed, 769 s
    PASS  gatesim      22 of 22 items passed, 942 s
    PASS  slack        42 of 42 items passed, 1074 s
    PASS  lvs          7 of 7 items passed, 1098 s
    PASS  power        4 of 4 items passed, 1530 s
    PASS  routing      6 of 6 items passed, 2074 s
    PASS  ir           2 of 2 items passed, 2122 s
    PASS  drc          3 of 3 items passed, 2138 s
    PASS  clocks       16 of 16 items passed, 3013 s
    PASS  size, structure, design, grid, placement, crossings, macros, electrical, parasitics,
          corners, constrained, exceptions, sdc
    OPEN  goals        9 of 10 items passed, 0 s
            fail die_area_um2: 57136 (at most 55780) [open: ...]
            pass cells_moved: 0 (at most 0)
            pass cells_resized: 0 (at most 0)
            pass cells_added: 156 (at most 190)
            pass cells_removed: 148 (at most 165)
            pass nets_rerouted: 583 (at most 875)
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN celle_ec_eco1 (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record

Gate-level simulation ran all 11 runs, ``hold`` among them, on the
resynthesized netlist and on the ECO's routed netlist, from three random
starts and from all ones.

Own checks on the ECO's layout (``make eco-checks``): scan shift through all
16 chains, the four-state reset check on the patched RTL and the routed
netlist, the lane-gate check in all 11 runs, port skew within 30 ps, the Vt
mix, the floorplan checks and the views read-back pass, utilization and the
read-back's ``us_data`` hold by their listed misses. Equivalence of the routed
netlist with the patched RTL passed in the second attempt; the first read only
``celle_ec.sv``, because the list of patched sources reached the check a file
a line.

Figures of the whole sign-off runs, release 1.1 against the ECO:

=================================== ==================== ====================
figure                              r09 (release 1.1)    r11 (ECO, 1.2)
=================================== ==================== ====================
start cells moved, resized                               0, 0
cells added, removed                                     156, 148
nets routed again                                        583
synthesized cells                   70,359               67,915
placed cells without taps, fillers  80,827               80,835
standard-cell area                  13,301 um2           13,302 um2
setup slack, SS                     +32.6 ps             +31.8 ps
hold slack, SS / TT / FF            +24.4 / +15.0 /      +24.4 / +15.0 /
                                    +9.5 ps              +9.5 ps
IR drop, VSS / VDD                  1.43% / 1.27%        1.43% / 1.27%
port skew, sign-off (func, SS)      12.3 ps              12.3 ps
port skew, own script (SS / FF)     6.5 / 4.1 ps         6.6 / 4.1 ps
clock slew at TT                    23.0 ps              23.0 ps
SLVT / RVT                          5.7% / 71.2%         5.7% / 71.1%
power of the workload               123.2 mW             123.2 mW
router violations, DRC, LVS         0, clean, clean      0, clean, clean
mutants (all / control)             29/30, 19/20         29/30, 19/20
=================================== ==================== ====================

The worst setup path is still the one of release 1.1, from ``pt_in[153]`` to
its first pass-through register at the west edge, far from the change; it reads
0.8 ps less. The synthesized cell count fell by 2,444 because the patched RTL was
synthesized anew; only the 156 cells of the changed cones reach the layout.
Power and the SRAM paths rest on the SRAMs' typical-only models and the
specification's SRAM powers, so they are estimates.

Not run here: the release bars (``--release``), and the ECO from a clean
checkout, which run r12 covers.
