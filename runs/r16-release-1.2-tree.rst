r16: release 1.2, a tree built to its loads and a stage after routing judged on its layout
==========================================================================================

Run r16 rebuilt release 1.2 (flow variant ``lp``) from synthesis with every stage at eight threads (``LP_THREADS`` = 8, as ``make signoff`` runs it): ``make lp-place``, ``make lp-cts``, ``make lp-grt``, ``make lp-route``, ``make lp-recover``, ``make lp-final``. The layout is called lp6. Flow changes against r15 (commit e8f3dc9 and the commits after it, named below):

- the tree step splits overloaded branches (``flow/lp/cts_repair.tcl``);
- the setup margin of the repairs before routing is 20 ps instead of 1.0's 10 ps (``flow/lp/config.mk``);
- the stage after routing (``flow/lp/post_route.sh``, ``recover.tcl``) computes its root trim, repairs setup by sizing up, keeps 20 ps of setup in its hold repair, and judges each rerouted layout by a new extraction and a timing run for each corner in a session of its own (``flow/lp/time_corner.tcl``, ``stage_gate.py``).

The tree step
-------------

The builder's tree for lp6 is the one that lp4 had (same placement at eight threads, same settings). After it, ``cts_repair.tcl`` now

1. splits every branch with more than ``LP_BRANCH_MAX_LOADS`` = 8 buffer loads into siblings of the same master (BUFx12f, the leaves' size), each fed from the branch's own input net and driving a compact group of its leaves cut along the longer axis, so no leaf gets another stage;
2. gives flip-flops that hang straight on a branch net wider than 60 um a leaf buffer of their own;
3. splits a leaf whose flip-flops see more than 50 ps of clock slew at SS on the estimate in two;
4. then adds the root delay and hangs the macro taps as before.

The bound of 8 comes from lp5's routed tree (``make check-branches-lp`` on lp5's final database): branches with up to 10 leaf buffers kept their flip-flops within 12 ps of one another, those with 11 to 19 spread 17 to 34 ps and ran up to 49.6 ps after the mean. From the tree step's log::

   [INFO FLW-0864] clkbuf_3_5_0_core_clk_regs: 19 buffer loads split into 3 branches
   [INFO FLW-0864] clkbuf_3_4_0_core_clk_regs: 17 buffer loads split into 3 branches
   [INFO FLW-0863] clkbuf_1_1__f_u_bank.g_root\[0\].channel_clk: 2 flip-flops on a branch net of 137.9 um moved to leaf clkbuf_branch_leaf_4
   [INFO FLW-0865] 13 branches split, 16 buffers added
   [INFO FLW-0866] clkbuf_leaf_75_core_clk_regs: clock slew 65.1 ps at 30 flip-flops, split with clkbuf_leaf_split_18
   [INFO FLW-0867] worst leaf clock slew 65.1 ps before the split, 3 leaves split
   [INFO FLW-0861] mean flip-flop arrival 447.0 ps before the root delay, target 477.3 ps
   [INFO FLW-0862] root delay stage 3: mean flip-flop arrival 475.4 ps

The first attempt of this step read the slews with ``get_property slew_max``, which in the tree step's session returned figures 10^12 too large, so every leaf was split (294); it was stopped, and the slews are now read from the timer's vertices.

The branch report (``scripts/clock_branch_report.tcl``; ``make check-branches-lp-cts`` after the tree on the placement estimate, ``make check-branches-lp`` on a routed database at SS and FF) gives each branch buffer's buffer and flip-flop loads, pin and wire load, span, output slew, and the earliest and latest arrival of the flip-flops under it against the mean. It fails on more than 8 buffer loads, on flip-flops on a branch net wider than 60 um, and on flip-flops under a lowest branch spread over more than 30 ps (the window that the port registers keep about the mean). Its planted fault (``make check-branches-lp-fault``) moves the leaves of the second-busiest branch onto the busiest, in memory. On lp5's final database it fails, as it should (19 buffer loads on ``clkbuf_3_5_0_core_clk_regs``, spreads up to 45.2 ps at SS). After lp6's tree step, on the estimate::

   flip-flops: 7644, mean clock arrival 508.3 ps at slow
   branches: 101, most buffer loads 8, widest spread of a lowest branch 36.4 ps, flip-flops from -34.0 to +39.2 ps about the mean
   CLOCK BRANCH FAIL: clkbuf_1_0__f_u_bank.g_root\[2\].channel_clk: flip-flops under it spread 36.4 ps (at most 30)

