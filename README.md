# Celle-EC

Celle-EC is the full-duplex echo canceller of one 192 MHz sub-band of a DOCSIS
4.0 FDX node. It captures the downstream subcarriers that the node transmits,
forms the echo that they leave in the upstream band from an adaptive echo
response and a 32-tap leakage kernel chosen by the window offset, and returns
each upstream subcarrier with that estimate subtracted. Sounding symbols train
the echo response by LMS, and an `LMS_STEP` field of 15 holds its subcarrier
group. The block is hardened flat as `celle_ec` on ASAP7 with a 1.35 GHz core
clock, 11 projection lanes and 14 SRAM macros, in an outline of 333.816 x
166.908 um (55,717 um2). Release 1.5 (commit 352342e) reads `LMS_EN` once per
upstream symbol. It is a metal-only ECO of release 1.4: 8 of the layout's
1,170 spare cells are connected by changes to the metal and via layers M1 to
M6 and V1 to V5, and no cell is added, moved or resized. Its whole sign-off
run from a clean checkout gives **SIGNOFF PASS** for the release 1.4 layout
(`celle_ec`, on a rerun of its whole run after the first stopped on a full
disk) and **SIGNOFF PASS** for the ECO (`celle_ec_eco2`) (run r30), and the
ECO's run under the release bars gives **SIGNOFF PASS** (run r31). **The design is not
yet signed off** as the specification defines it, because one of the project's
own checks, the utilization target of 64%, fails by its listed row: 62.9% at
the freeze area and 62.8% routed, since no 2:1 core of 0.27 um rows that holds
the upright kernel table reaches 64%. That miss and a pessimistic miss of the
views read-back stand in `signoff/pending`. The tools that the project runs are
named in `tools/README.rst`.

![layout of release 1.5, cells coloured by unit, spare cells in red, the 8 used by the ECO in black and ringed](runs/r30_units.png)

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 5% OCV, 22 ps uncertainty | setup slack >= 0 | +26.2 ps | r30, 352342e |
| hold at SS, TT and FF | >= 0 | +23.2, +14.6, +9.7 ps | r30, 352342e |
| lane cycles a symbol (`symbol_cycles` x `lanes`) | <= 126,600 | 11,240 x 11 = 123,640 | r30, 352342e |
| residual latency | <= 4 cycles | 3 | r30, 352342e |
| pass-through latency | exactly 2 | 2 | r30, 352342e |
| synthesized cells | <= 170,000 | 67,948 for the patched RTL (the layout keeps the 67,730 of release 1.4) | r30, 352342e |
| placed instances | about 85,000 | 86,055 with taps: 78,515 cells without taps and fillers (1,170 spares and 1,444 hold-repair cells among them) and 7,540 taps | r30, 352342e |
| static IR drop, fed at the assumed M8 crossings | <= 3% per rail | 1.40% (`VSS`), 1.28% (`VDD`) | r30, 352342e |
| Vt mix of the routed netlist | SLVT <= 35%, RVT >= 30% | SLVT 6.0%, RVT 67.4% (6.1%, 68.3% without the spares) | r30, 352342e |
| port registers against the mean clock arrival | within 30 ps | 13.4 ps (own script), 27.8 ps in sign-off's wider set against its bar of 37.0 ps | r30, 352342e |
| clock-pin slew at TT | <= 60 ps | 21.5 ps | r30, 352342e |
| die area | <= 55,780 um2 | 55,717 um2 | r30, 352342e |
| utilization | 64% | 62.9% at the freeze area, 62.8% routed (miss) | r30, 352342e |
| DRC, LVS, routing | clean | clean | r30, 352342e |
| scan shift, four-state reset, lane gates, sounding tail, equivalence, spare cells, each on both layouts | pass | pass | r30, 352342e |
| views read back against flat timing | within 5 ps | within 5 ps at every pin but `us_valid` and the 32 `us_data` pins, whose hold is up to 16.2 ps pessimistic (listed) | r30, 352342e |
| power of the workload | | 122.7 mW (estimate) | r30, 352342e |

