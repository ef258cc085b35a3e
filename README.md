# Celle-EC

Celle-EC is the full-duplex echo canceller of one 192 MHz sub-band of a DOCSIS
4.0 FDX node. It captures the downstream subcarriers that the node transmits,
forms the echo that they leave in the upstream band from an adaptive echo
response and a 32-tap leakage kernel chosen by the window offset, and returns
each upstream subcarrier with that estimate subtracted. Sounding symbols train
the echo response by LMS, and an `LMS_STEP` field of 15 holds its subcarrier
group. The block is hardened flat as `celle_ec` on ASAP7 with a 1.35 GHz core
clock, 11 projection lanes and 14 SRAM macros, in an outline of 333.816 x
166.908 um (55,717 um2). Release 1.6 (commit ec8a510) is a new revision of
every layer, built from the sources with the metal-only change of release 1.5
folded in: `LMS_EN` is still read once per upstream symbol, and no port
changes. Against release 1.5, the register that holds `LMS_EN` for the symbol
is an ordinary scanned register, the descriptor queue's flush requests are
known during their own domain's reset, the clock tree holds the registers of
every port with a functional delay (the scan inputs among them) to the mean of
their clock, and all 1,170 spare cells are free again. The outline, macros,
pins and LEF are those of release 1.4. Its whole sign-off run from a clean
checkout gives **SIGNOFF PASS** (run r34), and its run under the release bars
gives **SIGNOFF PASS** (run r35). **The design is not yet signed off** as the
specification defines it, because one of the project's own checks, the
utilization target of 64%, fails by its listed row: 62.9% at the freeze area
and 62.8% routed, since no 2:1 core of 0.27 um rows that holds the upright
kernel table reaches 64%. That miss and a pessimistic miss of the views
read-back stand in `signoff/pending`. The tools that the project runs are
named in `tools/README.rst`.

![layout of release 1.6, cells coloured by unit, spare cells in red](runs/r34_units.png)

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 5% OCV, 22 ps uncertainty | setup slack >= 0 | +40.3 ps | r34, ec8a510 |
| hold at SS, TT and FF | >= 0 | +28.9, +15.6, +7.4 ps | r34, ec8a510 |
| lane cycles a symbol (`symbol_cycles` x `lanes`) | <= 126,600 | 11,240 x 11 = 123,640 | r34, ec8a510 |
| residual latency | <= 4 cycles | 3 | r34, ec8a510 |
| pass-through latency | exactly 2 | 2 | r34, ec8a510 |
| synthesized cells | <= 170,000 | 67,857 | r34, ec8a510 |
| placed instances | about 85,000 | 86,136 with taps: 78,596 cells without taps and fillers (1,170 spares and 1,437 hold-repair cells among them) and 7,540 taps | r34, ec8a510 |
| static IR drop, fed at the assumed M8 crossings | <= 3% per rail | 1.44% (`VDD`), 1.40% (`VSS`) | r34, ec8a510 |
| Vt mix of the routed netlist | SLVT <= 35%, RVT >= 30% | SLVT 5.2%, RVT 71.8% (5.3%, 72.7% without the spares) | r34, ec8a510 |
| port registers against the mean clock arrival of their clock | within 30 ps | 7.2 ps (own script, 749 `core_clk` and 37 `smp_clk` registers), 8.2 ps in sign-off's count of the same registers against its bar of 37.0 ps | r34, ec8a510 |
| clock-pin slew at TT | <= 60 ps | 31.8 ps | r34, ec8a510 |
| die area | <= 55,780 um2 | 55,717 um2 | r34, ec8a510 |
| utilization | 64% | 62.9% at the freeze area, 62.8% routed (miss) | r34, ec8a510 |
| DRC, LVS, routing | clean | clean | r34, ec8a510 |
| scan shift, four-state reset (no register forced), lane gates, sounding tail, LMS_EN under stalls, descriptor queue and its variants, equivalence, spare cells | pass | pass | r34, ec8a510 |
| views read back against flat timing | within 5 ps | within 5 ps at every pin but 31 of the 32 `us_data` pins, whose hold is up to 16.1 ps pessimistic (listed) | r34, ec8a510 |
| power of the workload | | 122.5 mW (estimate) | r34, ec8a510 |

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
| 1.6 | ec8a510 | `make signoff SIGNOFF_ARGS=--record`, then `signoff run signoff/celle_ec.toml --release` | r34 (clean checkout), r35 (`--release`) | SIGNOFF PASS; SIGNOFF PASS under the release bars |

