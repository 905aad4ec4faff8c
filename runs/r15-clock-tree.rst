r15: the clock tree of release 1.2
==================================

Release 1.2 is laid out in flow variant ``lp`` (``flow/lp/config.mk``) from the synthesis of 1.1's patched copy, with 1.0's floorplan, pin and grid scripts. The synthesized netlist equals that of 1.1's ECO byte for byte, and the floorplan check passes on the variant's placement (utilization 52.98%, 9 macros, 219 ports, 7,644 scan flip-flops). Run r14 put 4.40 mW of the clock network's 7.98 mW in the BUFx24's own internal power, so the tree was judged on the placed design before anything was routed.

First tree: a list of smaller buffers
-------------------------------------

The first run (lp1) gave the tree builder BUFx4f, BUFx6f, BUFx8 and BUFx12f, the root buffer BUFx12f, no dummy loads and the non-default rule on the root nets only. The builder characterised all four and took BUFx8 as its sink buffer, whose load limit cut the leaf clusters to 9 flip-flops (median), so the tree grew to 924 leaf nets, 1,081 buffers and 16 levels::

   [INFO CTS-0051] Sink buffer is BUFx8_ASAP7_75t_L.
   [INFO CTS-0097] Characterization used 4 buffer(s) types.
   clock drivers: BUFx12f_ASAP7_75t_L 185, BUFx12f_ASAP7_75t_SL 3, BUFx6f_ASAP7_75t_L 9, BUFx8_ASAP7_75t_L 884, ICGx1_ASAP7_75t_L 12

