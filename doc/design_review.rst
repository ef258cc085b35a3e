Design review
=============

The plan was reviewed before any design work, from the specification's
requirements and the plan alone. Concrete cases were worked through it step by
step: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the hazards of the
design itself. The budgets were recomputed, and only faults that could be
shown with a failing case are listed. Findings R1 to R16 come from the review
of the first plan and S1 to S4 from a second review of the fixed plan. F1 to
F3 come from a review of the landed design, and P1 to P13 from a review of
the single-tier floorplan, made from the specification's requirements and the
changed plan alone. G1 to G6 come from a reading of the routed database of
release 1.0 and of the project's checks, H1 to H4 from a reading of release
1.1, J1 to J3 from a reading of release 1.2, and K1 to K5 from a review of the
release 1.3 change before it was made. L1 and L2 come from a reading of
release 1.3, and M1 to M5 from a review of the spare-cell change of release
1.4 before it was made. N1 and N2 come from a reading of release 1.4, Q1 to
Q7 from a review of the metal-only ECO of release 1.5 before it was made, and
Q8 and Q9 are hazards of the release 1.5 change itself. T1 to T5 come from a
review of release 1.5, and U1 to U5 from a review of the release 1.6 change
before it was made. W1 and W2 come from a reading of release 1.6, and V1 to
V5 from a review of the 1.5 GHz grade of release 1.7 before it was made. Z1
to Z4 come from a reading of the RTL of release 1.8. A later change to the
architecture is reviewed in the same way before it is made.

