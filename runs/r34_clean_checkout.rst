r34: release 1.6 from a clean checkout
======================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a fresh clone of
commit ec8a510 beside the specification's lock folder, with an empty build
folder on a disk with 111 GB free: synthesis, every layout stage, the
hand-off views, the whole sign-off run and the project's own checks. It ran
once, from 14:46:00 to 15:19:36 (33 min 36 s), and ended with exit code 0.
The run wrote ``runs/signoff.csv``; the rows of the retired configuration
``celle_ec_eco2``, which the run does not write, were then taken out of the
committed copy, so the file holds the 19 figures of this run alone.

The final DEF and netlist have the sums of the three builds of run r33 and of
``eco/start.sha256``::

    b3668c9732220c5329f8e01ee91fd6c6982e3e11c6612fc1ca7a322b9c4c310a  9_final.def
    d602c54ffd19183e26750810ddf32114a6da49d2c250872c7418cfba55fa394e  9_final.v

and sign-off's ``rebuilt`` check found the committed views and feed points
equal to the ones just built.

.. image:: r34_final.png
   :width: 600

.. image:: r34_units.png
   :width: 600

Excerpt of the sign-off report::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  design       14 of 14 items passed, 39 s
    PASS  bench        16 of 16 items passed, 59 s
    PASS  crossings    6 of 6 items passed, 146 s
    PASS  coverage     3 of 3 items passed, 166 s
    PASS  equiv        6 of 6 items passed, 196 s
    PASS  rtl          6 of 6 items passed, 238 s
    PASS  mutants      2 of 2 items passed, 331 s
            note: survivor 1 (all): rtl/ec_clock_gate.sv:12: u_lanes.g_lane[0].u_lane.u_gate_accumulate.enable stuck at 1 ...
            note: survivor 102 (control): rtl/ec_clock_gate.sv:12: u_lanes.g_lane[0].u_lane.u_gate_operand.enable stuck at 1 ...
    PASS  lvs          7 of 7 items passed, 452 s
    PASS  slack        42 of 42 items passed, 629 s
    PASS  gatesim      24 of 24 items passed, 757 s
    PASS  power        4 of 4 items passed, 848 s
    PASS  routing      6 of 6 items passed, 968 s
    PASS  drc          3 of 3 items passed, 982 s
    PASS  ir           2 of 2 items passed, 1086 s
    PASS  exceptions   3 of 3 items passed, 1521 s
    PASS  clocks       16 of 16 items passed, 1521 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  size, structure, placement, grid, electrical, parasitics, corners,
          macros, constrained, sdc
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS celle_ec: 29 passed; not applicable: frozen, antenna, levels, faults, record

Sign-off's items of interest::

    slack    setup/func/SS  0.040316 ns, u_lanes.g_lane[3].u_lane.product_neg_q[2]$_DFF_P_/QN to u_lanes.g_lane[3].u_lane.term_q[50]$_DFF_P_/D
    slack    hold/func/SS   0.028915 ns, u_window.chain[186]$_DFF_P_/QN to u_window.chain[185]$_DFF_P_/SI
    slack    hold/func/TT   0.01556 ns, ts_time[8] to u_align.u_smp.event_time_q[8]$_DFF_P_/D
    slack    hold/func/FF   0.007417 ns, ts_cp[0] to u_align.u_smp.event_cp_q[0]$_DFF_P_/D
    clocks   port_skew/func/SS/core_clk  0.0081639 ns (at most 0.037035), u_cancel.lane[3]$_SDFFE_PP0P_/CLK; 0 of 749 port registers over
    clocks   port_skew/func/SS/smp_clk   0.0039541 ns (at most 0.24414); 0 of 37 port registers over
    clocks   slew/func/TT   31.78 ps (at most 60)
    ir       drop/VDD 1.4359 %, drop/VSS 1.4024 % (at most 3)
    power    total 122.5 mW on the run test=workload, mode func, corner TT

The bench's twelve runs, ``lms_symbol`` among them, pass on the RTL and in
gate-level simulation of the routed netlist (bench 16 of 16, gatesim 24 of
24).

Own checks
----------

The same target ran every own check on the same layout, and all pass,
utilization and the views read-back by their listed rows:

- scan shift through the 16 chains, lengths 416 to 1,077 (chains 0 to 14:
  1,075, 1,074, 1,071, eleven of 1,077 and 1,059; chain 15: 416), with the
  register that holds ``LMS_EN`` for the symbol (``u_cancel.lms_en_symbol``,
  an ``SDFHx1``) linked from ``u_cancel.a_first`` to ``u_cancel.b_k[11]`` and
  no spare in any chain;
- the four-state reset check on the RTL and on the routed netlist, with no
  register forced, ``tx_ready`` and ``us_ready`` up 261 cycles after the
  release in both::

      reset check, routed netlist
      tx_ready and us_ready up 261 cycles after the release
      PASS reset check

- the lane gates in every bench run, the sounding tail, and the LMS_EN stall
  check over three seeds (14,588 to 14,725 residual stall cycles, both
  mid-symbol changes of ``LMS_EN`` with stalls near them);
- the descriptor-queue check, and its two variants failing as they must::

      PASS descriptor queue: 16898 words read through 786 write-side and 650 read-side resets, two clock ratios
      queue variant request_reset_high
      FAIL descriptor queue: 28 failures (slow write 28, fast write 0)
      request_reset_high: fails, as it has to
      queue variant request_reset_low
      FAIL descriptor queue: 851 failures (slow write 779, fast write 72)