The design is flat, so the sign-off timing is also the flat timing. Figures
that involve the SRAMs rest on their typical-only timing model and the
specification's estimated SRAM powers, so they are estimates.

## Releases

| version | commit | rebuilt by | runs | verdict |
|---|---|---|---|---|
| 1.0 | af732ac | `make signoff` | r06 (clean checkout), r07 (`--release`) | SIGNOFF OPEN; SIGNOFF FAIL under the release bars, on the die-area goal alone |
| 1.1 | 3213503 | `make signoff` | r09 (clean checkout), r10 (`--release`) | SIGNOFF OPEN; SIGNOFF FAIL under the release bars, on the die-area goal alone |
| 1.2 | 91c1e77 | `make signoff` (both levels) | r11 (the ECO), r12 (clean checkout), r13 (`--release` of `celle_ec_eco1`) | SIGNOFF OPEN for both levels; SIGNOFF FAIL under the release bars, on the die-area goal alone |
| 1.3 | f0651ad | `make signoff SIGNOFF_ARGS=--record`, then `signoff run signoff/celle_ec.toml --release` | r17 (clean checkout), r18 (`--release`) | SIGNOFF PASS; SIGNOFF PASS under the release bars |
| 1.4 | 3d0388b | `make signoff SIGNOFF_ARGS=--record`, then `signoff run signoff/celle_ec.toml --release` | r24 (clean checkout), r25 (`--release`) | SIGNOFF PASS; SIGNOFF PASS under the release bars |
| 1.5 | 352342e | `make signoff SIGNOFF_ARGS=--record` (both configurations), then `signoff run signoff/celle_ec_eco2.toml --release` | r30 (clean checkout), r31 (`--release` of `celle_ec_eco2`) | SIGNOFF PASS (`celle_ec`, rerun) and SIGNOFF PASS (`celle_ec_eco2`); SIGNOFF PASS under the release bars |

Each release is rebuilt from a checkout of its commit with the command given.
The specification's lock folder now holds the limits of the release 1.5 ECO,
which no earlier commit has, and the bench data of release 1.2, so every
release before 1.5 is rebuilt in a checkout that does not stand beside the
present lock folder. Its sign-off's lock check then reads N/A, as in run r09,
and every other check judges it against its own committed limits and bench
data.

Release 1.5 changes the function as a chip team does once the masks exist.
`rtl/`, `tb/`, `tests/`, `model/`, the constraints and the layout scripts stay
those of release 1.4, so `make` rebuilds the 1.4 database exactly, and its
final DEF and netlist must have the sums in `eco/start.sha256` (run r26). The
change is five patches in `eco/` (RTL, model, case generator, testbench and
four-state reset check), which `make eco-src` applies to a copy, and a
metal-only stage, `make eco`, that builds it from free spare cells on the
rebuilt 1.4 database: one pin of the `b_lms` cone moves to a tree of three
spare gates, and a spare register, fed by four more, holds `LMS_EN` for the
symbol (Design plan, section Functional ECO, and run r27). Its sign-off
configuration `signoff/celle_ec_eco2.toml` holds the ports, pins, outline,
clock tree, placement and base layers of 1.4 in its `[frozen]` table. The
stage's stops were each seen on a bad input (run r28), and the new bench run
`lms_symbol` fails on the release RTL on residual data and flags (run r29).
The ECO's text views stand in `views/eco2/`, and its LEF, SDC views and Vt-mix
report equal those of 1.4. CI's test command, `.ci/run` on a fresh clone in an
empty environment, passed on the release commit in 23 minutes, with the ECO
stage and its checks on the flow's own parasitics, and again in 21 minutes on
commit d193c71, which passes the equivalence check's rename list under a name
of its own.

