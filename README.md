# Bellwort-PRACH

Bellwort-PRACH is the FR2 PRACH detection and uplink beam-selection engine of a 5G base-station baseband SoC. It takes correlation profiles from the shared FFT accelerator on a 128-bit AXI4-Stream, searches every delay of up to four roots over 64 phase sets of a four-element sub-array, keeps the strongest beam and delay of each of 64 preambles across an analog beam sweep, and reports the table on a 64-bit AXI4-Stream at the end of the sweep. It is one flat ASAP7 block, `prach`, at 1228.8 MHz with eight 256 x 128 SRAMs and one 64 x 64 register file. The SoC places four instances, one per component carrier.

![routed block](runs/r07-route.png)

The picture is the routed block: the correlation buffer's four SRAM pairs on the west, the lanes, noise unit and control on the east, and the register file at the south-east corner. It was drawn from run r07, whose layout run r08 rebuilt identically from a clean checkout.

## Status

Releases 1.0 and 1.1 are **signed off**. Release 1.2, a lower-power layout of 1.1, is in progress and **not signed off** (see its section below). The latest sign-off is r13, from a clean checkout of commit 79c937c (release 1.1): `make signoff` rebuilt 1.0 to GDS and made the ECO of 1.1 on its database, gave SIGNOFF PASS for both configurations (`signoff/prach.toml` and `signoff/prach_eco1.toml`), and every one of the project's own checks passed on both databases. Release 1.0 was first signed off in r08 (commit 4e58f70, RTL of 8c1b571) and again in r09 (its release run), r10 and r11, all with the same layout. The table below gives the figures of 1.0 from r08, which r09 to r11 and r13 repeated exactly, and the release 1.1 section gives those of 1.1. `runs/signoff.csv` holds the recorded figures of both configurations; `signoff/pending` has no row for 1.0 or 1.1, and lists the open items of 1.2 (run r16).

The hand-off views of 1.0 and 1.1 carry a Liberty model of each mode at SS and FF since commit b2cb0b5. Run r17 (`runs/r17-shift-views.rst`) rebuilt both layouts from the working tree with the DEF checksums of r13, wrote their views, and passed the views check with its four planted faults caught: the shift models carry the setup and hold arcs of `scan_en`, and every port's arcs agree with the block within 4.9 ps in each mode and corner. The views built at the release commits (cc028a6, 79c937c) have the functional models only, which have no arc at `scan_en`, so shift mode cannot be timed on them. The sign-off was not run again in r17.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clock | 813.8 ps (1228.8 MHz) | func setup at SS +16.6 ps routed | r08 |
| hold | SS and FF, 8 ps uncertainty | +14.9 ps at SS, +7.2 ps at FF | r08 |
| shift mode | 5 ns | setup +1,768 ps at SS | r08 |
| running-best register | single cycle, no exception | +116.8 ps routed at SS; no exception in any mode | r08, `make check-running-best` |
| size | about 50,000 cells, LANES 4 to 16 | 53,315 cells synthesized at LANES = 4; 58,537 placed | r08 |
| flip-flops | about 7,300 | 7,644 | r08 |
| outline | 4:1 at 53%, frozen | die 381.834 x 98.55 um (37,630 um2), core 377.514 x 94.23 um; 55.3% after routing | r08, locked goal |
| SLVT share | at most 25% of cells | 5.39% | r08, `make check-slvt` |
| clock tree | port registers within 30 ps of the mean | insertion 354.0 to 420.5 ps, skew 66.5 ps at SS; port registers within 19.8 ps | r08, `make check-clock-skew` |
| clock and data slew | 60 ps on clock pins at TT, 320 ps | 31.3 ps, 314.7 ps | r08 |
| occasion bound | 1,024 + 65,536 / LANES + 384 = 17,792 at four lanes | 17,442 cycles | r08, bench workload run |
| static IR drop | 3% per rail | 1.78% VDD, 1.83% VSS | r08 |
| DRC, LVS, routing | no rule beyond a stock block's; clean | 0 markers, clean, 0 router violations | r08 |
| power | on the workload | 65.5 mW at TT with the macros taken as always accessed (SRAM views typical only, an estimate) | r08 |