Its clock network came to 6.14 mW on placement parasitics at TT, against 8.08 mW for 1.0's tree measured the same way, so more buffers took back much of what smaller ones saved. The macro taps also came out later than 1.0's (9.6 to 34.1 ps before the flip-flops' mean at SS, against 26.5 to 63.2 ps), and the mean arrival was 448.3 ps against 1.0's 477.3 ps at the same point of the flow. lp1 was stopped after global routing.

Sink clusters
-------------

Four trees were then built on lp1's placement with the flow's steps before the tree (gates moved among their flip-flops, macro pins detached), and their clock network power estimated at SS on placement parasitics. The sink buffer was set to BUFx12f in each.

.. list-table::
   :header-rows: 1

   * - Tree
     - Buffers
     - Clock network at SS (mW)
     - Mean arrival (ps)
   * - 1.0's settings (BUFx24, dummy loads)
     - 560 BUFx24 and 400 dummy loads and root cells
     - 6.78
     - 464.7
   * - list of four, builder's own clusters
     - 559 BUFx12f
     - 4.08
     - 438.6
   * - list of four, clusters of 30 within 60 um
     - 375 BUFx12f
     - 3.39
     - 421.0
   * - BUFx6f, BUFx12f, BUFx16f, clusters of 25 within 50 um
     - 309 BUFx12f, 131 BUFx16f
     - 3.77
     - 422.5
   * - list of four, clusters of 40 within 80 um
     - 310 BUFx12f
     - 3.05
     - 427.6

Clusters of 30 within 60 um halve the tree's power. Clusters of 40 within 80 um save 0.34 mW more but lengthen the leaf wires that set the slew at the clock pins, so 30 and 60 were taken. The tree is still an H-tree on each clock net: r14 put only 0.40 pF of the clock wire above the leaves, so a trunk could save at most about 0.25 mW.

Root delay
----------

The tree of 1.2 is shorter, so ``flow/lp/cts_repair.tcl`` puts BUFx6f stages between the clock port and the root until the mean flip-flop arrival reaches 1.0's 477.3 ps at that point of the flow, then runs 1.0's macro taps and repair. The first stage speeds the clock up, because it drives the long net from the west edge; each further stage adds 17 ps::

   [INFO FLW-0861] mean flip-flop arrival 420.0 ps before the root delay, target 477.3 ps
   [INFO FLW-0862] root delay stage 1: mean flip-flop arrival 414.4 ps
   [INFO FLW-0862] root delay stage 2: mean flip-flop arrival 431.4 ps
   [INFO FLW-0862] root delay stage 5: mean flip-flop arrival 481.9 ps

lp2 to global routing
---------------------

With these settings (lp2) the tree has 375 BUFx12f, the five root stages and the macro taps. Repair after the tree inserted 2,916 hold buffers (1.0: 3,400) and global routing 215 (1.0: 410), both at the hold margin of 15 ps, and setup was repaired to its 10 ps margin. Global routing has no overflow::

   [INFO RSZ-0032] Inserted 2916 hold buffers.
   final |       0 |     377 |        2 |      1 |     7 |    +0.0% |   10.008 |        0.0 |        0.0 |      0 | u_noise.cross_product\[0\]\[33\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 215 hold buffers.
   Total          4225606        608693           14.40%             0 /  0 /  0

On placement parasitics at TT with 1.1's workload activity, the standard cells came to 19.60 mW and the clock network to 4.43 mW, against 22.85 mW and 8.08 mW for 1.0's database measured the same way (routed, 1.0 and 1.1 give 22.70 mW and 7.98 mW). The macro taps were again later than 1.0's, 10.6 to 35.0 ps before the mean at SS.

lp2 routed
----------

Detailed routing of lp2 ended with no violation in 29 minutes at eight threads, with a peak of 23.2 GB (1.0: 39 minutes). On the extracted routed design the flow's timing gave setup +16.6 ps and hold +3.2 ps, the worst of both corners, so hold lost 11.8 ps between the repair's margin of 15 ps and the routed design (1.0 lost 7.8 ps). The project's clock check on the routed design, with the routed parasitics, found the tree too long at SS and three registers of the egress beyond the 30 ps of the port budgets::

   mode func, corner slow
   flip-flops: 7644 pins, insertion min 391.0 mean 417.3 max 449.1 ps, skew 58.1 ps
   insertion: mean 417.3 ps, target 394.8 ps, +22.5 ps off, tolerance 10 ps
   port registers: 351, farthest u_egress.m_axis_tdata[14]$_DFFE_PP_ at +31.8 ps from the mean, 3 beyond 30 ps
   mode func, corner fast
   flip-flops: 7644 pins, insertion min 242.9 mean 266.7 max 302.3 ps, skew 59.5 ps
   insertion: mean 266.7 ps, target 258.2 ps, +8.5 ps off, tolerance 10 ps
   port registers: 351, farthest u_egress.m_axis_tdata[14]$_DFFE_PP_ at +35.7 ps from the mean, 23 beyond 30 ps

The mean at the root-delay step, 481.9 ps, came out 64.6 ps above the routed mean, where 1.0's tree lost 82.5 ps, so five stages were one too many. The egress registers sit on twelve leaves of 31 sinks each under one branch buffer (``clknet_3_5_0_core_clk_regs``) in the crowded south-east corner, and that branch arrives late. The skew of the whole tree, 58.1 ps at SS, is below 1.1's 67.1 ps.

lp3: port registers moved at placement (stopped)
------------------------------------------------

lp3 aimed the root delay at 462 ps (four stages) and added a step after the macro taps that moved each port register more than 12 ps from the mean to the nearby leaf of the same clock gate whose flip-flops arrived nearest the mean, judged on placement parasitics. On that estimate the egress registers were not the outliers: 165 of the 167 registers moved were ingress registers 12 to 23 ps early, and they piled onto a few leaves (dozens on ``clknet_leaf_15_core_clk_regs``), whose added load made them late, so the farthest ended further out than before::

   [INFO FLW-0864] 167 port registers moved; of 351, the farthest is +30.4 ps from the mean of 467.7 ps

lp3 was stopped during global routing. The placement estimate does not show where the routed tree is late, so both corrections were moved after routing, where the extracted design shows them.

Clock trim on the routed design
-------------------------------

``flow/lp/clock_trim.tcl`` runs on lp2's routed database with its extracted parasitics. It takes out the root delay stage next to the port (``LP_ROOT_TRIM_STAGES`` = 1, from lp2's +22.5 ps at SS and +8.5 ps at FF), and moves each port register more than 20 ps from the flip-flops' mean (slow corner, late arrival) to the leaf of the same clock root within 30 um whose flip-flops arrive nearest the mean, at most three to a leaf. The changed clock nets are routed again::

   CLOCK TRIM: root delay stage clkbuf_root_delay_4 taken out
   CLOCK TRIM: mean flip-flop arrival 430.0 ps (slow corner, late), 351 port registers
   CLOCK TRIM: u_egress.m_axis_tdata\[14\]$_DFFE_PP_ at +36.0 ps on clknet_leaf_105_core_clk_regs moved to clknet_leaf_87_core_clk_regs (estimate +20.7 ps)
   CLOCK TRIM: u_egress.m_axis_tdata\[63\]$_DFFE_PP_ at +29.4 ps, no better leaf
   CLOCK TRIM: 59 port registers moved, 35 clock nets to route

The first trim ran the extraction in its own session and then edited the clock nets. Its detailed routing stopped at a fifth of the first iteration with a segmentation fault, after reporting nets that the trim had not touched as broken::

   Error: net14995 1 pin not visited #guides = 10
   Error: checkConnectivity break, net _00000_
   bash: line 1: 17935 Segmentation fault      /opt/orfs/tools/install/OpenROAD/bin/openroad -exit -no_init -threads 8 -no_splash /work/main/flow/lp/clock_trim.tcl 2>&1

With the extraction moved to a run of its own (``flow/lp/extract.tcl``), whose SPEF the trim and the recovery read, the same edits routed. A late register with no better leaf within 30 um now moves up to the net that drives its leaf buffer.

The hold still lost after routing is then repaired on the extracted design in the recovery stage, to a margin of 10 ps.

``flow/lp/clock_trim.tcl`` is no longer in the tree. Its root trim went into the stage after routing, ``flow/lp/recover.tcl`` (since run r16 with the number of stages computed from the routed mean), its extraction into ``flow/lp/extract.tcl``, and its port-register moves were dropped, since they made the skew worse (above and in lp2).

Pins
----

The frozen table of ``signoff/prach_lp.toml`` keeps 1.1's pins and their order. The pin placer of lp2 put 82 of the 217 signal pins elsewhere along their edges than in 1.1, because it places them against the cells' placement, which differs from 1.0's. ``flow/lp/pins.tcl`` (written by ``make lp-pins`` from 1.1's final DEF) places every signal pin where 1.1 has it, and ``flow/lp/pins_keep.tcl`` applies it after the flow's pin placement and before global placement. Placing the pins in the floorplan instead stopped the pin placer, which still ran on the fixed pins and aborted. In lp4 the pins after placement equal 1.1's in place and shape (0 of 219 differ).

