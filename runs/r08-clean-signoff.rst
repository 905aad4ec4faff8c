r08: sign-off from a clean checkout, SIGNOFF PASS
=================================================

A fresh clone of commit 4e58f70 (flow of 501c4a5, RTL of 8c1b571), with ``build/`` empty, ran ``make signoff SIGNOFF_FLAGS=--record`` at eight threads. It rebuilt the block from synthesis to GDS, built the hand-off views, ran ``signoff run signoff/prach.toml -j 8 --record`` and then the project's own checks. The whole run took 1 h 47 min.

The routed block is the same as r07's. The synthesized netlist, the final netlist and the final DEF of the two runs have equal checksums, and every step of the flow logged the same figures (slack after the tree -24.9 ps before repair, no overflow at global routing, and 15,151, 1,838, 1,006, 39, 8, 8, 0 violations over the detailed router's iterations). The picture of r07 (``r07-route.png``) therefore shows this layout.

Verdict::

    SIGNOFF PASS prach: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

``lock`` was not applicable because the clone lay outside the project's folder, where the locked limits could not be found, and ``record`` because the run wrote ``runs/signoff.csv`` instead of comparing it. Both were judged in the release run below. The file was committed as 582b6e1, and ``signoff/pending`` was emptied before the run (4e58f70), since nothing was left to fail under its last row.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - r06 (last full sign-off)
     - r08
   * - setup, func, SS
     - -2.8 ps
     - +16.6 ps (``u_noise.low_square[1][25]`` to ``u_noise.square[1][63]``)
   * - hold, func, FF
     - +4.4 ps
     - +7.2 ps (scan path from root channel 0 to 1)
   * - hold, func, SS
     - not recorded
     - +14.9 ps
   * - setup, shift, SS
     - +1,781 ps
     - +1,768 ps
   * - IR drop, VDD / VSS
     - 5.42% / 5.08%
     - 1.78% / 1.83% (12.5 and 12.8 mV at the register file)
   * - DRC markers in judged rules
     - 0
     - 0
   * - clock-pin slew at TT, worst
     - within 60 ps
     - 31.3 ps
   * - data slew at SS, worst
     - within 320 ps
     - 314.7 ps (``u_bank.g_root[2].read_word[37]``)
   * - standard cell area
     - 8,055 um2
     - 8,060 um2 (55.3% with the macros)
   * - power at TT, workload
     - 65.5 mW
     - 65.5 mW (22.7 mW standard cells, 42.9 mW macros as the sign-off takes them)
   * - occasion interval
     - 17,442 cycles
     - 17,442 cycles (bound 17,792)

Worst paths of every mode and corner are in ``r08-timing.txt``, global routing's congestion in ``r08-congestion.txt``, and the router's violations by iteration with the sign-off's DRC and LVS lines in ``r08-drc.txt``.

Own checks
----------

Every check passed on the final database, and each planted fault was caught.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset (``make check-reset-x``)
     - pass, no control output unknown after reset
   * - scan shift through every chain (``make check-scan``)
     - pass, eight chains of 955 and 956 flip-flops
   * - SLVT share (``make check-slvt``)
     - 3,158 of 58,537 cells, 5.39%
   * - clock skew and insertion (``make check-clock-skew``)
     - func SS: flip-flops 354.0 to 420.5 ps, skew 66.5 ps, port registers within 19.8 ps of the mean; func FF: 228.6 to 278.9 ps, skew 50.3 ps, within 16.7 ps
   * - running-best register (``make check-running-best``)
     - worst routed setup slack +116.8 ps at SS in ``func``, single cycle, no exception
   * - views (``make check-views``)
     - LEF, netlist and both SDC files match the block; 658 Liberty arcs within 4.2 ps at SS and 4.9 ps at FF; both planted views (a pin on the south edge, a slow arc 30 ps off) fail
   * - floorplan on the final database
     - outline, utilization at the floorplan 53.01%, chains, pin sides, via stacks at 2,907 grid crossings

Release run
-----------

On commit 582b6e1 (4e58f70 with the recorded ``runs/signoff.csv``), in the same clone and build, ``signoff run signoff/prach.toml --release -j 8`` gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS prach: 30 passed; not applicable: frozen, antenna, rebuilt, levels

At a release the mutants are scored by the design's own bench alone, without the gate bench. That gives 96.7% of all mutants (29 of 30, against at least 85%) and 95% of the control mutants. The one more survivor there is the noise unit's clock-gate enable with its reset term stuck at 1, which only the gate bench's check of each gate against the specification's rule can see.

Not checked, or checked in part
-------------------------------

- The deck ran on 78 of the die's 390 windows, which the sign-off draws at random. Two more draws on the same layout (``signoff run --only drc --seed 2`` and ``--seed 3``) also passed, each on 78 windows, with 46,134 and 45,635 markers in the rules that stock blocks break too. How far the three draws overlap was not counted, so the layout has not been checked in every window.
- Equivalence compares the netlists with ``scan_en`` at 0 and leaves the scan outputs out. The chains are checked by the shift simulation.
- Power and IR drop take activity from a simulation without cell delays, so glitch power is left out, and the SRAM and register file views are typical only, so those figures are estimates.
- ASAP7 has no LVS deck. The sign-off traced the GDS's metal and vias to the cells' pins and extracted no device.