Each release is rebuilt from a checkout of its commit with the command given.
The specification's lock folder now holds the limits and bench data of
release 1.6 (the case `lms_symbol` among them, and no limits of the retired
ECO configuration `celle_ec_eco2`), which no earlier commit has, so every
release before 1.6 is rebuilt in a checkout that does not stand beside the
present lock folder. Its sign-off's lock check then reads N/A, as in run r09,
and every other check judges it against its own committed limits and bench
data. The final DEF and netlist of release 1.4 rebuild on the present machine
with the sums that release 1.5's `eco/start.sha256` names (run r34).

Release 1.6 folds the five patches of release 1.5 into `rtl/`, `model/`,
`tb/` and `tests/reset/`, retires the ECO configuration `celle_ec_eco2`, and
builds every layer again (runs r32 and r33). `make signoff` and CI run no
ECO; the metal-only stage and the spare scripts stay for the next change, its
start sums in `eco/start.sha256` are those of the 1.6 layout, and every ECO
target says that no ECO is defined while `ECO_PATCHES` names no patch. The
bench has the twelve runs of release 1.5, which fill sign-off's bench, so the
new stimulus is in the project's own checks: `make queue-check` drives the
descriptor queue alone through long resets, second pulses, resets of each
side and a four-state start, and fails on both plain resets of its flush
requests (`make queue-variants`); `make lms-symbol-check` runs the mid-symbol
writes of `LMS_EN` under `res_ready` back-pressure with `H` read back in all
60 groups. The four-state reset check forces no register in its netlist run,
and fails without forces on the routed netlist of release 1.5 (run r32). The
pins are placed from the LEF of release 1.4 (`scripts/pin_places`), the reset
bypass keeps the pin out of every functional path (Design plan, section
Clocks, resets and modes), and the chain heads are ungated flops that are no SRAM read
registers, settled before the tree's port-register step (run r33). CI's test
command, `.ci/run` on a fresh clone in an empty environment, passed on
commit c27abc7, whose build inputs are those of ec8a510, in 10 minutes, with
the final DEF of run r34 byte for byte.