- port skew, 749 ``core_clk`` registers within 7.2 ps of their mean at SS and
  5.5 ps at FF, 37 ``smp_clk`` ones within 4.2 and 3.0 ps;
- the Vt mix, SLVT 5.2% and RVT 71.8% of 78,596 cells (5.3% and 72.7% without
  the spares);
- the floorplan check (die 333.82 x 166.91 um, 14 macros, pass-through stages,
  pin sides, layers M1 to M7);
- the spare check on the final DEF and on the netlist view::

      PASS spare places: 1170 of 1170 at their planned place, 0 moved or missing , 0 not planned
      PASS spare netlist: 1170 of 1170 in build/celle_ec/views/celle_ec.v, 0 faults
      PASS spare reach: 4306 control registers, the least served has 32 free two-input gates and 2 free registers within 50 um (u_lms.s6_step\[0\]$_DFF_P_)

- equivalence of the routed netlist with the RTL (``make equivalence``, the
  proof accepted with ``scan_en`` and ``test_mode`` at 0);
- two by their listed rows::

      PASS utilization: 62.8%, below the 64% target, a miss listed in signoff/pending that passes for that reason
      PASS views readback slow: 0 optimistic and 31 pessimistic misses over 5 ps, the pessimistic ones listed in signoff/pending
      PASS views readback fast: 0 optimistic and 31 pessimistic misses over 5 ps, the pessimistic ones listed in signoff/pending

The views read-back misses are the hold of 31 ``us_data`` bits, at most
16.1 ps at SS and 8.4 ps at FF, against 33 misses and 16.2 and 8.5 ps in
release 1.4 (record Views read-back).

Hold cells, by ``make hold-buffers`` on this build after the run: 1,437 of
78,596 cells, of them 819 on register D inputs, 56 on those of ``u_cancel``,
128 at SRAM inputs and 252 at scan inputs, as in run r33. The 16 chain heads
are those that run r33 names, since the final DEF is the same.

The ECO stage's start
---------------------

The metal-only stage checks its start against ``eco/start.sha256``, which now
holds the sums above. Release 1.4 was built again on this machine from a
clone of commit 352342e with ``make final THREADS=8``, and its final DEF and
netlist have the sums that release 1.5's ``eco/start.sha256`` names
(``3c5c217f...``, ``ce5cf1d5...``). From that layout the stage stops::

    make eco-try ECO_START=<release 1.4 build>/9_final.odb ECO_EDITS=<an empty file> ECO_TRY=<a folder of its own>
    Error: eco_metal.tcl, 21 eco: the start /var/cache/celle-ec/r14/celle_ec/9_final.def has SHA-256 3c5c217fb5a26971a260702ac29389cb10a82dd90f3362d478d26186b42c60b8, not the released layout's 'b3668c9732220c5329f8e01ee91fd6c6982e3e11c6612fc1ca7a322b9c4c310a'

Figures
-------

=========================================  =====================  =====================  =====================
figure                                     r24 (release 1.4)      r30 (release 1.5)      r34 (release 1.6)
=========================================  =====================  =====================  =====================
setup slack, SS                            +26.2 ps               +26.2 ps               +40.3 ps
hold slack, SS / TT / FF                   +23.2 / +14.6 /        +23.2 / +14.6 /        +28.9 / +15.6 /
                                           +9.7 ps                +9.7 ps                +7.4 ps
hold-repair cells, all                     1,444                  1,444                  1,437
on register D, ``u_cancel`` D              930, 84                930, 84                819, 56
at SRAM inputs, scan inputs                151, 241               151, 241               128, 252
port skew, own script (SS / FF)            13.4 / 9.8 ps, 740     13.4 / 9.8 ps, 740     7.2 / 5.5 ps, 749
                                           ``core_clk``           ``core_clk``           ``core_clk``; 4.2 /
                                                                                         3.0 ps, 37 ``smp_clk``
port skew, sign-off (SS)                   27.8 ps, 755           27.8 ps, 755           8.2 ps, 749
                                           registers              registers              ``core_clk``; 4.0 ps,
                                                                                         37 ``smp_clk``
IR drop, VDD / VSS                         1.28% / 1.40%          1.28% / 1.40%          1.44% / 1.40%
SLVT, RVT                                  6.0%, 67.4%            6.0%, 67.4%            5.2%, 71.8%
power of the workload (estimate)           122.7 mW               122.7 mW               122.5 mW
global-route overflow after repair         410                    410                    370
synthesized cells                          67,730                 67,948 (patched RTL)   67,857
placed cells without taps and fillers      78,515                 78,515                 78,596
placed instances with taps                 86,055                 86,055                 86,136
utilization, routed                        62.8%                  62.8%                  62.8%
clock-pin slew, TT                         21.5 ps                21.5 ps                31.8 ps
wire length                                835,516 um             835,656 um             804,782 um
timed, excepted endpoints                  69,496, 6,242          69,498, 6,242          69,502, 6,246
verdict, whole run                         SIGNOFF PASS           SIGNOFF PASS (both)    SIGNOFF PASS
=========================================  =====================  =====================  =====================

The four more excepted endpoints are the D inputs of the two flush requests,
which the reset pin of their own domain reaches in shift mode (run r33).
The figures of release 1.5 are those of its ECO layout where they differ
from the base layout's (synthesized cells, wire length, endpoints).

Not run here
------------

The release bars ran separately on this build (run r35). CI's test command
ran on a fresh clone afterwards (README, section Releases).