lp4: 1.1's pins, routed, trimmed and recovered
----------------------------------------------

lp4 ran the variant from the floorplan with 1.1's pins, the tree of lp2 and the root delay aimed at 477.3 ps, which took three stages on this placement. Global routing had no overflow, and detailed routing ended with no violation. The stage on the routed design then took out one root stage, recovered power and repaired hold (281 cells resized, 103 moved from SLVT to LVT, 9 hold buffers, 737 nets routed again, no violation)::

   RECOVER before: setup 17.5 ps, hold 1.9 ps, total negative 0.0 ps
   RECOVER: root delay stage clkbuf_root_delay_2 taken out
   RECOVER after recovery and hold repair: setup 17.5 ps, hold 10.2 ps, total negative 0.0 ps
   RECOVER: 281 cells resized, 103 swapped in flavour, 9 cells added, SLVT cells 2647 before and 2539 after

The root trim put the mean insertion on 1.1's within the 10 ps of the target at both corners, but the tree's skew rose to 100.6 ps at SS, and 60 port registers of the egress lie more than 30 ps after the mean, as in lp2::

   insertion: mean 395.4 ps, target 394.8 ps, +0.6 ps off, tolerance 10 ps
   port registers: 351, farthest u_egress.m_axis_tdata[53]$_DFFE_PP_ at +44.7 ps from the mean, 60 beyond 30 ps
   insertion: mean 252.9 ps, target 258.2 ps, -5.3 ps off, tolerance 10 ps
   port registers: 351, farthest u_egress.m_axis_tdata[53]$_DFFE_PP_ at +44.6 ps from the mean, 60 beyond 30 ps

