Release notes
=============

``celle_ec`` is released as a complete flat layout on ASAP7, from release
1.7 in two speed grades, and from release 1.8 with timing views of both
modes. Release 1.9 lays out both grades again on mended RTL. Each release is
signed off by a whole sign-off run from a clean checkout of its commit and by
a run under the release bars, which allow nothing open.

Release 1.9
-----------

Release 1.9 (commit 6eb68e5) mends four faults of release 1.8 in the RTL that
both grades share, and lays out both grades again from the same outline,
floorplan, pins, LEF and spare grid. Each fault has an own check that fails
on the sources of release 1.8 and passes on those of release 1.9 at 11 and 6
lanes and at both grades' core periods (run r51, Design review, rows Z1 to
Z4):

- A configuration write, or any other beat, that waits while every slot is
  held now starts the capture time-out (``make capture-timeout-check``).
- A header takes an empty slot, the slot being captured or the oldest slot,
  and waits while that slot is held, so it no longer evicts the newest
  complete symbol that the next window needs (``make header-slot-check``).
- A kernel-table write that waits while the lanes read is granted in the
  first cycle of a core reset, so an accepted write is no longer lost
  (``make kernel-reset-check``).
- A capture time-out in the cycle of a cancel verdict masks the verdict, so
  the rest of the symbol passes uncancelled and the upstream path keeps
  moving (``make timeout-first-check``).

The interface states the new rules in sections Transmit stream, Projection
and slot holding, and Reset. The first whole sign-off of the mended sources
passed, but the views read-back of ``celle_ec`` missed at ``scan_in[2]`` by
6.6 ps, where setup repair had left 68 um of wire between the pin and its
buffer (run r52). The placement stage now keeps each ``scan_in`` port buffer
on the free site nearest its pin, and both grades were built again with it.
Sign-off's mutant draw on the new RTL leaves a third survivor, the reset term
of the kernel table's tap select held at 1. It is release 1.8's rule, and the
kernel reset check fails on it.

``eco/start.sha256`` holds the sums of ``celle_ec``'s new final DEF and
netlist. No ECO is defined, and the ECO scripts last ran with patches at
release 1.5 (commit 352342e, metal-only) and release 1.2 (commit 91c1e77, with
new cells).

==================================  ======================  ======================
figure, run r53 (release 1.8)       ``celle_ec``            ``celle_ec_1500``
==================================  ======================  ======================
setup SS                            +34.2 ps (+40.3)        +13.7 ps (+27.9)
hold SS, TT, FF                     +26.0, +15.8, +10.3 ps  +23.4, +15.1, +9.9 ps
hold with joint switching, FF       +10.3 ps (+7.5)         +9.9 ps (+5.9)
hold-repair cells                   2,406 (1,437)           2,302 (1,609)
port skew, own script at SS         8.5 ps (752), 0.4 (38)  4.6 ps (749), 0.8 (38)
port skew, sign-off at SS           9.0 ps, bar 37.0        6.4 ps, bar 33.3
SLVT, RVT                           5.8%, 70.3%             7.0%, 60.4%
leakage TT, SS                      1.899, 2.470 mW         1.924, 2.633 mW
power, IR VDD, IR VSS               122.8 mW, 1.22, 1.35%   138.4 mW, 1.50, 1.59%
overflow, router violations         418, 0                  376, 0
cells synthesized, placed           68,057, 79,687          71,868, 83,033
wire length                         844,962 um              812,827 um
utilization, routed                 63.0%                   63.6%
read-back, largest difference       3.2 ps SS, 2.6 ps FF    3.4 ps SS, 2.7 ps FF
==================================  ======================  ======================

The hold-repair cells nearly double in ``celle_ec``, 720 of them at the D
pins of the window unit's shift chain, whose gated clock branch reached its
registers about 30 ps after that of the window registers in the one hold path
read at FF. The cause in the tree builder was not traced, and no check or
target is missed by it.

The release is rebuilt by ``make signoff SIGNOFF_ARGS=--record`` (both
grades), then ``signoff run signoff/celle_ec.toml --release`` and ``signoff
run signoff/celle_ec_1500.toml --release``. Its whole sign-off runs from a
clean checkout of commit d800dc8, whose sources, scripts and settings the
release commit keeps (it adds records, sign-off's figures and the text of the
pending rows), give SIGNOFF PASS for both grades, with every own check
passing and utilization passing only by its listed rows (run r53). The runs
under the release bars give SIGNOFF PASS for each grade (runs r54 and r55).
The design is not signed off by the specification's definition, because
utilization misses 64% in both grades, which stand in ``signoff/pending``
with the ``tool:`` rows of sign-off's hold at joint inputs.

Release 1.8
-----------

Release 1.8 (commit 3c9d351) is a views release. The layouts, LEF and GDS of
both grades are those of release 1.7 byte for byte, and what changed is the
Liberty views, the scripts that write and read them, the constraints' port
budgets, the Makefile, the sign-off configurations and the documents.

