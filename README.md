# Celle-EC

Celle-EC is the full-duplex echo canceller of one 192 MHz sub-band of a DOCSIS
4.0 FDX node. It captures the downstream subcarriers that the node transmits,
forms the echo that they leave in the upstream band from an adaptive echo
response and a 32-tap leakage kernel chosen by the window offset, and returns
each upstream subcarrier with that estimate subtracted. Sounding symbols train
the echo response by LMS. The block is hardened flat as `celle_ec` on ASAP7
with a 1.35 GHz core clock, 11 projection lanes and 14 SRAM macros, in an
outline of 338.04 x 169.02 um. Release 1.2 (commit 91c1e77) adds a hold of
the coefficients of any subcarrier group whose LMS step is 15, made as the
block's first functional ECO on the routed layout of release 1.1 (commit
3213503). **The design is not signed off:** each release gives **SIGNOFF
OPEN** in its whole sign-off run (runs r09 and r11, and both again from a
clean checkout in run r12) and **SIGNOFF FAIL** under the release bars (runs
r10 and r13), because every check passes except the specification's goal on the die
area, which no floorplan can reach while the 64% die's core is lower than the
upright kernel table. That miss, the utilization miss that follows from it
and a pessimistic miss of the views read-back stand in `signoff/pending`.

![layout, cells coloured by unit](runs/r09_units.png)

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 5% OCV, 22 ps uncertainty | setup slack >= 0 | +32.6 ps | r09, 3213503 |
| hold at SS, TT and FF | >= 0 | +9.5 ps (FF) | r09, 3213503 |
| lane cycles a symbol (`symbol_cycles` x `lanes`) | <= 126,600 | 11,240 x 11 = 123,640 | r09, 3213503 |
| residual latency | <= 4 cycles | 3 | r09, 3213503 |
| pass-through latency | exactly 2 | 2 | r09, 3213503 |
| synthesized cells | <= 170,000 | 70,359 | r09, 3213503 |
| placed instances | about 85,000 | 80,827 cells without taps and fillers, 2,102 of them from hold repair | r09, 3213503 |
| static IR drop, fed at the assumed M8 crossings | <= 3% per rail | 1.43% | r09, 3213503 |
| Vt mix of the routed netlist | SLVT <= 35%, RVT >= 30% | SLVT 5.7%, RVT 71.2% | r09, 3213503 |
| port registers against the mean clock arrival | within 30 ps | 6.5 ps (own script), 12.3 ps in sign-off's wider set | r09, 3213503 |
| clock-pin slew at TT | <= 60 ps | 23.0 ps | r09, 3213503 |
| die area | <= 55,780 um2 | 57,136 um2 (miss) | r09, 3213503 |
| utilization | 64% | 62.5% at the freeze area, 62.8% routed (miss) | r09, 3213503 |
| DRC, LVS, routing | clean | clean | r09, 3213503 |
| scan shift, four-state reset, lane gates, equivalence | pass | pass | r09, 3213503 |
| views read back against flat timing | within 5 ps | within 0.6 ps at every `pt_*` pin; `us_data` hold up to 17.2 ps pessimistic (listed) | r09, 3213503 |
| power of the workload | | 123.2 mW (estimate) | r09, 3213503 |

The design is flat, so the sign-off timing is also the flat timing. Figures
that involve the SRAMs rest on their typical-only timing model and the
specification's estimated SRAM powers, so they are estimates.

## Releases

| version | commit | runs | verdict |
|---|---|---|---|
| 1.0 | af732ac | r06 (`make signoff` from a clean checkout), r07 (`--release`) | SIGNOFF OPEN; SIGNOFF FAIL under the release bars, on the die-area goal alone |
| 1.1 | 3213503 | r09 (`make signoff` from a clean checkout), r10 (`--release`) | SIGNOFF OPEN; SIGNOFF FAIL under the release bars, on the die-area goal alone |
| 1.2 | 91c1e77 | r11 (the ECO and its whole sign-off), r12 (`make signoff` from a clean checkout, both levels), r13 (`--release` of `celle_ec_eco1`) | SIGNOFF OPEN for `celle_ec_eco1` and for `celle_ec`; SIGNOFF FAIL under the release bars, on the die-area goal alone |