The cause is one branch of the register tree. ``clkbuf_3_5_0_core_clk_regs``, a BUFx12f at (332.8, 39.0) um, drives 20 leaf buffers across the crowded south-east corner, and its leaves' flip-flops, the egress registers among them, arrive 80 to 96 ps after its output (475 to 492 ps against a mean of 430 ps, slow corner, late arrival). In 1.1 the same leaves hung from BUFx24 branches.

The flow's own timing on the final database, each corner in a session of its own, and the power on the routed parasitics with 1.1's workload activity (an estimate, since the names of new buffers carry no recorded activity)::

   mode func, corner slow, extracted parasitics, propagated clocks
   setup: worst slack 15.0 ps, total negative slack 0.000 ns
   hold: worst slack 20.0 ps, total negative slack 0.000 ns
   mode func, corner fast, extracted parasitics, propagated clocks
   setup: worst slack 195.2 ps, total negative slack 0.000 ns
   hold: worst slack 2.6 ps, total negative slack 0.000 ns
   total 28.773 mW, macros 9.354 mW, standard cells 19.419 mW (TT)
   clock network (buffers, dummy loads and gates, with the nets that they drive): 4.364 mW
   standard-cell leakage: 0.7130 mW at SS, 0.0833 mW at TT

The recovery session read the constraints before it took the root stage out, so the input ports' delays still counted from the longer tree, and the hold of the input paths into the late egress registers looked 7.6 ps better at FF than the single-corner report found. Setup at SS also came out 2.5 ps below the recovery's own figure.

Sign-off of lp4
---------------

``signoff run signoff/prach_lp.toml`` on lp4's final database (``runs/r15-signoff.txt``) met the power targets and the insertion goals, and failed on the egress branch, on the recovery stage's slews, and on the setup and hold margins of 1.1::

   figures: ... cell_area_um2=7853.4 wire_length_um=3.5397e+05 power_mw=61.929 period_ns=0.8138 setup_slack_ns=0.015021 hold_slack_ns=0.002642
   fail port_skew/func/SS/core_clk: 0.044685 ns (at most 0.04069), u_egress.m_axis_tdata[53]$_DFFE_PP_/CLK at 0.44, mean 0.3954; 28 of 351 port registers over
   fail slew/func/TT: 73.323 ps (at most 60), u_bank.g_root[0].read_word[4]$_DFF_P_/CLK; 1 of 7644 pins over
   fail slew/func/SS: 385 pins over; worst place11329/A 0.537 ns (at most 0.32), _79361_/B 0.537 ns (at most 0.32)
   fail setup_slack_ns: 0.015021 (at least 0.0166)
   fail hold_slack_ns: 0.002642 (at least 0.0071)
   SIGNOFF FAIL prach_lp (not signed off): 26 passed; failed: clocks, electrical, goals, faults, record; not applicable: antenna, rebuilt, levels