The views asked up to 16.1 ps more hold than flat timing at the ``us_data``
pins since release 1.1. The cause is the joint switching of inputs on one net
(run r42). Synthesis leaves about 5,600 switching cells in each grade with two
or more inputs on one net, mostly OA332x1 and AO32x1. The layout tool, which
writes the views, counts such inputs switching together, and OpenROAD, which
sign-off runs, times each alone. A transistor-level simulation of the cells
(run r47) decides for the joint figure: at SS an AO32x1 with A2 and A3 on one
net falls in 37.1 ps, against 47.3 ps for A2 alone and 46.5 ps in the kit's
table, where the layout tool takes 30.1 ps. So the views are kept, the
read-back's reference counts the joint switching too, and sign-off's hold is
optimistic at such cells. ``make joint-hold`` counts hold that way at SS, TT
and FF in both modes in its place and passes in both grades, and the fault of
sign-off's timer stands in ``signoff/pending`` with a ``tool:`` reason (run
r46).

Each grade now also has Liberty views of scan-shift mode at SS and FF, with
setup and hold at all 16 ``scan_in`` pins and a clock to output at all 16
``scan_out`` pins (run r45). The read-back compares every pin that has an
arc, in both modes, the scan and reset pins and the clock pins' tree arcs
included, and names each pin without one with its reason (run r43). The
integration notes give the derate that the chip applies to each kind of arc
and the times that ``scan_en`` and ``test_mode`` need as static pins.
``celle_ec``'s shift SDC view referred its port delays to a register behind a
clock gate, which OpenROAD does not time in shift mode, and now refers to an
ungated register, the only change of an SDC view.

Each grade's period and port budgets stand in the vars of its sign-off
configuration, make writes them into the grade file that every stage stamp
holds, and the functional SDC and synthesis stop when one is missing, with no
branch on the period (run r44).

==================================  ======================  ======================
figure, run r48                     ``celle_ec``            ``celle_ec_1500``
==================================  ======================  ======================
read-back, largest difference       3.0 ps SS, 2.5 ps FF    3.1 ps SS, 2.7 ps FF
(release 1.7)                       (16.1, 8.4 ps)          (15.1, 8.3 ps)
pins compared, func, shift          699, 715                699, 715
hold with joint switching,          +28.9, +15.6, +7.5 ps   +26.6, +15.8, +5.9 ps
SS, TT, FF
sign-off hold, SS, TT, FF           +28.9, +15.6, +7.4 ps   +26.6, +15.8, +9.2 ps
setup SS                            +40.3 ps                +27.9 ps
==================================  ======================  ======================

Every other figure of release 1.7 stands unchanged. Verdicts: SIGNOFF PASS
for both grades from a clean checkout (run r48), and SIGNOFF PASS for each
under the release bars (runs r49 and r50). The
design is not signed off by the specification's definition, because
utilization misses 64% in both grades, which stand in ``signoff/pending``
with the ``tool:`` rows of sign-off's hold at joint inputs.

Release 1.7
-----------

Release 1.7 (commit 30eb583) adds a 1.5 GHz speed grade, ``celle_ec_1500``,
built from the same RTL, testbench, floorplan, pins and spare grid as
``celle_ec``, which stays the 1.35 GHz grade with the layout of release 1.6
byte for byte. ``make GRADE=celle_ec_1500`` builds the grade in a folder of
its own, and ``make signoff`` and CI build and check both. The grade's LEF
equals that of ``celle_ec``, and its other views stand in
``views/celle_ec_1500/``. The views of ``celle_ec`` moved to
``views/celle_ec/``.

One variable of the Makefile, ``GRADE``, sets the core period and the build
folder. The constraints read the period from ``CORE_PERIOD``, which the
Makefile passes to every stage and sign-off's configurations pass to their
modes, and the period is an input of every stage's content stamp (run r36).
The port budgets are the same shares of the period in both grades, with the
specification's rounded figures at 740.7 ps (run r38). The grade's workload
takes its own period ahead of the bench's, and the project's pending rows and
checks are keyed by grade (``celle_ec_1500.utilization``).

The first trial at 666.7 ps closed setup with the flow of release 1.6
unchanged (+17.1 ps at SS, run r37). The grade's port budgets gave the port
paths back 29 to 40 ps, and no path class needed a change of the RTL, the
margins or the Vt rules. The queue check gained the directed case
``stale_ack``, and the README was shortened to the design, its targets and
how to build, with the release narratives moved here.

