Design review
=============

The plan was reviewed before design work by working concrete cases through it. Each row gives the failing case, its severity, the fix that is now in the specification, and the test or run that covers it. Runs are the testbench runs named by their ``+test`` argument.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Three four-root occasions back to back: the third is written over the first in side A, and the kit's SRAM model ORs the new word into the old one. Its array also starts unknown, so every read is unknown.
     - high
     - Own models of both macros with a plain write, named as the macro model in every simulation.
     - ``workload`` (more than two occasions per side) on RTL and in gate simulation
   * - R2
     - Sweep length 1: the next search waited for the 65-beat drain, so any stall of the report stream broke the bound.
     - medium
     - The drain runs under the next search's noise pass; only the sweep phase waits for it.
     - ``workload`` (sweep length 1, prints ``occasion_cycles``), ``stalls``
   * - R3
     - A threshold packet between two occasions held ``s_axis_tready`` low until the first was searched, doubling the interval.
     - low
     - Per-side snapshot of the small settings; only a zone table waits for earlier searches.
     - ``workload`` (threshold packet inside, interval still within the bound)
   * - R4
     - The lane sum spans exactly -131,072 to 131,071, so a 19-bit datapath adds cells that serve no function.
     - low
     - 18-bit I and Q in the lanes.
     - ``extremes``
   * - R5
     - Entry 37 of a zone table overlaps entry 36 after 0 to 36 have been written, leaving a mix of old and new zones.
     - high
     - Entries are checked as they load; a bad or wrong-length table leaves the table invalid until a good one loads, and the report flags it.
     - ``errors``
   * - R6
     - With a two-stage reset pipeline, ``s_axis_tready`` fell one edge after the ingress entered reset, so a beat was accepted into logic in reset.
     - medium
     - The ``s_axis_tready`` and ``m_axis_tvalid`` flip-flops take the first reset stage.
     - ``reset`` (port checks around every reset, first transfer after release) and the RTL assertion on accepted beats
   * - R7
     - Reset during beat 400 of an occasion made the ingress read a data beat as a header; reset during a stalled drain left an open report.
     - medium
     - After reset the ingress discards through the first ``tlast``; the source sends a null packet after every reset; bit 63 marks a report header.
     - ``reset`` (mid-occasion and mid-drain)
   * - R8
     - Occasion 3 of a sweep of 8 lost its ``tlast``; the ingress consumed occasion 4 and every later report closed one occasion late.
     - medium
     - Framing by length; the occasion index realigns the sweep.
     - ``errors``, ``sweeps`` (index realignment, an occasion without ``tlast`` swallowing the next)
   * - R9
     - The occasion bound was locked for eight lanes only.
     - high
     - The bound is restated for the lane count chosen after the first synthesis.
     - first synthesis record in runs/, ``workload``
   * - R10
     - The cell limit of 100,000 is twice the estimate.
     - medium
     - No change: the limit is a ceiling. The count is reported against the planned 50,000.
     - first synthesis record in runs/
   * - R11
     - The scan ports are bound to 50% of the period in ``func`` too.
     - medium
     - Scan ports get 50% of the period in both modes.
     - ``signoff run --early`` on the placed design in CI
   * - R12
     - A detection table bypass could never fire and would leave dead logic.
     - low
     - No bypass; an assertion checks that updates are at least 64 / LANES cycles apart.
     - the assertion, active in every run; ``zones`` (single-delay zones)
   * - R13
     - At four lanes the core is about 87 um high, about 3 um above the SRAMs.
     - high
     - SRAMs flush with the south edge; ingress registers may sit at the channels' north ends.
     - trial floorplan at the chosen lane count and the floorplan check
   * - R14
     - The named registers add up to about 7,300 flip-flops, not 5,600.
     - low
     - The plan uses 7,300 flip-flops, 6,600 um2 of cells and chains of about 900.
     - first synthesis record in runs/

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Four roots, one occasion loses a beat so ``tlast`` comes on beat 1,024. Reading the header only after the expected end misframes every later packet.
     - high
     - A header is the first beat after ``tlast``. An early ``tlast`` ends the bad packet there; a missing ``tlast`` or an unknown type is discarded through the next ``tlast``.
     - ``errors`` (four-root occasion one beat short, followed by a roots packet)
   * - S2
     - Sweep length 8, occasion 7 is discarded for a bad ``tlast``, and no rule says whether or when the sweep is reported.
     - medium
     - An occasion with the last index ends the sweep whether accepted or discarded; every sweep end, including one by a settings packet, is reported once its searches have finished, without waiting for another occasion.
     - ``sweeps`` (sweep of 8 with occasion 7 dropped; a roots packet ends a sweep)
   * - S3
     - After an idle reset the first complete packet is discarded as the remainder of a cut packet.
     - medium
     - A one-beat null packet; the source sends it first after every reset.
     - ``reset``
   * - S4
     - A discard during the last search of sweep N was counted in report N; a bad zone table loaded after that search set the flag in report N.
     - medium
     - Discards and table status are assigned to sweeps in stream order and frozen at each sweep end.
     - ``sweeps`` (first occasion of the next sweep dropped during the last search; a bad table loaded after the last occasion)

