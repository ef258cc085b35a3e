# Celle-EC

Celle-EC is the full-duplex echo canceller of one 192 MHz sub-band of a DOCSIS
4.0 FDX node. It captures the downstream subcarriers that the node transmits,
forms the echo that they leave in the upstream band from an adaptive echo
response and a 32-tap leakage kernel chosen by the window offset, and returns
each upstream subcarrier with that estimate subtracted. Sounding symbols train
the echo response by LMS. The block is hardened flat as `celle_ec` on ASAP7
with a 1.35 GHz core clock, 11 projection lanes and 14 SRAM macros, in an
outline of 345.24 x 172.62 um.

![layout](runs/r04_final.png)

## Status

The whole sign-off run of the routed layout gives **SIGNOFF PASS** (run r04,
commit 496f25d), and the project's own checks pass on the same layout, with
the Vt mix met. One target of the plan is missed: the utilization is 60.3%
against 64%, because the smallest 2:1 outline that holds the two tiers of
SRAMs is larger than the 64% rectangle. That miss stands in
`signoff/pending`. Figures that involve the SRAMs rest on their typical-only
timing model and the specification's estimated SRAM powers, so they are
estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 5% OCV, 22 ps uncertainty | setup slack >= 0 | +30.5 ps | r04, 496f25d |
| hold at SS, TT and FF | >= 0 | +1.9 ps (FF) | r04, 496f25d |
| lane cycles a symbol (`symbol_cycles` x `lanes`) | <= 126,600 | 11,240 x 11 = 123,640 | r04, 496f25d |
| residual latency | <= 4 cycles | 3 | r04, 496f25d |
| pass-through latency | exactly 2 | 2 | r04, 496f25d |
| synthesized cells | <= 1.5 x 170,000 | 70,359 | r04, 496f25d |
| placed instances | about 85,000 | 83,433 at placement | r01, 9291856 |
| static IR drop, fed at the assumed M8 crossings | <= 3% per rail | 1.68% | r04, 496f25d |
| Vt mix of the routed netlist | SLVT <= 35%, RVT >= 30% | SLVT 18.2%, RVT 66.1% | r04, 496f25d |
| port skew | within 30 ps of the mean | 14.8 ps (own script), 17.2 ps (sign-off) | r04, 496f25d |
| clock-pin slew at TT | <= 60 ps | 26.0 ps | r04, 496f25d |
| utilization at the frozen outline | 64% | 60.3% (miss) | r04, 496f25d |
| DRC, LVS, routing | clean | clean | r04, 496f25d |
| scan shift, four-state reset, equivalence | pass | pass | r04, 496f25d |
| power of the workload | | 121.5 mW (estimate) | r04, 496f25d |

The design is flat, so the sign-off timing is also the flat timing.

### RTL freeze

The RTL is frozen at commit c2f50cf. After freeze an RTL change needs a reason
from a report, a review finding or a failing test. At freeze the standard
cells, taps and macros cover about 35,000 um2. The 2:1 rectangle at 64%
utilization would have a core of about 54,700 um2 and 165.4 um of height
(a die of about 332.9 x 167.5 um), which cannot hold two tiers of 84 um
macros and their 2.16 um gap. The outline is therefore the smallest one that
does: 631 rows of core (170.37 um) and a die of 345.24 x 172.62 um, at 60.3%
utilization (r03 and r04).

### Open points

- Hold at FF has 1.9 ps of margin.
- A window that spans two downstream symbols is cancelled by only 15 to 17 dB
  against a time-domain echo, the limit of 16 taps of leakage per symbol
  (`doc/cancellation.rst`). The specification sets no depth.
- Two mutants survive in sign-off's draw (the power-only clock-gate enables of
  two lanes), within the bar; no port shows them. The lane-gate check
  (`make gate-check`) probes the gated clocks in the RTL and fails when either
  is put into it.
- The IR-drop result rests on the assumed positions of the chip's M8 straps
  (`doc/integration.rst`).

## Building

The project needs the installed sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout for pictures and the GDS merge,
Verilator, Python 3 with NumPy, pytest and the KLayout module, and the ASAP7
platform of the OpenROAD flow scripts in `$FLOW_HOME`.

| command | result |
|---|---|
| `make final` | synthesis to the routed netlist and GDS in `build/celle_ec/` |
| `make pictures` | pictures of the placed and the final layout, plain and with the cells coloured by unit |
| `make views` | GDS, LEF, Liberty at SS and FF, routed netlist, SPEF, the SDC of each mode and the Vt-mix report, with the text views committed in `views/` |
| `make views-readback` | the LEF and Liberty views read back against the routed netlist and its flat timing |
| `make gate-check` | the lane clock gates against their rule (Design plan, section Lane clock gates), in every run of the bench on the RTL |
| `make ci` | the test command of CI: model tests, bench with mutants and coverage, the lane-gate check, the flow with its checks, equivalence, scan shift, four-state reset, early sign-off and the floorplan check |
| `make signoff` | the whole sign-off run and the project's own checks |
| `make scan-check`, `make reset-check`, `make equivalence`, `make port-skew`, `make vtmix`, `make util`, `make check-floorplan` | the project's own checks |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files. Stages rebuild when the content of their inputs changes.

## Documents

- `doc/plan.rst`: the design plan (specification, floorplan, clocking)
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from
- `doc/integration.rst`: notes for chip integration
- `doc/cancellation.rst`: cancellation depth against a time-domain reference
- `doc/design_review.rst`: the review table
- `runs/`: run records, and `runs/signoff.csv`, the figures of the last
  whole sign-off run
