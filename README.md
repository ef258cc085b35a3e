# Celle-EC

Celle-EC is the full-duplex echo canceller of one 192 MHz sub-band of a DOCSIS
4.0 FDX node. It captures the downstream subcarriers that the node transmits,
forms the echo that they leave in the upstream band from an adaptive echo
response and a 32-tap leakage kernel chosen by the window offset, and returns
each upstream subcarrier with that estimate subtracted. Sounding symbols train
the echo response by LMS, and an `LMS_STEP` field of 15 holds its subcarrier
group. The block is hardened flat as `celle_ec` on ASAP7 with 11 projection
lanes and 14 SRAM macros, in an outline of 333.816 x 166.908 um (55,717 um2),
in two speed grades from the same sources, floorplan, pins and spare grid:
`celle_ec` with a 1.35 GHz core clock and `celle_ec_1500` with 1.5 GHz.
Release 1.9 (commit 6eb68e5) mends four faults of release 1.8 in the shared
RTL and lays out both grades again: a transmit beat that waits behind held
slots starts the capture time-out, a header takes only an empty slot, the one
being captured or the oldest, an accepted kernel-table write is carried out
through a core reset, and a capture time-out in the cycle of a cancel verdict
no longer stalls the upstream path. Each grade ships Liberty views of
functional and scan-shift mode at SS and FF, which agree within 5 ps with
flat timing of the routed netlist at every pin that has an arc. Both grades
give **SIGNOFF PASS** in their whole sign-off runs from a clean checkout (run
r53) and under the release bars (runs r54 and r55). Sign-off's timer times
each input of a gate alone where inputs on one net switch together, so its
hold is optimistic at such cells. The own check `make joint-hold` counts hold
with the joint switching in its place and passes in both grades, and the
fault stands in `signoff/pending` with a `tool:` reason (Tools).
**The design is not yet signed off** as the specification defines it,
because one of the project's own checks, the utilization target of 64%,
fails in both grades by its listed rows (63.0% and 63.6% routed), since no
2:1 core of 0.27 um rows that holds the upright kernel table reaches 64%.

![layout of celle_ec_1500, cells coloured by unit, spare cells in red](runs/r53_1500_units.png)

| target | specification | `celle_ec` (1.35 GHz) | `celle_ec_1500` (1.5 GHz) |
|---|---|---|---|
| core clock at SS, 5% OCV, 22 ps uncertainty | setup slack >= 0 | +34.2 ps at 740.7 ps | +13.7 ps at 666.7 ps |
| hold at SS, TT and FF | >= 0 | +26.0, +15.8, +10.3 ps | +23.4, +15.1, +9.9 ps |
| the same with inputs on one net switching together, own check in both modes | >= 0 | +26.0, +15.8, +10.3 ps | +23.4, +15.1, +9.9 ps |
| hold-repair cells | | 2,406 | 2,302 |
| port registers against the mean arrival of their clock, own script at SS | within 30 ps | 8.5 ps (752 `core_clk`), 0.4 ps (38 `smp_clk`) | 4.6 ps (749), 0.8 ps (38) |
| the same in sign-off's count, at SS | within 5% of the period | 9.0 ps (752), 1.3 ps (38), bar 37.0 ps | 6.4 ps (749), 0.7 ps (38), bar 33.3 ps |
| static IR drop, fed at the assumed M8 crossings | <= 3% per rail | 1.22% (`VDD`), 1.35% (`VSS`) | 1.50% (`VDD`), 1.59% (`VSS`) |
| Vt mix of the routed netlist | SLVT <= 35%, RVT >= 30% | SLVT 5.8%, RVT 70.3% | SLVT 7.0%, RVT 60.4% |
| leakage at TT (sign-off) and SS (own, estimate) | | 1.899, 2.470 mW | 1.924, 2.633 mW |
| power of the workload (estimate) | | 122.8 mW | 138.4 mW |
| global-route overflow after repair | | 418 tracks | 376 tracks |
| synthesized cells | <= 170,000 | 68,057 | 71,868 |
| placed instances | about 85,000 | 87,227 (79,687 cells and 7,540 taps) | 90,573 (83,033 cells and 7,540 taps) |
| wire length | | 844,962 um | 812,827 um |
| clock-pin slew at TT | <= 60 ps | 31.5 ps | 20.7 ps |
| lane cycles a symbol (`symbol_cycles` x `lanes`) | <= 126,600 | 11,240 x 11 = 123,640 | the same |
| residual latency, pass-through latency | <= 4, exactly 2 cycles | 3, 2 | 3, 2 |
| die area | <= 55,780 um2 | 55,717 um2 | 55,717 um2 |
| utilization | 64% | 63.0% routed (miss) | 63.6% routed (miss) |
| DRC, LVS, routing | clean | clean | clean |
| scan shift, four-state reset, equivalence, spare cells, floorplan | pass | pass | pass |
| lane gates, sounding tail, LMS_EN under stalls, capture time-out, header slot, kernel write in a core reset, time-out at a first beat, descriptor queue and its variants | pass | pass, on the RTL that both grades share | the same run |
| Liberty views of both modes read back against flat timing, at every pin with an arc (699 functional, 715 shift) | within 5 ps | 3.2 ps at SS, 2.6 ps at FF | 3.4 ps at SS, 2.7 ps at FF |