Release 1.4 keeps the RTL, function, bench, constraints, outline, macro and
pin placement and locked limits of release 1.3, which carries the function of
release 1.2 at the outline of the die-area goal (runs r15 and r16). It adds 45
groups of spare cells, each of 8 NAND2, 8 NOR2, 2 INV, an AOI21, an OAI21, an
XOR2, an XNOR2, a BUFx4 and a register of LVT with a low and a high tie cell,
on six lines over the core at a pitch that keeps two groups within 50 um of
every register of the control units (Design plan, section Spare cells). The
placement stage puts them in before any other cell and locks them, every later
stage stops if one is lost or moved, and `make spare-check` holds the final
layout and the netlist view to them (runs r20 to r22). The stage stamps now
sum their inputs without the build path, so a moved build folder runs no
stage again (run r23). The views are built with `make views` into
`build/celle_ec/views/`: GDS, LEF, Liberty at SS and FF, the routed netlist,
SPEF, the SDC of each mode and the Vt-mix report. The text views and the IR
feed points are committed, and every whole sign-off run holds them equal to
the build. The spares add no pin or arc to the LEF and Liberty views. CI's
test command, `.ci/run` on a fresh clone in an empty environment, passed on
commit a756712, whose build inputs are those of 3d0388b, in 12 minutes.

| figure | release 1.4 (r24) | release 1.5 (r30) |
|---|---|---|
| setup slack at SS | +26.2 ps | +26.2 ps |
| hold slack at SS, TT, FF | +23.2, +14.6, +9.7 ps | +23.2, +14.6, +9.7 ps |
| `b_lms` endpoint: setup at SS; hold at SS, FF | +81.0 ps; +124.8, +53.2 ps | +81.0 ps; +131.6, +57.5 ps |
| the spare register's D: setup at SS; hold at SS, FF | tied low | +398.3 ps; +118.0, +53.3 ps |
| spare cells used, left free | 0, 1,170 | 8 (two groups), 1,162 |
| least served control register, free spares within 50 um | 32 two-input gates, 2 registers | 32 two-input gates, 2 registers |
| nets routed again | none | 14 whose pins changed, no neighbour moved |
| masks made again | all | M1 to M6 and V1 to V5 (M7, V6 and the base layers unchanged) |
| cells added, removed, moved, resized | | 0, 0, 0, 0 |
| wire length, vias | 835,516 um, 822,390 | 835,656 um, 822,442 |
| IR drop, `VSS` and `VDD` | 1.40%, 1.28% | 1.40%, 1.28% |
| power of the workload | 122.7 mW | 122.7 mW |
| port skew, own script (SS, FF); sign-off (SS) | 13.4, 9.8 ps; 27.8 ps | 13.4, 9.8 ps; 27.8 ps |
| verdict, whole run; under the release bars | SIGNOFF PASS; SIGNOFF PASS | SIGNOFF PASS for both; SIGNOFF PASS (`celle_ec_eco2`) |

Release 1.4 against release 1.3:

| figure | release 1.3 (r17) | release 1.4 (r24) |
|---|---|---|
| spare cells | none | 45 groups, 1,170 cells, 113.5 um2 |
| placed instances with taps | 84,753 | 86,055 |
| placed cells without taps and fillers | 77,213 | 78,515 (77,345 without the spares) |
| utilization (cells, taps, macros over the core) | 62.6% routed, 62.9% at the freeze area | 62.8% routed, 62.9% at the freeze area |
| setup slack at SS | +29.9 ps | +26.2 ps |
| hold slack at SS, TT, FF | +26.0, +15.3, +9.5 ps | +23.2, +14.6, +9.7 ps |
| global-route overflow after repair | 524 tracks | 410 tracks |
| router violations | 0 | 0 |
| hold-repair cells (all, on register D, on `u_cancel` registers, at SRAM inputs) | 1,341, 808, 53, 229 | 1,444, 930, 84, 151 |
| IR drop, `VSS` and `VDD` | 1.26%, 1.22% | 1.40%, 1.28% |
| SLVT, RVT | 6.2%, 68.8% | 6.0%, 67.4% |
| port skew, own script (SS, FF); sign-off (SS) | 9.9, 6.9 ps; 13.1 ps | 13.4, 9.8 ps; 27.8 ps |
| clock-pin slew at TT | 26.8 ps | 21.5 ps |
| power of the workload | 122.3 mW | 122.7 mW |
| verdict, whole run; under the release bars | SIGNOFF PASS; SIGNOFF PASS | SIGNOFF PASS; SIGNOFF PASS |