The same report on lp5's tree at the same point read 19 buffer loads and flip-flops from -50.6 to +80.3 ps: the estimate does show the late branch when it is read with the platform's clock wire resistance (51 ohm/um), which the report uses, rather than the M5 setting of the flow's own estimate.

Power estimated before routing (Q2): with the recorded workload activity of lp5's sign-off and placement parasitics at TT, lp6's design after the tree step reads 19.209 mW of standard cells and 4.508 mW of clock network, against 19.147 mW and 4.468 mW for lp5's at the same step (148 and 4 connected pins without a recorded activity). The tree change and the 20 ps setup margin together cost about 0.06 mW, inside the 0.16 mW that lp5 left under the power goal.

The routed trial
----------------

lp6 routed with no global-route overflow and no router violation after detailed routing (0 antenna violations). Before the stage after routing, extracted (``5_route.spef``) and timed a corner a session (``time_corner.tcl``)::

   LP TIME slow setup: +4.8 ps, m_axis_tready to u_egress.m_axis_tdata[26]$_DFFE_PP_/D
   LP TIME slow hold: +10.0 ps, u_noise.word[120]$_DFF_P_/QN to u_bank.held_word[124]$_DFF_P_/SI
   LP TIME slow insertion: 410.5 ps mean over 7644 flip-flops
   LP TIME fast setup: +169.8 ps, m_axis_tready to u_egress.m_axis_tdata[24]$_DFFE_PP_/D
   LP TIME fast hold: +5.6 ps, u_noise.word[51]$_DFF_P_/QN to u_bank.held_word[90]$_DFF_P_/SI
   LP TIME fast insertion: 260.7 ps mean over 7644 flip-flops

The same timing run on lp5's final database reads exactly the sign-off's figures of lp5 (setup +15.9 ps at SS, hold +21.6 ps at SS and +3.5 ps at FF, setup +186.0 ps at FF), so the session reads the layout as the sign-off does.

The clock of the routed trial, by the own checks (``make check-clock-skew-lp`` and ``make check-branches-lp`` on ``5_route``):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (r12)
     - lp5 (r15)
     - lp6 routed, before the stage
   * - skew of the flip-flops at SS, FF
     - 67.1 ps, 50.3 ps
     - 100.5 ps, 81.5 ps
     - 68.3 ps, 48.2 ps
   * - port registers against the mean at SS, FF
     - 20.0 ps
     - +44.6 ps, +44.6 ps (egress)
     - +31.8 ps (56 ingress registers over 30 ps), +22.1 ps
   * - branches: most buffer loads, widest spread of a lowest branch at SS
     - (not built this way)
     - 19, 45.2 ps
     - 8, 21.1 ps (branch check passes)
   * - flip-flops about the mean at SS
     -
     - -55.9 to +44.7 ps
     - -35.0 to +33.3 ps

The egress registers are no longer late. The latest flip-flops now sit under ``clkbuf_1_0_0_core_clk_regs``, the level-1 branch of the registers' tree, which after the splits drives 8 branch buffers over a 117 um net with 54 ps of output slew at SS routed (51 ps on the estimate); the ingress registers under it reach +31.8 ps at SS, 1.8 ps beyond the own check's 30 ps, and inside the sign-off's 40.7 ps. The split keeps the tree's levels by feeding siblings from the branch's input net, so it adds loads to the net above; that parent is the next place to give drive.

The setup at SS fell from at least +20 ps at global route to +4.8 ps routed on the input paths from ``m_axis_tready`` into the egress registers: the egress registers no longer arrive 40 ps late, which had lengthened those paths' budget in lp5, and on the worst path a BUFx3 (``place9077``) drives 26 fF with 88 ps of slew into an OA211x2 that then takes 77 ps, after a 25.6 ps hold buffer from the repair at global route.

The stage after routing
-----------------------

