# Dawson-ACQ

Dawson-ACQ is the GNSS acquisition correlator bank of a satellite navigation
receiver, implemented as one flat ASAP7 block (`dawson_acq`) at 1.0 GHz. It
captures a 16,384-sample snapshot of 2-bit I/Q from the RF front end into two
ping-pong snapshot memories and replays it at core speed against a window of
code phases and Doppler bins, for four PRNs at once. Twenty lanes each add
every wiped-off sample into one of 16 complex partial sums, a shared combiner
forms four correlations per lane, and coherent and noncoherent accumulation
feed a peak list that leaves on a 64-bit result stream. Control, replica
loading and test access use a 32-bit AXI4-Lite slave.

<img src="runs/layout/layout_small.png" alt="Routed layout" width="145">

The routed layout above is 116.0 x 230.6 um, with the snapshot memories on
the west edge, the lanes and the dump spine in the middle and the
noncoherent memories on the east edge. The block is not signed off: the
whole sign-off run ends SIGNOFF FAIL, and the open items are listed
below and in `signoff/pending`.

## Targets and measured results

The figures come from the whole sign-off run full3, `signoff run
signoff/dawson_acq.toml --record --out build/signoff/full3`, on the layout that
`make finish` built at commit 7c87d07 (RTL frozen at 5f2bfa3), unless the row
names another run. Excerpts of the reports are kept under `runs/`, with the
record of each run in `runs/README.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Size | about 50,000 cells (ceiling 100,000) | 43,123 synthesized cells at `LANES` = 20 (37,515 at 16, 33,420 at 12) | `make synth`, eb5eee1 |
| Pass length | 64 x (256 + `LANES`) = 17,664 cycles | 17,664 cycles | full3, bench `test=workload` |
| Setup slack, clk_core at SS | >= 0 at 1.0 ns, 30 ps uncertainty, 5% OCV | +37.7 ps in `func` (shift +761.4 ps) | full3 |
| Hold slack at FF and SS | >= 0, 10 ps uncertainty | +6.7 ps at FF, +30.8 ps at SS | full3 |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 15 scan-enable pins up to 9 ps over 320 ps at SS | full3 |
| Starting utilization | 56% | 55.99% (routed: 62.85%) | `make floorplan` and `make finish`, 7c87d07 |
| Region density at start | at most 65% | at most 64.1% of free area (68.1% of row area in the east region) | `make floorplan`, eb5eee1 |
| SLVT share | at most 25% of cells | 8.8% (routed) | `make finish`, 7c87d07 |
| Static IR drop | at most 3% per rail | 5.11% on VDD and 5.13% on VSS, at the coherent register files; standard cells at most 2.9% | full3 |
| Scan chains | at most 400 flops, one domain each | 39 chains, longest 388; all pass the shift simulation | `make finish` and `tools/scan_shift.sh`, 7c87d07 |
| clk_core and clk_cfg insertion | matched within 20 ps | 7.0 ps (SS), 4.9 ps (FF) | `make finish`, 7c87d07 |
| Banned cells of the kit update | about 5% before the ECO | 6.4% of the routed netlist | `count_banned.py`, 7c87d07 |
| Coverage | 90% lines and branches | 99.8% lines, 99.6% branches | full3 |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30 and 20 of 20 caught | full3 |
| Equivalence | routed netlist equal to the synthesized one and to the RTL | proved (sign-off equiv and rtl; `tools/eqcheck_layout.sh`) | full3 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass, `ir` and `electrical` fail; with both now listed in `signoff/pending`, a rerun of those checks (`--only electrical,power,ir`) ends OPEN | full3 |

## What is closed and what is open

Closed, by the runs named above:

- The full-size RTL at 20 lanes with its self-checking bench: ten runs pass on the RTL and on the synthesized and routed netlists from random and all-ones starts; coverage and mutants meet their bars.
- Every design-review finding DR-1 to DR-13 has its test or run (`doc/review.rst`, `doc/design_review.rst`), except the banned-cell target below.
- The floorplan designed from the data flow, placement, scan, clock trees, routing with no overflow and no router violation, GDS; DRC and LVS pass.
- Setup and hold in both modes at SS, TT and FF, clocks, port budgets, crossings, equivalence of the routed netlist to the synthesized one and to the RTL, and the scan shift simulation through all 39 chains.
- RTL freeze at commit 5f2bfa3 with `LANES` = 20, `SCAN_CHAINS` = 39 and the outline in `doc/plan.rst`.

Open:

- Static IR drop is 5.1% on each rail at the four coherent register files, against 3%. Standard cells drop at most 2.9%. Sign-off counts each register file at 6.5 mW (5.5 mW of Liberty power plus the specification's 1 mW); they need a denser strap pattern of their own.
- Fifteen pins of the scan-enable tree exceed the 320 ps slew limit at SS by up to 9 ps after extraction.
- The cells that the kit update bans are 6.4% of the routed netlist against a target of about 5%.
- The bench's ten runs take about 50 s against an aim of 40 s; AXI4-Lite writes of about 17 core cycles each dominate the loading of snapshots and replicas.
- The kit-update ECO and the hand-off views (LEF, Liberty, SPEF) are not built yet.

Every open item stands in `signoff/pending` with its reason. The sign-off
command stops with "SIGNOFF ERROR: there are two lists of open items,
tb/pending and signoff/pending; keep one" when both exist, so the bench's
open items, of which there are none, would also go into `signoff/pending`.

## Building and checking

The project needs the installed tools listed in `tools/README.rst` (the
synthesis, place-and-route, simulation and equivalence programs, OpenROAD
for pictures and KLayout for the GDS) and the sign-off command `signoff`,
which is the project's sign-off.

| Command | What it does |
|---|---|
| `make check` | The checks that continuous integration runs (`.ci/run`): the model's unit tests, the bench with coverage and mutants, the flow through placement with its floorplan and scan targets, the early sign-off check, equivalence of the placed netlist to the RTL, the lane-count check, the four-state reset check and the banned-cell count. It ends with a line `ci: N passed, M failed`. |
| `make finish` | Synthesis, floorplan, placement, scan, clock trees, routing, fill, netlist and GDS, each stage saved under `build/dawson_acq/`. |
| `make pictures` | Layout, placement and congestion pictures. |
| `make signoff` | `make finish` and the pictures, then the whole sign-off and the project's own checks of the layout: scan shift, equivalence of the routed netlist to the synthesized one, the four-state reset check on the routed netlist and the banned-cell count. |
| `signoff run signoff/dawson_acq.toml` | The whole sign-off alone, on the layout that `make finish` built. |
| `tools/eqcheck_layout.sh` | Equivalence of the routed netlist to the synthesized one, scan held off. |
| `tools/scan_shift.sh` | Scan shift simulation of the routed netlist through every chain. |

`build/` may be a link to a folder outside the checkout; every result
rebuilds from committed files.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, size and RTL freeze.
- `doc/interface.rst`: ports, registers, windows, result records and concurrent requests.
- `doc/integration.rst`: notes for chip integration.
- `doc/review.rst` and `doc/design_review.rst`: the design-review findings and their tests.
- `model/`: the bit-exact reference model and the generator of `tests/cases/`.
- `runs/`: run records, pictures and report excerpts.