Every figure is of run r53.
The design is flat, so the sign-off timing is
also the flat timing. Figures that involve the SRAMs rest on their
typical-only timing model and the specification's estimated SRAM powers
(scaled with the clock for the faster grade), so they are estimates.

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
| 1.7 | 30eb583 | `make signoff SIGNOFF_ARGS=--record` (both grades), then `signoff run signoff/celle_ec.toml --release` and `signoff run signoff/celle_ec_1500.toml --release` | r39 (clean checkout), r40 and r41 (`--release`) | SIGNOFF PASS for both grades; SIGNOFF PASS for both under the release bars |
| 1.8 | 3c9d351 | `make signoff SIGNOFF_ARGS=--record` (both grades), then `signoff run signoff/celle_ec.toml --release` and `signoff run signoff/celle_ec_1500.toml --release` | r48 (clean checkout), r49 and r50 (`--release`) | SIGNOFF PASS for both grades; SIGNOFF PASS for both under the release bars |
| 1.9 | 6eb68e5 | `make signoff SIGNOFF_ARGS=--record` (both grades), then `signoff run signoff/celle_ec.toml --release` and `signoff run signoff/celle_ec_1500.toml --release` | r53 (clean checkout), r54 and r55 (`--release`) | SIGNOFF PASS for both grades; SIGNOFF PASS for both under the release bars |

Each release is rebuilt from a checkout of its commit with the command given,
away from the present lock folder for releases before 1.7 (Release notes).

## Open points

Release 1.9 passes every sign-off run of both grades, but the design is not
yet signed off. The points below hold for both grades unless one is named,
and each point of release 1.6 is given in full in the Release notes.

