# Celle-EC

Celle-EC is the full-duplex echo canceller of one 192 MHz sub-band of a DOCSIS
4.0 FDX node. It captures the downstream subcarriers that the node transmits,
forms the echo that they leave in the upstream band from an adaptive echo
response and a 32-tap leakage kernel chosen by the window offset, and returns
each upstream subcarrier with that estimate subtracted. Sounding symbols train
the echo response by LMS. The block is hardened flat as `celle_ec` on ASAP7
with a 1.35 GHz core clock, 11 projection lanes and 14 SRAM macros.

![layout](runs/r02_final.png)

## Status

The design is **not signed off**. Every check of the sign-off command has a
verdict; the misses are listed in `signoff/pending` and below. See
`runs/README.rst` for the runs behind each figure.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 5% OCV, 22 ps uncertainty | setup slack >= 0 | +8.1 ps | r02, 829168c (12 lanes) |
| hold at FF (and SS, TT) | >= 0 | +5.1 ps | r02, 829168c |
| lane cycles a symbol (`symbol_cycles` x `lanes`) | <= 126,600 | 11,240 x 11 = 123,640 | bench, 8657246 |
| residual latency | <= 4 cycles | 3 | bench, 8657246 |
| pass-through latency | exactly 2 | 2 | bench, 8657246 |
| synthesized cells | <= 1.5 x 170,000 | 67,819 | sign-off, 8657246 |
| placed instances | about 85,000 | 83,433 | r01, 9291856 |
| static IR drop | <= 3% per rail | 2.87% (fed over the whole M7 straps) | sign-off, 8657246 |
| Vt mix | SLVT <= 35%, RVT >= 30% | SLVT 18.3%, RVT 67.5% | r02, 829168c |
| port skew | within 30 ps of the mean | 21.4 ps (own script), 30.4 ps (sign-off) | r02, 829168c |
| clock-pin slew at TT | <= 60 ps | 75.2 ps (miss) | r02, 829168c |
| utilization at the outline | 64% | 58.2% at the trial outline (miss) | r02, 829168c |
| DRC, LVS, routing, antennas | clean | clean | r02, 829168c |

## Building

The project needs the installed sign-off command `signoff`, the tools named
in `tools/README.rst` (synthesis, place and route, simulation and
equivalence), OpenROAD and KLayout for pictures and the GDS merge, Verilator,
Python 3 with NumPy and pytest, and the ASAP7 platform of the
OpenROAD flow scripts in `$FLOW_HOME`.

| command | result |
|---|---|
| `make final` | synthesis to the routed netlist and GDS in `build/celle_ec/` |
| `make views` | GDS, LEF, Liberty at SS and FF, routed netlist, SPEF, SDC and the Vt-mix report |
| `make ci` | the test command: model tests, bench with mutants and coverage, the flow with its checks, equivalence, early sign-off and the floorplan check |
| `make signoff` | the whole sign-off run and the project's own checks |
| `make scan-check`, `make reset-check`, `make port-skew`, `make vtmix`, `make util`, `make check-floorplan` | the project's own checks |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.

## Documents

- `doc/plan.rst`: the design plan (specification, floorplan, clocking)
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from
- `doc/integration.rst`: notes for chip integration
- `doc/cancellation.rst`: cancellation depth against a time-domain reference
- `doc/design_review.rst`: the review table
- `runs/`: run records
