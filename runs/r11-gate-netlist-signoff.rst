r11: sign-off from a clean checkout of b45d134, with the gate bench on the final netlist
=======================================================================================

Commit b45d134 keeps the design, the constraints and the flow of r08 and adds to the verification. The idle run gained open sweeps of two and three roots and a four-root search that waits behind a report held whole, where the gate bench lets the noise gate stay open and holds every other gate closed past a noise bound. ``make signoff`` also runs a new check of the project's own, ``make check-gates-netlist``, which runs the gate bench's ten runs on the final netlist, and its planted fault. The Verification document describes both.

A fresh clone of b45d134, with ``build/`` empty, ran ``make signoff`` at eight threads (04:50 to 06:55, 2 h 5 min), without ``--record``. The final DEF has the same checksum as in r07 to r10, so the layout is unchanged.

Verdict of ``make signoff``::

    PASS  bench        13 of 13 items passed, 188 s
    PASS  coverage     3 of 3 items passed, 360 s
    PASS  gatesim      20 of 20 items passed, 621 s
    PASS  drc          3 of 3 items passed, 781 s
    PASS  mutants      2 of 2 items passed, 834 s
    PASS  faults       6 of 6 items passed, 246 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_occasion_cycles=17442 bench_cycles=1.4167e+05 synth_cells=53315 die_area_um2=37630 core_area_um2=35573 cell_area_um2=8060 wire_length_um=3.5489e+05 power_mw=65.549 period_ns=0.8138 setup_slack_ns=0.016609 hold_slack_ns=0.007237 timed_endpoints=40750 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS prach: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure equals r08's. The idle run is now 229,761 cycles, and the gate-level simulations ran it with the nine others on the synthesized and the final netlist. Coverage stayed at 764 of 768 lines and 291 of 293 branches, and the mutants at 30 of 30 and 19 of 20 (96.7% and 95.0% by ``prach_tb`` alone), with survivor 109 left.

The project's own checks all passed with the figures of r10: four-state reset, scan shift through the eight chains (955 and 956 flip-flops), SLVT share 5.39%, clock skew in both modes at SS and FF (66.5 ps and 354.0 to 420.5 ps at SS in func), the running-best register at +116.8 ps routed at SS, the views with their three planted bad views, and the floorplan check on the final database. The gate bench on the final netlist took 8 minutes to build and 9 to run::

    gates: test=workload            pass, FIGURE cycles 141672
    gates: test=idle                pass, FIGURE cycles 229761
    GATE NETLIST PASS: 10 runs

Its idle run printed the same counts as on the RTL (32,499 idle cycles checked inside the run, 22,971 past a search bound, 1,994 of them behind a held report). With the noise gate's ``ENA`` tied high, the ties run failed with ``error: cycle 1077: noise gate open in the sweep phase``, and ``FAULT CAUGHT: gate_enable_tie`` followed. ``make signoff`` ended with exit status 0.

In the same clone and build, ``signoff run signoff/prach.toml --release -j 8`` (18 min) also gave ``SIGNOFF PASS prach: 30 passed``. No new release was made from it.

Not checked, or checked in part: the same as in r10. DRC ran on the same 78 of 390 windows. The gate bench ran on the final netlist only, not on the synthesized one, and its remaining idle gaps are listed in the Verification document under Not covered.