- Utilization is 63.0% routed in `celle_ec` (62.9% at the freeze area) and 63.6% in `celle_ec_1500`, against the 64% target, misses listed in `signoff/pending`.
- Sign-off's timer takes each input of a gate alone, where 6,016 cells of `celle_ec` and 6,630 of the grade have inputs on one net that switch together. Its hold is optimistic wherever such a cell lies on an earliest path: at SS an AO32x1 with A2 and A3 on one net falls 10.2 ps faster than A2 alone in a transistor-level simulation (run r47). `make joint-hold` stands in and passes, and the rows `celle_ec.joint_inputs` and `celle_ec_1500.joint_inputs` in `signoff/pending` say so. In run r53 the worst hold counted that way equals sign-off's in both grades, because the worst endpoints pass no such cell, while 4,500 to 5,400 endpoints lose up to 79.4 ps (`celle_ec`) and 105.6 ps (the grade) of their hold slack.
- The layout tool takes off about 6 ps more than the simulation at those AO32x1 cells, so its hold repair and the views are on the safe side there, and 1 to 32 hold cells of `celle_ec` and up to 4 of the grade stand only for the joint switching (run r53). Nothing was recovered.
- On the other edge such cells are 5 to 7 ps slower than either input alone, and both timers take the single-input table for setup. A probe charging 7 ps for each such cell left the worst affected setup paths at +46.5 and +36.4 ps on the release 1.8 layouts (run r47), but no check counts setup that way, and the probe was not repeated on the release 1.9 layouts. The AO33x2 pair of the grade's `tx_type[0]` path was not simulated.
- A timer that passes no edge through a clock gate whose test enable is held at 1, as OpenROAD with the kit's libraries, left 14 of the 16 `scan_out` pins untimed in shift mode on the routed netlists of release 1.8 (run r43), and those of release 1.9 were not counted again. The shift-mode Liberty views time all 16 (Integration notes).
- For the hold of an output port against a `-reference_pin`, the layout tool and OpenROAD take the reference's late and early arrival, and read 21 to 36 ps apart (run r42). The read-back times every port from the clock port, so this does not enter it.
- The rows are inset by 24 nm for the strap vias, so the die is 55,717 um2 rather than 55,697 um2, still under the goal.
- Text labels of the pins on the outer rows lie up to 39 nm outside the die in the GDS, while the drawn shapes stay within it.
- Three mutants survive in sign-off's draw, within the bar: two of the lane clock gates, on which `make gate-check` fails, and the reset term of the kernel table's tap select held at 1, on which `make kernel-reset-check` fails (run r52). Sign-off does not count either check.
- A window that spans two downstream symbols is cancelled by only 15 to 17 dB (Cancellation depth). The specification sets no depth.
- The IR-drop result holds only while the chip's M8 straps stand at the assumed positions (Integration notes, section Power grid).
- Hold at FF is +10.3 ps (`celle_ec`) and +9.9 ps (`celle_ec_1500`) in sign-off against the flow's 10 ps repair target. The layouts of release 1.9 take 2,406 and 2,302 hold cells, against 1,437 and 1,609 in release 1.8. In `celle_ec` 720 of them stand at the D pins of the window unit's shift chain, whose gated clock branch reaches its registers about 30 ps after the branch of the window registers that load it, in the hold check at FF of the one path that was read. In the grade the most stand at the pass-through register D inputs (497), at top-level logic (470) and at cancel-unit registers (348), and those were not traced.
- Global-route overflow is 418 tracks in `celle_ec` and 376 in `celle_ec_1500`. Detailed routing is clean in both.
- Up to a third of each history SRAM's read registers stand beside the read muxes, up to 198 um from the SRAM, and are left to the placer.
- The spares cost hold cells against release 1.3, and the spacing rule that limits the loss was found by comparing builds, without tracing the mechanism.
- The metal-only stage judges a spare path by the moved pin, and in release 1.5 the reach table would have missed the `b_lms` endpoint's slack by 19.4 ps.
- The four-state reset check covers only overlapping resets, because resets that do not overlap leave the flush handshake unknown in four-state simulation.
- A `b_lms` fed from the held register alone, loaded while the first beat waits, still passes every test (run r29).
- The window from `n` to `q - 2` with residuals still queued is not tested, and sign-off's `lms_symbol` run neither stalls `res_ready` nor reads back `H` beyond group 6.
- Sign-off's bench does not reach the branches that raise a flush request outside a reset. The queue check reaches them.
- A beat of a held group still counts toward the LMS queue room that gates `us_ready`, which is on the safe side.
- A step of 15 written while a sounding symbol is running is not tested.
- The sounding-tail, LMS_EN stall, capture time-out, header slot, kernel reset, first-beat time-out and descriptor-queue checks are the project's own simulations, which sign-off's bench does not run.
- The queue check cannot see the end of a flush, so an old word may be read for 25.5 ns after a write-side reset, or a new word lost for 42.0 ns after a read-side reset.
- The queue variant whose requests reset to 1 now fails on the directed case `stale_ack` by name, but its write-side half alone passes the queue check, and the case cannot be built at the swapped clock ratio.
- Metal-only fixes of `celle_ec_1500` are planned at a reach of 30 um, within which 93.0% of the control registers have a whole spare group (run r53). The grid was laid for the 50 um of `celle_ec` (Design plan, section Spare cells).
- The faster grade leaks more: 0.412 mW of SLVT leakage at SS against 0.319 mW, with RVT at 60.4% of its cells.
- The faster grade has 90,573 placed instances against about 85,000 in the specification, because its synthesis gives 71,868 cells at 666.7 ps.
- The port buffers of `scan_in`, `pt_in` and `pt_out` are placed by rule. Where the others stand against their pins was not measured on the release 1.9 layouts.
- Sign-off's bench and netlist runs of `celle_ec_1500` run at the 740.7 ps of `design.json`. They have no delays, and only the grade's workload, which sets its power and IR drop, runs at 666.7 ps.