Closed: specification and interface, design review, reference model, RTL at full size, testbench (ten runs, all passing on RTL and both netlists, and a long run on RTL for the sweep number's wrap and a sweep of 255 searched occasions), coverage (99.5% of lines) and mutants (30 of 30, and 19 of 20 in the control logic, the survivor argued unobservable in `doc/verification.rst`), the clock-gate enables against the specification's rule, also in idle stretches inside runs, in sweeps left open between occasions and behind held reports, equivalence, constraints for both modes, the frozen outline as fixed figures, scan insertion and stitching (eight chains of 955 and 956), placement, routing, the power grid and static IR drop, timing in both modes at every corner, DRC, LVS, slew, the hand-off views with their own check (`make views`), the sign-off record, and the CI checks.

Open, and known limits of what was checked:

- The SRAM and register file views are abstract and typical only, so every timing, power and IR figure that involves them is an estimate.
- The sign-off's DRC runs the deck on a sample of the die's windows (78 of 390, the same windows in r08 to r11). Two more draws on the same layout also passed, but the layout has not been checked in every window.
- The sign-off's equivalence check compares the netlists with `scan_en` at 0 and leaves the scan outputs out. The scan chains are checked by the project's own shift simulation.
- The gate bench runs on the final netlist (`make check-gates-netlist`) but not on the synthesized one, and some idle states of the clock gates are not checked (idle stretches under random backpressure, more than one search queued behind a held report). The Verification document lists them with the cycles that each bound leaves unseen.

## Release 1.2 (in progress, not signed off)

Release 1.2 is a new layout of 1.1's function for lower power, with 1.1's outline, pins, supply straps and mean clock insertion, so that the SoC can place it where 1.1 stood. It is built from 1.1's patched RTL in its own flow variant (`flow/lp`, results in `build/flow/results/asap7/prach/lp`), with 1.0's floorplan, macro places and grid; 1.0's RTL, constraints, flow and ECO scripts are not edited. `signoff/prach_lp.toml` signs it off with the same limits, its own design file (`designs/prach_lp.json`, whose workload run reads the locked `tests/cases/workload`), a frozen table against 1.1's final database and goals on power, clock power, setup, hold and insertion.

Run r14 (`runs/r14-power-breakdown.rst`) found where 1.1's 22.7 mW of standard cells go (7.98 mW in the clock network, 4.40 mW of it the internal power of BUFx24 buffers). Run r15 (`runs/r15-clock-tree.rst`) built the tree from BUFx12f leaves of 30 flip-flops with a root delay back to 1.1's insertion and added a stage on the routed design that recovers power. Run r16 (`runs/r16-release-1.2-tree.rst`) rebuilt 1.2 (layout lp6) from synthesis with every stage at eight threads, with the flow of commits e8f3dc9 and 1d82b24:

- the clock tree step splits branches with more than 8 leaf buffers into siblings of the leaves' size, gives flip-flops on a wide branch net a leaf of their own and splits leaves over 50 ps of slew; `make check-branches-lp` reports each branch's loads, span and the spread of its flip-flops' arrival and fails on stated bounds (planted fault `make check-branches-lp-fault`);
- the stage after routing (`make lp-recover`, `flow/lp/post_route.sh`) computes the root trim from the routed insertion, recovers power, repairs setup by sizing cells up where they fit and hold to a margin, reroutes, and then judges the layout by a new extraction and a timing run for each corner in a session of its own, read as the sign-off reads it; it fails when a goal of 1.2 is missed, and runs further hold rounds when only hold misses.

**1.2 is not signed off.** In r16 the stage after routing failed its own gate on setup at SS (+10.1 ps against 1.1's +16.6 ps, on a ripple chain of the noise unit that sizing cannot shorten and that only SLVT cells would, which the stage does not add), so `make lp-recover` ends with an error. The stage's output was copied to `6_1_fill.odb` by hand, finished with `make lp-final` and signed off for its figures: SIGNOFF FAIL, with the setup goal, the own clock check's planted fault (the check fails on the clean database, below) and the record open, and three pending rows that no longer failed (since removed). The figures below are that run's, from the working tree at commit 1d82b24; the clean-checkout `make signoff` with 1.2 in it has not been run.

| Target | 1.1 (r12, r13) | 1.2 target | lp6 (r16) |
|---|---|---|---|
| power on the workload at TT, macros at the allowance | 65.55 mW | at most 62.1 mW | 62.02 mW |
| standard cells | 22.70 mW | at most 19.2 mW | 19.17 mW |
| clock network (`clock_power_mw`) | 7.98 mW | at most 6.0 mW | 4.40 mW |
| standard-cell leakage at SS (own report, each release with its own activity) | 0.905 mW | at most 1.1's 0.905 mW | 0.815 mW |
| setup in func at SS, FF | +16.6 ps, +177.7 ps | no lower than 1.1's | +10.1 ps (missed), +184.3 ps |
| hold in func at SS, FF | +14.8 ps, +7.2 ps | no lower than 1.1's | +26.6 ps, +8.8 ps |
| mean flip-flop insertion at SS, FF | 394.8 ps, 258.2 ps | within 10 ps of 1.1's | 395.0 ps, 251.9 ps |
| skew of the flip-flops at SS, FF | 67.1 ps, 50.3 ps | reported | 67.7 ps, 47.7 ps |
| port registers against the mean arrival at SS | 20.0 ps | 30 ps by the own check (sign-off: 40.7 ps, 5% of the period) | +31.5 ps, 40 ingress registers over 30 ps (own check missed; sign-off passes) |
| clock slew at TT | 31.3 ps | 60 ps | 50.1 ps |
| SLVT share (`make check-slvt-lp`) | 5.39% (1.0, r08) | at most 25% | 3.77% (2,194 of 58,227 standard cells) |
| outline, pins, pin order | r12 | unchanged | unchanged (frozen check passes) |
| static IR drop, DRC, LVS | 1.83%, 0, clean | as 1.0 | 1.82%, 0, clean |

![layout of 1.2, lp6](runs/r16-route.png)

The stage's timing runs and the sign-off's agree on lp6 to a tenth of a picosecond (setup and hold at SS and FF), where in r15 the stage's hold at FF read 6.5 ps better.

Open for 1.2 (each in `signoff/pending` with its figure):

- Setup at SS, +10.1 ps against +16.6 ps (above); `make lp-recover` fails on it.
- The ingress registers under the level-1 branch of the registers' tree arrive up to +31.5 ps after the mean at SS, 1.5 ps beyond the own check's 30 ps (the sign-off's 40.7 ps passes); the branch splits added their siblings to that branch's net. The planted clock-skew fault therefore fails the check on the clean database too.
- The views check on lp6's views, with the models of both modes (r17): `scan_out[7]`'s clock-to-output arcs in the models are 6.6 ps (SS) and 8.8 ps (FF) shorter than the block's, beyond the check's 5 ps. In lp6 that port's output buffer stands 132 um from its west-edge pin, so 43 ps of the path is wire. Every other arc agrees within 4.4 ps, and the four planted faults are caught, but the check fails on the clean views too. In 1.0 and 1.1 the same arcs agree within 0.34 ps.
- The record row (the gate bench on lp6's netlist passes; its planted fault was not run on it), `signoff run --record` and `--release`, and the clean-checkout `make signoff` of all three releases (planned at about five hours, with the ECO of 1.1 right after 1.0's route so that the sign-offs of 1.0 and 1.1 overlap the layout of 1.2).

## Release 1.1

Release 1.1 changes one rule: a zone whose peak power is zero (after the four dropped bits) is no longer a detection, even against a threshold of zero, so an all-zero occasion leaves the report empty instead of filling it with entries of power 0. The noise sum, threshold, tie rules, table replacement, report format and ports are those of 1.0. Both rules are in the Interface document (Detection).

The change is an ECO on the final database of 1.0, whose RTL, constraints and flow are not edited, so `make` still rebuilds 1.0 exactly. `eco/` holds the RTL, model, model-test, case and unit-bench patches, which `make eco-copy` applies to a copy in `build/eco1`, and the ECO's scripts: `eco1_edit.tcl` adds an OR of the zone peak's 32 power bits and an AND ahead of `det_valid` (twelve cells beside the flag, every cell of 1.0 locked), `eco1_route.tcl` reroutes and `eco1_fill.tcl` refills, and the flow's final report and GDS then run in the variant `eco1`. `signoff/prach_eco1.toml` signs it off with the same limits, its own design file for the copy, a frozen table against 1.0's database, and goals on cells added, moved and removed.

Release 1.1 is commit 79c937c, and it is **signed off**. Run r12 (`runs/r12-eco1.rst`) made the ECO in the working build and recorded its figures. Run r13 (`runs/r13-release-1.1.rst`) ran `make signoff` from a clean checkout of 79c937c: it rebuilt 1.0 with the layout of r08 to r11 and the ECO with the layout of r12, gave SIGNOFF PASS for `prach` (30 checks) and for `prach_eco1` (31 checks, the record among them), and every own check passed on both databases. `signoff run signoff/prach_eco1.toml --release` on that build then gave SIGNOFF PASS. The hand-off views of 1.1 are built by `make views` into `build/flow/views_eco1` and are not committed. At 79c937c the Liberty models are functional only; from b2cb0b5 on, they include a shift model at each corner (r17).

| Target | Specification | 1.0 (r08 to r11, r13) | 1.1 (r12, r13) |
|---|---|---|---|
| setup, func at SS | 813.8 ps | +16.6 ps | +16.6 ps |
| hold, func at SS and FF | 8 ps uncertainty | +14.9 ps, +7.2 ps | +14.8 ps, +7.2 ps |
| shift setup at SS | 5 ns | +1,768 ps | +1,767 ps |
| detection flag setup at SS | single cycle | +85.7 ps | +61.5 ps |
| ECO cells added, moved, removed | at most 40, 0, 0 | n/a | 12, 0, 0 |
| nets rerouted | | n/a | 97 |
| port registers to mean clock arrival | 30 ps | 19.8 ps | 20.0 ps |
| static IR drop | 3% per rail | 1.78% VDD, 1.83% VSS | 1.78% VDD, 1.83% VSS |
| DRC, LVS | no rule beyond a stock block's; clean | 0, clean | 0, clean (134 windows hold the ECO, 111 checked in 18 draws) |
| power, workload at TT | | 65.55 mW | 65.55 mW |
| occasion bound | 17,792 cycles | 17,442 | 17,442 |

Open for 1.1, and known limits of what was checked:

- The sign-off's DRC draws a sample of windows. 134 windows hold the ECO's new cells or the wires of its rerouted nets. The window with the new cells was checked in both full sign-off runs (r12 and r13, which draw the same windows) and in four of the further draws. Eighteen draws (the sign-off's own and seeds 2 to 18, all passing) checked 111 of the 134, and 23 windows that hold only one to three rerouted nets each, mostly clock wires, were never drawn. The r12 record lists them.
- The detailed router rerouted 97 nets where 45 were edited: 40 clock nets (every one with a non-default rule) and 13 signal nets moved as well. The clock tree's cells, places and sinks are unchanged, and the skew, hold and port-register checks were run again on the new wires.
- The limits listed above for 1.0 hold for 1.1 too.

## Release 1.0

Release 1.0 is commit cc028a6. It contains the RTL of commit 8c1b571 at `LANES` = 4, the testbench and gate bench, the constraints of both modes, the flow and its hooks (synthesis, scan, floorplan, power grid, placement, clock tree, routing), the view scripts, the project's own checks, the documents and the run records through r08. The hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of each mode) are not committed: `make signoff` builds them into `build/flow/views`. At cc028a6 the Liberty models are functional only; from b2cb0b5 on, `make views-1.0` adds a shift model at each corner (r17).

On a fresh clone of cc028a6, `make signoff` gave SIGNOFF PASS (30 checks, lock and record among them) with every own check passing, and `signoff run signoff/prach.toml --release` then gave SIGNOFF PASS on 30 checks (run r09, `runs/r09-release.rst`). Later commits add run records, this section, one more planted fault for the views check (a fast model written with both corners loaded), a leakage line in the timing reports, the long and idle runs of the testbench with their case records (signed off in r10), and the gate bench's checks behind held reports and on the final netlist (signed off in r11), and change nothing that the views or the layout are built from. The commits of release 1.1 add the ECO, its patches and its checks, and change the Makefile's targets but not the flow of 1.0: r13 rebuilt the layout of 1.0 with the same DEF checksum. `make views-1.0` builds the views of 1.0. Nothing is open in `signoff/pending`. The limits of what was checked are listed above.

## Using it

The tools the project needs are installed on the build machine: OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, OpenROAD and the sign-off command `signoff`, which judges the design and which the project neither wraps nor tests. Python 3 runs the reference model.

| Command | What it does |
|---|---|
| `make test` | the CI test: sign-off's lock, design, bench, coverage and mutants checks, the bench of release 1.1 on its patched copy with its model tests, unit benches and the new case on the RTL of 1.0, the long run with its faults, the flow through global placement with its checks, `signoff run --early` on the placed database, and the project's own checks, each with the fault that must fail it |
| `make bench` | the testbench on the RTL |
| `make bench-long`, `make bench-long-fault` | the long run (a sweep of 255 searched occasions and 65,538 reports, past the sweep number's wrap), which the sign-off command's runs leave out, and its two planted RTL faults that must fail it |
| `make cases` | rebuilds the bench's cases from the reference model |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds` | the flow stages, into `build/flow` |
| `make views`, `make views-1.0` | GDS, LEF, the Liberty models of `func` and of `shift` at SS and FF, netlist, SPEF and the SDC of each mode of release 1.1 (from the ECO's database) or 1.0, then the views check, which holds every port's arcs in each model to the block |
| `make signoff` | everything from a clean tree to GDS for release 1.0, the ECO of release 1.1 and the layout of release 1.2, then for each `signoff run` and the project's own checks |
| `signoff run signoff/prach.toml --release`, `signoff run signoff/prach_eco1.toml --release` | the release bars, after `make signoff` |
| `make eco-copy`, `make eco-model-test`, `make eco-unit`, `make eco-case-on-10` | the patched copy of release 1.1, its model tests and unit benches, and its new case on the RTL of 1.0, which must fail |
| `make eco-synth`, `make eco-edit`, `make eco-route`, `make eco-fill`, `make eco-final` | the ECO's stages, each saved as a database in `build/flow/results/asap7/prach/eco1` |
| `make eco-timing`, `make eco-windows`, `make signoff-checks-eco` | timing of both releases per mode and corner with the detection flag's slack, the DRC windows that hold the ECO, and every own check on the ECO's database |
| `make lp-place`, `make lp-cts`, `make lp-route`, `make lp-recover`, `make lp-final`, `make lp-views-build` | the layout of release 1.2 in flow variant `lp` (`build/flow/results/asap7/prach/lp`): placement with 1.1's pins, the clock tree with its branch splits and root delay, routing, the stage after routing (root trim computed from the routed insertion, sizing recovery and hold repair, each layout extracted and timed a corner a session and judged against the goals of 1.2), the final report and GDS, and its views |
| `make power-report-eco`, `make power-check`, `make clock-tree-report` | power by group and unit at TT and leakage at SS of 1.1, and of 1.2 against its targets, from each release's sign-off run; the clock tree's levels and insertion by region |
| `make signoff-checks-lp` | every own check on the database, parasitics, netlist and views of 1.2, the insertion target and the power targets among them, each with its planted fault |
| `make check-reset-x`, `make check-scan`, `make check-slvt`, `make check-clock-skew`, `make check-running-best`, `make check-views`, `make check-gates-netlist` | the four-state reset check, the scan shift simulation, the SLVT share, clock skew and insertion per mode and corner, the running-best register's routed slack, the views against the block, and the gate bench on the final netlist; each has a `-fault` target that must fail |

`build/` holds every generated file and can be a link to a cache outside the checkout.

## Documents

- `doc/specification.rst`: architecture, budgets, floorplan and clocking
- `doc/interface.rst`: everything seen at the ports
- `doc/design_review.rst`: the review of the plan and the test that covers each finding
- `doc/verification.rst`: the testbench, coverage and mutants
- `doc/integration.rst`: notes for the SoC team
- `runs/runs.rst`: the table of flow runs, with a record of each