Power on the workload at TT is 61.93 mW against 65.55 mW for 1.1, so the standard cells draw 19.07 mW (target 19.2 mW), and the clock network 4.36 mW (target 6.0 mW, 7.98 mW in 1.1). IR drop is 1.82%, and bench, gate simulation, equivalence, DRC, LVS, routing, frozen pins and outline, and the mean insertion goals pass. Two planted faults did not behave: the reset fault patches ``rtl/``, which the check of 1.2 reads only through the patched copy, so the fault's command now makes the copy first; and the clock skew fault's check already fails on the clean database, because of the egress registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (r12, r13)
     - lp4
     - 1.2 target
   * - power on the workload at TT
     - 65.55 mW
     - 61.93 mW
     - at most 62.1 mW
   * - standard cells
     - 22.70 mW
     - 19.07 mW
     - at most 19.2 mW
   * - clock network
     - 7.98 mW
     - 4.36 mW
     - at most 6.0 mW
   * - standard-cell leakage at SS (own report)
     - 0.905 mW
     - 0.829 mW (lp5, its own activity)
     - at most 0.80 mW
   * - clock buffers in the register tree, levels
     - 549 BUFx24 and 3 BUFx12f; 14 levels, 463 leaf nets of up to 28 sinks
     - 376 BUFx12f, 3 BUFx12f (SLVT) at the root and 2 BUFx6f of root delay; 17 levels, 303 leaf nets of up to 30 sinks
     - 
   * - clock wire, non-default-rule nets
     - 17.2 mm; 29 nets, 1.37 mm
     - 16.7 mm; 40 nets, 1.34 mm
     - 
   * - setup in func at SS, FF
     - +16.6 ps, +177.7 ps
     - +15.0 ps, +195.2 ps
     - no lower than 1.1's
   * - hold in func at SS, FF
     - +14.8 ps, +7.2 ps
     - +20.0 ps, +2.6 ps
     - no lower than 1.1's
   * - mean flip-flop insertion at SS, FF
     - 394.8 ps, 258.2 ps
     - 395.4 ps, 252.9 ps
     - within 10 ps of 1.1's
   * - skew at SS
     - 67.1 ps
     - 100.6 ps
     - 
   * - port registers against the mean
     - 20.0 ps
     - 44.7 ps
     - at most 30 ps
   * - cell area
     - 8,061 um2
     - 7,853 um2
     - 
   * - overflow, DRC
     - 0, 0
     - 0, 0
     - 

lp5: the recovery stage repaired
--------------------------------

Two faults of the stage after routing were fixed and the stage was run again on lp4's routed database (lp5, the layout that the committed flow builds). A cell that the recovery changed and that now drives a pin above 240 ps (the 320 ps limit less the flow's 25% slew margin) goes back to its own master, since ``repair_design`` cannot run on the routed nets (RSZ-0074, no tree from the global routes). The constraints are read again after the root trim, so that the port delays follow the shorter tree. 52 cells went back, and hold repair added 38 buffers where it had added 9::

   RECOVER: slew round 0, 52 cells back to their own size
   RECOVER after recovery and hold repair: setup 17.5 ps, hold 10.0 ps, total negative 0.0 ps
   RECOVER: 230 cells resized, 102 swapped in flavour, 38 cells added, SLVT cells 2647 before and 2540 after

The sign-off of lp5 passes the electrical check, the reset fault and everything else that lp4 passed; the port skew, the one clock pin's slew, the setup and hold margins, the clock skew fault and the record stay open::

   figures: ... cell_area_um2=7857.1 power_mw=61.936 setup_slack_ns=0.015859 hold_slack_ns=0.003482
   SIGNOFF FAIL prach_lp (not signed off): 26 passed; failed: electrical; open: clocks, goals, faults, record; not applicable: antenna, rebuilt, levels

The electrical failure there is only the pending row for the slews, which nothing fails under any more. The row has been removed, and the sign-off was not run again. Power is 61.94 mW (standard cells 19.08 mW, clock network 4.36 mW), setup +15.9 ps at SS, hold +21.6 ps at SS and +3.5 ps at FF, insertion 395.4 ps at SS and 252.9 ps at FF, IR drop 1.82%. The worst hold at FF is now an input path of the ingress (``s_axis_tdata[49]`` to ``u_ingress.zone_data[49]``), and the recovery's own figure (10.0 ps, both corners in one session) is still 6.5 ps above the single-corner report's.

The project's power report on lp5 with its own workload activity (``make power-check``) agrees with the sign-off (standard cells 19.081 mW, clock network 4.366 mW) and misses the leakage target::

   total 28.435 mW, macros 9.354 mW, standard cells 19.081 mW (TT)
   clock network (buffers, dummy loads and gates, with the nets that they drive): 4.366 mW
   standard-cell leakage: 0.8287 mW at SS, 0.0966 mW at TT
   POWER FAIL: leakage at SS 0.8287 mW above 0.8 mW

lp4's 0.713 mW came from 1.1's activity, in which the new cells had none of their own, and was wrong. 2,540 SLVT cells remain after the recovery's 102 swaps.

What was not run: the views and their check, the gate bench on 1.2's final netlist by the project's own script (the sign-off's gate simulation passed), the scan, SLVT and running-best checks on 1.2, and ``make signoff`` from a clean checkout.