## Building

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and the synthesis, place-and-route, simulation and
equivalence tools that `tools/` names with their versions, with OpenROAD and
KLayout for the SPEF view, pictures and the GDS merge, Verilator, Python 3
with NumPy and pytest, and the ASAP7 platform of the OpenROAD flow scripts in
`$FLOW_HOME`.

| command | result |
|---|---|
| `make final`, `make final GRADE=celle_ec_1500` | synthesis to the routed netlist and GDS of a grade in `build/GRADE/`, `celle_ec` when no grade is given |
| `make pictures` | pictures of the placed and the final layout, plain and with the cells coloured by unit |
| `make views` | GDS, LEF, Liberty of each mode at SS and FF, routed netlist, SPEF, the SDC of each mode and the Vt-mix report, with the text views committed in `views/GRADE/` |
| `make views-readback` | the LEF and the Liberty views of both modes read back against the routed netlist and its flat timing at every pin with an arc, with each pin without one named |
| `make joint-switching` | transistor-level delays of cells whose inputs share a net, against the kit's tables (run r47) |
| `make gate-check` | the lane clock gates against their rule (Design plan, section Lane clock gates), in every run of the bench on the RTL |
| `make ci` | the test command of CI: model tests, bench with mutants and coverage, the lane-gate, sounding-tail, capture time-out, header slot, LMS_EN stall, kernel reset, descriptor-queue and first-beat time-out checks and the queue's variants, then for each grade the flow with its checks, equivalence, scan shift, four-state reset, early sign-off, the floorplan check and the spare check on the final layout |
| `make signoff` | the checks on the RTL, then for each grade every stage, the views, the whole sign-off run and the project's own checks on the layout, with the leakage, the Vt mix by stage, the slack by path class and the census of the control endpoints |
| `make eco-src`, `make eco`, `make eco-views`, `make eco-checks`, `make eco-bench-start` | a functional ECO on the released layout, once `ECO_PATCHES`, `ECO_RUNS` and `ECO_NAME` name one (Design plan, section Functional ECO). No ECO is defined in release 1.9, and while `ECO_PATCHES` names no patch each target says so and fails. The scripts last ran with patches at release 1.5 (commit 352342e, metal-only) and release 1.2 (commit 91c1e77, with new cells) |
| `make eco-try ECO_EDITS=... ECO_TRY=...` | the metal-only stage alone on a given edits file, to try its stops |
| `$PYTHON_EXE scripts/eco_diff START.def ECO.def START.gds ECO.gds --lyp LYP` | the nets and the GDS layers that an ECO changed |
| `make scan-check`, `make reset-check`, `make tail-check`, `make lms-symbol-check`, `make capture-timeout-check`, `make header-slot-check`, `make kernel-reset-check`, `make timeout-first-check`, `make queue-check`, `make equivalence`, `make port-skew`, `make vtmix`, `make util`, `make check-floorplan`, `make spare-check` | the project's own checks, with `make views-readback` and `make queue-variants` (the queue check on copies of the queue broken by the patches in `tests/queue/`, each of which must fail) |
| `make spare-reach`, `make hold-buffers` | the delay that two spare gates and a wire add, behind the reach of the spare grid, and the cells that hold repair put in, by what they protect |
| `make joint-hold`, `make joint-hold-buffers` | hold of the routed netlist at SS, TT and FF in both modes with the inputs of a gate that share a net timed as switching together, which must reach `JOINT_HOLD_LIMIT` (0 ps), and the hold cells on the paths that lose slack that way (Tools) |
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