Review of release 1.1
---------------------

Release 1.1 changes the detection rule so that a zone peak of zero power is never a detection. It is made as an ECO on the routed database of release 1.0, and its plan was reviewed in one round before work started.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With only the resynthesized netlist changed, the ECO's sign-off still names the design of 1.0, so the RTL comparison fails at ``det_valid`` with a zero peak and a zero threshold, gate simulation runs the expectations of 1.0 (16 valid zero-power entries in report 5 of ``extremes``) on the patched netlists, and bench, coverage and mutants judge 1.0's RTL.
     - high
     - The ECO's configuration (``signoff/prach_eco1.toml``) names its own design file for the patched copy's RTL, bench, cases and model, and repeats the macros, modes, inserted scan ports and gate bench.
     - ``signoff run signoff/prach_eco1.toml``: bench, gatesim, coverage, mutants, equiv and rtl on the patched copy
   * - E2
     - The bench builds its case path from ``tests/cases``, so the patched bench reads the expected reports of 1.0 and ``extremes`` fails on RTL, both netlists and every mutant.
     - high
     - The case folder comes from the ``+cases`` argument (default ``tests/cases``), and the ECO's design file passes the copy's regenerated folder.
     - the ECO's bench runs, and ``zero_power``, which fails on 1.0's RTL against the 1.1 model
   * - E3
     - Every own check defaults to 1.0's final database, parasitics, netlist and views, while the ECO's detailed route also moves neighbouring wires and clock trunks, so port-register skew and hold at FF would go unmeasured on 1.1.
     - high
     - ``make signoff`` runs every own check again on the ECO's database, parasitics, netlist and views, with the copy's bench and cases (``make signoff-checks-eco``).
     - the ECO's run record, own-check table
   * - E4
     - The sign-off's DRC draws 78 of 390 windows by name and seed, so the ECO's run draws nearly the windows of 1.0, and a window around ``det_valid`` is drawn about one time in five.
     - high
     - The ECO's record lists the windows that hold its cells and rerouted nets and whether each was checked, with further draws under other seeds until each has been (``eco/eco1_windows.py``).
     - the ECO's run record, DRC windows
   * - E5
     - The selection unit bench's zero-word sweep at a threshold of 0 expects all 64 zones to detect, and the model test of the zero profile expects an entry, so both fail against the patched RTL and model.
     - medium
     - The patches cover the unit benches and the model tests, and the documents give both rules with their releases.
     - ``make eco-unit`` and ``make eco-model-test`` on the patched copy
   * - E6
     - Every sub-array at (1, 1) on every delay gives a noise sum of 2,048, so with s of 12 or more the threshold is 0, and aligned weights give a power of 2. Release 1.1 still reports 64 valid entries of power 2.
     - medium
     - No change. The threshold is the configuration's choice of s for the signal level, and a floor would change detection for every weak profile. The interface states the limit.
     - ``zero_power`` (the weak profile at s of 12, expecting its 64 entries)

Review of release 1.2
---------------------