The spares raise the routed utilization by 0.2 points. The figure at the
freeze area is unchanged, because it counts the cells, taps and macros of RTL
freeze, and the spares are not logic of the freeze. The planned "about 85,000
placed instances" was set on placed instances with taps (run r01), which are
86,055 in release 1.4 and 84,753 in release 1.3.

The ECO scripts of release 1.2 (`scripts/eco_patch`, `flow/eco.tcl`), which
place new cells, stay as `ECO_MODE=cells` and do not run at this commit. The
group codes 60 to 63, which only beats after subcarrier 3839 reach, read a step
of 0, and an assertion in the RTL with the sounding-tail check
(`make tail-check`) guards those beats (run r14).

## Status

Release 1.5 is signed off by the whole sign-off run r30, SIGNOFF PASS for
`celle_ec` (its whole run ran again on the same build after the first stopped
on a full disk) and for `celle_ec_eco2`, and by the ECO's release run r31,
SIGNOFF PASS. The project's own checks pass on both layouts, utilization and the
views read-back by their listed rows, and `make eco-bench-start` finds the new
bench run failing on the release RTL, as it must. The utilization target fails
by its listed row, so the design as a whole is not yet signed off.

Listed in `signoff/pending`:

| item | figure | cause |
|---|---|---|
| utilization (project row) | 62.9% at the cells, taps and macros of RTL freeze, 62.8% routed, against 64% | No 2:1 core of 0.27 um rows holds the 166.6 um kernel table upright at 64%: 617 rows are 0.01 um too low, and 618 rows give the 62.9% of the freeze area. |
| views read-back (project row `views_readback`) | the Liberty views ask up to 16.2 ps (SS) and 8.5 ps (FF) more hold at the 32 `us_data` pins, and 5.4 ps (SS) more at `us_valid`, than flat timing | The layout tool that writes the views takes shorter early delays for the AO cells on those paths. The difference is on the safe side. |

### Open points

- The rows are inset by 24 nm rather than by the 9 nm half-width of the rails
  alone, because the strap vias on the outer rails reach 23 nm past the row
  edge (run r16). The die is 55,717 um2 rather than 55,697 um2, still under
  the goal.
- Text labels of the cells' pins on the outer rows lie up to 39 nm outside
  the die in the GDS (22 nm in release 1.3). They are not drawn shapes, and
  the drawn shapes stay within the die (run r24).
- Two mutants survive in sign-off's draw (the power-only enables of one lane's
  accumulate gate and another lane's operand gate), within the bar. No port
  shows them. The lane-gate check (`make gate-check`) probes the gated clocks
  inside the RTL and fails on both, but sign-off's bench may not reach inside
  the design, so it does not count there.
- A window that spans two downstream symbols is cancelled by only 15 to 17 dB
  against a time-domain echo, the limit of 16 taps of leakage per symbol
  (`doc/cancellation.rst`). The specification sets no depth.
- The IR-drop result rests on the assumed positions of the chip's M8 straps,
  which the chip must match (`doc/integration.rst`).
- Hold at FF is +9.7 ps, because hold is repaired to 10 ps on the global
  routes (run r08). Every input port needs 30 to 35 ps of hold delay at FF
  against its budget, and the pass-through inputs take 634 of the 1,444 hold
  cells.