Release 1.1 changes the layout scripts only, on the RTL, testbench and bench
data of 1.0: the pass-through stages stand beside their pins and the kernel
table, the scan chains are stitched again after the clock tree, and hold is
repaired once on the global routes (run r08). Later commits hold records and
documents only. The release run (r10) on the build of r09 passed every check
but the die-area goal, the lock of the specification's limits and testbench
included. The views are built with `make views` into
`build/celle_ec/views/`: GDS, LEF, Liberty at SS and FF, the routed netlist,
SPEF, the SDC of each mode and the Vt-mix report. The text views are committed
in `views/`, and every whole sign-off run holds them equal to the build.

## Release 1.2: coefficient hold by ECO

An `LMS_STEP` field of 15 now holds its group: on a sounding symbol the
group's coefficients keep their values and its residuals carry `res_flags`
bit 1 = 0, while the other groups adapt (Interface, section LMS update). A
controller that used step 15 as the smallest step under 1.1 sees the new
behaviour (`doc/integration.rst`, section Coefficient hold).

Release 1.2 was made as an ECO on the routed database of release 1.1, whose
RTL, testbench, bench data and layout scripts stayed as they were. Patches of
the RTL, the model, the case generator and the testbench were applied to a copy
of the sources, the patched RTL was synthesized, the cones of the changed
registers were copied into the routed netlist (`scripts/eco_patch`), and
`flow/eco.tcl` placed and routed them on a copy of the release database, timed
on sign-off's parasitics. The ECO's own configuration held the ports, pins,
pin order, outline, clock tree and placement of 1.1, and bounded the cells
moved, resized, added and removed and the nets routed again.

From release 1.3 the RTL, the model, the case generator and `tests/cases`
carry the hold, and the bench runs `hold` among its 11 runs. The group codes
60 to 63, which only beats after subcarrier 3839 reach, read a step of 0, and
an assertion in the RTL with the sounding-tail check (`make tail-check`)
guards those beats (run r14). The ECO scripts stay for the next functional
ECO, which gives its patches and start database to the ECO targets (Design
plan, section Functional ECO). Their last run is r11, and nothing runs them at
this commit.

| figure (whole sign-off) | release 1.1 (r09, r12) | release 1.2 (r11, r12) |
|---|---|---|
| start cells moved, resized | | 0, 0 |
| cells added, removed; nets routed again | | 156, 148; 583 (bounds 190, 165; 875) |
| setup slack at SS | +32.6 ps | +31.8 ps |
| hold slack at SS, TT, FF | +24.4, +15.0, +9.5 ps | +24.4, +15.0, +9.5 ps |
| IR drop (VSS) | 1.43% | 1.43% |
| SLVT, RVT | 5.7%, 71.2% | 5.7%, 71.1% |
| port skew, sign-off (func, SS) | 12.3 ps | 12.3 ps |
| DRC, LVS | clean | clean |
| bench, gate-level simulation, equivalence, scan shift, four-state reset | pass (10 runs) | pass (11 runs, `hold` among them) |
| verdict | SIGNOFF OPEN (die area) | SIGNOFF OPEN (die area) |

From a clean checkout of commit 91c1e77, `make signoff` rebuilt the 1.1
layout byte for byte as at commit 3213503, made the ECO on it with the same
result as r11, and ran both sign-off configurations and every own check on
both layouts in 113 minutes (run r12). Under the release bars the ECO's
configuration passed 30 checks, the record of its figures among them, and
failed on the die-area goal alone (run r13).

CI and `make signoff` run no ECO step from release 1.3 on.

## Status

Release 1.1 is signed off by the runs r09 and r10, and release 1.2 by run
r11, in: function (bench, coverage, mutants,
gate-level simulation, equivalence), crossings, timing in both modes at SS, TT
and FF, clocks, electrical rules, power, IR drop, DRC, LVS, routing, the locked
limits and testbench, the committed hand-off views and IR feed points, and the
goals on throughput and latency.
The project's own checks pass on the same layout, two of them by a listed
miss.