Release 1.2 is a new layout of 1.1's function for lower power, with the outline, pins, supply straps and mean clock insertion of 1.1. Its plan was reviewed in one round before work started.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - ``make signoff`` built only 1.2, while 1.2's frozen table starts from 1.1's final database, which only 1.0's flow and the ECO produce. From a clean checkout the frozen check could not run, and 1.0 and 1.1 were no longer rebuilt. The plan's time estimate was also too high.
     - high
     - ``make signoff`` builds 1.0, the ECO of 1.1 and 1.2 and signs off all three. The layouts run side by side up to detailed routing, and the detailed routes one at a time.
     - The release run of 1.2 from a clean checkout, with its time and peak memory
   * - P2
     - A clock gate cloned for a region of the new tree fails the gate bench, which binds a probe to every clock-gate cell and stops when a gate's path does not match or repeats.
     - high
     - The twelve gates stay single cells among their sinks.
     - The gate bench on 1.2's final netlist (``make check-gates-netlist-lp``)
   * - P3
     - The SoC balances its tree to the block's mean insertion (394.8 ps at SS and 258.2 ps at FF in r12). A tree a quarter shorter clocks the block's registers 95 ps and 62 ps early, and a neighbour with less hold margin than that fails at FF, while the block's own sign-off passes.
     - high
     - The mean flip-flop insertion stays within 10 ps of 1.1's at SS and FF, with a delay at the root of a shorter tree.
     - ``make check-insertion-lp`` and the goals on ``clock_arrival_core_clk_func_SS_ns`` and ``_FF_ns``
   * - P4
     - The target needs 3.45 mW of the 22.7 mW of standard cells. The clock target gives 2.0 mW, and the plan named only downsizing and Vt swaps for the other 1.45 mW, whose leakage share at TT is about 0.1 mW.
     - high
     - A breakdown of 1.1's power by instance and group comes first, and each share of the saving gets a lever that cuts dynamic power at TT, with an estimate.
     - Run r14, and the power goal of 1.2's sign-off
   * - P5
     - 1.1's design file runs the workload from the patched copy's case folder, which is regenerated from the unlocked model, so an edit there changes the stimulus of the power figure while the lock passes.
     - high
     - 1.2's workload run reads the locked ``tests/cases/workload``, which equals the copy's.
     - ``signoff run --only lock`` and ``designs/prach_lp.json``
   * - P6
     - The targets held hold at FF only, so 1.1's +14.8 ps at SS could be spent.
     - low
     - Setup and hold in func at SS and FF are each no lower than 1.1's.
     - Goals on ``setup_slack_ns``, ``setup_slack_func_FF_ns``, ``hold_slack_ns`` and ``hold_slack_func_SS_ns``
   * - P7
     - 1.1's port registers lie within 20.0 ps of the mean arrival, and the target allows 30 ps.
     - low
     - No change. 30 ps is the specification's limit for the port budgets, and the insertion target holds the tree to 1.1's arrival. The figure is reported beside 1.1's.
     - ``make check-clock-skew-lp``

Closing release 1.2 was reviewed in one more round, after run r15.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - A tree fixed before routing can route late again: the placement estimate models clock wire on M5 and did not show the late egress branch, and a root trim fixed at one stage (fitted to lp2) moves the mean by 13 to 17 ps against a 10 ps window.
     - high
     - A candidate tree is adopted only after a routed, extracted trial. The stage after routing computes how many root stages to take out from the routed mean at SS and FF, and fails if no count lands within the window.
     - The own clock checks (``make check-clock-skew-lp``, ``check-insertion-lp``, ``check-branches-lp``) on the routed trial and on the release run's database
   * - Q2
     - The tree and margin fixes need power that is nearly spent: lp5 was 0.16 mW under the power goal.
     - high
     - An overloaded branch is split into siblings of the leaves' size before any branch gets more drive, and the power of each tree and margin change is estimated before routing and kept under the goal.
     - The power estimate in each run record, ``power_mw`` and ``make power-check-lp`` on the release run
   * - Q3
     - The stage after routing timed a layout that it then changed: nothing was extracted or timed after its reroute, and it read its constraints after the parasitics, so its hold at FF read 6.5 ps better than the sign-off's.
     - high
     - After each reroute the layout is extracted in a run of its own, timed a corner a session with the parasitics read before and after the constraints, judged against the goals, and given another hold round where only hold misses.
     - The stage's timing runs beside the sign-off's figures in the run record, and the setup and hold goals of ``prach_lp``
   * - Q4
     - The three-release ``make signoff`` had no room for one failure in a six-hour landing.
     - high
     - The ECO of 1.1 runs right after 1.0's detailed route, so that the sign-offs of 1.0 and 1.1 overlap the layout of 1.2, and the run is aimed at five hours. Its time and peak memory are recorded.
     - The release run from a clean checkout
   * - Q5
     - The corrected leakage target could pass an unexplained rise: lp5's 0.829 mW at SS against 1.1's 0.905 mW looked too small a saving, and lp4's estimate read 0.713 mW.
     - low
     - 1.2's leakage at SS is broken down by group and by threshold voltage beside 1.1's, each with its own workload activity and the count of pins without activity; the target is 1.1's own 0.905 mW.
     - The leakage breakdown in run r16, and ``make power-check-lp`` on the release run
