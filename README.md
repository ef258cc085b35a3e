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
changes. The outline, macros, pins and LEF are those of release 1.4. Its whole
sign-off run from a clean checkout gives **SIGNOFF PASS** (run r34), and its
run under the release bars gives **SIGNOFF PASS** (run r35). **The design is
not yet signed off** as the specification defines it, because one of the
project's own checks, the utilization target of 64%, fails by its listed row:
62.9% at the freeze area and 62.8% routed, since no 2:1 core of 0.27 um rows
that holds the upright kernel table reaches 64%. That miss and a pessimistic
miss of the views read-back stand in `signoff/pending`.

![layout of release 1.6, cells coloured by unit, spare cells in red](runs/r34_units.png)

| target | specification | `celle_ec` (1.35 GHz), run r34 at ec8a510 |
|---|---|---|
| core clock at SS, 5% OCV, 22 ps uncertainty | setup slack >= 0 | +40.3 ps |
| hold at SS, TT and FF | >= 0 | +28.9, +15.6, +7.4 ps |
| lane cycles a symbol (`symbol_cycles` x `lanes`) | <= 126,600 | 11,240 x 11 = 123,640 |
| residual latency | <= 4 cycles | 3 |
| pass-through latency | exactly 2 | 2 |
| synthesized cells | <= 170,000 | 67,857 |
| placed instances | about 85,000 | 86,136 with taps (78,596 cells and 7,540 taps) |
| static IR drop, fed at the assumed M8 crossings | <= 3% per rail | 1.44% (`VDD`), 1.40% (`VSS`) |
| Vt mix of the routed netlist | SLVT <= 35%, RVT >= 30% | SLVT 5.2%, RVT 71.8% (5.3%, 72.7% without the spares) |
| port registers against the mean clock arrival of their clock | within 30 ps | 7.2 ps (own script, 749 `core_clk` and 37 `smp_clk` registers), 8.2 ps in sign-off's count of the same registers against its bar of 37.0 ps |
| clock-pin slew at TT | <= 60 ps | 31.8 ps |
| die area | <= 55,780 um2 | 55,717 um2 |
| utilization | 64% | 62.9% at the freeze area, 62.8% routed (miss) |
| DRC, LVS, routing | clean | clean |
| scan shift, four-state reset (no register forced), lane gates, sounding tail, LMS_EN under stalls, descriptor queue and its variants, equivalence, spare cells | pass | pass |
| views read back against flat timing | within 5 ps | within 5 ps at every pin but 31 of the 32 `us_data` pins, whose hold is up to 16.1 ps pessimistic (miss, listed) |
| power of the workload | | 122.5 mW (estimate) |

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

Each release is rebuilt from a checkout of its commit with the command given,
away from the present lock folder for releases before 1.6 (Release notes).

## Open points

Release 1.6 passes both sign-off runs, but the design is not yet signed off.
Each point is given in full in the Release notes, section Release 1.6.

- Utilization is 62.9% at the freeze area and 62.8% routed against the 64% target, a miss listed in `signoff/pending`.
- The views read-back misses its 5 ps bar at 31 of the 32 `us_data` pins, up to 16.1 ps (SS) and 8.4 ps (FF) of pessimistic hold, listed in `signoff/pending`.
- The rows are inset by 24 nm for the strap vias, so the die is 55,717 um2 rather than 55,697 um2, still under the goal.
- Text labels of the pins on the outer rows lie up to 39 nm outside the die in the GDS, while the drawn shapes stay within it.
- Two mutants of the lane clock gates survive in sign-off's draw, within the bar. `make gate-check` fails on both, but sign-off does not count it.
- A window that spans two downstream symbols is cancelled by only 15 to 17 dB (Cancellation depth). The specification sets no depth.
- The IR-drop result holds only while the chip's M8 straps stand at the assumed positions (Integration notes, section Power grid).
- Hold at FF is +7.4 ps in sign-off against the flow's 10 ps repair target, and the pass-through register D inputs take 513 of the 1,437 hold cells.
- Global-route overflow is 370 tracks, all in the SRAM tier. Detailed routing is clean.
- Up to a third of each history SRAM's read registers stand beside the read muxes, up to 198 um from the SRAM, and are left to the placer.
- The spares cost hold cells against release 1.3, and the spacing rule that limits the loss was found by comparing builds, without tracing the mechanism.
- The metal-only stage judges a spare path by the moved pin, and in release 1.5 the reach table would have missed the `b_lms` endpoint's slack by 19.4 ps.
- The four-state reset check covers only overlapping resets, because resets that do not overlap leave the flush handshake unknown in four-state simulation.
- A `b_lms` fed from the held register alone, loaded while the first beat waits, still passes every test (run r29).
- The window from `n` to `q - 2` with residuals still queued is not tested, and sign-off's `lms_symbol` run neither stalls `res_ready` nor reads back `H` beyond group 6.
- Sign-off's bench does not reach the branches that raise a flush request outside a reset. The queue check reaches them.
- A beat of a held group still counts toward the LMS queue room that gates `us_ready`, which is on the safe side.
- A step of 15 written while a sounding symbol is running is not tested.
- The sounding-tail, LMS_EN stall and descriptor-queue checks are the project's own simulations, which sign-off's bench does not run.
- The queue check cannot see the end of a flush, so an old word may be read for 25.5 ns after a write-side reset, or a new word lost for 42.0 ns after a read-side reset.
- The queue variant whose requests reset to 1 is caught at one pulse spacing only, and the swapped clock ratio does not catch it.

