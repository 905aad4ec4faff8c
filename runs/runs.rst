Runs
====

One row per flow run that decided something. Slack is at SS with 5% OCV and 25 ps uncertainty, from the flow's own report at the stage reached. Records of each run are beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - LANES
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - fc43842
     - 4 and 8
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6,580 and 8,489
     - r01-first-synthesis.rst
   * - r02
     - 0da0c7f
     - 4
     - detailed placement
     - -20.7
     - -0.096
     - not timed (ideal clocks)
     - n/a
     - n/a
     - 7,629
     - r02-first-placement.rst
   * - r03
     - 8c1b571
     - 4
     - GDS and full sign-off (FAIL)
     - +1.7 (func); -1,441 (shift)
     - 0 (func); -1,958 (shift)
     - -3.9 (FF)
     - 0
     - 0 router, 150 deck
     - 8,414
     - r03-first-signoff.rst
   * - r04
     - trial RTL, not landed
     - 4
     - global route
     - +0.2 after repair
     - 0
     - not judged
     - 0
     - n/a
     - n/a
     - r04-pipeline-trial.rst
   * - r05
     - 0cc34bd
     - 4
     - GDS, sign-off timing only
     - +9.3 (func); +1,836 (shift)
     - 0
     - +2.5 (FF)
     - 0
     - 0 router; deck not read
     - not read
     - r05-second-signoff.rst
   * - r06
     - ea1dfd4
     - 4
     - GDS, full sign-off (FAIL)
     - -2.8 (func, one endpoint); +1,781 (shift)
     - -0.003
     - +4.4 (FF)
     - 0
     - 0 router; 0 deck
     - 8,055
     - r06-third-signoff.rst
   * - r07
     - 501c4a5
     - 4
     - GDS, sign-off of ir, slack, electrical, clocks
     - +16.6 (func); +1,768 (shift)
     - 0
     - +7.2 (FF)
     - 0
     - 0 router; deck not run
     - 8,207
     - r07-fourth-route.rst
   * - r08
     - 4e58f70
     - 4
     - GDS from a clean checkout, full sign-off (PASS), release run (PASS)
     - +16.6 (func); +1,768 (shift)
     - 0
     - +7.2 (FF)
     - 0
     - 0 router; 0 deck
     - 8,060
     - r08-clean-signoff.rst
   * - r09
     - cc028a6
     - 4
     - GDS from a clean checkout, full sign-off (PASS), release run; release 1.0
     - +16.6 (func); +1,768 (shift)
     - 0
     - +7.2 (FF)
     - 0
     - 0 router; 0 deck
     - 8,060
     - r09-release.rst
   * - r10
     - 82a952b
     - 4
     - GDS from a clean checkout with the ten-run bench, full sign-off (PASS), release bars (PASS)
     - +16.6 (func); +1,768 (shift)
     - 0
     - +7.2 (FF)
     - 0
     - 0 router; 0 deck
     - 8,060
     - r10-bench-signoff.rst
   * - r11
     - b45d134
     - 4
     - GDS from a clean checkout with the gate bench on the final netlist, full sign-off (PASS)
     - +16.6 (func); +1,768 (shift)
     - 0
     - +7.2 (FF)
     - 0
     - 0 router; 0 deck
     - 8,060
     - r11-gate-netlist-signoff.rst
   * - r12
     - 024ead1 (ECO of release 1.1 on the database of r11)
     - 4
     - ECO edit, detailed route and fill, GDS, full sign-off of ``prach_eco1`` (PASS, a first attempt stopped on a name clash)
     - +16.6 (func); +1,767 (shift)
     - 0
     - +7.2 (FF)
     - n/a
     - 0 router; 0 deck
     - 8,061
     - r12-eco1.rst
   * - r13
     - 79c937c
     - 4
     - GDS of 1.0 and the ECO of 1.1 from a clean checkout, full sign-off of both (PASS), release bars of 1.1 (PASS)
     - +16.6 (func); +1,767 (shift)
     - 0
     - +7.2 (FF)
     - n/a
     - 0 router; 0 deck
     - 8,060 and 8,061
     - r13-release-1.1.rst
   * - r14
     - 79c937c's database of 1.1 (reports of this commit)
     - 4
     - power breakdown of 1.1 by group and unit, clock tree as built (no layout)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 8,061
     - r14-power-breakdown.rst
   * - r15
     - 163e358 and its successor (flow variant ``lp``, lp1 to lp5)
     - 4
     - clock tree trials at placement; lp1 to global route, lp2 routed, lp3 stopped in global route, lp4 routed, trimmed and recovered, lp5 recovered again; full sign-off of ``prach_lp`` on lp4 and lp5 (FAIL, then open items only)
     - +15.9 (func SS, lp5); +1,779 (shift)
     - 0
     - +3.5 (FF, lp5)
     - 0
     - 0 router; 0 deck
     - 7,857
     - r15-clock-tree.rst
   * - r16
     - e8f3dc9 and 1d82b24 (flow variant ``lp``, lp6; candidate lpc)
     - 4
     - lp6 from synthesis at eight threads, branch splits in the tree step, routed; the stage after routing failed its own gate on setup at SS, and its output (copied by hand) was signed off: SIGNOFF FAIL, setup goal, clock-skew fault and record open, three stale pending rows; lpc to global route only
     - +10.1 (func SS); +184.3 (func FF)
     - 0
     - +8.8 (FF)
     - 0
     - 0 router; 0 deck
     - 7,864
     - r16-release-1.2-tree.rst
   * - r17
     - b2cb0b5
     - 4
     - GDS of 1.0 and the ECO of 1.1 in the working build (DEF checksums of r13) and lp6 of 1.2 again (r16's figures), views with shift models and their check (PASS for 1.0 and 1.1; FAIL for 1.2 on ``scan_out[7]``; four faults caught on each); no sign-off run
     - as r13 (same layouts)
     - as r13
     - as r13
     - n/a
     - as r13
     - 8,060 and 8,061
     - r17-shift-views.rst