``make lp-recover`` runs ``flow/lp/post_route.sh``: the routed design is extracted in a run of its own and timed a corner a session, and the recovery round (``recover.tcl``, ``LP_ROUND=recover``) computes the root trim from those timing runs::

   RECOVER: 0 stages out: slow 410.5 ps (1.1: 394.8) fast 260.7 ps (1.1: 258.2)
   RECOVER: 1 stages out: slow 393.4 ps (1.1: 394.8) fast 251.1 ps (1.1: 258.2)
   RECOVER: 2 stages out: slow 378.2 ps (1.1: 394.8) fast 242.3 ps (1.1: 258.2)
   RECOVER: 3 stages out: slow 354.6 ps (1.1: 394.8) fast 227.8 ps (1.1: 258.2)
   RECOVER: 1 of 3 root delay stages taken out

It then reads the constraints again (port delays follow the mean) with the parasitics around them, recovers power with the setup uncertainty raised by 25 ps, sends back changed cells that drive a pin over 240 ps of slew, repairs setup below 20 ps by sizing cells up (no buffers, no SLVT), repairs hold to 12 ps while keeping 20 ps of setup, places the new cells, routes the changed nets again, and writes ``5_5_recover``, which is extracted and timed again and judged by ``stage_gate.py`` against the goals of 1.2. Where only hold misses, a hold round follows with the margin raised by the miss.

The round took three attempts in this run:

1. The router stopped in its second optimisation pass with ``[ERROR DRT-1231] Pin u_bank.g_root\[3\].address_a\[0\]$_DFF_P_/SI does not have access point``, on a net that the round had not touched. The stage now reads such pins from its log, takes their nets' wires out and routes again (up to three times).
2. With that, routing ran to its last pass and ended with 663 violations (212 end-of-line keep-outs, 168 spacing, 116 shorts), many against VDD and VSS: the cells that the setup repair had made larger had been placed again with the new ones, and moved under the wires of nets that were not routed again. The layout was not used.
3. Now no existing cell moves: a larger cell stays where it stands if it fits in the free space of its row, or moves within that space, and otherwise goes back to its own master and is kept from resizing while the setup repair runs again (up to three passes).

The third attempt routed clean (0 violations) and was judged::

   RECOVER: 1 of 3 root delay stages taken out
   RECOVER: slew pass 0, 146 cells back to their own size
   RECOVER: larger cells: 33 fit in place, 19 moved within their gap, 13 back to their own master
   RECOVER setup pass 0, after fitting the larger cells: setup 10.1 ps, hold 3.3 ps, total negative 0.0 ps (both corners in this session, before the reroute)
   RECOVER setup pass 1, after fitting the larger cells: setup 10.1 ps, hold 3.3 ps, total negative 0.0 ps (both corners in this session, before the reroute)
   RECOVER after the round: setup 10.1 ps, hold 12.0 ps, total negative 0.0 ps (both corners in this session, before the reroute)
   RECOVER: 438 cells resized, 700 swapped in flavour, 48 cells added, SLVT cells 2949 before and 2194 after
   RECOVER: 1144 nets to route
   slow: setup +10.1 ps (u_noise.low_square[1][41]$_DFF_P_/QN to u_noise.square[1][95]$_DFF_P_/D), hold +26.6 ps (...), insertion 395.0 ps, 0 pins over their slew limit
   fast: setup +184.3 ps (m_axis_tready to u_egress.m_axis_tdata[24]$_DFFE_PP_/D), hold +8.8 ps (u_bank.g_root[3].data_in[39]$_DFF_P_/QN to u_bank.held_word[112]$_DFF_P_/SI), insertion 251.9 ps, 0 pins over their slew limit
   STAGE FAIL: slow setup +10.1 ps below +16.6 ps
   POST ROUTE FAIL: 5_5_recover misses the goals of 1.2 (gate_5_5_recover.log)

The session's own figures before the reroute (setup 10.1 ps, hold 12.0 ps over both corners) and the timing runs after it (setup +10.1 ps at SS, hold +8.8 ps at FF) now differ only by what the reroute did to hold (3.2 ps at FF). The sizing took the ``m_axis_tready`` paths from +4.8 ps to above +10 ps; the worst path at SS is now a ripple chain of the noise unit (``u_noise.low_square[1][41]`` to ``u_noise.square[1][95]``: OR2, fourteen MAJx2, two OR3, INV, AO21), whose LVT MAJx2 stages take 37 ps each against 30 ps for its SLVT ones. Sizing up cannot shorten it, and the stage does not add SLVT cells, so the setup of 1.1 at SS is missed by 6.5 ps. That path was not the worst at global route; whether the recovery before the sizing took slack from it (it only swaps cells whose paths keep 25 ps more than the uncertainty) was not traced in this run.