==================================  ======================  ======================
figure, run r39                     ``celle_ec``            ``celle_ec_1500``
==================================  ======================  ======================
setup SS                            +40.3 ps                +27.9 ps
hold SS, TT, FF                     +28.9, +15.6, +7.4 ps   +26.6, +15.8, +9.2 ps
hold-repair cells                   1,437                   1,609
port skew, own script at SS         7.2 ps (749), 4.2 (37)  8.2 ps (752), 1.2 (38)
port skew, sign-off at SS           8.2 ps, bar 37.0        9.7 ps, bar 33.3
SLVT, RVT                           5.2%, 71.8%             10.7%, 56.4%
leakage TT, SS                      1.884, 2.388 mW         1.954, 2.795 mW
power, IR VDD, IR VSS               122.5 mW, 1.44, 1.40%   137.0 mW, 1.43, 1.53%
overflow, router violations         370, 0                  651, 0
cells synthesized, placed           67,857, 78,596          68,640, 79,584
wire length                         804,782 um              823,612 um
utilization, routed                 62.8%                   63.0%
==================================  ======================  ======================

Verdicts: SIGNOFF PASS for both grades from a clean checkout (run r39), and
SIGNOFF PASS for each under the release bars (runs r40 and r41). The design
is not signed off by the specification's definition, because utilization
misses 64% in both grades, which stand in ``signoff/pending`` with the views
read-back of each.

Release 1.6
-----------

Release 1.6 (commit ec8a510) is a new revision of every layer, built from the
sources with the metal-only change of release 1.5 folded in. ``LMS_EN`` is
still read once per upstream symbol, and no port changes. The five patches of
release 1.5 are folded into ``rtl/``, ``model/``, ``tb/`` and
``tests/reset/``, the ECO configuration ``celle_ec_eco2`` is retired, and
every layer is built again (runs r32 and r33). The outline, macros, pins and
LEF are those of release 1.4.

Against release 1.5, the register that holds ``LMS_EN`` for the symbol is an
ordinary scanned register, and the descriptor queue's flush requests are
known during their own domain's reset. The clock tree holds the registers of
every port with a functional delay, the scan inputs among them, to the mean
of their clock, and all 1,170 spare cells are free again. The pins are placed
from the LEF of release 1.4 (``scripts/pin_places``), and the reset bypass
keeps the pin out of every functional path (Design plan, section Clocks,
resets and modes). The chain heads are ungated flops that are no SRAM read
registers, settled before the tree's port-register step (run r33).

``make signoff`` and CI run no ECO. The metal-only stage and the spare
scripts stay for the next change, and the start sums in ``eco/start.sha256``
are those of the 1.6 layout. Every ECO target reports that no ECO is defined
while ``ECO_PATCHES`` names no patch, and fails.

The bench has the twelve runs of release 1.5, which fill sign-off's bench, so
the new stimulus is in the project's own checks. ``make queue-check`` drives
the descriptor queue alone through long resets, second pulses, resets of each
side and a four-state start, and fails on both plain resets of its flush
requests (``make queue-variants``). ``make lms-symbol-check`` runs the
mid-symbol writes of ``LMS_EN`` under ``res_ready`` back-pressure with ``H``
read back in all 60 groups. The four-state reset check forces no register in
its netlist run, and fails without forces on the routed netlist of release
1.5 (run r32).

The release is rebuilt by ``make signoff SIGNOFF_ARGS=--record``, then
``signoff run signoff/celle_ec.toml --release``. Its whole sign-off run from a
clean checkout gives SIGNOFF PASS (run r34), and its run under the release
bars gives SIGNOFF PASS (run r35). CI's test command, ``.ci/run`` on a fresh
clone in an empty environment, passed on commit c27abc7, whose build inputs
are those of ec8a510, in 10 minutes, with the final DEF of run r34 byte for
byte.

