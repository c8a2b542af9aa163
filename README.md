# Dawson-ACQ

Dawson-ACQ is the GNSS acquisition correlator bank of a satellite navigation
receiver, implemented as one flat ASAP7 block (`dawson_acq`) at 1.0 GHz,
as a faster grade at 1.1 GHz, and as a smaller derivative with 16 lanes. It
captures a 16,384-sample snapshot of 2-bit I/Q from the RF front end into two
ping-pong snapshot memories and replays it at core speed against a window of
code phases and Doppler bins, for four PRNs at once. Twenty lanes each add
every wiped-off sample into one of 16 complex partial sums, a shared combiner
forms four correlations per lane, and coherent and noncoherent accumulation
feed a peak list that leaves on a 64-bit result stream. Control, replica
loading and test access use a 32-bit AXI4-Lite slave.

<img src="runs/capture_reset/frozen_layout_small.png" alt="Routed layout of the frozen database" width="145">

The routed layout above is the frozen database of the mended RTL (run
cap-frozen), 116.0 x 230.6 um, with the
snapshot memories on the west edge, the lanes and the dump spine in the
middle and the noncoherent memories on the east edge; the M8 and M9 supply
mesh is left out of the picture.

The block is handed over as two databases: the **frozen** database, closed
on the installed ASAP7 kit, and the **ECO** database, the frozen one taken
through the late kit update (banned xp33 four-input AOI/OAI cells, 10% more
wire capacitance on M1 to M3 and 6% on M4 to M7) by a scripted ECO.
Release 1.5 (commit **f0dbdb9**, next section) hands over both databases,
the 1.1 GHz grade, the 16-lane derivative and the low-power revision, all
built from the RTL with the mended capture after a missed or late `clk_fe`
reset (section "Capture after a missed or late clk_fe reset"): the whole
sign-off of each ended **SIGNOFF PASS** with the release bars and an empty
`signoff/pending`, and every own check passed. The tables of targets of
each configuration below give the layouts of release 1.5; the sections on
releases 1.0 to 1.4 give the layouts before the mend, at the commits that
they name. One target is missed: the low-power revision's count of hold
buffers (5,221 against at most 4,300).

## Release 1.5

Release 1.5 is commit **f0dbdb9**: release 1.0's two databases, the 1.1 GHz grade, the 16-lane derivative and the low-power revision, each built again from the RTL with the mended capture after a missed or late `clk_fe` reset (design-review finding DR-11), at the layouts of the record runs cap-frozen, cap-eco, cap-g11, cap-l16b and cap-lp, with their views. `make release` ran on a clean clone of that commit, with `build/` a link to an empty folder and the locked limits beside the clone before the first make: `make release-layouts` (all five layouts, pictures and views, in two streams side by side), then `make release-1.0`, `make release-g11`, `make release-l16` and `make release-lp`, each `signoff run ... -j 15 --release` and the project's own checks. It ended with exit status 0 after 11,185 s, with the bench's 104 runs of `fe_reset` and other simulations running beside it for part of the time (`runs/release.rst`).

| Run | Configuration | Verdict | Record | Own checks |
|---|---|---|---|---|
| rel15-frozen | `signoff/dawson_acq.toml --release` | **SIGNOFF PASS**, 30 checks pass (frozen, antenna, levels, faults not applicable) | 18 of 18, each equal to `runs/signoff.csv` | scan shift 39 of 39, routed netlist proved equal to the synthesized one, four-state 3 of 3, banned 6.60% reported |
| rel15-eco | `signoff/dawson_acq_eco.toml --release` | **SIGNOFF PASS**, 31 checks pass (antenna, levels, faults not applicable) | 18 of 18, each equal | scan shift 39 of 39, proved equal to the frozen routed netlist, four-state 3 of 3, banned 0 |
| rel15-g11 | `signoff/dawson_acq_g11.toml --release` | **SIGNOFF PASS**, 30 checks pass (frozen, antenna, levels, faults not applicable) | 19 of 19, each equal | scan shift 39 of 39, routed netlist proved equal to the synthesized one, four-state 3 of 3, banned 0 |
| rel15-l16 | `signoff/dawson_acq_l16.toml --release` | **SIGNOFF PASS**, 30 checks pass (frozen, antenna, levels, faults not applicable); goals 10 of 10 with the outline | 19 of 19, each equal | scan shift 34 of 34, routed netlist proved equal to the synthesized one, four-state 3 of 3, banned 0 |
| rel15-lp | `signoff/dawson_acq_lp.toml --release` | **SIGNOFF PASS**, 30 checks pass (frozen, antenna, levels, faults not applicable); goals 11 of 11 with the outline | 19 of 19, each equal to cap-lp's record | scan shift 39 of 39, routed netlist proved equal to the synthesized one, four-state 3 of 3, banned 0 |

Each run's `report.json` has `release` true, nothing pending and nothing left unrun, and its `lock` check found the 196 locked files unchanged. The final DEF files are byte for byte those of the record runs (frozen MD5 1b8b8b5f..., ECO 0eb1769c..., grade f82ecaee..., derivative b92e9ec5..., revision cfaebf18...), and the 30 committed views equal the rebuilt ones, so the figures of the record runs are the release's; the tables of each configuration below give them. `runs/release.rst` records the five runs and keeps each run's printed summary under `runs/release/`.

