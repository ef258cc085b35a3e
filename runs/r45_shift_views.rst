Run r45: Liberty views of shift mode
====================================

``make views`` now writes ``celle_ec_shift_ss.lib`` and
``celle_ec_shift_ff.lib`` for each grade, one corner a session, from the
shift SDC without its driving cells, on the SPEF view. The views were built
in a copy of each grade's release 1.7 build folder, whose stage stamps held,
so no layout stage ran.

Clock gates held open
---------------------

Every clock gate's test enable takes ``scan_en``, which shift mode holds at
1. The rising arrival at ``u_lms.u_gate_queue.u_icg`` and at the register
behind it, with the shift SDC, the kit's libraries, the routed netlist and
the SPEF view, early and late (ps):

====================================  ======  ================  ================
pin                                   corner  layout tool       OpenROAD
====================================  ======  ================  ================
gate CLK                              SS      278.2, 315.6      278.2, 315.6
gate GCLK                             SS      306.9, 351.0      none
``u_lms.queue[279]$_DFFE_PP_/CLK``    SS      345.8, 398.4      none
gate CLK                              FF      175.2, 198.4      172.0, 195.0
gate GCLK                             FF      189.4, 215.4      none
``u_lms.queue[279]$_DFFE_PP_/CLK``    FF      213.4, 244.3      none
====================================  ======  ================  ================

The layout tool passes the edge, so the model sessions read the shift SDC as
it stands, and no scan enable is held in its place.

Shift SDC view
--------------

Release 1.7's shift SDC view of ``celle_ec`` referred every ``core_clk``
port delay to ``u_lms.queue[279]$_DFFE_PP_/CLK``, behind a gate. Read in
OpenROAD on the routed netlist it gave no warning, and all 673 ``core_clk``
ports read INF slack (``No paths found.``). The shift session of
``flow/views.tcl`` now moves such a reference to the ungated register clock
pin whose arrival is nearest at both corners::

    views: core_clk refers to u_lms.queue[279]$_DFFE_PP_/CLK behind a clock gate (372.1 ps at slow, 228.8 ps at fast), now to u_passthrough.second_q[9]$_DFF_P_/CLK (371.6 ps, 229.4 ps)

The view differs from release 1.7's in that pin name only, on 1,350 lines.
In OpenROAD 659 of the 673 ``core_clk`` ports and all 40 ``smp_clk`` ports
now time. The other 14 are ``scan_out`` pins whose chains end on registers
behind a gate, which OpenROAD leaves untimed whatever the SDC says.
``celle_ec_1500``'s shift SDC view already referred to ungated registers and
is unchanged.

Arcs
----

All four new views have 717 pins and the same arcs: 402 setup, 400 hold and
311 clock to output.

=========================================================  ===============  ==========
ports                                                      arcs             clock
=========================================================  ===============  ==========
``scan_in[0..14]``                                         setup, hold      core_clk
``scan_in[15]``                                            setup, hold      smp_clk
``scan_out[0..14]``                                        clock to output  core_clk
``scan_out[15]``                                           clock to output  smp_clk
``tx_*`` and ``us_*`` inputs, ``res_ready``, ``pt_in``     setup, hold      core_clk
``tx_ready``, ``us_ready``, ``res_*`` outputs, ``pt_out``  clock to output  core_clk
``ts_*``                                                   setup, hold      smp_clk
``core_rst_n``, ``smp_rst_n``                              setup            their own
``scan_en``, ``test_mode``                                 none             held
=========================================================  ===============  ==========

The functional views, the LEF, the functional SDC views and the Vt-mix
reports of both grades came out byte-equal to release 1.7's, and a second
build of ``celle_ec``'s shift views gave the same bytes. Their read-back is
in run r43.

A session in OpenROAD that holds the scan enables of the 16,542 scan
registers at 1 in place of ``scan_en`` gave, from each chain's last register
to its ``scan_out``, the setup and hold of sign-off's own shift-mode run r40
within 0.005 ps at SS and FF at all 16 pins. With ``scan_en`` left free there,
its own path through the ``scan_out`` gates becomes the worst path at every
``scan_out``, so a reference of the shift mode must time those pins from the
chains alone, as the read-back does with ``scan_en`` held.