The design is not yet signed off as the specification defines it. The
project's own checks pass on the layout, utilization and the views read-back
by their listed rows in ``signoff/pending``, and the utilization target fails
by its row. No 2:1 core of 0.27 um rows that holds the upright kernel table
reaches 64%.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - item
     - figure
     - cause
   * - utilization (project row)
     - 62.9% at the cells, taps and macros of RTL freeze, 62.8% routed,
       against 64%
     - No 2:1 core of 0.27 um rows holds the 166.6 um kernel table upright at
       64%. 617 rows are 0.01 um too low, and 618 rows give the 62.9% of the
       freeze area.
   * - views read-back (project row ``views_readback``)
     - The Liberty views ask up to 16.1 ps (SS) and 8.4 ps (FF) more hold at
       31 of the 32 ``us_data`` pins than flat timing (16.2 and 8.5 ps at all
       32, and 5.4 ps at ``us_valid``, in release 1.4). Every other pin is
       within 5 ps.
     - The layout tool that writes the views takes shorter early delays for
       the AO cells on those paths. The difference is on the safe side.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - figure
     - release 1.4 (r24)
     - release 1.5 (r30)
     - release 1.6 (r34)
   * - setup slack at SS
     - +26.2 ps
     - +26.2 ps
     - +40.3 ps
   * - hold slack at SS, TT, FF
     - +23.2, +14.6, +9.7 ps
     - +23.2, +14.6, +9.7 ps
     - +28.9, +15.6, +7.4 ps
   * - hold-repair cells (all; on register D, on ``u_cancel`` registers, at
       SRAM inputs, at scan inputs)
     - 1,444; 930, 84, 151, 241
     - 1,444; 930, 84, 151, 241 (no cell added)
     - 1,437; 819, 56, 128, 252
   * - port skew, own script (SS, FF), with its count
     - 13.4, 9.8 ps over 740 ``core_clk`` registers
     - 13.4, 9.8 ps over 740
     - 7.2, 5.5 ps over 749 ``core_clk`` registers; 4.2, 3.0 ps over 37
       ``smp_clk``
   * - port skew, sign-off (SS), with its count
     - 27.8 ps over 755 ``core_clk`` registers
     - 27.8 ps over 755
     - 8.2 ps over 749 ``core_clk``; 4.0 ps over 37 ``smp_clk``
   * - IR drop, ``VDD`` and ``VSS``
     - 1.28%, 1.40%
     - 1.28%, 1.40%
     - 1.44%, 1.40%
   * - SLVT, RVT
     - 6.0%, 67.4%
     - 6.0%, 67.4%
     - 5.2%, 71.8%
   * - power of the workload
     - 122.7 mW
     - 122.7 mW
     - 122.5 mW
   * - global-route overflow after repair
     - 410 tracks
     - 410 tracks (no net rerouted globally)
     - 370 tracks
   * - synthesized cells
     - 67,730
     - 67,948 (patched RTL; the layout keeps 1.4's)
     - 67,857
   * - placed cells without taps and fillers; instances with taps
     - 78,515; 86,055
     - 78,515; 86,055
     - 78,596; 86,136
   * - spare cells used, left free
     - 0, 1,170
     - 8, 1,162
     - 0, 1,170
   * - clock-pin slew at TT
     - 21.5 ps
     - 21.5 ps
     - 31.8 ps
   * - wire length
     - 835,516 um
     - 835,656 um
     - 804,780 um
   * - utilization, routed
     - 62.8%
     - 62.8%
     - 62.8%
   * - masks made again
     - all
     - M1 to M6 and V1 to V5
     - all
   * - verdict, whole run; under the release bars
     - SIGNOFF PASS; SIGNOFF PASS
     - SIGNOFF PASS for both; SIGNOFF PASS (``celle_ec_eco2``)
     - SIGNOFF PASS; SIGNOFF PASS

The port-skew figures of releases 1.4 and 1.5 are over the narrower set of
those releases, which left out the scan inputs. Sign-off's set of 1.4 took the
first flop of each chain in too, and three of those were gated SRAM read
registers up to 27.8 ps from the mean. Hold at FF fell from +9.7 to +7.4 ps,
at the ``ts_cp[0]`` input. The flow repairs hold to 10 ps on its own
parasitics and ends at +10.4 ps, and sign-off's extraction reads 3.0 ps less
on that path.

The planned "about 85,000 placed instances" was set on placed instances with
taps (run r01), which are 86,136 in release 1.6, 86,055 in release 1.4 and
84,753 in release 1.3. Release 1.6 has 78,596 cells without taps and fillers,
1,170 spares and 1,437 hold-repair cells among them, and 7,540 taps.

Open points of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The rows are inset by 24 nm rather than by the 9 nm half-width of the rails
  alone, because the strap vias on the outer rails reach 23 nm past the row
  edge (run r16). The die is 55,717 um2 rather than 55,697 um2, still under
  the goal.
- Text labels of the cells' pins on the outer rows lie up to 39 nm outside
  the die in the GDS (22 nm in release 1.3). They are not drawn shapes, and
  the drawn shapes stay within the die (runs r24 and r34).
- Two mutants survive in sign-off's draw (the power-only enables of one lane's
  accumulate gate and another lane's operand gate), within the bar. No port
  shows them. The lane-gate check (``make gate-check``) probes the gated
  clocks inside the RTL and fails on both, but sign-off's bench may not reach
  inside the design, so it does not count there.
- A window that spans two downstream symbols is cancelled by only 15 to 17 dB
  against a time-domain echo, the limit of 16 taps of leakage per symbol
  (Cancellation depth). The specification sets no depth.
- The IR-drop result rests on the assumed positions of the chip's M8 straps,
  which the chip must match (Integration notes, section Power grid).
- Hold at FF is +7.4 ps in sign-off (+10.4 ps in the flow's own timing),
  because hold is repaired to 10 ps on the flow's parasitics (run r08). Every
  input port needs 30 to 35 ps of hold delay at FF against its budget, and
  the register D inputs of the pass-through take 513 of the 1,437 hold cells.
- Global-route overflow is 370 tracks over the adjusted capacity, all of it
  in the SRAM tier below y = 84 um, at the SRAMs' pin edges and in the
  channels. The route stage runs global and detailed routing in one go, so
  the layout was judged at global route only after its detailed route had
  run. Detailed routing is clean (run r33).
- Up to a third of each history SRAM's read registers stand beside the
  read-mux cells that they feed rather than in their channel, up to 198 um
  from the SRAM, because the first, wire-driven global placement puts them
  there. They are no longer chain heads or port registers. Holding them in
  their channel cost 30 ps of setup slack, 296 hold cells and twice the
  overflow, or missed hold, so the release leaves them to the placer (Design
  plan, section Floorplan, and run r33).
- Against release 1.3 the layout with spares needed more hold cells. The
  quarter-spacing rule of the north-field spare groups that limits the loss
  was found by comparing builds, without tracing the mechanism in the tree
  (run r20). Release 1.6 has 1,437 hold cells against 1,341 in release 1.3
  and 1,444 in release 1.4.
- The metal-only stage judges each spare path against the slack through the
  moved pin, with the endpoint's slack printed beside it. In release 1.5 the
  reach table's figure for the change would have missed the ``b_lms``
  endpoint's own slack by 19.4 ps, although the moved pin's paths were far
  from that endpoint's worst path (run r27).
- The four-state reset check holds both reset pins low together. In
  four-state simulation a power-up in which one domain's reset ends before
  the other's begins leaves the flush handshake unknown, in either order, and
  the RTL then passes the first symbol uncancelled. Random two-state starts
  complete the flush in both orders (Design plan, section Registers without
  reset). The integration notes ask for no order between the resets, so the
  four-state check covers only overlapping resets.
- With ``b_lms`` fed from the held register alone, still loaded while the
  first beat waits, every test passes, because the read then falls one edge
  later but still inside the window that the interface gives. Only a register
  loaded when the first beat leaves, the plan's former example, fails them
  (run r29).
- Sign-off's bench run ``lms_symbol`` holds ``res_ready`` at 1, runs one seed,
  and reads back ``H`` after its last mid-symbol write for groups 0 to 6
  only. ``make lms-symbol-check`` adds random ``res_ready`` stalls over three
  seeds and reads ``H`` back in all 60 groups, but under stalls it places the
  boundary writes after every residual has been taken. The window from ``n``
  to ``q - 2`` with residuals still queued is therefore not tested (run r32).
- Sign-off's bench does not reach the branches that raise a flush request
  outside a reset (``rtl/ec_async_fifo.sv``, lines 125 and 178). The queue
  check reaches them (run r32).
- A beat of a held group still counts toward the room in the LMS queue that
  gates ``us_ready``, so a held group does not shorten a sounding symbol. This
  is on the safe side and changes no result.
- A step of 15 written while a sounding symbol is running is not tested. The
  interface asks for register writes between symbols.
- The sounding-tail, ``LMS_EN`` stall and descriptor-queue checks are the
  project's own simulations. The cases of the first two are generated in the
  build folder, not locked, and sign-off's bench does not run them.
- The descriptor-queue check (``make queue-check``) drives the queue at its
  ports alone, at the block's clock ratio and with the clocks swapped. The
  end of a flush cannot be seen there, so after a write-side reset an old
  word may still be read for 4 write and 8 read periods (25.5 ns at the
  block's clocks), and after a read-side reset a new word may still be lost
  for 8 write and 4 read periods (42.0 ns). These spans allow for a request
  that waits for the acknowledgement of the previous flush to fall.
- The variant whose requests are reset to 1 is caught at one spacing only,
  two read-side pulses 37 core cycles apart at the block's ratio. Seeds 1 to
  12 each caught it, and CI runs seed 1. The swapped ratio does not catch it.

Release 1.5
-----------

Release 1.5 (commit 352342e) changes the function as a chip team does once
the masks exist. Its ``rtl/``, ``tb/``, ``tests/``, ``model/``, constraints
and layout scripts stay those of release 1.4, so ``make`` at its commit
rebuilds the 1.4 database exactly. The change is five patches in ``eco/``
(RTL, model, case generator, testbench and four-state reset check), applied
by ``make eco-src`` to a copy, and a metal-only stage, ``make eco``, that
builds it from free spare cells on the rebuilt 1.4 database (Design plan,
section Functional ECO, and runs r27 to r29). One pin of the ``b_lms`` cone
moves to a tree of three spare gates, and a spare register, fed by four more,
holds ``LMS_EN`` for the symbol (run r27). Its sign-off configuration
``signoff/celle_ec_eco2.toml`` holds the ports, pins, outline, clock tree,
placement and base layers of 1.4 in its ``[frozen]`` table.

The stage's stops were each seen on a bad input (run r28), and the new bench
run ``lms_symbol`` fails on the release RTL on residual data and flags (run
r29). The ECO's text views stand in ``views/eco2/``, and its LEF, SDC views
and Vt-mix report equal those of 1.4.

The release is rebuilt by ``make signoff SIGNOFF_ARGS=--record`` (both
configurations), then ``signoff run signoff/celle_ec_eco2.toml --release``.
The whole sign-off run from a clean checkout gives SIGNOFF PASS for
``celle_ec`` on its rerun and SIGNOFF PASS for ``celle_ec_eco2`` (run r30),
and the run of ``celle_ec_eco2`` under the release bars gives SIGNOFF PASS
(run r31). CI's test command passed on the release commit in 23 minutes, with
the ECO stage and its checks on the flow's own parasitics, and again in 21
minutes on commit d193c71, which passes the equivalence check's rename list
under a name of its own.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.4 (r24)
     - release 1.5 (r30)
   * - setup slack at SS
     - +26.2 ps
     - +26.2 ps
   * - hold slack at SS, TT, FF
     - +23.2, +14.6, +9.7 ps
     - +23.2, +14.6, +9.7 ps
   * - ``b_lms`` endpoint: setup at SS; hold at SS, FF
     - +81.0 ps; +124.8, +53.2 ps
     - +81.0 ps; +131.6, +57.5 ps
   * - the spare register's D: setup at SS; hold at SS, FF
     - tied low
     - +398.3 ps; +118.0, +53.3 ps
   * - spare cells used, left free
     - 0, 1,170
     - 8 (two groups), 1,162
   * - least served control register, free spares within 50 um
     - 32 two-input gates, 2 registers
     - 32 two-input gates, 2 registers
   * - nets routed again
     - none
     - 14 whose pins changed, no neighbour moved
   * - masks made again
     - all
     - M1 to M6 and V1 to V5 (M7, V6 and the base layers unchanged)
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - wire length, vias
     - 835,516 um, 822,390
     - 835,656 um, 822,442
   * - IR drop, ``VSS`` and ``VDD``
     - 1.40%, 1.28%
     - 1.40%, 1.28%
   * - power of the workload
     - 122.7 mW
     - 122.7 mW
   * - port skew, own script (SS, FF); sign-off (SS)
     - 13.4, 9.8 ps; 27.8 ps
     - 13.4, 9.8 ps; 27.8 ps
   * - verdict, whole run; under the release bars
     - SIGNOFF PASS; SIGNOFF PASS
     - SIGNOFF PASS for both; SIGNOFF PASS (``celle_ec_eco2``)

Release 1.4
-----------

Release 1.4 (commit 3d0388b) keeps the RTL, function, bench, constraints,
outline, macro and pin placement and locked limits of release 1.3. It adds 45
groups of spare cells, each of 8 NAND2, 8 NOR2, 2 INV, an AOI21, an OAI21, an
XOR2, an XNOR2, a BUFx4 and a register of LVT with a low and a high tie cell.
The groups stand on six lines over the core at a pitch that keeps two groups
within 50 um of every register of the control units (Design plan, section
Spare cells). The placement stage puts them in before any other cell and
locks them, every later stage stops if one is lost or moved, and ``make
spare-check`` holds the final layout and the netlist view to them (runs r20
to r22). The spares add no pin or arc to the LEF and Liberty views. The stage
stamps now sum their inputs without the build path, so a moved build folder
runs no stage again (run r23).

The views are built with ``make views`` into ``build/celle_ec/views/``: GDS,
LEF, Liberty at SS and FF, the routed netlist, SPEF, the SDC of each mode and
the Vt-mix report. The text views and the IR feed points are committed, and
every whole sign-off run holds them equal to the build.

The release is rebuilt by ``make signoff SIGNOFF_ARGS=--record``, then
``signoff run signoff/celle_ec.toml --release``. Its whole sign-off run from a
clean checkout gives SIGNOFF PASS (run r24), and its run under the release
bars gives SIGNOFF PASS (run r25). CI's test command passed on commit
a756712, whose build inputs are those of 3d0388b, in 12 minutes.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.3 (r17)
     - release 1.4 (r24)
   * - spare cells
     - none
     - 45 groups, 1,170 cells, 113.5 um2
   * - placed instances with taps
     - 84,753
     - 86,055
   * - placed cells without taps and fillers
     - 77,213
     - 78,515 (77,345 without the spares)
   * - utilization (cells, taps, macros over the core)
     - 62.6% routed, 62.9% at the freeze area
     - 62.8% routed, 62.9% at the freeze area
   * - setup slack at SS
     - +29.9 ps
     - +26.2 ps
   * - hold slack at SS, TT, FF
     - +26.0, +15.3, +9.5 ps
     - +23.2, +14.6, +9.7 ps
   * - global-route overflow after repair
     - 524 tracks
     - 410 tracks
   * - router violations
     - 0
     - 0
   * - hold-repair cells (all, on register D, on ``u_cancel`` registers, at
       SRAM inputs)
     - 1,341, 808, 53, 229
     - 1,444, 930, 84, 151
   * - IR drop, ``VSS`` and ``VDD``
     - 1.26%, 1.22%
     - 1.40%, 1.28%
   * - SLVT, RVT
     - 6.2%, 68.8%
     - 6.0%, 67.4%
   * - port skew, own script (SS, FF); sign-off (SS)
     - 9.9, 6.9 ps; 13.1 ps
     - 13.4, 9.8 ps; 27.8 ps
   * - clock-pin slew at TT
     - 26.8 ps
     - 21.5 ps
   * - power of the workload
     - 122.3 mW
     - 122.7 mW
   * - verdict, whole run; under the release bars
     - SIGNOFF PASS; SIGNOFF PASS
     - SIGNOFF PASS; SIGNOFF PASS

The spares raise the routed utilization by 0.2 points. The figure at the
freeze area is unchanged, because it counts the cells, taps and macros of RTL
freeze, and the spares are not logic of the freeze.

Release 1.3
-----------

Release 1.3 (commit f0651ad) carries the function of release 1.2 in its
sources, and its layout is built anew at the outline of the die-area goal,
333.816 x 166.908 um (55,717 um2) (runs r15 and r16). Its rows are inset from
the die edge by 24 nm and 48 nm instead of the kit's example inset of
1.08 um, because the block has no core ring and its supply pins are the M7
straps on which the chip grid lands (Design plan, section Floorplan). The
three channels between history SRAMs 1 and 6 are 1.5 um wider, the west band
ends at 20.5 um instead of 27.8 um, and the two clock gates of the cancel
slot registers are fed one tree level higher once the tree is built. The
group codes 60 to 63, which only beats after subcarrier 3839 reach, read a
step of 0, and an assertion in the RTL with the sounding-tail check (``make
tail-check``) guards those beats (run r14).

The release is rebuilt by ``make signoff SIGNOFF_ARGS=--record``, then
``signoff run signoff/celle_ec.toml --release``. Its whole sign-off run from a
clean checkout gives SIGNOFF PASS (run r17), and its run under the release
bars gives SIGNOFF PASS (run r18). CI's test command passed on commit
10fc331, whose build inputs are those of f0651ad, in 16 minutes. The
utilization target already failed by its listed row, 62.9% at the freeze area
and 62.6% routed, so the design was not signed off as the specification
defines it.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.1 (r09)
     - release 1.3 (r17)
   * - die, core
     - 338.04 x 169.02 um (57,136 um2), 335.88 x 166.86 um
     - 333.816 x 166.908 um (55,717 um2), 333.72 x 166.86 um
   * - utilization (cells, taps, macros over the core)
     - 62.8% routed
     - 62.6% routed
   * - setup slack at SS
     - +32.6 ps
     - +29.9 ps
   * - hold slack at SS, TT, FF
     - +24.4, +15.0, +9.5 ps
     - +26.0, +15.3, +9.5 ps
   * - global-route overflow after repair
     - 716 tracks
     - 524 tracks
   * - router violations
     - 0
     - 0
   * - hold-repair cells (all, on register D, on ``u_cancel`` registers, at
       SRAM inputs)
     - 2,102, 1,598, 820, 143
     - 1,341, 808, 53, 229
   * - placed cells without taps and fillers
     - 80,827
     - 77,213
   * - IR drop, ``VSS`` and ``VDD``
     - 1.43%, 1.27%
     - 1.26%, 1.22%
   * - SLVT, RVT
     - 5.7%, 71.2%
     - 6.2%, 68.8%
   * - port skew, own script (SS, FF)
     - 6.5, 4.1 ps
     - 9.9, 6.9 ps
   * - clock-pin slew at TT
     - 23.0 ps
     - 26.8 ps
   * - power of the workload
     - 123.2 mW
     - 122.3 mW
   * - verdict, whole run; under the release bars
     - SIGNOFF OPEN; SIGNOFF FAIL (die area)
     - SIGNOFF PASS; SIGNOFF PASS

Release 1.2
-----------

Release 1.2 (commit 91c1e77) adds a hold of the coefficients of any
subcarrier group whose LMS step is 15, made as the block's first functional
ECO on the routed layout of release 1.1 (commit 3213503). On a sounding
symbol the held group's coefficients keep their values and its residuals
carry ``res_flags`` bit 1 = 0, while the other groups adapt (Interface,
section LMS update). The RTL, testbench, bench data and layout scripts of 1.1
stay as they were, so ``make`` at its commit still rebuilds the 1.1 layout.
``eco/`` holds the patches of the RTL, the model, the case generator and the
testbench, ``make eco-src`` applies them to a copy, and the 1.2 bench adds
the run ``hold``. ``make eco`` synthesizes the patched copy, copies the
changed registers' cones into the routed netlist (``scripts/eco_patch``) and
places and routes them on a copy of the 1.1 database with every start cell
locked (``flow/eco.tcl``). ``signoff/celle_ec_eco1.toml`` holds the ports,
pins, pin order, outline, clock tree and placement of 1.1.

The ECO scripts of release 1.2, which place new cells, stay as
``ECO_MODE=cells`` and are not run in release 1.6.

The release is rebuilt by ``make signoff`` (both levels). The ECO's whole
sign-off run gives SIGNOFF OPEN (run r11), and from a clean checkout both
levels give SIGNOFF OPEN (run r12). The run of ``celle_ec_eco1`` under the
release bars gives SIGNOFF FAIL, on the die-area goal alone (run r13).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure (whole sign-off)
     - release 1.1 (r09, r12)
     - release 1.2 (r11, r12)
   * - start cells moved, resized
     -
     - 0, 0
   * - cells added, removed; nets routed again
     -
     - 156, 148; 583 (bounds 190, 165; 875)
   * - setup slack at SS
     - +32.6 ps
     - +31.8 ps
   * - hold slack at SS, TT, FF
     - +24.4, +15.0, +9.5 ps
     - +24.4, +15.0, +9.5 ps
   * - IR drop (VSS)
     - 1.43%
     - 1.43%
   * - SLVT, RVT
     - 5.7%, 71.2%
     - 5.7%, 71.1%
   * - port skew, sign-off (func, SS)
     - 12.3 ps
     - 12.3 ps
   * - DRC, LVS
     - clean
     - clean
   * - bench, gate-level simulation, equivalence, scan shift, four-state reset
     - pass (10 runs)
     - pass (11 runs, ``hold`` among them)
   * - verdict
     - SIGNOFF OPEN (die area)
     - SIGNOFF OPEN (die area)

Release 1.1
-----------

Release 1.1 (commit 3213503) changes the layout scripts only, on the RTL,
testbench and bench data of 1.0. The pass-through stages stand beside their
pins and the kernel table, the scan chains are stitched again after the clock
tree, and hold is repaired once on the global routes (run r08). The power of
the workload is 1.1 mW above release 1.0. The bus wire from the ``pt_in``
pins across the die is now driven inside the block, where in 1.0 it ran from
each pin to a port buffer far inside and was driven from outside. The cells
on the bus path draw 1.03 mW more, and the rest of the block is unchanged
within 0.1 mW (run r09).

The release is rebuilt by ``make signoff``. Its whole sign-off run from a
clean checkout gives SIGNOFF OPEN (run r09), and its run under the release
bars gives SIGNOFF FAIL, on the die-area goal alone (run r10).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - r06 (release 1.0)
     - r09 (release 1.1)
   * - cells put in by hold repair
     - 12,144 (``hold*``)
     - 2,102
   * - placed cells without taps, fillers
     - 90,832
     - 80,827
   * - standard-cell area
     - 13,831 um2
     - 13,301 um2
   * - utilization (routed)
     - 63.7%
     - 62.8%
   * - setup slack, SS
     - +14.8 ps
     - +32.6 ps
   * - hold slack, SS / TT / FF
     - +33.7 / +26.8 / +16.5 ps
     - +24.4 / +15.0 / +9.5 ps
   * - power of the workload (estimate)
     - 122.1 mW
     - 123.2 mW
   * - IR drop, VDD / VSS
     - 1.25% / 1.37%
     - 1.27% / 1.43%
   * - clock-pin slew, TT
     - 21.5 ps
     - 23.0 ps
   * - port skew, sign-off (SS)
     - 35.5 ps
     - 12.3 ps
   * - port skew, own script (SS)
     - 10.1 ps
     - 6.5 ps
   * - SLVT, RVT
     - 5.5%, 72.3%
     - 5.7%, 71.2%
   * - wire length
     - 850,257 um
     - 845,365 um
   * - global route overflow
     - 550
     - 716

Release 1.0
-----------

Release 1.0 (commit af732ac) is the first release of the block, hardened
flat in an outline of 338.04 x 169.02 um. No floorplan can reach the
specification's goal on the die area while the core of the 64% die is lower
than the upright kernel table. The 2:1 die of 64% utilization has a core
164.9 um high, lower than the 166.6 um kernel table, and the smallest 2:1 die
that holds the table is 338.04 x 169.02 um (run r05). Six floorplans were
placed and routed at the smallest outline before one closed (run r05, Design
plan, section Floorplan).

The release is rebuilt by ``make signoff``. From a clean checkout it ran
every stage, the hand-off views, the whole sign-off run and the project's own
checks in 55 minutes, with the verdict SIGNOFF OPEN and every own check
passing (run r06). Under the release bars it gives SIGNOFF FAIL, on the
die-area goal alone (run r07). Its figures stand beside those of release 1.1
in section Release 1.1.

Rebuilding a release
--------------------

Each release is rebuilt from a checkout of its commit with the command given
in its section. The specification's lock folder now holds the limits of
both grades of release 1.7 with the bench data of release 1.6 (the case
``lms_symbol`` among them, and no limits of the retired ECO configuration
``celle_ec_eco2``), and no commit before release 1.7 has the limits of
``celle_ec_1500``. Every release before 1.7 is therefore rebuilt in a
checkout that does not stand beside the present lock folder. Its sign-off's lock check then
reads N/A, as in run r09, and every other check judges it against its own
committed limits and bench data. The final DEF and netlist of release 1.4
rebuild on the present machine with the sums that release 1.5's
``eco/start.sha256`` names (run r34).