| figure | release 1.4 (r24) | release 1.5 (r30) | release 1.6 (r34) |
|---|---|---|---|
| setup slack at SS | +26.2 ps | +26.2 ps | +40.3 ps |
| hold slack at SS, TT, FF | +23.2, +14.6, +9.7 ps | +23.2, +14.6, +9.7 ps | +28.9, +15.6, +7.4 ps |
| hold-repair cells (all; on register D, on `u_cancel` registers, at SRAM inputs, at scan inputs) | 1,444; 930, 84, 151, 241 | 1,444; 930, 84, 151, 241 (no cell added) | 1,437; 819, 56, 128, 252 |
| port skew, own script (SS, FF), with its count | 13.4, 9.8 ps over 740 `core_clk` registers | 13.4, 9.8 ps over 740 | 7.2, 5.5 ps over 749 `core_clk` registers; 4.2, 3.0 ps over 37 `smp_clk` |
| port skew, sign-off (SS), with its count | 27.8 ps over 755 `core_clk` registers | 27.8 ps over 755 | 8.2 ps over 749 `core_clk`; 4.0 ps over 37 `smp_clk` |
| IR drop, `VDD` and `VSS` | 1.28%, 1.40% | 1.28%, 1.40% | 1.44%, 1.40% |
| SLVT, RVT | 6.0%, 67.4% | 6.0%, 67.4% | 5.2%, 71.8% |
| power of the workload | 122.7 mW | 122.7 mW | 122.5 mW |
| global-route overflow after repair | 410 tracks | 410 tracks (no net rerouted globally) | 370 tracks |
| synthesized cells | 67,730 | 67,948 (patched RTL; the layout keeps 1.4's) | 67,857 |
| placed cells without taps and fillers; instances with taps | 78,515; 86,055 | 78,515; 86,055 | 78,596; 86,136 |
| spare cells used, left free | 0, 1,170 | 8, 1,162 | 0, 1,170 |
| clock-pin slew at TT | 21.5 ps | 21.5 ps | 31.8 ps |
| wire length | 835,516 um | 835,656 um | 804,780 um |
| utilization, routed | 62.8% | 62.8% | 62.8% |
| masks made again | all | M1 to M6 and V1 to V5 | all |
| verdict, whole run; under the release bars | SIGNOFF PASS; SIGNOFF PASS | SIGNOFF PASS for both; SIGNOFF PASS (`celle_ec_eco2`) | SIGNOFF PASS; SIGNOFF PASS |

The port-skew figures of releases 1.4 and 1.5 are over the narrower set of
those releases, which left out the scan inputs. Sign-off's set of 1.4 took the
first flop of each chain in too, and three of those were gated SRAM read
registers up to 27.8 ps from the mean. Hold at FF fell from +9.7 to +7.4 ps,
at the `ts_cp[0]` input: the flow repairs hold to 10 ps on its own parasitics
and ends at +10.4 ps, and sign-off's extraction reads 3.0 ps less on that
path.

Release 1.5 changes the function as a chip team does once the masks exist.
Its `rtl/`, `tb/`, `tests/`, `model/`, constraints and layout scripts stay
those of release 1.4, so `make` at its commit rebuilds the 1.4 database
exactly. The change is five patches in `eco/` (RTL, model, case generator,
testbench and four-state reset check), applied by `make eco-src` to a copy,
and a metal-only stage, `make eco`, that builds it from free spare cells on
the rebuilt 1.4 database (Design plan, section Functional ECO, and runs r27
to r29). Its sign-off configuration `signoff/celle_ec_eco2.toml` holds the
ports, pins, outline, clock tree, placement and base layers of 1.4 in its
`[frozen]` table.

Release 1.4 keeps the RTL, function, bench, constraints, outline, macro and
pin placement and locked limits of release 1.3, which carries the function of
release 1.2 at the outline of the die-area goal (runs r15 and r16). It adds 45
groups of spare cells, each of 8 NAND2, 8 NOR2, 2 INV, an AOI21, an OAI21, an
XOR2, an XNOR2, a BUFx4 and a register of LVT with a low and a high tie cell,
on six lines over the core at a pitch that keeps two groups within 50 um of
every register of the control units (Design plan, section Spare cells). The
placement stage puts them in before any other cell and locks them, every later
stage stops if one is lost or moved, and `make spare-check` holds the final
layout and the netlist view to them (runs r20 to r22). The views are built
with `make views` into `build/celle_ec/views/`: GDS, LEF, Liberty at SS and
FF, the routed netlist, SPEF, the SDC of each mode and the Vt-mix report. The
text views and the IR feed points are committed, and every whole sign-off run
holds them equal to the build.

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

The planned "about 85,000 placed instances" was set on placed instances with
taps (run r01), which are 86,136 in release 1.6, 86,055 in release 1.4 and
84,753 in release 1.3.

The ECO scripts of release 1.2 (`scripts/eco_patch`, `flow/eco.tcl`), which
place new cells, stay as `ECO_MODE=cells` and do not run at this commit. The
group codes 60 to 63, which only beats after subcarrier 3839 reach, read a step
of 0, and an assertion in the RTL with the sounding-tail check
(`make tail-check`) guards those beats (run r14).

## Status

Release 1.6 is signed off by the whole sign-off run r34 from a clean
checkout, SIGNOFF PASS, and by its run under the release bars r35, SIGNOFF
PASS. The project's own checks pass on the layout, utilization and the views
read-back by their listed rows. The utilization target fails by its listed
row, so the design as a whole is not yet signed off.

Listed in `signoff/pending`:

| item | figure | cause |
|---|---|---|
| utilization (project row) | 62.9% at the cells, taps and macros of RTL freeze, 62.8% routed, against 64% | No 2:1 core of 0.27 um rows holds the 166.6 um kernel table upright at 64%: 617 rows are 0.01 um too low, and 618 rows give the 62.9% of the freeze area. |
| views read-back (project row `views_readback`) | the Liberty views ask up to 16.1 ps (SS) and 8.4 ps (FF) more hold at 31 of the 32 `us_data` pins than flat timing (16.2 and 8.5 ps at all 32, and 5.4 ps at `us_valid`, in release 1.4) | The layout tool that writes the views takes shorter early delays for the AO cells on those paths. The difference is on the safe side. |

### Open points

- The rows are inset by 24 nm rather than by the 9 nm half-width of the rails
  alone, because the strap vias on the outer rails reach 23 nm past the row
  edge (run r16). The die is 55,717 um2 rather than 55,697 um2, still under
  the goal.
- Text labels of the cells' pins on the outer rows lie up to 39 nm outside
  the die in the GDS (22 nm in release 1.3). They are not drawn shapes, and
  the drawn shapes stay within the die (runs r24 and r34).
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
- Hold at FF is +7.4 ps in sign-off (+10.4 ps in the flow's own timing),
  because hold is repaired to 10 ps on the flow's parasitics (run r08). Every
  input port needs 30 to 35 ps of hold delay at FF against its budget, and the
  register D inputs of the pass-through take 513 of the 1,437 hold cells.
- Global-route overflow is 370 tracks over the adjusted capacity, all of it in
  the SRAM tier below y = 84 um, at the SRAMs' pin edges and in the channels.
  The route stage runs global and detailed routing in one go, so the layout
  was judged at global route only after its detailed route had run. Detailed
  routing is clean (run r33).
- Up to a third of each history SRAM's read registers stand beside the
  read-mux cells that they feed rather than in their channel, up to 198 um
  from the SRAM, because the first, wire-driven global placement puts them
  there. They are no longer chain heads or port registers. Holding them in
  their channel cost 30 ps of setup slack, 296 hold cells and twice the
  overflow, or missed hold, so the release leaves them to the placer (Design
  plan, section Floorplan, and run r33).
- Against release 1.3 the layout with spares needed more hold cells, and the
  quarter-spacing rule of the north-field spare groups that limits the loss
  was found by comparing builds, without tracing the mechanism in the tree
  (run r20). Release 1.6 has 1,437 hold cells against 1,341 in release 1.3
  and 1,444 in release 1.4.
- The metal-only stage judges each spare path against the slack through the
  moved pin, with the endpoint's slack printed beside it. In release 1.5 the
  reach table's figure for the change would have missed the `b_lms`
  endpoint's own slack by 19.4 ps, although the moved pin's paths were far
  from that endpoint's worst path (run r27).
- The four-state reset check holds both reset pins low together. In
  four-state simulation a power-up in which one domain's reset ends before
  the other's begins leaves the flush handshake unknown, in either order, and
  the RTL then passes the first symbol uncancelled; random two-state starts
  complete the flush in both orders (Design plan, section Registers without
  reset). The integration notes ask for no order between the resets, so the
  four-state check covers only overlapping resets.
- With `b_lms` fed from the held register alone, still loaded while the first
  beat waits, every test passes, because the read then falls one edge later
  but still inside the window that the interface gives. Only a register loaded
  when the first beat leaves, the plan's former example, fails them (run r29).
- Sign-off's bench run `lms_symbol` holds `res_ready` at 1, runs one seed, and
  reads back `H` after its last mid-symbol write for groups 0 to 6 only. `make
  lms-symbol-check` adds random `res_ready` stalls over three seeds and reads
  `H` back in all 60 groups, but under stalls it places the boundary writes
  after every residual has been taken, so the window from `n` to `q - 2` with
  residuals still queued is not tested (run r32).
- Sign-off's bench does not reach the branches that raise a flush request
  outside a reset (`rtl/ec_async_fifo.sv`, lines 125 and 178); the queue check
  reaches them (run r32).
- A beat of a held group still counts toward the room in the LMS queue that
  gates `us_ready`, so a held group does not shorten a sounding symbol. This
  is on the safe side and changes no result.
- A step of 15 written while a sounding symbol is running is not tested. The
  interface asks for register writes between symbols.
- The sounding-tail, LMS_EN stall and descriptor-queue checks are the
  project's own simulations. The cases of the first two are generated in the
  build folder, not locked, and sign-off's bench does not run them.
- The descriptor-queue check (`make queue-check`) drives the queue at its
  ports alone, at the block's clock ratio and with the clocks swapped. The end
  of a flush cannot be seen there, so after a write-side reset an old word
  may still be read for 4 write and 8 read periods (25.5 ns at the block's
  clocks), and after a read-side reset a new word may still be lost for 8
  write and 4 read periods (42.0 ns). These spans allow for a request that
  waits for the acknowledgement of the previous flush to fall.
- The variant whose requests are reset to 1 is caught at one spacing only,
  two read-side pulses 37 core cycles apart at the block's ratio. Seeds 1 to
  12 each caught it, and CI runs seed 1. The swapped ratio does not catch it.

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
| `make ci` | the test command of CI: model tests, bench with mutants and coverage, the lane-gate, sounding-tail, LMS_EN stall and descriptor-queue checks, the queue's variants, the flow with its checks, equivalence, scan shift, four-state reset, early sign-off, the floorplan check and the spare check on the final layout |
| `make signoff` | every stage, the views, the whole sign-off run of `celle_ec`, and the project's own checks on the layout |
| `make eco-src`, `make eco`, `make eco-views`, `make eco-checks`, `make eco-bench-start` | a functional ECO on the released layout, once `ECO_PATCHES`, `ECO_RUNS` and `ECO_NAME` name one (Design plan, section Functional ECO); no ECO is defined in release 1.6, and while `ECO_PATCHES` names no patch each target says so and fails |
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
  sign-off run that this README quotes