``make lp-recover`` therefore ended with ``POST ROUTE FAIL`` and wrote no ``6_1_fill.odb``. For the sign-off figures below, ``5_5_recover.odb`` and ``.sdc`` were copied to ``6_1_fill.odb`` and ``.sdc`` by hand and ``make lp-final`` was run: that layout did not pass the flow's own gate and is not a release candidate.

Sign-off of lp6 (not a release candidate)
-----------------------------------------

``signoff run signoff/prach_lp.toml -j 8`` on lp6's final database (the stage's output copied by hand, above) gave::

   SIGNOFF FAIL prach_lp (not signed off): 27 passed; failed: clocks, goals; open: faults, record; not applicable: antenna, rebuilt, levels
   FAIL  clocks  fail pending/port_skew*: nothing fails under the pending row prach_lp:clocks:port_skew*: remove the row
                 fail pending/slew*: nothing fails under the pending row prach_lp:clocks:slew*: remove the row
   FAIL  goals   fail pending/hold_slack_ns: nothing fails under the pending row prach_lp:goals:hold_slack_ns: remove the row
                 fail setup_slack_ns: 0.010077 (at least 0.0166)
   OPEN  faults  error clock_skew_early_register: the command fails without the fault
   OPEN  record  runs/signoff.csv has no row for prach_lp

The clocks and the hold goals now pass, and their three pending rows were removed; what fails is the setup goal at SS, the own clock check under the planted clock-skew fault (the ingress registers, above), and the record. Every other check passed: DRC (0 markers), LVS, routing, IR (1.82%), electrical, gate simulation, equivalence, frozen pins and outline against 1.1, power.

The stage's timing runs against the sign-off's (Q3), on the same layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - stage (``time_5_5_recover_*.log``)
     - sign-off (``timing/func/SS``, ``FF``)
   * - setup at SS, worst path
     - +10.1 ps, ``u_noise.low_square[1][41]`` to ``u_noise.square[1][95]``
     - +10.077 ps, the same path
   * - hold at SS
     - +26.6 ps
     - +26.571 ps
   * - setup at FF
     - +184.3 ps
     - +184.306 ps
   * - hold at FF, worst path
     - +8.8 ps, ``u_bank.g_root[3].data_in[39]`` to ``u_bank.held_word[112]`` (scan input)
     - +8.829 ps
   * - mean flip-flop insertion at SS, FF
     - 395.0 ps, 251.9 ps
     - 395.0 ps, 251.9 ps

They agree to the printed tenth of a picosecond. In r15 the stage's own hold at FF read 6.5 ps better than the sign-off's: it had read the constraints after the parasitics (the sign-off reads them before and after), both corners were in one session, and it timed the layout before its reroute.

Figures beside 1.1 and lp5
--------------------------

Power from the sign-off (workload at TT, macros at the specification's allowance) and ``make power-check`` (its own report, with the sign-off's parasitics and activity); the clock from ``make clock-tree-report``, ``check-clock-skew-lp`` and ``check-branches-lp``; timing from the sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (r13 layout)
     - lp5 (r15)
     - lp6 (r16)
   * - power on the workload (``power_mw``)
     - 65.55 mW
     - 61.94 mW
     - 62.02 mW (goal 62.1)
   * - standard cells, TT
     - 22.70 mW
     - 19.08 mW
     - 19.17 mW (goal 19.2)
   * - clock network (``clock_power_mw``)
     - 7.98 mW
     - 4.36 mW
     - 4.40 mW (goal 6.0)
   * - flip-flops, hold buffers, repair buffers, data path
     - 8.16, 0.14, 1.34, 5.08 mW
     - 8.19, 0.17, 1.30, 5.06 mW
     - 8.22, 0.19, 1.30, 5.06 mW
   * - standard-cell leakage at SS (LVT, SLVT)
     - 0.905 mW (0.694, 0.210)
     - 0.829 mW (0.658, 0.171)
     - 0.815 mW (0.662, 0.154; 2,194 SLVT logic cells)
   * - clock tree
     - 549 BUFx24, 411 dummy loads, 14 levels
     - 376 BUFx12f, 17 levels, 303 leaf nets
     - 398 BUFx12f and 11 BUFx6f (2 root delay, 9 macro taps), 17 levels, 306 leaf nets (median 30 sinks)
   * - clock wire
     - 17.2 mm
     - 16.7 mm
     - 17.1 mm (M2 5.8, M3 5.5, M4 2.9, M5 2.0, M6 0.9 mm)
   * - mean insertion at SS, FF
     - 394.8, 258.2 ps
     - 395.4, 252.9 ps
     - 395.0, 251.9 ps
   * - skew of the flip-flops at SS, FF
     - 67.1, 50.3 ps
     - 100.5, 81.5 ps
     - 67.7, 47.7 ps
   * - port registers about the mean at SS (own check); sign-off figure port_skew_ns (all modes)
     - 20.0 ps (r12), 40.8 ps
     - +44.6 ps, 44.6 ps (failed)
     - +31.5 ps (40 over 30 ps), 34.9 ps (passes)
   * - clock pin slew at TT
     - 31.3 ps
     - 73.3 ps (failed)
     - 50.1 ps
   * - setup at SS, FF; hold at SS, FF
     - +16.6, +177.7; +14.8, +7.2 ps
     - +15.9, +186.0; +21.6, +3.5 ps
     - +10.1, +184.3; +26.6, +8.8 ps
   * - shift setup at SS
     - +1,767 ps
     - +1,779 ps
     - +1,755 ps
   * - global-route overflow, router violations, DRC markers
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - cell area
     - 8,061 um2
     - 7,857 um2
     - 7,864 um2
   * - IR drop (sign-off)
     - 1.83%
     - 1.82%
     - 1.82%

