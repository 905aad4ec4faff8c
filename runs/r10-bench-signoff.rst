r10: sign-off from a clean checkout of 82a952b, with the long and idle runs
==========================================================================

Commit 82a952b keeps the design, the constraints and the flow of r08 and adds to the testbench. The bench gained compact repeat records, a long run outside the sign-off command's runs (a sweep of 255 searched occasions, then 65,538 reports through the sweep number's wrap), idle markers from the model in every case, and a tenth run, ``+test=idle``, in which the gate bench holds every clock gate closed in sweeps left open between occasions and behind a held report. The timing reports also print the standard cells' leakage at each corner. The Verification document describes the runs and the faults that they catch.

A fresh clone of 82a952b, with ``build/`` empty, ran ``make signoff`` at eight threads (00:28 to 02:10, 1 h 41 min), without ``--record``, so that the record check compared the figures with those that r08 committed. The final DEF has the same checksum as in r07, r08 and r09, so the layout is unchanged.

Verdict of ``make signoff``::

    PASS  bench        13 of 13 items passed, 122 s
    PASS  coverage     3 of 3 items passed, 372 s
    PASS  gatesim      20 of 20 items passed, 668 s
    PASS  drc          3 of 3 items passed, 856 s
    PASS  mutants      2 of 2 items passed, 904 s
    PASS  faults       6 of 6 items passed, 261 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_occasion_cycles=17442 bench_cycles=1.4167e+05 synth_cells=53315 die_area_um2=37630 core_area_um2=35573 cell_area_um2=8060 wire_length_um=3.5489e+05 power_mw=65.549 period_ns=0.8138 setup_slack_ns=0.016609 hold_slack_ns=0.007237 timed_endpoints=40750 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS prach: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The bench check now counts ten runs, and the gate-level simulations ran all ten on the synthesized and the final netlist (20 items). Coverage stayed at 99.5% of lines and 99.3% of branches. The mutants were caught as in r08: 30 of 30 and 19 of 20 with both benches, and 96.7% and 95.0% by ``prach_tb`` alone, with survivor 109 (bit 6 of the zone pointer's increment) left. Every figure equals r08's, the power too, because the idle markers take no time and the workload run drives the same beats in the same cycles.

The project's own checks all passed with the figures of r08: four-state reset, scan shift through the eight chains, SLVT share 5.39% (3,158 of 58,537 cells), clock skew and insertion in both modes at SS and FF (66.5 ps and 354.0 to 420.5 ps at SS in func, port registers within 19.8 ps), the running-best register at +116.8 ps routed at SS, the views (arcs within 4.24 ps at SS and 4.92 ps at FF, and all three planted bad views caught) and the floorplan check on the final database. ``make signoff`` ended with exit status 0.

In the same clone and build, ``signoff run signoff/prach.toml --release -j 8`` (18 min) also gave ``SIGNOFF PASS prach: 30 passed``, with the mutants scored by ``prach_tb`` alone, the planted faults (6 of 6) and the record (16 of 16) passing. No new release was made from it.

The long run is not part of ``make signoff``. It ran in the CI trials of aaacea1 and 82a952b (``make bench-long``, 6,773,187 cycles, ``BENCH PASS``), and both of its planted faults failed it.

Not checked, or checked in part: the same as in r08. DRC ran on the same 78 of 390 windows as r08 and r09, since the default draw did not change. Equivalence is with ``scan_en`` at 0, power and IR drop are estimates on typical-only SRAM views, and LVS has no device deck. The gate bench's remaining gaps are listed in the Verification document under Not covered.
