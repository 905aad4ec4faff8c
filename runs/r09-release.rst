r09: release 1.0, sign-off from a clean checkout of cc028a6
===========================================================

Commit cc028a6 holds the design, the flow and the documents of r08, with ``runs/signoff.csv`` as r08 recorded it. A fresh clone of it, with ``build/`` empty, ran ``make signoff`` at eight threads (18:58 to 20:46, 1 h 48 min), this time without ``--record``, so that the record check compared the new figures with the committed ones. The final DEF has the same checksum as in r07 and r08, and every figure equals r08's.

Verdict of ``make signoff``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 894 s
    PASS  mutants      2 of 2 items passed, 941 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_occasion_cycles=17442 bench_cycles=1.4167e+05 synth_cells=53315 die_area_um2=37630 core_area_um2=35573 cell_area_um2=8060 wire_length_um=3.5489e+05 power_mw=65.549 period_ns=0.8138 setup_slack_ns=0.016609 hold_slack_ns=0.007237 timed_endpoints=40750 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS prach: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The project's own checks that ``make signoff`` runs after the command all passed, with the figures of r08: four-state reset, scan shift through all eight chains, SLVT share 5.39%, clock skew and insertion in both modes at SS and FF, the running-best register at +116.8 ps routed at SS, the views (and both planted bad views caught), and the floorplan check on the final database. ``make signoff`` ended with exit status 0.

Release run
-----------

In the same clone and build, ``signoff run signoff/prach.toml --release -j 8`` gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 934 s
    PASS  mutants      2 of 2 items passed, 978 s
    PASS  faults       6 of 6 items passed, 283 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_occasion_cycles=17442 bench_cycles=1.4167e+05 synth_cells=53315 die_area_um2=37630 core_area_um2=35573 cell_area_um2=8060 wire_length_um=3.5489e+05 power_mw=65.549 period_ns=0.8138 setup_slack_ns=0.016609 hold_slack_ns=0.007237 timed_endpoints=40750 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS prach: 30 passed; not applicable: frozen, antenna, rebuilt, levels

At the release the mutants were scored by ``prach_tb`` alone, as in r08: 29 of 30 over all modules (at least 85% required) and 19 of 20 in control logic, the two survivors being those described in the Verification document.

Not applicable: ``frozen`` (no ECO), ``antenna`` (ASAP7 has no antenna rules), ``rebuilt`` (no committed view, since the views are built) and ``levels`` (one flat level). The limits that r08 lists under "Not checked, or checked in part" hold here too: DRC on a sample of 78 of 390 windows, equivalence with ``scan_en`` at 0, power and IR drop as estimates on typical-only SRAM views, and LVS without a device deck.