## Building

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and the synthesis, place-and-route, simulation and
equivalence tools that `tools/` names with their versions, with OpenROAD and
KLayout for the SPEF view, pictures and the GDS merge, Verilator, Python 3
with NumPy and pytest, and the ASAP7 platform of the OpenROAD flow scripts in
`$FLOW_HOME`.

| command | result |
|---|---|
| `make final` | synthesis to the routed netlist and GDS in `build/celle_ec/` |
| `make pictures` | pictures of the placed and the final layout, plain and with the cells coloured by unit |
| `make views` | GDS, LEF, Liberty at SS and FF, routed netlist, SPEF, the SDC of each mode and the Vt-mix report, with the text views committed in `views/` |
| `make views-readback` | the LEF and Liberty views read back against the routed netlist and its flat timing |
| `make gate-check` | the lane clock gates against their rule (Design plan, section Lane clock gates), in every run of the bench on the RTL |
| `make ci` | the test command of CI: model tests, bench with mutants and coverage, the lane-gate, sounding-tail, LMS_EN stall and descriptor-queue checks, the queue's variants, the flow with its checks, equivalence, scan shift, four-state reset, early sign-off, the floorplan check and the spare check on the final layout |
| `make signoff` | every stage, the views, the whole sign-off run of `celle_ec`, and the project's own checks on the layout |
| `make eco-src`, `make eco`, `make eco-views`, `make eco-checks`, `make eco-bench-start` | a functional ECO on the released layout, once `ECO_PATCHES`, `ECO_RUNS` and `ECO_NAME` name one (Design plan, section Functional ECO). No ECO is defined in release 1.6, and while `ECO_PATCHES` names no patch each target says so and fails |
| `make eco-try ECO_EDITS=... ECO_TRY=...` | the metal-only stage alone on a given edits file, to try its stops |
| `$PYTHON_EXE scripts/eco_diff START.def ECO.def START.gds ECO.gds --lyp LYP` | the nets and the GDS layers that an ECO changed |
| `make scan-check`, `make reset-check`, `make tail-check`, `make lms-symbol-check`, `make queue-check`, `make equivalence`, `make port-skew`, `make vtmix`, `make util`, `make check-floorplan`, `make spare-check` | the project's own checks, with `make views-readback` and `make queue-variants` (the queue check on copies of the queue broken by the patches in `tests/queue/`, each of which must fail) |
| `make spare-reach`, `make hold-buffers` | the delay that two spare gates and a wire add, behind the reach of the spare grid, and the cells that hold repair put in, by what they protect |
| `python3 scripts/channel_demand build/celle_ec/8_route.def build/celle_ec/8_route.guide` | the nets that cross each SRAM channel on each layer, from the route guides |
| `$PYTHON_EXE scripts/gds_extent build/celle_ec/9_final.gds views/celle_ec/celle_ec.lef` | the extent of the GDS's drawn shapes and text labels against the LEF size |

`build/` may be a link to a cache folder, and every result is rebuilt from
the committed files. Stages rebuild when the content of their inputs changes.

## Documents

- [Design plan](doc/plan.rst): specification, floorplan, clocking
- [Interface](doc/interface.rst): ports, registers and behaviour, enough to verify from
- [Integration notes](doc/integration.rst): notes for chip integration
- [Cancellation depth](doc/cancellation.rst): depth against a time-domain reference
- [Design review](doc/design_review.rst): the review table
- [Release notes](doc/release_notes.rst): each release's change, verdict and figures
- [Tools](tools/README.rst): the tools, their versions and the steps each runs
- `runs/`: run records, and `runs/signoff.csv`, the figures of the whole sign-off run that this README quotes