- Closed in release 1.5: the capture after a missed or late `clk_fe` reset in every configuration (RTL, the bench's run `fe_reset`, layouts, views, documents; next section); release 1.0's outline fixed at its freeze, the ECO's mirroring of cells at router violations and the routed repair's split of slow clock pins, each a scripted step; mutant 12 of the new draw caught by `fe_reset`.
- Open in release 1.5: the revision's hold buffers, 5,221 against the target of at most 4,300 (section "Low-power revision"); mutant 21 (all configurations) and the earlier open mutants of the draws before the mend, which were not drawn again; the sampled DRC (58 of 288 windows a run, 56 of 276 for the derivative; the further draws were of the layouts before the mend); the RTL proof's 34 registers on random cycles; power and IR as estimates; the bench's ten runs over 40 s in every release run, 49.4 to 64.1 s (a note of the check); the flow's 50 ps clock-tree slew target passed at some tree buffer inputs (the sign-off's 60 ps at the flops is met); CI's time, 1,729 s in the last rehearsal, over the aim of about 20 minutes.
- Figures and their runs: the targets of release 1.0's databases below come from the release runs rel15-frozen and rel15-eco, those of the grade, the derivative and the revision from the record runs cap-g11, cap-l16b and cap-lp, which the release runs compared with `runs/signoff.csv`; rows that name a flow report come from the build of the record runs, which release 1.5's build repeated byte for byte. Other figures name their run or command.

## Capture after a missed or late clk_fe reset

The `clk_fe` side of the sample FIFO can miss a reset (a stopped `clk_fe`
always does) or take it up to two `clk_fe` edges after the core has left
reset. Before the mend, a capture started after such a reset could keep a
write pointer whose binary and Gray halves disagreed, start with stale
samples or samples that were never driven, drop samples with `OVERRUN` set,
or never end. The mended RTL (commit 6a47c9f) keeps the write pointer in one
Gray register, so that every value it holds is a pointer, and ends FLUSH only
after three flush requests, toggled by the core and returned through a
synchronizer on each side, have been answered, the third through `clk_fe`
edges after the start: by then any pending reset of that side has taken
effect, its run level is low and the pointer stands still. The sticky
overrun flag is kept in `clk_core` and cleared by each accepted capture
start (`doc/plan.rst`, "Capture"; design-review finding DR-11). The change
is shared by every configuration, so all five were built again from the
mended RTL, not patched.

The bench's run `test=fe_reset` (`tests/fe_reset.sh`, `make fe-reset`) starts
the design from a random power-up state in seven forms of the two faults,
each with the capture start in the first `clk_cfg` cycle after reset: on the
RTL before the mend 67 of its 104 runs fail, every form failing; on the
mended RTL all 104 pass. CI runs five seeds of each form (35 runs).

The new layouts needed three flow changes, each a scripted step that changes
nothing where it is not needed (`runs/capture_reset.rst`): release 1.0's
outline is fixed in the flow at its freeze (the mended netlist rounded the
computed core one step narrower, under the limits' die width); the kit
update's ECO mirrors in place the cells at router violations that a second
route leaves (20 end-of-line violations at seven scan flops); and the routed
repair gives a clock pin whose routed slew passes 95% of its limit a leaf
buffer of its own (one pin of the revision, 75.8 ps behind a detoured leaf
net). No earlier ECO script or patch is retired: every ECO stage finds its
objects by query and ran on the new layouts.

The figures below come from runs on clean clones (`build/` a link to an
empty folder, the locked limits beside them): `make release-layouts` at
commit d3e76ae, then `make signoff` (runs cap-frozen and cap-eco, at
d3e76ae, before the views were committed), `make signoff-g11` (cap-g11, at
f33a286), `make signoff-l16` (cap-l16, started at d3e76ae, and cap-l16b, at f33a286) and, on a second
clone of commit a10492b whose only change is the name of the split clock
net, `make signoff-lp` (cap-lp); each is `signoff run ... --record` and the
project's own checks. Later commits change no layout stage's input, and the
grade's, the derivative's and release 1.0's layouts hold no split clock
pin. `runs/capture_reset.rst` records the runs.

| Figure | Frozen (cap-frozen) | ECO (cap-eco) | 1.1 GHz grade (cap-g11) | 16 lanes (cap-l16b) | Low-power (cap-lp) |
|---|---|---|---|---|---|
| Sign-off verdict, record run | FAIL, 28 pass; failed: rebuilt (views not yet committed); rebuilt 6 of 6 against the committed views in a run of its own | FAIL, 29 pass; failed: rebuilt (as frozen); rebuilt 6 of 6 in a run of its own | PASS, 29 pass | PASS, 29 pass (cap-l16b; the first run's router was killed when memory ran out beside a second sign-off) | PASS, 29 pass |
| Sign-off verdict, release 1.5 | PASS, 30 pass (rel15-frozen) | PASS, 31 pass (rel15-eco) | PASS, 30 pass (rel15-g11) | PASS, 30 pass (rel15-l16) | PASS, 30 pass (rel15-lp) |
| Setup slack, SS | +31.5 ps | +15.8 ps | +21.8 ps | +39.7 ps | +31.6 ps |
| Hold slack, FF | +10.1 ps | +8.9 ps | +11.7 ps | +11.8 ps | +12.9 ps |
| Power, workload | 73.15 mW | 73.25 mW | 80.57 mW | 72.48 mW | 36.74 mW |
| Static IR drop | 1.52% | 1.52% | 1.67% | 1.47% | 0.72% |
| Cells, synthesized and placed | 42,954; 53,551 | 53,551; 53,697 | 44,254; 55,392 | 37,659; 48,566 | 43,564; 55,798 |
| Registers | 14,757 | 14,757 | 14,757 | 12,657 | 14,757 |
| Die | 115.992 x 230.580 um | 115.992 x 230.580 um | 115.992 x 230.580 um | 110.808 x 223.020 um (fixed) | 115.992 x 230.580 um |
| Mutants caught, control | 93.3%, 100.0% | 93.3%, 100.0% | 93.3%, 100.0% | 90.0%, 100.0% | 93.3%, 100.0% |
| Coverage, lines and branches | 99.8%, 99.6% | 99.8%, 99.6% | 99.8%, 99.6% | 99.8%, 99.6% | 99.8%, 99.6% |
| Bench RTL simulation | 59.8 s | 64.6 s | 53.3 s | 40.4 s | 53.4 s |
| Own checks | scan 39 of 39, routed netlist proved equal to the synthesized one, four-state 3 of 3, banned 6.60% reported | scan 39 of 39, proved equal to the frozen routed netlist, four-state 3 of 3, banned 0 | scan 39 of 39, proved, four-state 3 of 3, banned 0 | scan 34 of 34, proved, four-state 3 of 3, banned 0 | scan 39 of 39, proved, four-state 3 of 3, banned 0 |

- Signed off with the mended RTL: all five configurations, SIGNOFF PASS with the release bars and every own check in the release runs of release 1.5 (rel15-frozen to rel15-lp, section "Release 1.5"), on the layouts of the record runs byte for byte. The record runs of release 1.0's two databases, cap-frozen and cap-eco, had failed `rebuilt` alone, run before the new views were committed; the derivative's first run, cap-l16, lost its `routing` check when the machine ran out of memory with a second sign-off beside it, and its run alone, cap-l16b, ended SIGNOFF PASS.
- The revision's setup slack fell from +116.5 ps (lp-rec2) to +31.6 ps at SS and its power from 36.975 to 36.74 mW; its hold buffers rose from 3,913 to 5,221, over the target of 4,300 (section "Low-power revision").
- Mutant 12 of the mended RTL's draw survives the sign-off's ten runs and is caught by the bench's run `fe_reset`, which counts the quiet cycles before the run level rises (`runs/capture_reset.rst`).

## Low-power revision

The low-power revision `dawson_acq_lp` is release 1.0's block at 20 lanes and 39 scan chains with each of the ten memories' 14 clock pins behind a clock gate of its own, enabled in the cycles in which its port is accessed, on the updated kit at 1.0 GHz in release 1.0's outline (`make lp`, `flow/dawson_acq/lp.tcl`, `design_lp.json`). The define `ACQ_LP` selects it; without it the RTL is release 1.0's. Release 1.0's ECO database spends 37.66 mW of its 73.58 mW on those clock pins, charged on every edge whether the memory is accessed or not; the ports are accessed in 3.6% of the pin-cycles of the workload run, so gating leaves 1.35 mW (`runs/lp/power_release1.txt`, `runs/lp/memory_access.txt`). Each gate drives its pin through a strong leaf buffer beside the pin, and the clock-tree script hangs gate and leaf on the register tree where a tree buffer and a register leaf would stand (design-review finding DR-P1). When the revision was added (release 1.3), a clean checkout of commit 59168ef rebuilt the final DEF files of the other four layouts of that time byte for byte.

The routed repair brings each end at FF up to a hold margin of its class, 10 ps plus the largest drop from the flow's extraction to the sign-off's that the class showed: 12.8 ps for registers and ports, 18.0 ps for the inputs of COH1 and the replica memories, whose gated clocks hang far from their net's driver, and 14.5 ps for the other memories' inputs, in two rounds, the second on routed wires (`doc/plan.rst`, "Hold margins of the low-power revision"). That cut the hold buffers from 5,300 (run lp-rec, one floor of 15 ps) to 3,913 and kept +11.1 ps of hold at sign-off. On the layout of the mended RTL the same repair leaves 5,221 hold buffers, 921 over the target of 4,300 that release 1.4 set, with +12.9 ps of hold at sign-off (`runs/capture_reset.rst`, "The revision's hold buffers").

The figures below are those of the revision's layout of the mended RTL, built by `make release-layouts` on a clean clone of commit a10492b and signed off by `make signoff-lp` there (run **cap-lp**, `signoff run signoff/dawson_acq_lp.toml -j 15 --record` and the project's own checks: SIGNOFF PASS, 29 checks pass, and scan shift through all 39 chains, the routed netlist proved equal to the synthesized one, three four-state reset scenarios and no banned cell); release 1.5's build repeated its final DEF byte for byte (MD5 cfaebf18...) and its release run rel15-lp (section "Release 1.5") compared its figures with `runs/signoff.csv`. Rows that name a report come from that build's flow reports. `runs/lp.rst` records the revision's earlier layouts (power analysis, trial by class, lp-pass1, lp-rec, lp-rec2 and the hold repair by class of end); `runs/capture_reset.rst` records the layout of the mended RTL. The revision's targets, from `signoff/dawson_acq_lp.limits.toml` and the specification, are given with the measured figures in the following table.

| Target | Specification | Low-power revision (cap-lp, release 1.5) | Measured by |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS, nothing pending | SIGNOFF PASS in cap-lp (29 checks pass; frozen, antenna, levels, faults and record not applicable; record wrote the figures) and in the release run rel15-lp; `signoff/pending` lists nothing; goals 11 of 11 with the outline | `signoff run signoff/dawson_acq_lp.toml --record`, then `--release` |
| Power, workload | at most 42.0 mW | 36.74 mW (release 1.0's databases of the mended RTL: 73.15 and 73.25 mW); memories 27.65 mW; an estimate | sign-off `power`, goal `power_mw` |
| Early power figure | against the estimate of about 37 mW | 36.97 mW on the first routed layout (lp-pass1, before the mend), the memory clock pins at 1.354 mW as the access count foretold | `signoff run --only power` (`runs/lp/power_early.txt`) |
| Lanes and pass | 20 lanes, 17,664 cycles in at most 17,664 ns | 20 lanes, 17,664 cycles, 17,664 ns | bench `test=workload`, sign-off `goals` |
| Setup slack at SS | >= 0 at 1.0 ns, 30 ps uncertainty, 5% OCV | +31.6 ps in `func` (`u_code.lead_fraction[0]` to `u_code.g_lane[9].g_trail.below`; lp-rec2: +116.5 ps), +773.5 ps in `shift` | sign-off `slack` |
| Hold slack at FF | >= 0, 10 ps uncertainty | +12.9 ps (`u_regs.replica_low[27]` to the scan input of `u_regs.replica_low[16]`) | sign-off `slack` |
| Hold buffers | at most 4,300 in all (1,000 fewer than lp-rec's 5,300), hold at sign-off at least +10 ps | **missed**: 5,221, 3,362 before the routed repair and 1,859 from it (lp-rec2: 3,913); hold at sign-off +12.9 ps | `make lp-hold-buffers` (`runs/capture_reset/lp_route.hold_buffers.rpt`, `lp_repair.hold_buffers.rpt`) |
| Port budgets | AXI4-Lite and `irq` 0.9 ns, result stream and scan 0.45 ns, samples 24 ns, shift 4 ns | all met; `res_ready` +146.1 ps setup at SS; scan input hold +16.7 ps (`scan_in[17]`) and AXI4-Lite input hold +26.1 ps (`s_axi_araddr[15]`) at FF | sign-off `slack`; `finish.ports.rpt` (`runs/capture_reset/lp_ports.rpt`) |
| Memory clock pins | 60 ps of slew at TT (the sign-off's clock-pin limit) | 15.7 to 17.5 ps at TT, 21.9 to 23.8 ps at SS; each pin +8.1 to +27.3 ps from its launching registers at SS | `flow/scripts/memory_clocks.tcl` (`make lp-memory-pins`, `runs/capture_reset/lp_memory_pins.rpt`) |
| Gates and leaves | at most 28 cells more, no flop | 14 gates and 14 leaf buffers against release 1.0's 10 leaves: 18 cells; flops 14,757 as release 1.0's | `make lp-synth`, clock-tree log |
| Cells | at most 100,000 | 43,564 synthesized, 55,798 routed | sign-off `size`; `finish.utilization.rpt` |
| Banned cells | 0 | 0 | `count_banned.py --budget 0` |
| SLVT share | at most 25% of cells | 8.48% | `finish.threshold.rpt` |
| Starting utilization | at most 57% in the fixed outline | 56.22% | `floorplan/outline.rpt` |
| Region density at start | at most 65% of free area | at most 64.3% (east) | `density_planned.rpt` |
| Outline | release 1.0's | die 115.992 x 230.580 um (26,745.4 um2) | sign-off `goals` |
| Scan chains | at most 400 flops, one domain each | 14,757 flops in 39 chains, longest 388; all 39 pass the shift simulation | `finish.chains.rpt`, `tools/scan_shift.sh` |
| `clk_core` and `clk_cfg` insertion | within 20 ps | +0.2 ps SS, -2.6 ps FF (`clk_core` 308.9 ps at SS); worst flop clock pin slew 50.0 ps in the flow's clock report, 37.2 ps at TT in the sign-off's | `finish.clocks.rpt`, sign-off `clocks` |
| Static IR drop | at most 3% per rail | 0.67% VDD, 0.72% VSS, an estimate | sign-off `ir` |
| Equivalence | routed to synthesized netlist and to the RTL with the define | routed to synthesized proved; to the RTL with `ACQ_LP` proved but for 34 of 14,759 registers' next states (`u_replay.data_word` and its two error flags), which rest on 64 random runs | sign-off `equiv`, `rtl`; `tools/eqcheck_layout.sh` |
| Function against release 1.0 | the locked bench; the revision's RTL compared with release 1.0's | the bench passes on the RTL and both netlists; the port traces of all ten bench runs are equal on the two RTLs at every `clk_core` and `clk_fe` edge (a trace comparison, not a proof) | sign-off `bench`, `gatesim`; `tests/lp_port_trace.sh` in CI |
| Gate assertions | each wrapper asserts no access with its gate disabled, seen to fire | 9 of 9 | `tests/gate_assert.sh` in CI |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30 (survivors 12, caught by the bench's run `fe_reset`, and 21, release 1.0's), 20 of 20 | sign-off `mutants`; `runs/capture_reset.rst` |
| Coverage | 90% lines and branches | 99.8% lines, 99.6% branches | sign-off `coverage` |
| Hand-off views | committed and equal to rebuilt ones | LEF, Liberty at SS, TT and FF (with the block's leakage), SDC of both modes in `views/lp/`; rebuilt 6 of 6 | sign-off `rebuilt` |
| CI time | about 20 minutes | 1,729 s in a rehearsal on a clean clone of 91515b6 (40 steps, a slower machine than before), 1,266 s for CI's own run of f0dbdb9; 655 s on a clean clone of 2780520 before the `fe_reset` step; over the aim | `runs/ci.rst` |

- Closed for the revision: the 14 memory clock gates, the power goal (36.74 mW), the clock-tree memory step for gated pins (DR-P1), SIGNOFF PASS with nothing pending and every own check on the layout of the mended RTL (cap-lp, rel15-lp), the views, the integration notes (`doc/integration.rst`, section 14); the routed hold repair by class of end (release 1.4).
- Open for the revision: the hold buffers, 5,221 against the target of at most 4,300, after the clock-tree stage's hold repair of the new layout inserted 2,448 (`runs/capture_reset.rst`, "The revision's hold buffers"); its cause was not traced and the flow was not changed. Its RTL is compared with release 1.0's by the bench's stimulus (ten runs), not by a proof; mutant 21 survives as in release 1.0; the bench's ten runs took 53.4 s in cap-lp against 40 s; 34 registers of the RTL proof rest on random cycles; DRC is sampled (58 of 288 windows); power and IR are estimates; the sign-off's clock-pin slew check counts the flops' pins only, so the memory pins' slew rests on the project's own report; the hold margins by class rest on the drops read on two layouts before the mend (lp-rec, lp-hold1) and were not read again; the dump's and combiner's gated branches make their hold paths short, and the clock tree was not changed for it (`runs/lp.rst`, "Hold repair by class of end").

## Release 1.4

Release 1.4 is commit **60dd247**: release 1.0's two databases, the 1.1 GHz grade and the 16-lane derivative, unchanged, and the low-power revision `dawson_acq_lp` with its views (`views/lp/`), at the layout of its record run lp-rec2, whose routed hold repair follows the class of each end. `make release` ran on a clean checkout of that commit, with `build/` a link to an empty folder and the locked limits beside the checkout before the first make: `make release-layouts` (all five layouts, pictures and views, in two streams side by side), then `make release-1.0`, `make release-g11`, `make release-l16` and `make release-lp`, each `signoff run ... -j 15 --release` and the project's own checks. It ended with exit status 0 after 5,615 s (`runs/release.rst`).

| Run | Configuration | Verdict | Record | Own checks |
|---|---|---|---|---|
| rel14-frozen | `signoff/dawson_acq.toml --release` | **SIGNOFF PASS**, 30 checks pass (frozen, antenna, levels, faults not applicable) | 18 of 18, each equal to `runs/signoff.csv` | scan shift 39 of 39, routed netlist proved equal to the synthesized one, four-state 3 of 3, banned 6.39% reported |
| rel14-eco | `signoff/dawson_acq_eco.toml --release` | **SIGNOFF PASS**, 31 checks pass (antenna, levels, faults not applicable) | 18 of 18 (power 73.582 mW against 73.583) | scan shift 39 of 39, proved equal to the frozen routed netlist, four-state 3 of 3, banned 0 |
| rel14-g11 | `signoff/dawson_acq_g11.toml --release` | **SIGNOFF PASS**, 30 checks pass (frozen, antenna, levels, faults not applicable) | 19 of 19, each equal | scan shift 39 of 39, routed netlist proved equal to the synthesized one, four-state 3 of 3, banned 0 |
| rel14-l16 | `signoff/dawson_acq_l16.toml --release` | **SIGNOFF PASS**, 30 checks pass (frozen, antenna, levels, faults not applicable); goals 10 of 10 with the outline | 19 of 19, each equal | scan shift 34 of 34, routed netlist proved equal to the synthesized one, four-state 3 of 3, banned 0 |
| rel14-lp | `signoff/dawson_acq_lp.toml --release` | **SIGNOFF PASS**, 30 checks pass (frozen, antenna, levels, faults not applicable); goals 11 of 11 with the outline | 19 of 19, each equal to lp-rec2's record | scan shift 39 of 39, routed netlist proved equal to the synthesized one, four-state 3 of 3, banned 0 |

Each run's `report.json` has `release` true, nothing pending and nothing left unrun, and its `lock` check found the 205 locked files unchanged. The final DEF files are byte for byte those of release 1.0 (frozen MD5 44b5cd99..., ECO 97376e4d...), of run g11-rec (e683b69b...), of run l16-rec2 (9584a8d3...) and of run lp-rec2 (ff27f927...), and the 30 committed views of the five configurations equal the rebuilt ones, so the figures of runs release1, g11-rec, l16-rec2 and lp-rec2 are the release's. `runs/release.rst` records the five runs and keeps each run's printed summary under `runs/release/`.

- Closed in release 1.4: the revision's routed hold repair by class of end, 12.8 ps for registers and ports, 14.5 ps for most memory inputs and 18.0 ps for those of COH1 and the replica memories, each 10 ps plus the largest drop from the flow's extraction to the sign-off's that the class showed (`doc/plan.rst`); 3,913 hold buffers against release 1.3's 5,300, with hold +11.1 ps at FF at sign-off, setup +116.5 ps at SS and 36.975 mW (runs lp-rec2 and rel14-lp); the revision's views and its section of `doc/integration.rst` from lp-rec2; the tests of the kit-update and DRC window scripts left the deliverable, the window script's failing output kept in `runs/draws.rst`; CI 39 of 39 steps in 655 s on a clean clone of 2780520, release 1.4's records (`runs/ci.rst`); releases 1.0 to 1.2 rebuilt byte for byte and signed off again.
- Open in release 1.4, by configuration:
  - Release 1.0's two databases, the grade and the derivative: what release 1.2 lists for each.
  - The revision: its RTL is compared with release 1.0's by the port traces of the bench's ten runs (`tests/lp_port_trace.sh`), not by a proof; mutant 21 survives, as in release 1.0; DRC is sampled (58 of 288 windows); 34 compare points of the RTL proof rest on random cycles; power and IR are estimates; the sign-off's clock-pin slew check counts the flops' pins only, so the memory pins' slew rests on the project's own report (`flow/scripts/memory_clocks.tcl`); COH1's gates still hang on a tree net whose driver stands 48.5 um away; the hold margins by class rest on the drops read on two layouts (lp-rec, lp-hold1), so a register end that dropped more than 2.8 ps would read below +10 ps at sign-off; the dump's and combiner's gated branches are clocked up to 38 ps after their launching registers at FF, which makes their paths short, and the clock tree was not changed for it (`runs/lp.rst`, "Hold repair by class of end").
- Figures and their runs: release 1.0's targets below come from run release1 (commit 6af3698), the grade's from run g11-rec (7d44b25), the derivative's from run l16-rec2 (cb62c56) and the revision's from run lp-rec2 (b23da95); the release runs of 60dd247 compared each with `runs/signoff.csv`; the hold figures by class come from `make lp-hold-buffers`, `flow/scripts/hold_buffers.tcl` with sign-off's extraction and `flow/scripts/hold_drops.py` (`runs/lp/hold/`). The bench's RTL simulation took 20.5 to 39.7 s in the five runs, within the 40 s that the bench check names, on this machine (55 to 65 s in release 1.3's runs on another). Other figures name their run or command.

## Release 1.3

Release 1.3 is commit **96ee869**: release 1.0's two databases, the 1.1 GHz grade and the 16-lane derivative, unchanged, and the low-power revision `dawson_acq_lp` with its views (`views/lp/`), at the layout of its record run lp-rec. `make release` ran on a clean checkout of that commit, with `build/` a link to an empty folder on a machine with no earlier build and the locked limits beside the checkout: `make release-layouts` (all five layouts, pictures and views, in two streams side by side), then `make release-1.0`, `make release-g11`, `make release-l16` and `make release-lp`, each `signoff run ... -j 15 --release` and the project's own checks. The first `make release` ran without the locked limits beside the checkout, so its frozen run's `lock` check was not applicable; it was stopped, the limits were put beside it, and a second `make release` in the same checkout and build folder, whose layouts and views were then up to date, ended with exit status 0 after 8,896 s (`runs/release.rst`).

| Run | Configuration | Verdict | Record | Own checks |
|---|---|---|---|---|
| rel13-frozen | `signoff/dawson_acq.toml --release` | **SIGNOFF PASS**, 30 checks pass (frozen, antenna, levels, faults not applicable) | 18 of 18, each equal to `runs/signoff.csv` | scan shift 39 of 39, routed netlist proved equal to the synthesized one, four-state 3 of 3, banned 6.39% reported |
| rel13-eco | `signoff/dawson_acq_eco.toml --release` | **SIGNOFF PASS**, 31 checks pass (antenna, levels, faults not applicable) | 18 of 18 | scan shift 39 of 39, proved equal to the frozen routed netlist, four-state 3 of 3, banned 0 |
| rel13-g11 | `signoff/dawson_acq_g11.toml --release` | **SIGNOFF PASS**, 30 checks pass (frozen, antenna, levels, faults not applicable) | 19 of 19 | scan shift 39 of 39, routed netlist proved equal to the synthesized one, four-state 3 of 3, banned 0 |
| rel13-l16 | `signoff/dawson_acq_l16.toml --release` | **SIGNOFF PASS**, 30 checks pass (frozen, antenna, levels, faults not applicable); goals 10 of 10 with the outline | 19 of 19 | scan shift 34 of 34, routed netlist proved equal to the synthesized one, four-state 3 of 3, banned 0 |
| rel13-lp | `signoff/dawson_acq_lp.toml --release` | **SIGNOFF PASS**, 30 checks pass (frozen, antenna, levels, faults not applicable); goals 11 of 11 with the outline | 19 of 19, each equal to `runs/signoff.csv` | scan shift 39 of 39, routed netlist proved equal to the synthesized one, four-state 3 of 3, banned 0 |

Each run's `report.json` has `release` true, nothing pending and nothing left unrun, and its `lock` check found the locked files unchanged. The final DEF files are byte for byte those of release 1.0 (frozen MD5 44b5cd99..., ECO 97376e4d...), of run g11-rec (e683b69b...), of run l16-rec2 (9584a8d3...) and of run lp-rec (948164a2...), and the 30 committed views of the five configurations equal the rebuilt ones, so the figures of runs release1, g11-rec, l16-rec2 and lp-rec are the release's. `runs/release.rst` records the five runs and keeps each run's printed summary under `runs/release/`.

- Closed in release 1.3: the low-power revision, signed off with nothing pending in runs lp-rec and rel13-lp (36.98 mW on the workload against 42.0, setup +114.3 ps at SS, hold +11.1 ps at FF, IR 0.67% and 0.96%, in release 1.0's outline), with its views under `views/lp/` and its section in `doc/integration.rst` (section 14, with its thinnest port margins); the analysis of COH1's late clock and of where the hold buffers go (`runs/lp.rst`); the memory clock pin report seen to fail on a database whose memory pin has no clock (`make memory-clocks-fail`); releases 1.0 to 1.2 rebuilt byte for byte and signed off again.
- Open in release 1.3, by configuration:
  - Release 1.0's two databases, the grade and the derivative: what release 1.2 lists for each.
  - The revision: its RTL is compared with release 1.0's by the port traces of the bench's ten runs (`tests/lp_port_trace.sh`), not by a proof; mutant 21 survives, as in release 1.0; DRC is sampled (58 of 288 windows); 34 compare points of the RTL proof rest on random cycles; power and IR are estimates; the bench's ten runs take 63.9 s against 40 s in rel13-lp (60.7 s in lp-rec); the sign-off's clock-pin slew check counts the flops' pins only, so the memory pins' slew (15.8 to 19.0 ps at TT against 60 ps) rests on the project's own report (`flow/scripts/memory_clocks.tcl`); COH1's gates still hang on a tree net whose driver stands 48.5 um away and clock it 11.5 to 14.1 ps after its registers at FF: two attempts to hang the gates by arrival (lp-coh1, lp-coh2) did not lower the count of hold buffers and the second missed +10 ps of hold at sign-off, so neither was taken; a hold floor by class of end was not built.
- Figures and their runs: release 1.0's targets below come from run release1 (commit 6af3698), the grade's from run g11-rec (7d44b25), the derivative's from run l16-rec2 (cb62c56) and the revision's from run lp-rec (71b6ad8); the release runs of 96ee869 compared each with `runs/signoff.csv`; the COH1 figures come from `make gate-nets` and `make hold-buffers` on lp-rec's layout (`runs/lp/coh/`). Other figures name their run or command.

## Release 1.2

Release 1.2 is commit **a2a8c64**: release 1.0's two databases and the 1.1 GHz grade, unchanged, and the 16-lane derivative `dawson_acq_l16` with its views (`views/l16/`), at the layout of its record run l16-rec2. `make release` ran on a clean checkout of that commit, with `build/` a link to an empty folder and the locked limits beside the checkout, and ended with exit status 0 after 7,955 s: `make release-layouts` (all four layouts, pictures and views, in two streams side by side), then `make release-1.0`, `make release-g11` and `make release-l16`, each `signoff run ... -j 15 --release` and the project's own checks.

| Run | Configuration | Verdict | Record | Own checks |
|---|---|---|---|---|
| rel12-frozen | `signoff/dawson_acq.toml --release` | **SIGNOFF PASS**, 30 checks pass (frozen, antenna, levels, faults not applicable) | 18 of 18, each equal to `runs/signoff.csv` | scan shift 39 of 39, routed netlist proved equal to the synthesized one, four-state 3 of 3, banned 6.39% reported |
| rel12-eco | `signoff/dawson_acq_eco.toml --release` | **SIGNOFF PASS**, 31 checks pass (antenna, levels, faults not applicable) | 18 of 18 | scan shift 39 of 39, proved equal to the frozen routed netlist, four-state 3 of 3, banned 0 |
| rel12-g11 | `signoff/dawson_acq_g11.toml --release` | **SIGNOFF PASS**, 30 checks pass (frozen, antenna, levels, faults not applicable) | 19 of 19 | scan shift 39 of 39, routed netlist proved equal to the synthesized one, four-state 3 of 3, banned 0 |
| rel12-l16 | `signoff/dawson_acq_l16.toml --release` | **SIGNOFF PASS**, 30 checks pass (frozen, antenna, levels, faults not applicable); goals 10 of 10 with the outline | 19 of 19, each equal to `runs/signoff.csv` | scan shift 34 of 34, routed netlist proved equal to the synthesized one, four-state 3 of 3, banned 0 |

Each run's `report.json` has `release` true and nothing pending. The final DEF files are byte for byte those of release 1.0 (frozen MD5 44b5cd99..., ECO 97376e4d...), of run g11-rec (e683b69b...) and of run l16-rec2 (9584a8d3...), so the figures of run release1 (release 1.0's targets below), of run g11-rec (the grade's) and of run l16-rec2 (the derivative's) are the release's. `runs/release.rst` records the four runs and keeps each run's printed summary under `runs/release/`.

- Closed in release 1.2: the derivative, signed off with nothing pending in runs l16-rec2 and rel12-l16, its outline judged by the locked goals (die 110.808 x 223.020 um, 24,712.4 um2), setup +85.7 ps at SS and hold +11.7 ps at FF, 17,408 cycles a pass at 16 lanes, no banned cell, IR 1.24% and 1.46%; its hold repairs pad short paths on their own branches, which moved the sequencer class from +24.4 to +91.7 ps and every class to +77.0 ps or more in flow extraction (`runs/l16.rst`, "Sequencer class and the hold repair"); its views under `views/l16/` found equal to rebuilt ones; releases 1.0 and 1.1 rebuilt byte for byte and signed off again; the records name files relative to the repository or `build/`.
- Open in release 1.2, by configuration:
  - Release 1.0's two databases: what release 1.0 lists (mutant 21 of the first draw; 15 and 100 of seed 2 and 107 of seed 3 of the second; the sampled DRC; 34 compare points of the RTL proof on random cycles; hold at FF of +3.3 ps frozen and +0.9 ps ECO; the bench's 55 to 67 s against 40 s; power and IR as estimates).
  - The grade: what release 1.1 lists (mutant 21; the bench's time; the sampled DRC; 34 compare points on random cycles; hold +7.3 ps at FF; power and IR as estimates).
  - The derivative: mutants 28 and 32 of its draw survive the locked bench and are caught by `tests/case_variants.sh`; mutants 15 and 100 of seed 2 and 106 of seed 3 of its later draws stay open (no port, an unspecified latency, 64 dwells); DRC is sampled, 136 of 276 windows over four draws on l16-rec's layout; 16 compare points of the RTL proof rest on random cycles; power and IR are estimates; the bench's ten runs take 43.8 to 50 s against 40 s (43.8 s in rel12-l16).
- Figures and their runs: release 1.0's targets below come from run release1 (commit 6af3698), the grade's from run g11-rec (7d44b25) and the derivative's from run l16-rec2 (cb62c56); the release runs of a2a8c64 compared each with `runs/signoff.csv`. Other figures name their run or command.

## Release 1.1

Release 1.1 is commit **7537de7**: release 1.0's two databases, unchanged, and the 1.1 GHz grade `dawson_acq_g11` with its views. Releases are named by commit; a clean clone of the repository carries no tag. `make release` ran on a clean checkout of that commit, with `build/` a link to an empty folder on a machine with no earlier build and the locked limits beside the checkout, and ended with exit status 0 after 8,155 s: `make release-1.0` and then `make release-g11`, that is, each database built from its first stage, its views, `signoff run ... --release` and the project's own checks.

| Run | Configuration | Verdict | Record | Own checks |
|---|---|---|---|---|
| rel11-frozen | `signoff/dawson_acq.toml --release` | **SIGNOFF PASS**, 30 checks pass (frozen, antenna, levels, faults not applicable) | 18 of 18, each equal to `runs/signoff.csv` | scan shift 39 of 39, routed netlist proved equal to the synthesized one, four-state 3 of 3, banned 6.39% reported |
| rel11-eco | `signoff/dawson_acq_eco.toml --release` | **SIGNOFF PASS**, 31 checks pass (antenna, levels, faults not applicable) | 18 of 18 | scan shift 39 of 39, proved equal to the frozen routed netlist, four-state 3 of 3, banned 0 |
| rel11-g11 | `signoff/dawson_acq_g11.toml --release` | **SIGNOFF PASS**, 30 checks pass (frozen, antenna, levels, faults not applicable) | 19 of 19 | scan shift 39 of 39, routed netlist proved equal to the synthesized one, four-state 3 of 3, banned 0 |

Each run's `report.json` has `release` true and nothing pending. The final DEF files are byte for byte those of release 1.0 (frozen MD5 44b5cd99..., ECO 97376e4d...) and of run g11-rec (e683b69b...), so the figures of run release1 (release 1.0's targets below) and of run g11-rec (the grade's targets) are the release's. `runs/release.rst` records the three runs and keeps each run's printed summary under `runs/release/`.

- Closed in release 1.1: the grade at 1.1 GHz on the updated kit with nothing pending (setup +31.7 ps at SS, hold +7.3 ps at FF, pass 16,039 ns, no banned cell, IR 1.39% and 1.67%), its views under `views/g11/` found equal to rebuilt ones, its section in `doc/integration.rst`, design-review findings DR-G1 to DR-G3 closed by the runs named in `doc/review.rst`; release 1.0 rebuilt byte for byte after the grade's changes and signed off again.
- Open in release 1.1: what release 1.0 leaves open for the shared bench and checks (mutant 21, which survives in all three runs; the bench's 63 to 65 s against 40 s; the sampled DRC; the 34 compare points of the RTL proof; power and IR as estimates), release 1.0's thin hold margins (+3.3 and +0.9 ps), and for the grade the thin margins and the clock tree listed under "What is closed and what is open".

## Speed grade 1.1 GHz

The speed grade `dawson_acq_g11` is the same block with `clk_core` at 0.908 ns (1.101 GHz) and `clk_cfg` at 1.816 ns: the same function, memories, ports, scan chains, fixed latencies and outline, built from synthesis on the updated kit (`make g11`, `flow/dawson_acq/g11.tcl`, `constraints/g11/`, `design_g11.json`). Its RTL is release 1.0's with the define `ACQ_G11`, which gives the combiner's two stages a parallel-prefix carry in place of an eleven-stage ripple. It was first released in release 1.1 (run **rel11-g11**, on the layout of its record run g11-rec, commit 7d44b25; `runs/g11.rst` records the trial, the attempts and that result). Its layout of the mended RTL was built by `make release-layouts` on a clean clone of commit d3e76ae and signed off by `make signoff-g11` on a clean clone of commit f33a286 (run **cap-g11**, `signoff run signoff/dawson_acq_g11.toml --record` and the project's own checks): SIGNOFF PASS, 29 checks pass, and scan shift 39 of 39 chains, the routed netlist proved equal to the synthesized one, three four-state reset scenarios and no banned cell. Release 1.5's build repeated its final DEF byte for byte (MD5 f82ecaee...) and its release run rel15-g11 (section "Release 1.5") compared its figures with `runs/signoff.csv`.

The grade's targets, from `signoff/dawson_acq_g11.limits.toml` and the specification, are given with the measured figures of the layout of the mended RTL in the following table (rows that name a report come from that build's flow reports).

| Target | Specification | Grade (cap-g11, release 1.5) | Measured by |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS, nothing pending | SIGNOFF PASS in cap-g11 (29 checks pass, 5 not applicable) and in the release run rel15-g11; `signoff/pending` lists nothing | `signoff run signoff/dawson_acq_g11.toml --record`, then `--release` |
| Setup slack at SS | >= 0 at 0.908 ns, 30 ps uncertainty, 5% OCV | +21.8 ps in `func` (`u_dump.comb_sums[217]` to `u_combiner.prn1_part_i[2][10]`; g11-rec: +31.7 ps), +639.2 ps in `shift` | sign-off `slack` |
| Hold slack at FF | >= 0, 10 ps uncertainty | +11.7 ps (`u_coherent.read_data[45]` to the scan input of `u_coherent.read_data[44]`) | sign-off `slack` |
| Port budgets | AXI4-Lite and `irq` 0.9 ns, result stream and scan 0.45 ns, samples 24 ns, shift 4 ns | all met; `res_ready` +60.0 ps setup at SS, +27.5 ps hold at FF; AXI4-Lite input hold +13.5 ps at FF (`s_axi_wdata[16]`) | sign-off `slack`; `finish.ports.rpt` (`flow/scripts/port_report.tcl`) |
| Pass | 17,664 cycles in at most 16,039 ns | 17,664 cycles, 16,038.9 ns | bench `test=workload`, sign-off `goals` |
| Banned cells | 0 | 0 | `count_banned.py --budget 0` |
| SLVT share | at most 25% of cells | 8.11% | `finish.threshold.rpt` |
| Starting utilization | at most 60% | 56.48% | `floorplan/outline.rpt` |
| Region density at start | at most 68% of free area | at most 64.7% (east) | `density_planned.rpt` |
| Flops and scan chains | chains of at most 400, 39 ports | 14,757 flops in 39 chains, longest 388 | `finish.chains.rpt`, `tools/scan_shift.sh` (39 of 39 pass) |
| `clk_core` insertion and skew | | 327.6 ps mean at SS, 40.0 ps skew; 199.9 ps at FF | `finish.clocks.rpt` |
| `clk_core` and `clk_cfg` match | within 20 ps | -3.2 ps SS, +6.3 ps FF | `finish.clocks.rpt` |
| Static IR drop | at most 3% per rail, memory loads x 1.1 | 1.40% VDD, 1.67% VSS, an estimate | sign-off `ir` |
| Power, workload | no limit | 80.57 mW, an estimate | sign-off `power` |
| Cells | at most 100,000 | 44,254 synthesized, 55,392 routed | sign-off `size` |
| Equivalence | proved | routed to synthesized netlist proved; to the RTL proved but for 34 of 14,745 registers' next states (the 32 bits of `u_replay.data_word` and its error flags `single_found` and `double_found`), which rest on 64 random runs of 20,000 cycles | sign-off `equiv`, `rtl`; `tools/eqcheck_layout.sh` |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30 (survivors 12, caught by the bench's run `fe_reset`, and 21), 20 of 20 | sign-off `mutants` |
| Coverage | 90% lines and branches | 99.8% lines, 99.6% branches | sign-off `coverage` |
| Hand-off views | committed and equal to rebuilt ones | LEF, Liberty at SS, TT and FF, SDC of both modes in `views/g11/`; rebuilt 6 of 6 | sign-off `rebuilt` |

The grade leaves open what release 1.0 leaves open for its bench (mutant 21, the bench's run time: 53.3 s in cap-g11 against 40 s) and for the checks (the sampled DRC, the 34 registers of the RTL proof on random cycles, power and IR as estimates).

## Derivative with 16 lanes

The derivative `dawson_acq_l16` is the cost-down build of the block: release 1.0's function at 16 lanes and 34 scan chains, with every unit and all ten memories at full size, at release 1.0's clocks and constraints, built from synthesis on the updated kit (`make l16`, `flow/dawson_acq/l16.tcl`, `design_l16.json`) in the smallest outline that the specification's 56% starting utilization gives. The defines `ACQ_LANES=16` and `ACQ_SCAN_CHAINS=34` select it; without them the RTL is release 1.0's. Its outline, fixed at the derivative's freeze in commit 5dd1118, is a die of 110.808 x 223.020 um (24,712.4 um2), 7.6% below release 1.0's. Releases 1.0 and 1.1 are unchanged: a clean checkout of commit 12f1ebf rebuilt the final DEF files of the frozen (MD5 44b5cd99...), ECO (97376e4d...) and grade (e683b69b...) databases byte for byte, and so did the release build of commit a2a8c64, after the derivative's change of its hold repairs (cb62c56, the last commit that changed a layout stage). The derivative is part of release 1.2 (above, run **rel12-l16**).

The derivative was first released in release 1.2 on the layout of its record run l16-rec2 (commit cb62c56), which followed l16-rec after its hold repairs were kept from padding short paths on the part that they share with long ones (`hold_setup_margin`, 100 ps, in `flow/dawson_acq/l16.tcl`); `runs/l16.rst` records the trial by class, the floorplan, the runs and the sequencer's paths. Its layout of the mended RTL was built by `make release-layouts` on a clean clone of commit d3e76ae and signed off alone by `make signoff-l16` on a clean clone of commit f33a286 (run **cap-l16b**, `signoff run signoff/dawson_acq_l16.toml -j 15 --record` and the project's own checks): SIGNOFF PASS, 29 checks pass, and scan shift through all 34 chains, the routed netlist proved equal to the synthesized one, three four-state reset scenarios and no banned cell. Release 1.5's build repeated its final DEF byte for byte (MD5 b92e9ec5...) and its release run rel15-l16 (section "Release 1.5") compared its figures with `runs/signoff.csv`. The derivative's targets, from `signoff/dawson_acq_l16.limits.toml` and the specification, are given with the measured figures of that layout in the following table (rows that name a report come from the build's flow reports).

| Target | Specification | Derivative (cap-l16b, release 1.5) | Measured by |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS, nothing pending | SIGNOFF PASS in cap-l16b (29 checks pass; frozen, antenna, levels, faults and record not applicable; record wrote the figures) and in the release run rel15-l16; `signoff/pending` lists nothing; goals judged the outline (10 of 10) | `signoff run signoff/dawson_acq_l16.toml --record`, then `--release` |
| Lanes and pass | 16 lanes, 17,408 cycles in at most 17,408 ns | 16 lanes, 17,408 cycles, 17,408 ns | bench `test=workload`, sign-off `goals` |
| Setup slack at SS | >= 0 at 1.0 ns, 30 ps uncertainty, 5% OCV | +39.7 ps in `func` (`u_dump.comb_sums[348]` to `u_combiner.prn1_part_q[3][10]`; l16-rec2: +85.7 ps), +625.3 ps in `shift` | sign-off `slack` |
| Hold slack at FF | >= 0, 10 ps uncertainty | +11.8 ps (`u_dump.comb_tag[9]` to the scan input of `u_dump.comb_tag[7]`) | sign-off `slack` |
| Port budgets | AXI4-Lite and `irq` 0.9 ns, result stream and scan 0.45 ns, samples 24 ns, shift 4 ns | all met; `res_ready` +102.0 ps setup at SS; AXI4-Lite input hold +18.0 ps at FF (`s_axi_wdata[19]`) | sign-off `slack`; `finish.ports.rpt` |
| Banned cells | 0 | 0 | `count_banned.py --budget 0` |
| SLVT share | at most 25% of cells | 6.96% | `finish.threshold.rpt` |
| Cells | at most 80,000 | 37,659 synthesized, 48,566 routed | sign-off `size`; `finish.utilization.rpt` |
| Starting utilization | 56% | 56.03% (routed 64.57%) | `floorplan/outline.rpt`, `finish.utilization.rpt` |
| Region density at start | at most 65% of free area | at most 64.1% (east) | `density_planned.rpt` |
| Outline | near 2:1 at 56% | core 108.648 x 220.860 um, die 110.808 x 223.020 um (2.01:1), fixed at the derivative's freeze | sign-off `goals` |
| Scan chains | at most 400 flops, one domain each | 12,657 flops in 34 chains, longest 383; all 34 pass the shift simulation | `finish.chains.rpt`, `tools/scan_shift.sh` |
| `clk_core` and `clk_cfg` insertion | within 20 ps | +7.7 ps SS, +8.8 ps FF (`clk_core` 325.9 ps at SS, 46.2 ps skew) | `finish.clocks.rpt` |
| Static IR drop | at most 3% per rail | 1.24% VDD, 1.47% VSS, an estimate | sign-off `ir` |
| Power, workload | no limit | 72.48 mW, an estimate | sign-off `power` |
| Equivalence | routed to synthesized netlist and to the RTL with the derivative's defines | routed to synthesized proved; to the RTL proved but for 34 of 12,645 registers' next states (31 bits of `u_replay.data_word`, its two error flags and `u_capture.cap_wr_data[38]`), which rest on 64 random runs | sign-off `equiv`, `rtl`; `tools/eqcheck_layout.sh` |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20; survivors 12 (caught by the bench's run `fe_reset`), 28 and 32 (caught by `tests/case_variants.sh`) | sign-off `mutants`; `runs/capture_reset.rst`, `runs/l16.rst` |
| Coverage | 90% lines and branches | 99.8% lines, 99.6% branches | sign-off `coverage` |
| Hand-off views | committed and equal to rebuilt ones | LEF, Liberty at SS, TT and FF, SDC of both modes in `views/l16/`; rebuilt 6 of 6 | sign-off `rebuilt` |

Open for the derivative: mutants 28 and 32 of its draw (stuck bits of the upper half of the code unit's chip window, which no case of the locked bench reads) survive the locked bench, and are caught by the project's check on variants of the bench's cases (`tests/case_variants.sh`, in `make check`); mutant 12 of the mended RTL's draw survives the sign-off's ten runs and is caught by the bench's run `fe_reset` (in `make check`); of the derivative's later draws before the mend, mutants 94 of seed 2 and 4 of seed 3 were caught by the case variants, while 15 and 100 of seed 2 and 106 of seed 3 stayed open for the reasons given for release 1.0's draws (`runs/l16.rst`, "Surviving mutants and the case variants"); DRC is sampled (56 of 276 windows a run); 34 registers of the RTL proof rest on random cycles; power and IR are estimates; the bench's runs took 40.4 s in cap-l16b against 40 s.

## Release 1.0

Release 1.0 is commit **a7adc1a**. It was released by `make release` (at that commit, `make signoff` with the release bars) run from a clean checkout of that commit, with `build/` a link to an empty folder and the locked limits beside the checkout: it builds both databases and their views and runs the sign-off with its release bars on each, `signoff run signoff/dawson_acq.toml --release` (run v1.0-frozen) and `signoff run signoff/dawson_acq_eco.toml --release` (run v1.0-eco), each followed by the project's own checks. The release bars allow no open item and compare each run's figures with `runs/signoff.csv`. `make release` ended with exit status 0: **SIGNOFF PASS** for `dawson_acq` (30 checks pass; frozen, antenna, levels and faults not applicable) and for `dawson_acq-eco` (31 pass; antenna, levels and faults not applicable), every recorded figure within 2% of `runs/signoff.csv`, and every own check passing. `runs/release.rst` records the release runs.

- Closed in release 1.0: both databases signed off with nothing open (v1.0-frozen, v1.0-eco); the kit update's ECO (no banned cell, 6.89% of cells changed); the hand-off views of both databases, whose committed copies the sign-off found equal to the rebuilt ones; a second draw of mutants and DRC windows: no DRC marker, and six of its nine surviving mutants now caught by checks added to the bench.
- Open in release 1.0, each described under "What is closed and what is open" below: mutant 21 of the first draw and mutants 15 and 100 of the second draw's seed 2, which no port or no specified behaviour shows; mutant 107 of seed 3, which needs 64 dwells; the sampled DRC (147 of 288 windows of the frozen layout and 103 of the ECO's checked over all draws, with 13 rules not judged); the proof against the RTL, whose 34 points in `u_replay.data_word` rest on random cycles; hold at FF of +3.3 ps (frozen) and +0.9 ps (ECO, on the AXI4-Lite input `s_axi_araddr[3]`); the bench's 55 to 67 s against the 40 s that the bench check asks for; power and IR drop as estimates.
- Figures: the targets table below gives the figures of run release1 (`make signoff` from a clean checkout of commit 6af3698), whose final DEF files the release build of a7adc1a repeated byte for byte; the release runs compared their figures with `runs/signoff.csv`, which release1 recorded, and found each within 2%. Other figures name their run or command.

## Targets and measured results

The table below gives release 1.0's two databases as built from the mended
RTL and handed over in release 1.5. The sign-off figures come from the
release runs of release 1.5 on a clean clone of commit f0dbdb9: the whole
sign-off of the frozen database, run **rel15-frozen** (`signoff run
signoff/dawson_acq.toml -j 15 --release`), and of the ECO database, run
**rel15-eco** (`signoff run signoff/dawson_acq_eco.toml -j 15 --release`),
with the project's own checks after each; their figures equal those of the
record runs cap-frozen and cap-eco (`runs/signoff.csv`), on the same final
DEF files byte for byte (MD5 1b8b8b5f... and 0eb1769c...). Rows that name a
report come from that build's flow reports. Excerpts are kept under
`runs/capture_reset/` and `runs/release/` (records `runs/capture_reset.rst`
and `runs/release.rst`), and every run that decided something has its
record in `runs/README.rst`. The figures of release 1.0's layouts before the
mend (run release1, commit 6af3698) stand in `runs/release.rst`.

| Target | Specification | Frozen database | ECO database | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass with the release bars (frozen, antenna, levels and faults not applicable) | SIGNOFF PASS, 31 checks pass with the release bars (antenna, levels and faults not applicable) | rel15-frozen, rel15-eco |
| Size | about 50,000 cells (ceiling 100,000) | 42,954 synthesized cells at `LANES` = 20; 53,551 routed | 53,697 routed | rel15 |
| Pass length | 64 x (256 + `LANES`) = 17,664 cycles | 17,664 cycles | 17,664 cycles | rel15, bench `test=workload` |
| Setup slack at SS | >= 0 at 1.0 ns, 30 ps uncertainty, 5% OCV | +31.5 ps in `func` (`u_combiner.result_tag[5]` to `u_coherent.add_q[2][22]`), +767.7 ps in `shift` | +15.8 ps in `func` (`u_combiner.result_tag[5]` to `u_coherent.add_i[0][21]`), +765.4 ps in `shift` | rel15 |
| Hold slack at FF | >= 0, 10 ps uncertainty | +10.1 ps (`u_code.start_phase[7]` to a scan input of `u_sequencer`); +11.2 ps at the ports (`s_axi_wdata[17]`, flow port report) | +8.9 ps, at the ports (`s_axi_araddr[8]`) | rel15; `finish.ports.rpt` |
| Slew, capacitance, fanout | Liberty's and the SDC's limits; about 10% in hand | worst slew 270.8 ps of 320 (85%), worst load 13.5 fF of 23.0 (59%); no fanout limit in Liberty or the SDC | worst slew 278.9 ps of 320 (87%), worst load 13.2 fF of 23.0 (57%) | rel15 `electrical` |
| Static IR drop | at most 3% per rail (about 2.7% aimed) | 1.27% VDD, 1.52% VSS, an estimate (see below) | 1.27% VDD, 1.52% VSS, an estimate | rel15 |
| Power, workload | no limit | 73.15 mW (memories 63.96 mW), an estimate (see below) | 73.25 mW, an estimate | rel15 |
| Starting utilization | 56% | 55.87% in the outline fixed at the freeze (routed 62.69%) | routed 62.89% | `floorplan/outline.rpt`, `finish.utilization.rpt` |
| Region density at start | at most 65% of free area | at most 64.4% (east region) | as frozen | `density_planned.rpt` |
| SLVT share | at most 25% of cells | 7.74% | 7.78% | `finish.threshold.rpt` |
| Scan chains | at most 400 flops, one domain each | 14,757 flops in 39 chains, longest 388; all 39 pass the shift simulation | the same chains; all 39 pass | `tools/scan_shift.sh` in rel15 |
| clk_core and clk_cfg insertion | matched within 20 ps | -1.8 ps SS, +8.7 ps FF | +1.4 ps SS, +10.8 ps FF | `finish.clocks.rpt` |
| Cells that the kit update bans | 0 in the ECO | 3,535, 6.60% (the ECO's starting point) | 0, judged by `count_banned.py --budget 0` in `make signoff`; the sign-off's timing takes a cell that no Liberty holds as a black box, so the sign-off itself does not judge the ban | `count_banned.py`, `eco_changes.py` |
| ECO's changed cells | at most 8% | | 3,846 of 53,551, 7.18% (284 added, 138 removed, 3,417 resized, 7 moved) | `eco_changes.py` (`runs/capture_reset/eco_changes.rpt`) |
| Equivalence, routed to synthesized netlist | proved | proved: 108 of 108 outputs, 14,757 registers, 958 memory inputs (sign-off `equiv`; `tools/eqcheck_layout.sh`) | proved to the frozen routed netlist (sign-off `equiv`; `tools/eqcheck_layout.sh --golden`) | rel15 |
| Equivalence to the RTL | proved | proved but for 34 of 45,301 compare points (the 32 bits of `u_replay.data_word` and its error flags `single_found` and `double_found`), which rest on 64 random runs of 20,000 cycles with no difference (sign-off `rtl`) | the same: 34 points simulated | rel15 |
| Scan mode | chains shift | all three equivalence checks hold `scan_en` at 0 and leave out the 39 scan outputs; scan mode rests on the shift simulation of all 39 chains | the same | `tools/scan_shift.sh` in rel15 |
| Four-state reset | control outputs known after reset (8 ns and 250 ns pulses, `clk_fe` running or stopped) | three scenarios pass on the routed netlist | three scenarios pass on the routed netlist | `tools/four_state.sh` in rel15 |
| Capture after a `clk_fe` reset | a capture started in the first `clk_cfg` cycle after reset takes only samples driven after its run level rose, with no overrun | the bench's run `fe_reset` on the RTL: 104 of 104 pass (67 failed before the mend) | the same RTL | `tests/fe_reset.sh` (`runs/capture_reset.rst`) |
| Coverage | 90% lines and branches | 99.8% lines, 99.6% branches | the same bench | rel15 |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30 and 20 of 20 caught in the mended RTL's draw; survivors 12 (caught by the bench's run `fe_reset`) and 21; the second draws (seeds 2 and 3) were of the RTL before the mend (`runs/draws.rst`) | the same bench | rel15; `runs/capture_reset.rst` |
| DRC | clean | 0 markers judged in the 58 of 288 windows of 10 um that the draw picks; 90,339 markers of 14 rules that stock blocks also break not judged; memories taken as their LEF pins; the further draws of seeds 2 to 4 were on the layout before the mend | 0 judged in 58 windows; 90,451 not judged | rel15; `runs/draws.rst` |
| LVS | clean | no device extracted: each cell held to its library layout, the GDS's metal and vias traced to every pin: 0 opens of 55,674 nets, 0 shorts, 270 port labels; memories black boxes | the same checks: 0 opens of 55,820 nets, 0 shorts | rel15 |
| CI time | about 20 minutes | 1,729 s in a rehearsal on a clean clone of 91515b6 (40 steps, on a machine two to three times slower than the 655 s rehearsal of 2780520 before the `fe_reset` step); 1,266 s for CI's own run of main at f0dbdb9; over the aim | | `runs/ci.rst` |

What each check did, where the table says less:

- **Equivalence.** The sign-off's `equiv` proves the routed netlist equal to the synthesized one, and `rtl` proves it equal to the RTL, output by output and register by register. `rtl` is not a full proof: 34 of its 45,301 compare points, `u_replay.data_word` and its two error flags, rest on 64 random runs of 20,000 cycles (rel15-frozen). `equiv`, `rtl` and `tools/eqcheck_layout.sh` all compare with `scan_en` held at 0 and leave out the 39 scan outputs, so scan mode rests on the shift simulation of all 39 chains (`tools/scan_shift.sh`).
- **DRC.** The kit has no sign-off DRC deck. The sign-off runs the flow's KLayout deck (258 rules) on a draw of windows of 10 um, 58 of the die's 288, and judges only the rules that stock blocks do not break: 90,339 markers (frozen) and 90,451 (ECO) of 14 rules that they do break are counted and not judged (rel15-frozen, cap-eco). The memories have no layout in the kit and are taken as their LEF pins. A second draw of other windows is recorded in `runs/draws.rst`.
- **LVS.** The kit has no LVS deck, and no device is extracted: the sign-off holds each cell to its library layout and traces the GDS's metal and vias to every pin and port. The memories are black boxes.
- **Power and IR drop** are estimates: the memories' power is their typical-only Liberty power plus the specification's loads (63.96 mW of 73.15 in rel15-frozen), and the activity comes from a simulation of the workload without cell delays, so glitch power is left out.
- **Banned cells.** The sign-off's timing takes a cell that no Liberty holds as a black box, so it passes with banned cells in the netlist; the ban is judged by `flow/scripts/count_banned.py --budget 0` and `eco_changes.py` in `make signoff`.

## What is closed and what is open

Closed, by the runs named above:

- The capture after a missed or late `clk_fe` reset, in every configuration: the RTL mend (one Gray write-pointer register, FLUSH ended by the third answered flush request, the overrun flag in `clk_core`), the bench's run `test=fe_reset` (104 of 104 pass, 67 failed before the mend), new layouts of all five configurations and their sign-off (runs cap-frozen to cap-lp, and the release runs of release 1.5, rel15-frozen to rel15-lp, each SIGNOFF PASS), new views, and the documents (`doc/plan.rst`, `doc/interface.rst`, `doc/integration.rst`, DR-11); mutant 12 of the mended RTL's draw, caught by the check of the quiet cycles added to run `fe_reset`.

- The 16-lane derivative (`dawson_acq_l16`, die 110.808 x 223.020 um): SIGNOFF PASS with nothing pending in runs l16-rec and l16-rec2 before the mend and cap-l16b and rel15-l16 after it, every own check passing, built from synthesis on the updated kit with no banned cell; its hold repairs pad short paths on their own branches, which took setup at SS from +37.9 to +85.7 ps (`runs/l16.rst`).

- The 1.1 GHz grade (`dawson_acq_g11`, `clk_core` 0.908 ns): SIGNOFF PASS with nothing pending in run g11-rec and the release run rel11-g11 before the mend, and cap-g11 and rel15-g11 after it, every own check passing, built from synthesis on the updated kit in the released outline with no banned cell (`runs/g11.rst`).

- The frozen database (RTL frozen at commit 5f2bfa3, `LANES` = 20, `SCAN_CHAINS` = 39, outline 115.992 x 230.580 um): every check of the sign-off passes. The static drop fell from 5.1% to 1.6% with a grid of their own for the coherent register files and the M8/M9 mesh on a 5.4 um pitch (`runs/c1.rst`); the scan enable is built as a tree of leaf buffers to a slew target and repaired on extracted wires by the routed repair stage (`runs/full4.rst`).
- The kit update, applied to a copy of the kit under `build/` (`make kit`), and its ECO (`make eco`): no banned instance left, 7.18% of cells changed on the layout of the mended RTL (6.89% before the mend), every target met under the new capacitance, the netlist proved equal to the frozen one with `scan_en` at 0 and the shift simulation passing on all 39 chains (`runs/eco1.rst`, `runs/capture_reset.rst`). Design-review finding DR-8 is closed on that share.
- The hand-off views of both databases (`make views`, `make eco-views`), with the LEF, Liberty and SDC views committed under `views/` and found equal to rebuilt ones by the sign-off's `rebuilt` check (Liberty figures within 1% or 0.5 ps), and `doc/integration.rst` for chip integration.
- A second draw of mutants (seeds 2 and 3) and of DRC windows (seeds 2 to 4 on the frozen layout, 2 on the ECO's): both mutant draws pass the bars, and no DRC run found a marker (`runs/draws.rst`).
- Continuous integration runs its steps side by side: 40 of 40 steps passed in 1,729 s in a rehearsal on a clean clone of 91515b6, over the aim of about 20 minutes on this machine (`runs/ci.rst`).

Open, and weaknesses found:

- The 16-lane derivative: mutants 28 and 32 of its draw, stuck-at faults on two bits of the code unit's live window register (`u_code.window`), survive the locked bench: no case of the bench spaces its lanes wider than half a chip in single mode, so the upper half of the window (entries 9 to 15 at 16 lanes, 11 to 19 at 20) is never read. The project's check `tests/case_variants.sh` runs the bench's dwell tests on variants of its cases with lanes up to one chip apart, and with three peak lists given their largest cells out of value order; it catches both, and mutants 94 of seed 2 and 4 of seed 3 of the derivative's later draws, and passes at 20 and 16 lanes (`runs/l16.rst`). The placement guide's first pass pushed lanes 0 to 3 out of the combiner's box, and the lane loop, at +23.7 ps placed, was left to the repair after the clock tree (+101.7 ps routed in l16-rec2, flow extraction). Its hold repair behind the tree leaves a few ends short of the 10 ps margin (worst 7.6 ps on estimated wires), which the later repairs bring up (+11.7 ps at sign-off). The shared open points of the bench and the checks hold for it too.

- The 1.1 GHz grade has the same open points as release 1.0 where they come from the shared bench and the checks: mutant 21 survives its draw too, the bench's ten runs took 53.3 s in cap-g11 against 40 s, DRC is sampled (58 of 288 windows, 96,133 stock-rule markers not judged in cap-g11), 34 registers of its RTL proof rest on random cycles, and power and IR are estimates. Its thinnest margins on the layout of the mended RTL are setup at SS, +21.8 ps (the dump to the combiner), and hold at FF, +11.7 ps. The clock tree was not shortened: the one lever tried before the mend had no effect on the tree builder.

- The low-power revision misses its hold-buffer target on the layout of the mended RTL: 5,221 against at most 4,300 (section "Low-power revision").

- Mutant 21 of the sign-off's first draw (lane 19's code group bit 1 inverted) survives every bench run. It negates lane 19's correlation of PRN 1, and every output of the block is built from magnitudes of that value, so no port can show it; simulation of all seven dwell runs with and without it gave identical noncoherent writes and result records. The sign-off's own proof of it ran out of time. It is listed here, not removed.
- Mutant 12 of the mended RTL's draw (FLUSH's quiet count stepping 1, 3, so that the run level rises after two quiet cycles in place of four) survives the sign-off's ten runs; the bench's run `fe_reset`, which is not one of them, now counts the quiet cycles and catches it in all seven forms (`runs/capture_reset.rst`, "Mutants of the mended RTL"). The sign-off's own count still lists it as a survivor.
- Of the second draw's survivors (`runs/draws.rst`, on the RTL before the mend), three stay: mutant 15 of seed 2 (coherent register file 1 written in every cycle) changes no port, since each extra write repeats the last one, as a simulation of all ten runs with a monitor on every output showed; mutant 100 of seed 2 (the capture's FLUSH wait one core cycle shorter) shows only as a capture whose first sample is one earlier, a latency that the specification does not state, so no check can judge it; mutant 107 of seed 3 (bit 6 of `DWELL_COUNT`) shows only after 64 dwells, which take 55 s of CPU, over the sign-off's 38 s limit for a run, and a one-off simulation showed it. The other six survivors of that draw are caught by checks added to the bench.
- DRC is sampled: each run checks 58 of the die's 288 windows of 10 um. Over four draws, 147 windows of the frozen layout before the mend were checked, and over two draws 103 of the ECO's; on the layouts of the mended RTL only the release's own draw (seed 1) was run. Most of the windows left out lie over the memories. Markers of the 14 rules that stock blocks also break are not judged (90,339 frozen, 90,451 ECO).
- The proof against the RTL is incomplete: 34 of 45,301 compare points, `u_replay.data_word` and its two error flags, rest on 64 random runs of 20,000 cycles. Scan mode is not in any equivalence check and rests on the shift simulation.
- The bench's ten runs took 40 to 65 s together in the sign-offs of the mended RTL's layouts, against the 40 s that the sign-off's bench check asks for (a note of the check, not a failure); each AXI4-Lite access costs 8 `clk_cfg` cycles in the register slave.
- Hold at FF has little in hand: +10.1 ps in the frozen database, on a scan input of `u_sequencer`, and +8.9 ps in the ECO, on the AXI4-Lite input `s_axi_araddr[8]` (+11.2 ps at the AXI4-Lite inputs in the frozen database); before the mend they were +3.3 and +0.9 ps. The port margin rests on a minimum external delay of 0 ns at the mean `clk_cfg` arrival, which chip integration must keep (`doc/integration.rst`, section 9).
- Power and IR drop are estimates: the memories' power is their typical-only Liberty power plus the specification's loads, and the activity comes from a simulation without cell delays.
- The cells that the kit update bans are 6.60% of the frozen netlist against the aim of about 5%; the ECO's share of changed cells, the limit that counts, is 7.18% of 8% (6.89% before the mend).
- The flow's own clock-tree slew target of 50 ps (tighter than the sign-off's 60 ps at the flop pins, which every configuration meets) is exceeded at tree buffer inputs: 43 pins in the frozen database's routed repair report, up to 73 ps at SS at the memory clock buffers (`repair/limits.rpt`); whether the layouts before the mend had the same was not compared.
- The dump bus routes on M4 to M7 in the frozen database; the lane-loop nets are local and keep all layers.

## Building and checking

The project needs the installed tools listed in `tools/README.rst` (the
synthesis, place-and-route, simulation and equivalence programs, OpenROAD
for pictures and KLayout for the GDS) and the sign-off command `signoff`,
which is the project's sign-off: only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make check` | The checks that continuous integration runs (`.ci/run`), in parallel chains at pinned thread counts: the model's unit tests, the bench with coverage and mutants, the flow through placement with its floorplan and scan targets, the early sign-off check, equivalence of the placed netlist to the RTL, the lane-count check, the four-state reset checks, the banned-cell count of the synthesized netlist, the supply source points of both dies, for release 1.0, the 1.1 GHz grade, the 16-lane derivative and the low-power revision, the bench's dwell tests on variants of its cases for release 1.0, the grade and the derivative (`tests/case_variants.sh`), the memory wrappers' gate assertions (`tests/gate_assert.sh`) and the comparison of the low-power revision's RTL with release 1.0's by the port traces of every bench run (`tests/lp_port_trace.sh`), and five seeds of each form of the bench's run `test=fe_reset` (`tests/fe_reset.sh --per-form 5`). It ends with a line `ci: N passed, M failed`. |
| `make fe-reset` | All 104 runs of `test=fe_reset` (`tests/fe_reset.sh`): captures after a `clk_fe` reset that is missed or taken late, from random power-up states, with poppy; each run also counts the quiet cycles before the capture's run level rises. |
| `make finish` | The frozen database: synthesis, floorplan, placement, scan, clock trees, routing, the routed repair (`make repair`), fill, netlist and GDS, each stage saved under `build/dawson_acq/`. |
| `make kit` | The updated kit, a copy of the installed one under `build/kit/asap7_update` (`flow/scripts/kit_update.py`). |
| `make eco` | The ECO database under `build/dawson_acq_eco/`, from the frozen final database with the updated kit (`flow/dawson_acq/eco.tcl`), with its changed-cell count. |
| `make views`, `make eco-views` | The hand-off views of each database (`doc/integration.rst`). |
| `make pictures` | Layout, placement and congestion pictures of the frozen database. |
| `make signoff` | Both databases and their views, then for each the whole sign-off with `--record` and the project's own checks: scan shift through all 39 chains, equivalence (routed to synthesized netlist; ECO to frozen netlist), the four-state reset check and the banned-cell count. |
| `make release` | Every configuration with the sign-off's release bars (`--release`) in place of `--record`: no open item is allowed, and each run's figures are compared with `runs/signoff.csv`. It first builds the layouts, pictures and views of all five configurations in two streams side by side (`make release-layouts`: release 1.0's two databases and then the revision in one, the grade and then the derivative in the other, each stage at 8 threads, logs in `build/release/`), then runs `make release-1.0` (the steps of `make signoff` for release 1.0's two databases), `make release-g11` (those of `make signoff-g11`), `make release-l16` (those of `make signoff-l16`) and `make release-lp` (those of `make signoff-lp`) one after another, each sign-off on 15 cores (`SIGNOFF_JOBS`), and fails if any does. |
| `make g11` | The 1.1 GHz grade under `build/dawson_acq_g11/`: synthesis on the updated kit, floorplan in the released outline, placement, scan, clock trees, routing, the routed repair, fill, netlist and GDS, with its scan plan, utilization, region density, port margin and path class reports; `make g11-TARGET` runs any target on the grade, such as `g11-views`, `g11-pictures` or `g11-check-placed`. |
| `make signoff-g11` | The grade's database, views and pictures, its whole sign-off with `--record` and the own checks (scan shift, equivalence of the routed to the synthesized netlist, four-state reset, banned cells); `make release-g11` runs them with `--release`. |
| `make l16` | The 16-lane derivative under `build/dawson_acq_l16/`: synthesis on the updated kit, floorplan in its own outline, placement, scan, clock trees, routing, the routed repair, fill, netlist and GDS, with its scan plan, utilization, region density, port margin and path class reports; `make l16-TARGET` runs any target on the derivative, such as `l16-views`, `l16-pictures` or `l16-check-placed`. |
| `make signoff-l16` | The derivative's database, views and pictures, its whole sign-off with `--record` and the own checks (scan shift through all 34 chains, equivalence of the routed to the synthesized netlist, four-state reset, banned cells); `make release-l16` runs them with `--release`. |
| `make lp` | The low-power revision under `build/dawson_acq_lp/`: synthesis on the updated kit with the define `ACQ_LP`, floorplan in the released outline, placement, scan, clock trees with the memory gates hung on the register tree, routing, the routed repair, fill, netlist and GDS, with its scan plan, utilization, region density, port margin, path class and memory clock pin reports (`make lp-memory-pins`); `make lp-TARGET` runs any target on the revision, such as `lp-views`, `lp-pictures` or `lp-check-placed`. |
| `make signoff-lp` | The revision's database, views and pictures, its whole sign-off with `--record` and the own checks (scan shift through all 39 chains, equivalence of the routed to the synthesized netlist, four-state reset, banned cells); `make release-lp` runs them with `--release`. |
| `signoff run signoff/dawson_acq.toml` | The whole sign-off of the frozen database alone; `signoff/dawson_acq_eco.toml` judges the ECO database. |

`build/` may be a link to a folder outside the checkout; every result
rebuilds from committed files. `tools/` holds the scripts that drive the
installed tools and its `README.rst` lists them.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, power grid, clocking, size, the kit update and the ECO, RTL freeze, the 1.1 GHz grade, the 16-lane derivative and the low-power revision.
- `doc/interface.rst`: ports, registers, windows, result records and concurrent requests.
- `doc/integration.rst`: the hand-off views of both databases, of the 1.1 GHz grade, of the 16-lane derivative and of the low-power revision, and what chip integration needs.
- `doc/review.rst` and `doc/design_review.rst`: the design-review findings and their tests.
- `model/`: the bit-exact reference model and the generator of `tests/cases/`.
- `runs/`: run records, pictures and report excerpts; `runs/g11.rst` for the 1.1 GHz grade, `runs/l16.rst` for the 16-lane derivative and `runs/lp.rst` for the low-power revision.
- `views/frozen/`, `views/eco/`, `views/g11/`, `views/l16/` and `views/lp/`: the committed LEF, Liberty and SDC views, generated by `make views`, `make eco-views`, `make g11-views`, `make l16-views` and `make lp-views` and found equal to rebuilt ones at sign-off.