- Global-route overflow is 410 tracks over the adjusted capacity, most of it
  on the gcells that straddle the SRAMs' pin edges in the channels, with one
  10 um tile at history SRAM 4 that release 1.3 did not have. The route stage
  runs global and detailed routing in one go, so the layout was judged at
  global route only after its detailed route had run. Detailed routing is
  clean (run r20).
- Sign-off's port skew is 27.8 ps against its bar of 37.0 ps, up from 13.1 ps
  in release 1.3 (review finding N1). Sign-off counts the first flop of each
  of the 16 scan chains as a port register, because `scan_in` keeps its input
  delay and setup check in functional mode, and three of those flops are read
  registers of history SRAMs 7, 2 and 0, at +27.8, +22.0 and +21.5 ps from the
  mean. The project's port-skew script and the tree's port-register step take
  only the `tx_*`, `us_*`, `res_*`, `pt_*` and `ts_*` ports, 740 registers
  against sign-off's 755, so the step never moves them. A metal-only release
  cannot change the tree (Design plan, section Clock tree).
- Against release 1.3 the layout with spares has 103 more hold cells (122 more
  on register D inputs and 31 more on `u_cancel`) and 3.7 ps less setup slack
  (review finding N2). With the north-field groups at the centres of their
  stretches they cost about 750 hold cells, and the quarter-spacing rule that
  fixed it was found by comparing builds, without tracing the mechanism in the
  tree (run r20).
- The metal-only stage judges each spare path against the slack through the
  moved pin (+489.5 ps for this change), with the endpoint's slack printed
  beside it. Against the `b_lms` endpoint's own +80.3 ps, the reach table's
  99.7 ps for this change would have missed by 19.4 ps, although the moved
  pin's paths start at registers and are far from that endpoint's worst path
  (run r27).
- The descriptor queue's two flush-request registers have no reset. The RTL
  resolves their unknown start through its if-statements and a gate netlist
  does not, so the netlist run of the four-state reset check starts the
  queue's 36 pointer, handshake and synchronizer registers at 0 through the
  end of reset (run r29). A reset for them needs a change of the base layers.
- The project's equivalence check pairs the spare register with the new
  register by a list that the ECO stage writes. Without it the proof gave no
  answer (run r27). Sign-off's `equiv` pairs them by itself.
- With `b_lms` fed from the held register alone, still loaded while the first
  beat waits, every test passes, because the read then falls one edge later
  but still inside the window that the interface gives. Only a register loaded
  when the first beat leaves, the plan's former example, fails them (run r29).
- The bench run `lms_symbol` holds `res_ready` at 1, runs one seed, and reads
  back `H` after its last mid-symbol write for groups 0 to 6 only (run r29).
- The spare register of release 1.5 and its seven gates stand outside the
  scan chains, and no fault coverage was measured for them
  (`doc/integration.rst`, section Release 1.5).
- The stage measures a spare's distance from cell centres and the spare check
  from cell origins, so the least served register's second spare register lies
  within 50 um by one and 54.7 um away by the other (run r28).
- A beat of a held group still counts toward the room in the LMS queue that
  gates `us_ready`, so a held group does not shorten a sounding symbol. This
  is on the safe side and changes no result.
- A step of 15 written while a sounding symbol is running is not tested. The
  interface asks for register writes between symbols.
- The sounding-tail and LMS_EN stall checks are the project's own
  simulations. Their cases are generated in the build folder, not locked, and
  sign-off's bench does not run them.
- The descriptor-queue check (`make queue-check`) drives the queue at its
  ports alone, at the block's clock ratio and with the clocks swapped. The end
  of a flush cannot be seen there, so after a write-side reset an old word
  may still be read for 4 write and 8 read periods (25.5 ns at the block's
  clocks), and after a read-side reset a new word may still be lost for 8
  write and 4 read periods (42.0 ns). These spans allow for a request that
  waits for the acknowledgement of the previous flush to fall.
