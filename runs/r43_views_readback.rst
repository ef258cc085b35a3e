Run r43: views read-back at every pin, both modes and grades
============================================================

The Liberty views of both grades, functional and shift mode, were read back
with ``make views-readback GRADE=celle_ec`` and ``GRADE=celle_ec_1500`` on
the release 1.7 layouts, which the build folder reproduced from synthesis with
their r39 sums. The reference is flat timing of the routed netlist on the SPEF
view (equal to sign-off's ``SS.spef``, ``TT.spef`` and ``FF.spef`` but for the
date line) in the layout tool, with the inputs of a gate that carry one signal
switching together (run r42). The same script was run once more with the
reference timed in OpenROAD, the timer of release 1.7's read-back and of
sign-off, to give the figures before the change.

Result
------

::

    PASS views readback func slow: 0 optimistic or clock-tree and 0 pessimistic misses over 5 ps
    PASS views readback func fast: 0 optimistic or clock-tree and 0 pessimistic misses over 5 ps
    PASS views readback shift slow: 0 optimistic or clock-tree and 0 pessimistic misses over 5 ps
    PASS views readback shift fast: 0 optimistic or clock-tree and 0 pessimistic misses over 5 ps

Both grades gave these four lines, with 699 pins compared in functional mode
and 715 in shift mode. The table gives the largest difference at a single pin
of each group, over its figures, as "with OpenROAD's reference / with the
reference counted with joint switching", in ps. A positive figure in setup,
hold or the latest clock to output means that the view is pessimistic.

.. list-table::
   :header-rows: 1

   * - group
     - ``celle_ec`` func SS
     - ``celle_ec`` func FF
     - ``celle_ec`` shift SS
     - ``celle_ec`` shift FF
     - ``celle_ec_1500`` func SS
     - ``celle_ec_1500`` func FF
     - ``celle_ec_1500`` shift SS
     - ``celle_ec_1500`` shift FF
   * - ``tx_*``
     - -1.2 / -1.1
     - -0.8 / -0.8
     - -1.2 / -1.1
     - -0.8 / -0.8
     - +4.9 / -0.6
     - +3.5 / -0.4
     - +4.9 / -0.6
     - +3.5 / -0.4
   * - ``us_*``
     - +15.9 / +0.6
     - +8.4 / +0.2
     - +15.9 / +0.6
     - +8.4 / +0.2
     - +14.9 / +0.5
     - +8.2 / -0.2
     - +14.9 / +0.5
     - +8.2 / -0.2
   * - ``res_*``
     - +0.5 / +0.6
     - +0.3 / +0.3
     - +0.5 / +0.6
     - +0.3 / +0.3
     - +2.8 / +0.6
     - +1.6 / +0.3
     - +0.5 / +0.6
     - +0.3 / +0.3
   * - ``pt_*``
     - -0.4 / +0.4
     - +0.4 / +0.3
     - -0.4 / +0.4
     - +0.4 / +0.3
     - -0.3 / -0.3
     - +0.4 / +0.3
     - -0.3 / -0.3
     - +0.4 / +0.3
   * - ``ts_*``
     - -2.9 / -2.9
     - -2.3 / -2.3
     - -2.9 / -2.9
     - -2.3 / -2.3
     - -2.9 / -3.0
     - -2.4 / -2.4
     - -2.9 / -3.0
     - -2.4 / -2.4
   * - ``scan_in*``
     - -2.8 / -2.8
     - -2.4 / -2.3
     - -2.8 / -2.8
     - -2.4 / -2.3
     - -3.2 / -3.0
     - -2.7 / -2.7
     - -3.2 / -3.0
     - -2.7 / -2.7
   * - ``scan_out*``
     - no arc
     - no arc
     - +3.0 / +2.9
     - +2.5 / +2.5
     - no arc
     - no arc
     - +3.1 / +3.0
     - +2.6 / +2.5
   * - ``core_rst_n``
     - +0.5 / +0.4
     - +0.3 / +0.4
     - +0.2 / +0.4
     - +0.4 / +0.4
     - -0.2 / -0.3
     - -0.1 / -0.2
     - -1.2 / -0.3
     - -0.1 / -0.2
   * - ``smp_rst_n``
     - -2.7 / -2.7
     - -2.2 / -2.2
     - -2.6 / -2.7
     - -2.1 / -2.2
     - -2.4 / -2.4
     - -2.0 / -2.0
     - -2.3 / -2.4
     - -2.0 / -2.0
   * - clock pins
     - +3.0 / +3.0
     - +2.5 / +2.5
     - -20.2 / +3.0
     - +19.7 / +2.5
     - +3.0 / +3.1
     - +2.6 / +2.6
     - -32.7 / +3.1
     - -15.3 / +2.6

