# Celle-EC

Celle-EC is the full-duplex echo canceller of one 192 MHz sub-band of a DOCSIS
4.0 FDX node. It captures the downstream subcarriers that the node transmits,
forms the echo that they leave in the upstream band from an adaptive echo
response and a 32-tap leakage kernel chosen by the window offset, and returns
each upstream subcarrier with that estimate subtracted. Sounding symbols train
the echo response by LMS. The block is hardened flat as `celle_ec` on ASAP7
with a 1.35 GHz core clock, 11 projection lanes and 14 SRAM macros, in an
outline of 338.04 x 169.02 um. **The design is not signed off:** the whole
sign-off run gives **SIGNOFF OPEN** (run r06, commit af732ac), because every
check passes except the specification's goal on the die area, which no
floorplan can reach while the 64% die's core is lower than the upright kernel
table. That miss and the utilization miss that follows from it stand in
`signoff/pending`.

![layout, cells coloured by unit](runs/r06_units.png)

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 5% OCV, 22 ps uncertainty | setup slack >= 0 | +14.8 ps | r06, af732ac |
| hold at SS, TT and FF | >= 0 | +16.5 ps (FF) | r06, af732ac |
| lane cycles a symbol (`symbol_cycles` x `lanes`) | <= 126,600 | 11,240 x 11 = 123,640 | r06, af732ac |
| residual latency | <= 4 cycles | 3 | r06, af732ac |
| pass-through latency | exactly 2 | 2 | r06, af732ac |
| synthesized cells | <= 170,000 | 70,359 | r06, af732ac |
| placed instances | about 85,000 | 90,832 cells without taps and fillers | r06, af732ac |
| static IR drop, fed at the assumed M8 crossings | <= 3% per rail | 1.37% | r06, af732ac |
| Vt mix of the routed netlist | SLVT <= 35%, RVT >= 30% | SLVT 5.5%, RVT 72.3% | r06, af732ac |
| port registers against the mean clock arrival | within 30 ps | 10.1 ps (own script), 35.5 ps in sign-off's wider set (bar 37 ps) | r06, af732ac |
| clock-pin slew at TT | <= 60 ps | 21.5 ps | r06, af732ac |
| die area | <= 55,780 um2 | 57,136 um2 (miss) | r06, af732ac |
| utilization | 64% | 62.5% at the freeze area, 63.7% routed (miss) | r06, af732ac |
| DRC, LVS, routing | clean | clean | r06, af732ac |
| scan shift, four-state reset, lane gates, equivalence | pass | pass | r06, af732ac |
| power of the workload | | 122.1 mW (estimate) | r06, af732ac |

The design is flat, so the sign-off timing is also the flat timing. Figures
that involve the SRAMs rest on their typical-only timing model and the
specification's estimated SRAM powers, so they are estimates.

## Status

Signed off by the run r06: function (bench, coverage, mutants, gate-level
simulation, equivalence), crossings, timing in both modes at SS, TT and FF,
clocks, electrical rules, power, IR drop, DRC, LVS, routing, the locked
limits, the committed hand-off views and IR feed points, and the goals on
throughput and latency. The project's own checks pass on the same layout.

Not signed off, as listed in `signoff/pending`:

| item | figure | cause |
|---|---|---|
| die area (`celle_ec:goals:die_area_um2`) | 57,136 um2 against at most 55,780 um2 | The 2:1 die of 64% utilization has a core 164.9 um high, lower than the 166.6 um kernel table. The smallest 2:1 die that holds the table is 338.04 x 169.02 um (run r05). |
| utilization (project row) | 62.5% at the cells, taps and macros of RTL freeze, 63.7% routed, against 64% | the same |

Six floorplans were placed and routed at the smallest outline before one
closed (run r05, Design plan, section Floorplan). The two-tier floorplan of
run r04 (345.24 x 172.62 um, SIGNOFF PASS under the earlier limits) stays in
the floorplan script as the fallback.

### Open points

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
- The Liberty views agree with flat timing of the routed netlist within 1 ps on
  clock-to-output. At the `pt_in` pins, whose wire to the port buffer is long,
  they ask up to 9.6 ps more setup and 7.8 ps less hold at SS, so the chip
  should keep 8 ps of hold margin there (`runs/views_readback.rst`,
  `doc/integration.rst`). The read-back check, with its 5 ps limit, fails.
- Sign-off's port-skew item, which also counts the read registers of the last
  history SRAM, reads 35.5 ps at SS: inside its bar of 37 ps, but above the
  plan's 30 ps. The registers directly behind the ports lie within 10.1 ps.

## Release 1.0

Release 1.0 is built from the layout of commit af732ac. From a clean
checkout of that commit with an empty build folder, `make signoff` ran every
stage, the hand-off views, the whole sign-off run and the project's own
checks in 55 minutes, with the verdict **SIGNOFF OPEN** and every own check
passing (run r06). In the same checkout, moved to commit 0570511 (documents
and `runs/signoff.csv` only), `signoff run signoff/celle_ec.toml --release`
gave **SIGNOFF FAIL**, because the release bars allow nothing open and the
die-area goal fails; every other check passed (run r07). The tag `v1.0` marks
the commit that records both runs. The views are built with `make views` into
`build/celle_ec/views/`: GDS, LEF, Liberty at SS and FF, the routed netlist,
SPEF, the SDC of each mode and the Vt-mix report. The text views are committed
in `views/`, and every whole sign-off run holds them equal to the build.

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
| `make ci` | the test command of CI: model tests, bench with mutants and coverage, the lane-gate check, the flow with its checks, equivalence, scan shift, four-state reset, early sign-off and the floorplan check |
| `make signoff` | every stage, the views, the whole sign-off run and the project's own checks |
| `make scan-check`, `make reset-check`, `make equivalence`, `make port-skew`, `make vtmix`, `make util`, `make check-floorplan` | the project's own checks |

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
