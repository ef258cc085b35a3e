r02: first routed layout and first whole sign-off run
=====================================================

The flow ran from synthesis to GDS on commit 829168c, at 12 lanes and the
trial outline of 352 x 176 um, and ``signoff run signoff/celle_ec.toml`` ran
on it whole, in both modes at SS, TT and FF. Every check reached a verdict.

.. image:: r02_final.png
   :width: 600

Flow figures:

=============== ======================== =================
stage           setup at SS              hold at FF
=============== ======================== =================
placement       +16.8 ps                 -11.0 ps (before the tree)
clock tree      +4.9 ps                  +6.0 ps
global route    +1.1 ps, 28 tracks over  +15.0 ps
final           +4.6 ps, TNS 0           +1.9 ps
=============== ======================== =================

Excerpt of the sign-off report::

    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  grid, placement, lvs, macros, drc, routing, parasitics, corners
    PASS  slack        42 of 42 items passed
    PASS  exceptions, constrained, sdc
    FAIL  design       fail files: 1 named files do not exist: tests/cases
    FAIL  bench, coverage, mutants, gatesim, power, ir, goals (no case files)
    FAIL  crossings    3450 crossings with no [[crossing]] entry: u_align.u_fifo.rd_ack_q ...
    FAIL  clocks       slew/func/TT: 75.235 ps (at most 60), u_cancel.slot_valid[1]$_DFFE_PP_/CLK; 78 of 16382 pins over
    FAIL  electrical   slew/func/SS: 54 pins over; worst hold13336/Y 0.3746 ns (at most 0.32)
                       port_buffers: 54 ports meet logic with no buffer or pad between: smp_rst_n, ts_cp[0], ...
    ERROR record       runs/signoff.csv has no row for celle_ec
    figures: setup_slack_ns=0.008115 hold_slack_ns=0.005051 utilisation_pct=58.2 placed_cells=87773

Causes and fixes:

- The test cases had not been committed, so the bench and everything that
  runs it (coverage, mutants, gate simulation, power, IR drop and the goals)
  failed at the first read. The cases were committed in a832689.
- The descriptor queue's Gray pointers, flush request and acknowledge and its
  data words were not listed for the crossing check. They were listed in
  c8ebcce, as synchronizers and as qualified words.
- 78 register clock pins see more than 60 ps of slew at TT, and 54 hold
  buffers of the weakest size drive wires too long for the 320 ps limit at
  SS. The inputs of the timestamp port and ``smp_rst_n`` have no buffer at the
  port. These go to the clock tree and repair stages.
- The four-state reset check found ``res_first`` and ``res_flags`` unknown
  after reset, fixed in d32d821, and ``scan_out`` unknown in functional mode,
  where chains end on data flops; the latter goes to the scan stitching.

Not yet judged: power and IR drop (they need the workload on the netlist),
the goals, and the record of the figures. The setup and hold margins of
+8.1 and +5.1 ps are thin. The sign-off port-skew figure (30.4 ps) is larger
than the project's own port-skew script measured on the same layout (21.4 ps
at SS), because the two count different sets of registers; the sign-off bar
on ASAP7 is 5% of the period or 30 ps.

Worst paths
-----------

The layout was rebuilt from commit 829168c, and every flow figure in the
table above came out the same. The sign-off timing of the rebuild (``signoff
run signoff/celle_ec.toml --only slack``) gave the same slacks as the whole
run (``setup_slack_ns=0.008115 hold_slack_ns=0.005051``) and the worst paths
below, in the functional mode. The shift mode has the same worst hold path
and no worse setup path.

.. list-table::
   :header-rows: 1

   * - check
     - slack
     - startpoint
     - endpoint
     - stages
   * - setup at SS
     - +8.1 ps
     - port ``res_ready``
     - ``u_cancel.spill_count[1]``
     - input delay 333 ps after the mean clock arrival, ready decode 91 ps,
       spill-count adder 134 ps, reset gate 37 ps, two hold buffers 74 ps,
       setup 22 ps, uncertainty 22 ps, with the capture clock 18 ps before
       the mean
   * - hold at FF
     - +5.1 ps
     - port ``pt_in[8]``
     - ``u_passthrough.first_q[8]``
     - input delay 0 ps after the mean clock arrival, port wire 4 ps,
       repair buffer 27 ps, wire 15 ps, against a capture clock 37 ps after
       the mean, uncertainty 8 ps and a hold time of -5 ps