The ``us_*`` misses of release 1.7 (31 pins of ``celle_ec``, 34 at SS and 36
at FF of ``celle_ec_1500``) and the ``tx_type`` and ``res_ready`` differences
of the faster grade all came from the joint switching. With OpenROAD as the
reference, 14 of the 16 ``scan_out`` pins are untimed in shift mode, because
their chains end on registers behind a clock gate whose test enable the mode
holds at 1 (the two that time end on chains 10 and 15), and the clock pins'
earliest and latest register clock differ by up to 33 ps for the same reason.
OpenROAD also stopped on signal 11 in the part of the script that frees the
static pins, after it had written the port figures. The largest difference
left is 3.1 ps, at the earliest clock of ``smp_clk`` and the ``scan_in[15]``
and ``ts_*`` setup figures, where the view asks less setup than flat timing.

Pins without an arc
-------------------

============================  ======  ==============================================
pins                          mode    reason
============================  ======  ==============================================
``scan_en``, ``test_mode``    both    held by the mode's case analysis
``scan_out[0..15]``           func    held at 0 by the gate with ``scan_en``
hold of ``core_rst_n`` and    both    untimed in flat timing too, by the false path
``smp_rst_n``                         for hold in the constraints
============================  ======  ==============================================

The reset pins' setup arcs are compared with their plain setup against their
clock, because the bound of one period beyond the budget that the constraints
give them counts from the clock port past the block's tree, which no arc can
hold. Their differences are 0.4 ps and 2.7 ps at most.

The clock pins carry clock-tree arcs. The read-back takes their value at the
slew at the pin, derated by 5% as the integration notes say, and compares the
latest and earliest with the latest and earliest rising clock at the block's
registers in flat timing: 0.0 and 0.2 ps apart at ``core_clk``, 1.2 and 3.0
ps at ``smp_clk`` (``celle_ec``, SS).

Shift-mode reference against sign-off
-------------------------------------

The reference of the shift mode was held once against sign-off's own
shift-mode slack at the 16 ``scan_out`` endpoints of ``celle_ec`` (run r40).
The reference's clock to output of each pin, with the shift budget of
4,000 ps, the setup or hold uncertainty and sign-off's reference register
(``u_lms.queue[166]`` for ``core_clk``, ``u_align.u_fifo.words_q[3][13]`` for
``smp_clk``, whose late and early arrivals the reference session gives as
398.4 and 345.9 ps at SS), predicts sign-off's slack within 0.8 ps of setup
and 0.2 ps of hold at SS and within 0.7 and 1.0 ps at FF. At ``scan_out[14]``,
for example, it gives 5,665.7 ps of setup and 267.6 ps of hold at SS, where
sign-off reports 5,665.4 and 267.5 ps. Sign-off takes the reference
register's late arrival for setup and its early arrival for hold at an
output.

Static pins
-----------

Each pin that a mode holds was freed in the reference session and timed
against each clock. These are the times that the block needs between a change
of the pin and the next clock edge, and after it, at SS and FF (ps).

=================  ===============  ===============  ===============  ===============  ===============
grade              pin              core_clk, SS     core_clk, FF     smp_clk, SS      smp_clk, FF
=================  ===============  ===============  ===============  ===============  ===============
``celle_ec``       ``scan_en``      1,873.3 / 255.6  941.0 / 180.7    1,140.5 / 76.0   528.5 / 49.8
``celle_ec``       ``test_mode``    491.4 / 228.8    238.2 / 160.5    933.3 / -36.0    453.4 / -7.0
``celle_ec_1500``  ``scan_en``      2,368.5 / 236.1  1,113.2 / 167.3  1,085.1 / 41.7   503.1 / 26.5
``celle_ec_1500``  ``test_mode``    465.5 / 193.2    244.3 / 134.5    829.1 / -132.2   401.6 / -52.2
=================  ===============  ===============  ===============  ===============  ===============

The figures are the same in both modes. ``scan_en`` reaches every scan
register's enable through its buffer tree, which is why it needs more than two
core periods.

On-chip variation of the views
------------------------------

A trial read-back of ``celle_ec``'s functional views without any derate on
the block gave every clock to output 26 to 31 ps early (latest) and late
(earliest) at SS, and 15 to 17 ps at FF, with setup and hold unchanged
within 0.1 ps, so it failed with 598 misses at FF. The setup and hold arcs
hold the block's 5% already, and the clock-to-output arcs none. The clock-tree
arcs hold none either: the earliest ``core_clk`` tree at the pin's 14 ps slew
is 331.2 ps in the view, against 331.2 ps past the clock pin in flat timing
without derates (333.1 ps from the clock port) and 316.5 ps from the port
with them. The read-back therefore derates the block's cell delays
by 5% early and late and leaves its check arcs alone, as the integration
notes tell the chip to.

Checks seen to fail
-------------------

The first read-back of the shift views failed on the setup of ``core_rst_n``
and ``smp_rst_n``, by -341.6 and -100.5 ps at SS, because the shift SDC view
gives the two reset pins' bounds in one list, which the read-back did not yet
leave out, so flat timing kept a bound that the views cannot hold. With the
list form left out as well, both pins agree within 0.4 and 2.7 ps.

With OpenROAD's reference and no pending rows, the read-back failed on 31
pessimistic misses at SS and FF (``celle_ec``) and on 34 and 36
(``celle_ec_1500``), and in shift mode also on the 14 untimed ``scan_out``
pins. Without the derate it failed on the clock-to-output figures above.