- The variant whose requests are set during their own reset is caught at one
  spacing only, two read-side pulses 37 core cycles apart at the block's
  ratio. Seeds 1 to 12 each caught it, and CI runs seed 1. The swapped ratio
  does not catch it.

## Building

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, with OpenROAD and KLayout for
the SPEF view, pictures and the GDS merge, Verilator, Python 3 with NumPy and
pytest, and the ASAP7 platform of the OpenROAD flow scripts in `$FLOW_HOME`.

| command | result |
|---|---|
| `make final` | synthesis to the routed netlist and GDS in `build/celle_ec/` |
| `make pictures` | pictures of the placed and the final layout, plain and with the cells coloured by unit |
| `make views` | GDS, LEF, Liberty at SS and FF, routed netlist, SPEF, the SDC of each mode and the Vt-mix report, with the text views committed in `views/` |
| `make views-readback` | the LEF and Liberty views read back against the routed netlist and its flat timing |
| `make gate-check` | the lane clock gates against their rule (Design plan, section Lane clock gates), in every run of the bench on the RTL |
| `make ci` | the test command of CI: model tests, bench with mutants and coverage, the lane-gate, sounding-tail, LMS_EN stall and descriptor-queue checks, the queue's variants, the flow with its checks, equivalence, scan shift, four-state reset, early sign-off, the floorplan check and the spare check on the final layout, and for the ECO the patches, its model tests, lock, design and bench, its bench runs on the release RTL, the ECO itself, and its flow check, equivalence and spare check |
| `make signoff` | every stage, the views, the whole sign-off runs of `celle_ec` and of the ECO `celle_ec_eco2`, and the project's own checks on both layouts |
| `make eco-src` | the patched copy of the sources of release 1.5 in `build/celle_ec_eco2/src/`, with its cases and design description |
| `make eco` | the metal-only ECO of release 1.5: the patched RTL synthesized, the change mapped onto spare kinds, and the ECO's routed database, netlist, DEF, SPEF and GDS in `build/celle_ec_eco2/` |
| `make eco-views` | the ECO's hand-off views in `build/celle_ec_eco2/views/`, with the text views committed in `views/eco2/` |
| `make eco-checks` | the project's own checks on the ECO's layout |
| `make eco-bench-start` | the ECO's own bench runs on the release RTL, each of which must fail there |
| `make eco-try ECO_EDITS=... ECO_TRY=...` | the metal-only stage alone on a given edits file, to try its stops |
| `$PYTHON_EXE scripts/eco_diff START.def ECO.def START.gds ECO.gds --lyp LYP` | the nets and the GDS layers that an ECO changed |
| `make queue-variants` | the queue check on copies of the queue broken by the patches in `tests/queue/`, each of which must fail |
| `make scan-check`, `make reset-check`, `make tail-check`, `make lms-symbol-check`, `make queue-check`, `make equivalence`, `make port-skew`, `make vtmix`, `make util`, `make check-floorplan`, `make spare-check`, `make views-readback` | the project's own checks |
| `make spare-reach` | the delay that two spare gates and a wire add, behind the reach of the spare grid |
| `make hold-buffers` | the cells that hold repair put in, by what they protect |
| `python3 scripts/channel_demand build/celle_ec/8_route.def build/celle_ec/8_route.guide` | the nets that cross each SRAM channel on each layer, from the route guides |
| `$PYTHON_EXE scripts/gds_extent build/celle_ec/9_final.gds views/celle_ec.lef` | the extent of the GDS's drawn shapes and text labels against the LEF size |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files. Stages rebuild when the content of their inputs changes.

## Documents

- `doc/plan.rst`: the design plan (specification, floorplan, clocking)
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from
- `doc/integration.rst`: notes for chip integration
- `doc/cancellation.rst`: cancellation depth against a time-domain reference
- `doc/design_review.rst`: the review table
- `runs/`: run records, and `runs/signoff.csv`, the figures of the whole
  sign-off run that this README quotes, for both configurations