Bench runs are named by their ``test=`` setting. The status is that of the
covering tests and runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 21 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - Upstream symbols were paired with descriptors in order. One lost or
       duplicated upstream event, or a descriptor flushed by a sample-side
       reset, cancels every later symbol with the estimate of another. The
       residual is then 3 dB worse than no cancellation, and sounding symbols
       train ``H`` on the wrong ``X``.
     - high
     - Upstream events and ``us_tag`` carry the symbol tag. At ``us_first``
       older descriptors are dropped, and a symbol without a matching
       descriptor passes uncancelled and flagged.
     - ``test=timestamps``, ``test=smp_reset``
     - passes (bench)
   * - R2
     - Sounding symbol S starts at sample 0, S+1 at 4,352 and the window at
       4,608. If the event of S+1 is lost, the offset from S is 4,352, the
       phase wraps to 0, and the LMS update trains all 3,840 coefficients
       against ``X`` of S while ``Y`` holds the echo of S+1.
     - high
     - The offset is accepted only inside the extent of ``a``
       (``-cp_a <= tau < 4096``), and ``b`` only with the tag after ``a``.
       Otherwise a pass descriptor is sent, which never starts an update.
     - ``test=timestamps``, ``test=lms``
     - passes (bench)
   * - R3
     - A window that starts 1,024 samples into the body of ``a`` puts a
       factor ``j^k`` on subcarrier ``k``, which no kernel independent of
       ``k`` can express. The estimate has the wrong sign at ``k`` = 2, and
       the best kernel on average is zero.
     - high
     - Each echo product is rotated by the phase ramp of the offset before the
       convolution, so the kernel holds only the leakage of the window. The
       descriptor carries ``tau`` and ``cp_b``.
     - ``test=cancel`` (``tau`` 0, inside a prefix, 1024, near 4095),
       time-domain reference (Cancellation depth)
     - passes (bench); depth 81 to 84 dB inside one symbol, 15 to 17 dB across two (S7)
   * - R4
     - The pass-through registers are ungated, while the lanes and the
       ``tx``, ``us`` and ``res`` registers sit behind clock gates that add
       66 to 101 ps at SS against 28 to 40 ps for a buffer. The pass-through
       registers then arrive 38 to 61 ps before the mean, outside the 30 ps
       window.
     - high
     - Gated and ungated branches are balanced together below the region
       taps. The tree builder alone, bounded to 30 ps of skew, met the window,
       so the planned hand trunk was not built.
     - port-skew script, sign-off clocks and slack checks
     - passes: port skew 18 ps at SS (own script), sign-off clocks check
   * - R5
     - At 12 lanes, one coefficient read feeding ``E_a`` and ``E_b`` on
       adjacent cycles forces both windows to take writes together. Only
       cycles 16 to 31 remain for 24 products, so a group takes 40 cycles and
       the symbol 12,800.
     - medium
     - The ``a`` products are computed as one block and then the ``b``
       products. Entries outside the band are cleared, not computed.
     - ``test=workload`` at ``LANES`` 12, 13 and 14
     - passes: 11,240 cycles at 11 lanes; 10,282 at 12 and 8,846 at 14 lanes (r01)
   * - R6
     - With a 192-sample downstream prefix the window start falls inside a
       prefix once in 67 windows. Waiting for a ``b`` that three slots cannot
       hold, while the previous symbol keeps two, passes that symbol
       uncancelled.
     - medium
     - A window with ``tau <= 0`` uses ``a`` alone and skips the ``b`` half.
     - ``test=timestamps`` (window inside a prefix), ``test=cancel``
       (inside a prefix)
     - passes (bench)
   * - R7
     - The lane index for taps 16 to 31 read 16 subcarriers away from the
       estimate formula, and the LMS step read on real values was 2,048 times
       smaller than read on codes.
     - medium
     - Each formula is written on integer codes with explicit shifts and
       ``j = t mod 16``. The model takes the same formulas, and the bench
       compares the RTL with it bit for bit.
     - ``test=cancel``, ``test=lms``, ``test=edges``
     - passes (bench, bit for bit)
   * - R8
     - A 5 ns ``core_rst_n`` pulse clears the read pointer of the descriptor
       queue while the sample side sees the reset late or not at all. The core
       pops five stale descriptors, then sees the write pointer behind its own
       and reads eleven more.
     - medium
     - A flush handshake with a synchronized acknowledge empties both sides.
       The reader sees the queue empty until the flush is complete.
     - ``test=core_reset``, ``test=smp_reset``
     - passes (bench)
   * - R9
     - The enable of the LMS clock gate resets to 0, so its registers get no
       edge during reset and keep their power-up values. A stale write valid
       can then overwrite a coefficient after the clear.
     - medium
     - Each clock gate is forced open while its domain is in reset.
     - four-state reset check, ``test=core_reset``
     - passes on the RTL and the routed netlist
   * - R10
     - ``core_rst_n`` falls 0.2 ns after an edge. The registered ``tx_ready``
       takes the reset only at the next edge, where a kernel write completes
       while the configuration logic is being reset.
     - medium
     - No transfer is accepted while the logic behind the port is in reset.
       The readies were first gated by the asynchronous reset. S3 replaces
       this with the synchronized reset.
     - ``test=core_reset`` (assertion at several phases, access in the first
       cycle after release), ``test=edges``
     - passes (bench); the fix is replaced by S3
   * - R11
     - Reducing ``Er Kr - Ei Ki`` in one stage takes about 13 partial-product
       rows and 5 carry-save levels, estimated at 722 ps in LVT against
       719 ps. Most of the tree would need SLVT, 29 to 43% of the cells
       against the 35% cap.
     - medium
     - Stage 2 reduces each real product to carry-save form, and stage 3
       merges them with the final add.
     - placement run (runs/) with the Vt mix, sign-off clocks and slack
       checks
     - passes: +23.4 ps placed at 11 lanes, SLVT 19.3% (r01, r03)
   * - R12
     - The floor of 168 um came from the kernel table alone, but two tiers of
       84 um with a gap need more. With 21,645 um2 of macros and 11,000 to
       16,000 um2 of cells, the 64% rectangle is lower than the tiers for most
       of that range.
     - medium
     - The core floor is 170.16 um. At RTL freeze the outline is the larger of
       the 64% rectangle and the floor, and a shortfall is reported with its
       figures.
     - placement run (runs/) at RTL freeze
     - superseded by the single tier (r05): 338.04 x 169.02 um, a miss of the
       die-area goal and of 64% (pending)
   * - R13
     - The pass-through bus was planned on M4 over the macros. The macros
       block M1 to M4 over their whole area and the kernel table spans the
       gap between the tiers, so no M4 path crosses the macro field.
     - medium
     - The bus crosses on M6, and about 450 M6 tracks over the kernel column
       are kept free of power straps.
     - global-route congestion
     - passes: 28 tracks over the adjusted capacity on 28 edges, routed clean (r02)
   * - R14
     - With a clock gate on every unit, the pass-through gate would hold its
       enable at 1, and the timer passes no edge through such a gate. Its 514
       registers and both 407 ps port paths would first be timed at sign-off.
     - medium
     - Clock gates are placed only where a real enable exists. The
       pass-through and the port registers that load every cycle are
       ungated.
     - sign-off clocks and slack checks
     - passes: no unconstrained endpoint (flow check, sign-off)
   * - R15
     - The chip grid on M8 and M9 adds its own drop, so block and chip
       together can exceed 3%.
     - low
     - Not changed. The 3% limit is the block's own target and the project
       has a single level. The chip grid's drop above M7 is the integrator's
       budget, and the assumed feed points are stated in Integration notes,
       section Power grid.
     - sign-off IR-drop check at the assumed feed points
     - passes with the feeds of S9: 1.68% (r04)
   * - R16
     - Raising ``LANES`` toward 14 could add logic only to reach a size.
     - low
     - Not changed. ``LANES`` is the specification's size parameter with a
       range of 6 to 14, and each added lane adds throughput.
     - placement run (runs/) with the first synthesis cell count and the
       chosen ``LANES``
     - done: LANES = 11 (r01)
   * - S1
     - In real time order the upstream event of a window with ``tau > 0``
       arrives before the downstream event of ``b``, because ``b`` starts
       inside the window. The rule "``b`` present or pass" passes almost
       every such window.
     - high
     - The sample side waits for the next downstream event for up to 8,192
       ``smp_clk`` cycles and sends a pass descriptor if none arrives
       (Interface, section Descriptors).
     - ``test=timestamps`` (wait for ``b`` and its time-out)
     - passes (bench)
   * - S2
     - The phase ramp took subcarrier 0 as zero frequency, but in the centred
       band zero frequency is subcarrier 1920. At ``tau`` = 16 the ramp is off
       by 2 pi x 1920 x 16 / 4096, an odd multiple of pi, so the estimate is
       inverted.
     - high
     - The ramp is ``phi = (n - n0) tau``, with ``n0`` in register
       ``ZERO_BIN``, reset to 1920.
     - ``test=cancel`` (``n0``), time-domain reference (Cancellation depth)
     - passes (bench); a wrong n0 gives -5.8 dB in the time-domain reference
   * - S3
     - The asynchronous reset gated ``tx_ready`` and ``us_ready`` directly and
       reached registers and clock-gate overrides unsynchronized, so a
       neighbour could see a ready fall inside its setup window.
     - medium
     - The pin is caught asynchronously, and its assertion and release are
       synchronized. The readies fall from the synchronized reset. This
       replaces the fix of R10, and R10's property stands.
     - ``test=core_reset``, ``test=smp_reset``, four-state reset check
     - passes (bench, four-state reset check)
   * - S4
     - An upstream source that falls silent after its descriptor was taken up
       keeps history slots held. The next header waits with ``tx_ready`` low,
       and the transmit stream and every configuration write behind it wait
       without limit.
     - high
     - A capture time-out of 65,536 cycles drops the descriptors that the core
       has taken up and releases the slots.
     - ``test=collisions`` (capture stall and time-out), ``test=stalls``,
       ``make capture-timeout-check`` (a configuration write, Z1)
     - passes (bench, capture time-out check)
   * - S5
     - The reset synchronizer had one plain flop after the asynchronous catch.
       A pin that falls close to an edge leaves that flop metastable, and it
       drives the readies and every synchronous reset, so S3's case stays
       open at a lower rate.
     - medium
     - Two plain stages follow the catch. The readies fall after the second
       edge that follows the pin.
     - ``test=core_reset``, four-state reset check
     - passes (bench, four-state reset check)
   * - S6
     - A header may rightly wait for a slot for about one symbol plus the
       transmit stream's lead over the upstream data. A capture time-out of
       32,768 cycles (24.3 us against a 21.25 us symbol) could then drop good
       descriptors in normal traffic.
     - medium
     - The time-out is 65,536 cycles.
     - ``test=collisions``, ``make header-slot-check`` (leads of one and one
       and a half symbols, Z3)
     - passes (bench, header slot check)
   * - S7
     - Against a time-domain OFDM echo, a window that spans two downstream
       symbols is cancelled by only 15 to 17 dB, because the leakage of a
       partial rectangular window falls off only as 1/d and 16 taps of each
       symbol hold all but about 2.5% of its power.
     - medium
     - None in this block. The tap count is fixed by the projection structure
       of the plan, and the specification sets no depth. Deeper cancellation
       of such windows needs more taps or a windowed FFT upstream.
     - time-domain reference (Cancellation depth)
     - open, reported in Cancellation depth
   * - S8
     - The plan gave 55 to 62% utilization at the smallest outline, but those
       figures belong to the trial outline. At the floor the range is 56.0 to
       64.6%.
     - low
     - The plan carries the figures at the floor and the crossover at about
       15,650 um2 of cells.
     - placement run at RTL freeze
     - done (r03)
   * - S9
     - Fed only where assumed M8 straps cross the block's M7 straps, 40 um
       apart for each net, the first routed grid dropped 4.4% on ``VDD`` and
       3.8% on ``VSS``, worst at the die edges far from a feed. Fed over the
       whole length of the M7 straps, the same layout read 2.9%.
     - high
     - The M7 straps are twice as dense, and the assumed M8 straps of the two
       nets are interleaved from 10 um, as the integration notes state.
     - sign-off ir check with the feed points of ``scripts/ir_sources``
     - passes: 1.68% on the worst rail (r04)
   * - F1
     - The reset exceptions in both SDCs gave as their reason that the reset
       pins gate the ready outputs, which stopped being true when the readies
       came to be driven from registers.
     - low
     - The reasons now say what the pins reach: in functional mode only the
       asynchronous clears of the catch registers, whose release passes two
       more stages, and in shift mode also the synchronous resets through the
       test bypass while the tester holds the pins inactive. The corrected
       reasons still call for the same exceptions, which stay.
     - sign-off exceptions and constrained checks, scan shift check
     - done (r06)
   * - F2
     - The run records showed no timing path, so a reader could not see what
       limits the design.
     - low
     - Each whole-run record gives the worst setup path at SS and the worst
       hold path at FF with the stages that dominate, read from sign-off's
       timing, and runs/ has a picture of the cells by unit.
     - runs/ (r02 to r04, r06, r07)
     - done
   * - F3
     - The record check compares each whole run with ``runs/signoff.csv``,
       which still held the figures of an older run.
     - low
     - The file is written by the whole run that the README quotes and is
       committed together with the README's figures.
     - sign-off record check
     - done (r06)
   * - P1
     - The plan's sign-off status still gave the figures of the two-tier
       layout (60.3%, port skew 14.8 ps, SLVT 18.2%), which no check had
       measured on the single-tier floorplan.
     - medium
     - The status gives the figures of run r06 on the single-tier layout.
     - r06
     - done
   * - P2
     - The die-area goal of 55,780 um2 is missed by the outline of 57,136 um2,
       and the plan's status had no row for it.
     - medium
     - The plan's status and ``signoff/pending`` list the die area with its
       figure and cause, the kernel table's height.
     - sign-off goals check
     - open, pending (r06)
   * - P3
     - The plan took 165.4 um as the core height of the 64% die. That is the
       height of a 2:1 core. A 2:1 die of 55,780 um2 with the 1.08 um inset
       has a core of 164.9 um, 1.7 um below the kernel table.
     - low
     - Figures corrected. The conclusion is unchanged.
     - none needed (arithmetic)
     - done
   * - P4
     - Utilization was quoted on two bases: the target is set on the cells,
       taps and macros at RTL freeze, which give 62.5% at the new outline,
       while 63.3% was the routed layout.
     - low
     - The plan gives both and names which is which.
     - utilization script on the routed layout
     - done
   * - P5
     - The plan gave 1.3 um between the kernel table and the east core edge;
       the table ends at 335.15 um and the edge is at 336.96 um, so the strip
       is 1.8 um.
     - low
     - Figure corrected from the floorplan's placement.
     - none needed (arithmetic)
     - done
   * - P6
     - The fallback outline of 345.24 x 172.62 um is not a whole number of
       rows and sites (631.3 rows, 6,393.3 sites).
     - low
     - Not changed. The fallback is the layout of r04, where the floorplan
       snapped the core to 631 rows, and it is kept only to reproduce that
       run.
     - r04 rebuilt identically
     - noted
   * - P7
     - ``core_clk`` now enters at the south-west corner, and the port skew of
       about 18 ps had been measured on the two-tier layout, where the far
       sinks were nearer.
     - medium
     - Port skew was measured on the single-tier layout after the tree: the
       registers behind the ports lie within 10.1 ps of the mean at SS and
       5.1 ps at FF, so no hand trunk was built. Sign-off's own item also
       counts the read registers of the last history SRAM and reads 35.5 ps
       at SS, inside its bar of 37 ps but above the plan's 30 ps.
     - ``make port-skew``, sign-off clocks check
     - passes (r06), sign-off's wider set above 30 ps
   * - P8
     - The new positions create long west-east paths (the first history
       SRAM's read register to the echo product unit, configuration to the
       kernel write register, capture to the last history channels, and the
       reset fan-out) that the critical-path list does not name, and the
       outline changed after RTL freeze.
     - medium
     - No RTL change. Every such path is timed at SS in sign-off and met, so
       the frozen RTL needed no new stage.
     - sign-off slack at SS
     - passes: +14.8 ps worst (r06)
   * - P9
     - The pass-through middle hop can be longer than 300 um for bits whose
       stage-1 register sits low and west.
     - low
     - The placer put both stages in the north-east of the logic strip, near
       the bus pins' heights, so the long wire lies before the first stage
       instead. Every bus path meets its budget.
     - sign-off slack at SS and FF
     - passes (r06)
   * - P10
     - The strap-free M6 band over the kernel table was not tied to the
       ``pt_out`` pin span, and the plan named other nets that cross the
       table although nothing lies east of it.
     - low
     - The plan now says that only the bus crosses the table, over the M6
       straps' free tracks and the band. ``pt_out`` stands at the heights of
       ``pt_in``.
     - router DRC and sign-off routing check
     - passes: routed with no violation (r06)
   * - P11
     - Each SRAM clock pin was said to be fed from the nearest register leaf,
       which could be a leaf below another clock gate and lose an edge.
     - medium
     - The plan now states what the tree script does: the feed comes from the
       nearest leaf below the same clock gate or port. Hold into the SRAM
       pins is checked at FF in sign-off.
     - sign-off clocks and hold checks, bench on the routed netlist
     - passes (r06)
   * - P12
     - The plan's drop figures came from the two-tier layout, and the
       voltage on which the 3% limit is counted was not stated.
     - low
     - The plan gives the drop of run r06 and that the analysis runs at the
       typical corner, 0.7 V, with the workload's activity.
     - sign-off ir check at the assumed feed points
     - passes (r06)
   * - P13
     - The throughput table omitted the chosen ``LANES`` of 11.
     - low
     - Row added: 350 groups, 11,200 cycles, 39.0% of the symbol, one lane
       busy in the last group.
     - bench (``FIGURE symbol_cycles``)
     - done
   * - G1
     - The routed layout of release 1.0 held 12,144 cells put in by hold
       repair, 13% of its cells, about 10,250 of them on scan links. The
       chains were stitched by location before the tree, and hold was
       repaired to 25 ps twice.
     - medium
     - The chains are stitched again after the tree, leaf by leaf, and hold
       is repaired after the tree only where it fails and to 10 ps on the
       global routes, the margin read against sign-off. Hold repair leaves
       out HB1xp67 and HB2xp67. The remaining classes are given in run r08.
     - ``make hold-buffers``, sign-off slack check
     - done (r08, r09): 2,102 cells
   * - G2
     - Both pass-through stages stood in the north-east of the logic strip,
       so each ``pt_in`` bit ran 155 um or more to its first register, and
       the integration notes said that the placer balanced the hops.
     - medium
     - The floorplan script places the first stage beside the ``pt_in`` pins
       in the west region and the second 8 um west of the kernel table, with
       the port buffers beside them. The integration notes give the new
       places.
     - floorplan check (pass-through items, which fail on the r06 layout)
     - done (r08, r09)
   * - G3
     - The README named a tag ``v1.0`` that the landed repository does not
       carry.
     - low
     - The README gives a release table of version, commit, run and verdict.
     - README
     - done
   * - G4
     - ``make util`` always exited 0, and the floorplan check's utilization
       item passed for any core area, while utilization was a listed miss.
     - medium
     - Both compare with the 64% target and pass a miss only where
       ``signoff/pending`` lists ``utilization``, and say so. Each was seen
       to fail on the r06 layout without the row.
     - ``make util``, floorplan check
     - done (r08)
   * - G5
     - ``make views-readback`` failed and was not among ``make signoff``'s own
       checks.
     - medium
     - It is one of them. An optimistic miss always fails. A pessimistic miss
       passes only under the project key ``views_readback`` in
       ``signoff/pending``, which lists the ``us_data`` hold figures and
       their cause.
     - ``make views-readback``
     - done (r08, r09), pessimistic ``us_data`` misses pending
   * - G6
     - The integration notes said that flat timing across a hierarchy had been
       seen 4 to 6 ps worse for hold on this kit, which no run of this project
       showed.
     - low
     - The sentence is removed, and the notes give the margins that the runs
       show.
     - integration notes
     - done
   * - H1
     - The cancel slot registers drew about 800 of the 2,102 hold-repair cells
       of release 1.1, because their gated branches came a few ps after the
       lane registers that launch into them, on branches that part near the
       trunk.
     - medium
     - After the tree, each slot gate is fed from the net above its own until
       its registers are clocked no later than their launching registers at
       SS and FF (Design plan, section Clock tree).
     - ``make hold-buffers`` before and after, runs r15 and r16: 820 cells on
       ``u_cancel`` registers in release 1.1, 143 at the new outline without
       the step and 53 with it
     - done
   * - H2
     - Global-route overflow rose from 550 to 716 tracks in release 1.1, most
       of it in the channel between history SRAMs 3 and 4.
     - low
     - The channels are sized from their pins and from the router's demand by
       layer, and the three channels between history SRAMs 1 and 6 are
       1.5 um wider (Design plan, section Floorplan).
     - run r16: 524 tracks in the layout of release 1.3
     - done
   * - H3
     - The stage stamps hash the names of their inputs with the build path,
       so a build folder moved to another path runs every stage again.
     - low
     - The names enter the checksum relative to the build folder, so only
       the inputs' content decides a rerun.
     - run r23: a finished build moved to another folder ran no stage
     - done (r23)
   * - H4
     - The repository had no ECO script, and no functional change had been
       taken through a routed database.
     - high
     - Release 1.2 made the coefficient hold as an ECO on the routed
       database of release 1.1, with ``scripts/eco_patch`` and
       ``flow/eco.tcl``, which stay for the next ECO.
     - runs r11 to r13
     - done
   * - J1
     - The die-area goal was listed as out of reach on the kit's example core
       inset of 1.08 um. The block has no core ring, and with the rows inset
       only as far as the grid reaches, the smallest 2:1 die that holds the
       kernel table meets the goal.
     - high
     - Release 1.3 at 333.816 x 166.908 um (55,717 um2). The rows are inset
       by 24 nm, not the 9 nm of the rails alone, because the strap vias on
       the outer rails reach 23 nm past the row edge (run r16).
     - ``make signoff`` with ``--record`` from a clean checkout, then
       ``--release``, of release 1.3
     - done (r17, r18)
   * - J2
     - The README's status called the passing checks of a SIGNOFF OPEN run
       "signed off".
     - medium
     - Those checks pass. "Signed off" is said only of a SIGNOFF PASS run,
       and of the design only when the project's own checks pass too.
     - README
     - done
   * - J3
     - ``lms_step[4*a_k[11:6] +: 4]`` in the cancel unit reads past the 240
       bits of ``LMS_STEP`` for the group codes 60 to 63. Every beat after
       subcarrier 3839 carries code 60, because its ``k`` stays at 3840.
       Simulation gives X there, and two syntheses filled the codes
       differently, which pulled ``b_shift[3:0]`` into the ECO of release 1.2
       (run r11).
     - low
     - The field is read with the missing groups at step 0, which changes no
       output. An assertion in the RTL, which synthesis does not read, fails
       a simulation in which a beat after subcarrier 3839 reaches the LMS
       update.
     - bench (11 runs), ``make tail-check``, which fails on a copy without
       the subcarrier gate (run r14)
     - done
   * - K1
     - With the inset gone the east die edge moves 4.32 um west but the macro
       field only 1.08 um, so the widths of release 1.1 put the kernel table
       0.36 um past the core, and the floorplan script stops.
     - medium
     - A width budget in the plan: the channels keep or gain width and the
       west band pays, judged at placement.
     - run r16, first build and the ``MPL-0034`` stop with the 1.1 widths
     - done
   * - K2
     - With the core on the die edge the row-edge rails stand 9 nm outside
       it, and the LEF would understate the GDS.
     - medium
     - The rows are inset by 24 nm, which holds the rails and the strap vias
       on them.
     - the LEF size against the GDS's drawn shapes in run r17: both 333.816
       x 166.908 um, with only cell text labels up to 22 nm outside
     - done (r17)
   * - K3
     - Folding the ECO's patches into the sources without retiring the ECO
       makes ``make eco-src`` apply patches that the sources already hold.
       GNU patch in batch mode takes each for a reversed patch, takes it out
       and exits 0, so the ECO's copy goes back to the function of release
       1.1 with no error.
     - high
     - The fold and the retirement of the ECO's patches, configuration,
       views and steps are one change. The ECO target applies each patch
       with ``--forward``, so a patch that the sources hold stops it.
     - CI of that change, run on the release commit, and the ``--forward``
       trial of run r14
     - done
   * - K4
     - Once the ECO's steps go, the locked hold case ``hold_*.hex`` would be
       run by nothing, and a lost hold would pass every check.
     - medium
     - ``+test=hold`` is one of the bench runs in ``design.json``, which
       bench, gate-level simulation, coverage, mutants and the lane-gate
       check all read.
     - the ``hold`` run in bench, gate-level simulation and mutants of the
       whole sign-off of release 1.3
     - done
   * - K5
     - An assertion on the subcarrier gate of the LMS update added to the
       testbench would make ``tb/`` differ from its locked copy, and the lock
       check would fail.
     - medium
     - The assertion stands in the RTL, and a short simulation of the
       project's own (``tests/tail``) sends the beats that it guards.
     - the assertion's failing run on a copy without the subcarrier gate
       (run r14)
     - done
   * - L1
     - The README set the planned "about 85,000 placed instances" against
       77,213 cells without taps and fillers, while the lane count was set
       on placed instances with taps (run r01), so the two figures did not
       measure the same thing.
     - low
     - The README gives the placed instances with taps beside the count
       without them, for releases 1.3 and 1.4: 84,753 at release 1.3
       (77,213 cells and 7,540 taps).
     - the README's figure table of release 1.4
     - done
   * - L2
     - The plan kept the macros upright because a quarter turn "would put
       its M4 pins across the cells' poly direction", which mixes pins with
       devices, and the utilization miss rests on that rule.
     - low
     - The plan gives the kit's rule, cited by title and section: fins at an
       exact vertical pitch and gates at an exact horizontal width and pitch
       (ASAP7 design rule manual, sections FIN Design Rules and GATE Design
       Rules), so a macro may be mirrored but never turned a quarter,
       whatever its LEF's SYMMETRY line allows. Pin access on M4 is given
       as a second reason.
     - Design plan, section Floorplan
     - done
   * - M1
     - A spare register of the scan kind, placed before the first chain
       stitching, is taken into a chain. With its clock tied, the stitching
       stops on a scan flop with no clock port. With its clock on the tree
       and dont-touch, taking off its scan input stops the flow. Without
       dont-touch it joins a chain with its scan enable tied low, so that
       chain loads data during shift and the scan check fails.
     - high
     - The spare register is the plain ``DFFHQNx1``, and the chain stitching
       and the floorplan check's chain trace skip every instance that
       matches ``spare_pattern`` of the flow settings. The clocked spare
       register is locked in place and not dont-touch.
     - the scan-shift check and the floorplan check's chain trace on the
       layout of release 1.4 (run r24)
     - done (r24)
   * - M2
     - The reach rule as first drafted had no solution: the worst control
       path (sequencer command to echo product) has +17.4 ps at global
       route and +29.9 ps at sign-off, while two two-input gates alone take
       38 to 59 ps at SS.
     - medium
     - The plan states a slack level of 100 ps over the control endpoints,
       the share above it (96.6%), and lists the paths below it as beyond a
       metal-only change. The reach of 50 um is set at that level.
     - Design plan, section Spare cells, from sign-off's SS report of
       release 1.3 (runs r18 and r19)
     - done (r19)
   * - M3
     - Sign-off's configuration reads ``build/celle_ec/9_final.*``, so an
       equivalence and LVS try after placement would judge the layout of
       release 1.3, or fail on missing files in a clean build.
     - medium
     - The try runs after ``make final`` on the first build with spares,
       and its record gives the hash of the final DEF that it read.
     - run r21
     - done (r21)
   * - M4
     - CI's floorplan check reads the placed DEF that the spare stage
       writes, so a spare lost at the clock tree, repair or filler step
       would pass CI.
     - medium
     - The spare check runs on the final layout in CI and in ``make
       signoff``, and every stage from placement on stops when a planned
       spare has gone, moved or changed its cell.
     - the failing tries of the spare check (run r22) and its passing runs
       in CI and in run r24
     - done (r22)
   * - M5
     - The routed netlist is built and not committed, and the LEF and
       Liberty views carry nothing of a spare with open outputs, so "the
       committed views include the spares" could neither pass nor fail.
     - low
     - The spare check reads the built netlist view in ``make signoff``,
       and the LEF and Liberty views stay held to their rebuilt copies.
     - the spare check on the netlist view and sign-off's rebuilt items in
       run r24, and the failing try on a netlist with a spare output in use
       (run r22)
     - done (r24)
   * - N1
     - Sign-off's port skew rose from 13.1 ps (release 1.3) to 27.8 ps
       (run r24, bar 37.0 ps). The worst register is the read register
       ``rdata[27]`` of history SRAM 7, far from its SRAM on a gated branch.
       The project's port-skew script counts 740 ``core_clk`` registers
       against sign-off's 755 and leaves that register out, so the clock
       tree's port-register step never sees it, and the README's 30 ps row
       is measured on the narrower set.
     - medium
     - The port registers are those of every port with a delay in
       functional mode, ``scan_in*`` among them, grouped by clock, in the
       tree's step and in the script. The chains are stitched before the
       step, and the heads are ungated flops that are no SRAM read
       registers, settled against the mean of the functional port
       registers (Design plan, sections Scan and Clock tree). The read
       register lies far from its SRAM because the first, wire-driven
       global placement puts it beside the read-mux cells that it feeds,
       before any chain link exists (run r33).
     - sign-off's ``port_skew`` items and the port-skew script on the same
       set (runs r33 and r34)
     - done (r34)
   * - N2
     - With the spare cells, hold repair on register D inputs rose from 808
       to 930 cells and in ``u_cancel`` from 53 to 84 (run r24).
     - low
     - The spare groups are unchanged. In release 1.6 the layout has 1,437
       hold cells against 1,444, 819 on register D inputs against 930 and 56
       in ``u_cancel`` against 84 (run r33).
     - ``make hold-buffers`` in runs r33 and r34
     - done (r34)
   * - Q1
     - ``[frozen]`` ``layers`` names layers that must stay unchanged, so
       naming the signal layers fails every rerouted net, and sign-off
       reads a start DEF, not the layout tool's database.
     - high
     - The ECO configuration starts on the final DEF of release 1.4 and
       names no layer. It keeps ports, pins, pin order, outline, clock
       tree, placement and base layers.
     - the ECO configuration's ``frozen`` check (runs r27 and r30)
     - done (r27)
   * - Q2
     - The plan's example loaded the held ``LMS_EN`` at the edge that forms
       subcarrier 0's update, so subcarrier 0 took the previous symbol's
       value (the ``lms`` case writes 0 between two sounding symbols, and
       ``H[0]`` would still update), or an unknown one after power-up or a
       core reset.
     - high
     - Subcarrier 0 takes ``LMS_EN`` itself, and the example in section
       Spare cells is corrected with its cell count.
     - ``test=lms_symbol`` (first symbol after reset and after a core
       reset), and the four-state reset check with a sounding symbol
       (run r29)
     - done (r29)
   * - Q3
     - Copying the whole new cone of ``b_lms`` takes ``a_go`` out to a group
       and back, 159 ps at 50 um against +80.3 ps at the endpoint.
     - high
     - Only the ``lms_en`` pin of the cone moves, and each spare path is
       judged against the slack through that pin.
     - the ECO's timing table at SS and FF (runs r27 and r30)
     - done (r27)
   * - Q4
     - Run r24 recorded no hash of its final DEF or netlist, so a start
       "equal to r24" had nothing to compare.
     - medium
     - Commit 3d0388b was built once in a build folder of its own, its
       sums are committed in ``eco/start.sha256``, and the stage stops on
       any other start.
     - run r26, and the stop seen on the release 1.3 layout (run r28)
     - done (r28)
   * - Q5
     - The new locked limits file makes the lock check fail on a checkout
       of release 1.3 or 1.4 beside the lock folder.
     - medium
     - The README's rule for rebuilding an older release (away from the
       lock folder, lock check not applicable) covers every release before
       1.5.
     - README, section Releases
     - done
   * - Q6
     - The router moves neighbouring wires, so "every other wire stays" was
       false and a mask list taken from the changed nets alone would be
       short.
     - low
     - The record counts changed nets and moved neighbours apart, and the
       mask list is read layer by layer from the two GDS.
     - ``scripts/eco_diff`` in runs r27 and r30
     - done (r27)
   * - Q7
     - A cone with a kind that no group holds is rewritten by the mapping,
       so it can never reach the stop for a missing spare.
     - low
     - The stop is tried with a patch that needs three registers at the
       least served control register, which has two spare registers within
       reach.
     - run r28
     - done (r28)
   * - Q8
     - A ``CONTROL`` write that meets the read of ``LMS_EN`` for a symbol
       could give part of the symbol the old value and part the new one.
     - medium
     - One read per symbol, held for the later subcarriers. Interface,
       section Reading LMS_EN, gives the window in which the order is free
       and the outcome on each side of it.
     - ``test=lms_symbol``, with writes at the nearest edges on each side
       of the window (run r29)
     - done (r29)
   * - Q9
     - A reset of the core domain alone during a sounding symbol leaves the
       held value, which has no reset, from the old symbol.
     - medium
     - The held value is read only by subcarriers after a subcarrier 0,
       which reloads it, and beats before the first ``us_first`` after a
       core reset pass uncancelled.
     - ``test=lms_symbol`` (first symbol after a core reset) and the
       four-state reset check (run r29)
     - done (r29)
   * - T1
     - The netlist run of the four-state reset check started the
       descriptor queue's 38 pointer, handshake and synchronizer registers
       at 0 by force through reset, because its flush requests had no reset
       and a gate netlist could not resolve their unknown start. It showed
       one start value only.
     - medium
     - During its own reset each side sets its request without reading it,
       once a flush is owed and no acknowledgement is up, with the edges of
       a known start unchanged. The netlist run forces no register (Design
       plan, section Registers without reset).
     - the reset check without forces, failing on the routed netlist of
       release 1.5 (run r32) and passing on the 1.6 netlist (run r34)
     - done (r34)
   * - T2
     - The spare register of release 1.5 and its seven gates stood outside
       the scan chains, and their fault coverage was never measured.
     - low
     - The register that holds ``LMS_EN`` for the symbol is an ordinary
       register of the sources, stitched into a chain.
     - the scan-shift check through the 16 chains, with the register an
       ``SDFHx1`` between ``u_cancel.a_first`` and ``u_cancel.b_k[11]`` in
       its chain (run r34)
     - done (r34)
   * - T3
     - The metal-only stage measured a spare's distance from cell centres
       and the spare check from cell origins, so one register counted
       within 50 um by the check was 54.7 um away for the stage (run r28).
     - low
     - Both measure between cell centres (Design plan, section Spare
       cells).
     - the spare check on the layouts of releases 1.5 and 1.6 (runs r32
       and r34)
     - done (r34)
   * - T4
     - The bench run ``lms_symbol`` held ``res_ready`` at 1 on one seed and
       read H back after its last write for groups 0 to 6 only.
     - low
     - ``make lms-symbol-check`` runs the same writes on its own case with
       random ``res_ready`` stalls over three seeds and reads H back in all
       60 groups, beside sign-off's bench (Design plan, section Sign-off).
     - the check, failing on release 1.4's cancel unit and passing on the
       1.6 sources (run r32)
     - done (r32)
   * - T5
     - The record run r30 ended with exit code 2 on a full disk, and the
       verdict of ``celle_ec`` came from a rerun on the same build.
     - low
     - The 1.6 record run started with room for every folder that it
       writes, and ran through once.
     - run r34
     - done (r34)
   * - U1
     - A plain reset of the flush requests breaks the flush. A reset to 0
       keeps the request low through a long reset, so the core pops
       descriptors queued before it, and drops it on a second pulse while
       the pointer is not zero. A reset to 1 raises it over a stale
       acknowledgement. The locked ``smp_reset`` case, a pulse of one
       period, would catch none of it.
     - high
     - The behaviour is stated (Design plan, section Registers without
       reset), and ``make queue-check`` drives the queue alone at both
       clock ratios through long resets, second pulses, resets of each
       side alone and a four-state start. ``make queue-variants`` runs it
       on a copy with each plain reset and must see it fail.
     - the queue check and its variants, and the reset check without forces
       (runs r32 and r34)
     - done (r34)
   * - U2
     - Sign-off's bench holds twelve runs at most, and the eleven runs of
       release 1.4 with ``lms_symbol`` are twelve, so a new bench run would
       fail the design check.
     - high
     - New stimulus goes into the project's own checks (``make
       lms-symbol-check``, ``make queue-check``).
     - sign-off's design and bench checks (run r34)
     - done (r34)
   * - U3
     - The chains were stitched again after the tree's port-register step,
       with heads chosen against the mean of all the domain's flops, so
       adding ``scan_in*`` to the step would move flops that then stop
       being heads.
     - medium
     - The heads are settled before the step, against the mean of the
       functional port registers, and gated flops and SRAM read registers
       are kept off them.
     - sign-off's clocks check and the port-skew script on the same set
       (runs r33 and r34)
     - done (r34)
   * - U4
     - Taking every register timed from a port in either mode brings in the
       reset pins' shift-mode paths to nearly every register, mixes the
       means of ``smp_clk`` and ``core_clk``, and would undo the slot-gate
       raising.
     - medium
     - The set is the functional-mode ports with a delay, grouped by clock.
     - the register counts of the record and the hold cells by class (runs
       r33 and r34)
     - done (r34)
   * - U5
     - The views read-back passes only through its listed row, which
       nothing in this release changes.
     - low
     - The row stays, with figures no worse than in release 1.4.
     - the read-back in run r34
     - done (r34)
   * - W1
     - The README had grown to 320 lines of release narratives and
       comparison tables, where the deliverable asks for a short README
       with the design, one picture and the targets against results.
     - low
     - The README keeps the design, the picture, the targets of each grade,
       the release table, what is open and how to build. The narratives
       and older tables are in the release notes.
     - the README of release 1.7
     - done (r39)
   * - W2
     - The queue variant whose flush requests are reset to 1 was caught at
       one spacing only, two read-side resets 37 core cycles apart, which
       another order of the stimulus could lose.
     - low
     - The queue check has a directed case, ``stale_ack``, of a read-side
       request raised over a stale acknowledgement, and the variant fails
       on it by name in all six rounds.
     - ``make queue-variants`` (runs r39 and CI)
     - done (r39)
   * - V1
     - Sign-off gives every bench run the 740.7 ps of ``design.json``, so the
       grade's workload would run at the 1.35 GHz clock, its power check
       would fail on the period against the 666.7 ps SDC, and its IR check
       would have no power. Setting ``design.json`` to 666.7 ps breaks
       ``celle_ec`` the same way.
     - high
     - The grade's configuration gives its workload run
       ``+period_ns=0.6667`` ahead of sign-off's own, and ``design.json``
       stays as it is.
     - the grade's power and IR checks (run r39)
     - done (r39)
   * - V2
     - The flow check took rows keyed by the check alone or after the top's
       name, so the only row that could excuse the grade's slack would also
       excuse ``celle_ec``'s, and a change that cost the 1.35 GHz layout
       45 ps would pass CI.
     - medium
     - The project's own rows are keyed ``GRADE.check`` and matched by the
       grade that make passes.
     - the flow check failing for ``celle_ec`` under a row of the grade
       alone (run r36)
     - done (r36)
   * - V3
     - The stage stamps held file names and contents only, so a folder
       built at one period would be taken as built at the other.
     - medium
     - The period is a file in the build folder, rewritten only when it
       changes, and an input of every stage's stamp and of the views.
     - a folder of ``celle_ec`` made for ``celle_ec_1500``, rerun from
       synthesis to the grade's own sums (run r36)
     - done (r36)
   * - V4
     - The spare check counts gates within 50 um whatever the slack, while
       the 50 um reach rests on 100 ps of control-path slack at 740.7 ps,
       which becomes 26 ps at 666.7 ps.
     - medium
     - The census is taken on the grade's own sign-off timing, and the plan
       states the reach that it supports and which grade metal-only fixes
       serve.
     - the census of run r39 (Design plan, section Spare cells)
     - done (r39)
   * - V5
     - The plan said that a recovery pass after routing moves every cell
       with slack to spare to RVT, but the flow has none.
     - low
     - The plan says so, and the Vt shares are reported by stage for both
       grades.
     - ``make vtmix-stages`` (runs r37 and r39)
     - done (r39)
   * - X1
     - The functional SDC chose the port budgets by comparing the period
       with 740.7, so a third grade, or the period written as 740.74 ps,
       would take the exact shares without notice.
     - low
     - Each grade's period and budgets stand in its sign-off configuration,
       make writes them into the grade file that every stamp holds, and the
       SDC and synthesis stop when one is missing.
     - both grades rebuilt to the r39 sums with byte-equal SDC views
       (run r44)
     - done (r44)
   * - X2
     - The views asked up to 16 ps more hold than flat timing at the
       ``us_data`` pins since release 1.1, on a cause that named two timers
       and was never checked against the kit's tables, and the same arcs
       decide the hold of every such cell inside the block.
     - medium
     - The cause was traced arc by arc: the layout tool counts inputs on
       one net switching together and sign-off's timer does not, and a
       transistor-level simulation decides for the joint figure.
     - the record of the cause (run r42), the simulation (run r47) and the
       read-back of both grades (run r43)
     - done (r43)
   * - X3
     - The views held the functional mode only, so the chip could not time
       scan shift across the block.
     - medium
     - Liberty views of shift mode at SS and FF for each grade.
     - the shift-mode read-back (runs r45 and r43)
     - done (r43)
   * - Y1
     - ``scan_en`` and ``test_mode`` can have no arcs, and the read-back
       compared the five functional port groups only, so the scan and reset
       arcs of the functional views had never been compared.
     - high
     - The read-back compares every pin that has an arc and names each one
       without an arc with its reason, and the integration notes give the
       static pins' times from the routed netlist.
     - the read-back naming every pin (run r43)
     - done (r43)
   * - Y2
     - In shift mode every clock gate's test enable is held at 1, where
       OpenROAD passes no edge, so an OpenROAD reference or writer loses
       every gated register, and ``celle_ec``'s shift SDC view referred its
       port delays to a gated register.
     - high
     - The views and the reference are timed in the layout tool, which
       passes the edge, and the shift SDC view refers to an ungated
       register. A session that holds the scan enables in place of the port
       matched sign-off's shift slack at every ``scan_out``.
     - the shift views and the ``scan_out`` comparison with sign-off
       (run r45)
     - done (r45)
   * - Y3
     - Moving the model step to OpenROAD would ship setup and hold arcs
       without the block's 5% and could change the LEF.
     - high
     - The model step stays in the layout tool, because its figures are the
       right ones (run r42), and the LEF is unchanged. The read-back shows
       which arcs carry the 5%.
     - the LEF byte-equal to release 1.7's, and the trial without the
       derate (run r43)
     - done (r43)
   * - Y4
     - If sign-off's timer were the optimistic one, the first plan would
       still rewrite the views to agree with it.
     - high
     - The views keep the layout tool's arcs, sign-off's fault stands in
       ``signoff/pending`` with a ``tool:`` reason, and an own check of hold
       counted with the joint switching stands in for it.
     - ``make joint-hold`` at SS, TT and FF in both modes of both grades
       (run r46)
     - done (r46)
   * - Y5
     - The budgets were not given exactly (266.68, 300.015 and 366.685 ps
       for the faster grade, 296.28 ps for the scan ports and reset), budgets
       beside the period would enter no stage stamp, and synthesis only warns
       on a failing SDC line.
     - medium
     - The exact figures stand in the grade's configuration, the grade file
       is in every stamp, and synthesis stops without them.
     - the layouts and SDC views unchanged (run r44)
     - done (r44)
   * - Z1
     - S4's time-out counted only a waiting header. A configuration write,
       a pair or a reserved beat that waits while every slot is held never
       started it, so the transmit stream stayed stopped until upstream
       beats came again.
     - high
     - Any beat that waits at the port while every slot is held starts the
       count.
     - ``make capture-timeout-check`` at 11 and 6 lanes and both grades'
       periods, failing on release 1.8 (run r51)
     - done (r53)
   * - Z2
     - A kernel-table write that waits while the lanes read is held in the
       capture's input register, which a core reset clears, so the accepted
       write was lost and later symbols on that phase used the stale tap.
     - high
     - The waiting write is granted in the first cycle of the reset, in
       which no tap is read.
     - ``make kernel-reset-check`` at 11 and 6 lanes and both grades'
       periods, failing on release 1.8 (run r51)
     - done (r53)
   * - Z3
     - A header could take any slot that was not held, so with the two
       oldest slots held it evicted the newest complete symbol, which the
       next upstream window needed; 2 of 5 windows passed uncancelled at a
       lead of one symbol.
     - high
     - A header takes an empty slot, the slot being captured or the oldest
       slot, and waits while that slot is held.
     - ``make header-slot-check`` at 11 and 6 lanes and both grades'
       periods, failing on release 1.8 (run r51)
     - done (r53)
   * - Z4
     - A cancel verdict in the cycle of the time-out's drop took priority
       over the drop in the cancel unit, which then waited in cancel mode
       for an estimate that the drop had removed, with ``us_ready`` low for
       good.
     - high
     - The drop masks the verdict wherever stage a reads it. The other
       registers that a one-cycle drop must reach were read for the same
       collision, and none was found.
     - ``make timeout-first-check`` at 11 and 6 lanes and both grades'
       periods, failing on release 1.8 (run r51)
     - done (r53)