The skew is back to 1.1's at SS and below it at FF, and the clock pin slew is within its limit. Standard cells are 0.034 mW under their goal and the whole block 0.08 mW under, so there is little room left for buying setup with power.

Own checks run on lp6: clock skew (fails at SS, above), insertion (passes: +0.2 ps and -6.3 ps from 1.1's), branches at SS and FF (pass; its planted fault caught), stage gate fault (caught), SLVT share (passes), floorplan (passes), running best (passes in func and shift), scan shift (passes, 8 chains), power check with the 0.905 mW leakage limit (passes; its planted fault caught), reset X (passes; it runs on the patched RTL, which 1.2 shares with 1.1). Views (``make lp-views-build``) and their check (``make check-views-lp``: layout, func, shift, and the port arcs within 4.23 ps at slow and 4.35 ps at fast of the block) pass, and the check's three planted faults are caught. The gate bench on lp6's final netlist (``make check-gates-netlist-lp``) passes its 11 runs; its planted fault was not run on lp6. Not run: the clean ``make signoff``.

Leakage (Q5)
------------

``make power-report`` now breaks the standard-cell leakage at SS down by r14's groups and by threshold voltage. Each release is read with the parasitics and the recorded workload activity of its own sign-off; every connected pin had a recorded activity in both (``activity: 0 connected pins without a recorded activity``). 1.1 is its final database (``make power-report-eco``); lp5 is r15's final database (``make power-report POWER_RESULTS=...lp5``):

.. list-table::
   :header-rows: 1

   * - Leakage at SS (mW)
     - 1.1 (r13 layout)
     - lp5 (r15)
   * - clock buffers and their nets
     - 0.0597 (561 cells)
     - 0.0228 (390)
   * - clock dummy loads
     - 0.0223 (411)
     - none
   * - clock gates
     - 0.0003
     - 0.0003
   * - data-path cells
     - 0.5287 (42,481)
     - 0.5078 (42,455)
   * - flip-flops
     - 0.2063 (7,644)
     - 0.2107 (7,644)
   * - hold buffers
     - 0.0325 (3,810)
     - 0.0348 (4,078)
   * - repair and placement buffers
     - 0.0453 (3,338)
     - 0.0427 (3,336)
   * - scan-enable tree
     - 0.0096
     - 0.0096
   * - LVT cells
     - 0.6944 (55,391)
     - 0.6580 (55,667)
   * - SLVT cells
     - 0.2103 (3,158)
     - 0.1708 (2,540)
   * - total
     - 0.9047
     - 0.8287

Of lp5's 0.076 mW less, 0.059 mW is the clock (smaller buffers, no dummy loads) and 0.021 mW the data path; the flip-flops (+0.004 mW) and hold buffers (+0.002 mW, 268 more cells) rose. The flip-flops are the same cells in both, so their rise is their state-dependent leakage under a different clock and data activity. 1.1 had 3,158 SLVT logic cells and lp5 2,540, 618 fewer (the fillers and taps, which leak nothing here, are counted apart since this run: 4,070 and 3,330 of them are SLVT); the review's 4,688 is not a count found in either database. The SLVT saving is 0.040 mW, 64 nW a cell. lp4's estimate of 0.713 mW was read with 1.1's activity file, which named none of 51,477 of lp4's pins (new tree and repair cells), and the library's leakage depends on the pins' states, so that figure was not comparable. With this breakdown the target is 1.1's own 0.905 mW (``make power-check``; its planted fault still fails on the clock network).

Macro paths
-----------

The macro taps keep 1.0's rule, and the new tree runs the macro pins closer to the flip-flops' mean. Worst slack into and out of the SRAMs and the register file (``make macro-slack``, a session a corner, parasitics from each final database's extraction):

.. list-table::
   :header-rows: 1

   * - Paths
     - 1.1 (r13 layout)
     - lp5 (r15)
     - lp6 (r16)
   * - into the macros, setup at SS / FF
     - +154.9 / +412.6 ps
     - +103.5 / +380.2 ps
     - +94.2 / +393.5 ps
   * - into the macros, hold at SS / FF
     - +58.6 / +11.6 ps
     - +64.6 / +10.4 ps
     - +67.2 / +11.3 ps
   * - out of the macros, setup at SS / FF
     - +335.7 / +449.7 ps
     - +366.6 / +439.4 ps
     - +371.3 / +448.1 ps
   * - out of the macros, hold at SS / FF
     - +106.4 / +120.9 ps
     - +74.9 / +97.2 ps
     - +112.0 / +133.2 ps

The cost of the later taps is in the setup into the register file's write enable (``u_table.u_ram.u_ram/wen_in``), 60.7 ps less at SS than in 1.1; every macro path keeps more than 11 ps of hold and 94 ps of setup.

A candidate not taken
---------------------

``lpc`` is lp6's placement with ``LP_BRANCH_MAX_SLEW_PS`` = 40: after the splits, branch buffers whose output slews more than 40 ps at SS on the estimate get BUFx24. Three did (``clkbuf_1_0_0_core_clk_regs`` at 56.2 ps and two channel-clock branches at 44.6 and 45.1 ps). On the estimate after the tree, the flip-flops lay from -34.6 to +38.5 ps about the mean, against -34.0 to +39.2 ps for lp6, so the change did not show there; it was taken through global routing (its ``4_cts.sdc`` was written again by a script of its own after a copy had overwritten it) and, at the end of the session, through detailed routing (0 violations) and an extraction, without the stage after routing. Routed, before any trim, beside lp6 at the same point:

.. list-table::
   :header-rows: 1

   * - Figure
     - lp6 routed
     - lpc routed
   * - skew at SS, FF
     - 68.3 ps, 48.2 ps
     - 67.6 ps, 50.6 ps
   * - port registers at SS: worst, beyond 30 ps
     - +31.8 ps, 56
     - +32.3 ps, 11
   * - port registers at FF, worst
     - +22.1 ps
     - +24.4 ps

Branch drive took most ingress registers back inside 30 ps but not the latest one, so it is not a fix on its own, and it is not in the flow (``flow/lp/config.mk`` leaves the variable unset).

The layout picture of lp6's GDS is ``runs/r16-route.png`` (``scripts/layout_image.py``), and the sign-off's check lines are in ``runs/r16-signoff.txt``.

What r16 leaves for the next run
--------------------------------

- Setup at SS: the recovery's downsizing is not yet kept off paths that end below the goal, and the repair before routing left the noise unit's ripple chain about 6 ps short after routing. Either the recovery sends back the cells it changed on paths below ``LP_SETUP_MARGIN_PS`` after the sizing, or the repair before routing keeps a larger margin on that chain; each has to be estimated against the 0.034 mW left under the standard-cell goal.
- The ingress registers under ``clkbuf_1_0_0_core_clk_regs`` (+31.5 ps at SS): the split siblings load the branch above them. More drive on that branch (candidate lpc, routed) brought 45 of the 56 late registers inside 30 ps but left the latest at +32.3 ps; splitting that branch as well, or bounding the splits by the load they add above, needs its own routed trial.
- The release bars: the gate bench's planted fault on 1.2's netlist, ``signoff run --record``, and the clean ``make signoff`` of the three releases.