Not signed off, as listed in `signoff/pending`:

| item | figure | cause |
|---|---|---|
| die area (`celle_ec:goals:die_area_um2`) | 57,136 um2 against at most 55,780 um2 | The 2:1 die of 64% utilization has a core 164.9 um high, lower than the 166.6 um kernel table. The smallest 2:1 die that holds the table is 338.04 x 169.02 um (run r05). |
| utilization (project row) | 62.5% at the cells, taps and macros of RTL freeze, 62.8% routed, against 64% | the same |
| views read-back (project row `views_readback`) | the Liberty views ask up to 17.2 ps (SS) and 8.9 ps (FF) more hold at the 32 `us_data` pins than flat timing | The layout tool that writes the views takes shorter early delays for the AO cells on those paths. The difference is on the safe side. |

Six floorplans were placed and routed at the smallest outline before one
closed (run r05, Design plan, section Floorplan). The two-tier floorplan of
run r04 (345.24 x 172.62 um, SIGNOFF PASS under the earlier limits) stays in
the floorplan script as the fallback.

### Open points

- The power of the workload is 1.1 mW above release 1.0. The bus wire from
  the `pt_in` pins across the die is now driven inside the block, where in 1.0
  it ran from each pin to a port buffer far inside and was driven from
  outside. The cells on the bus path draw 1.03 mW more, and the rest of the
  block is unchanged within 0.1 mW (run r09).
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
- Hold at FF is +9.5 ps, against +16.5 ps in release 1.0, because hold is now
  repaired to 10 ps on the global routes (run r08). Every input port needs 30
  to 35 ps of hold delay at FF against its budget, which costs the
  pass-through inputs setup at SS, where they now set the worst path.
- Global-route overflow over the adjusted capacity is 716 tracks, against 550
  in release 1.0, all in the channels of the SRAM tier. Detailed routing is
  clean.
- Release 1.2: a beat of a held group still counts toward the room in the LMS
  queue that gates `us_ready`, so a held group does not shorten a sounding
  symbol. This is on the safe side and changes no result.
- Release 1.2: a step of 15 written while a sounding symbol is running is not
  tested. The interface asks for register writes between symbols.
- Release 1.2: the ECO also replaces the group-step registers `b_shift`,
  whose RTL is unchanged, because the new synthesis fills the undefined group
  codes 60 to 63 differently and sign-off compares the routed netlist with
  that synthesis (run r11).
- Release 1.2: `scripts/eco_patch` matches nets of the two netlists by random
  simulation, and only the equivalence proofs that follow (sign-off's and
  `make equivalence`) show that the patch is right. CI runs the ECO on the
  flow's parasitics, not on sign-off's. A `make eco` without a whole sign-off
  run first runs sign-off's extraction alone, about 16 minutes.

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
| `make ci` | the test command of CI: model tests, bench with mutants and coverage, the lane-gate and sounding-tail checks, the flow with its checks, equivalence, scan shift, four-state reset, early sign-off and the floorplan check |
| `make signoff` | every stage, the views, the whole sign-off run of `celle_ec` and the project's own checks |
| `make eco-src ECO_PATCHES=...` | the patched copy of the sources in `build/celle_ec_eco/src/`, with its cases and design description |
| `make eco` | the ECO: the patched RTL synthesized, the patch worked out, and the ECO's routed database, netlist, DEF, SPEF and GDS in `build/celle_ec_eco/` |
| `make eco-views` | the ECO's hand-off views in `build/celle_ec_eco/views/` |
| `make eco-checks` | the project's own checks on the ECO's layout |
| `make eco-picture` | the region of the ECO's new cells, with the places of the removed gates |
| `make scan-check`, `make reset-check`, `make tail-check`, `make equivalence`, `make port-skew`, `make vtmix`, `make util`, `make check-floorplan`, `make views-readback` | the project's own checks |
| `make hold-buffers` | the cells that hold repair put in, by what they protect |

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
