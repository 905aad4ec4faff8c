Verification
============

The block is verified at its ports by one self-checking testbench, ``prach_tb``, against a reference model written from the Interface document. The model (``model/prach_model.py``) computes the expected report words of a stream of packets, idle gaps and resets, and ``model/gen_cases.py`` writes each run's stimulus and expected words into ``tests/cases/<run>/``. The generator is seeded, so the committed files are rebuilt bit for bit by ``python3 model/gen_cases.py``. The model's own checks (hand-computed lane values, tie rules by brute force, framing, sweeps, the sweep number's wrap, reset, and the idle markers and search bounds that the generator places in small streams) run with ``python3 -m unittest discover model``.

The bench drives the input stream from the case file, compares every report word and ``tlast`` with the expected words, and ends with ``BENCH PASS`` only when everything matched and every expected report arrived. Every run has a watchdog on the total cycle budget and on 100,000 cycles without a transfer. A second bench, ``prach_gate_tb``, runs the same cases and watches the clock gates inside the design (see Clock gates).

Three records keep long cases small. In the stimulus, a repeat record drives the next N records K times, and a replay record drives a range of earlier beats once more. In the expected words, a repeat record expects the next N words K times, with the sweep number of every header word one higher on each pass, modulo 65,536. The generator feeds every pass to the model and checks it against the first pass before folding it into a repeat record. Repeats and replays do not nest.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``+test=workload``
     - four-root occasions back to back, sweep length 1 and then 4, threshold packets while both sides are busy; prints ``FIGURE occasion_cycles``, the worst interval between the first beats of consecutive accepted occasions
   * - ``+test=extremes``
     - -32,768 and +32,767 in every sub-array over all 64 phase sets, T of 0 and 4,095, s of 0 and 63, peaks exactly at and one below the threshold on every root
   * - ``+test=ties``
     - equal powers across lanes, weights, delays, zones and occasions, and ties made by the four dropped bits
   * - ``+test=zones``
     - single-delay zones at delays 0 and 255, one to four roots, 64-entry tables, one preamble in several zones, zones on roots that the occasion does not carry, a sweep of 255 entered at index 252
   * - ``+test=errors``
     - bad zone tables (overlap, order, first above last, count over 64, early and missing ``tlast``), early and missing ``tlast`` on occasions, unknown and corrupted types, illegal settings, a null packet without ``tlast``
   * - ``+test=sweeps``
     - sweep ends by index, by settings packets and by a lower index; a discarded last occasion; discards during the last search of a sweep; sweeps with nothing searched
   * - ``+test=reset``
     - minimum-length resets in mid-occasion, in a stalled drain, at offsets 0 to 3 from an input beat and from a report word, and from random traffic; the null packet after each
   * - ``+test=stalls``
     - random gaps on the input stream and random ``m_axis_tready``, long stalls during drains, occasions queued behind busy sides
   * - ``+test=stalls +seed=2``
     - the same case with another backpressure pattern
   * - ``+test=idle``
     - idle stretches of 400 cycles after the null packet of each reset, after roots, threshold and sweep length packets, after a bad and a good zone table, after a searched sweep of one two-root occasion, and after occasions discarded for an early or a missing ``tlast`` and for an unknown type; a sweep of four four-root occasions whose first beats are 21,900 cycles apart, open after the first, second and third; a one-root sweep open after one and two occasions; a three-root report held whole by ``m_axis_tready`` low and then at its eleventh word; two-root and three-root sweeps open after one and two occasions; a four-root report held whole with the next four-root occasion's search waiting behind it
   * - ``+test=long``
     - a sweep of 255 one-root occasions, all searched, whose entries come from occasions 0, 1, 128 and 254, then 65,534 sweeps of one discarded occasion (a header alone with ``tlast``, index 0, sweep length 1) around full reports at sweep numbers 32,768, 0 and 1, for 65,538 reports after one reset

The long run takes about 6.8 million cycles (13 s of simulation), most of them in the 65,534 reports of empty sweeps at 86 cycles each. The sign-off command repeats its bench runs in the gate-level simulations and for every mutant, so the long run is left out of its runs. ``make bench-long`` builds ``prach_tb`` on its own and runs it, and passes only on a last line of ``BENCH PASS``. ``make test-function`` runs it, with the planted faults below, and ``tb/run.sh long`` runs it on both benches.

``make bench-long-fault`` applies each patch below to a copy of the RTL and expects the long run to fail with the line shown. The ten other runs pass on both copies.

.. list-table::
   :header-rows: 1

   * - Edit
     - Lines printed by the bench
   * - sweep number counter 15 bits wide in ``prach_egress`` (``tests/faults/sweep_number_narrow.patch``)
     - ``error: cycle 3940902: case report 32768 beat 1: expected 8000800001000000 last 0, got 8000000001000000 last 0``, the same for each later header, then ``BENCH FAIL: too many errors``
   * - bit 7 of the searched-occasions count stuck at 0 in ``prach_ingress`` (``tests/faults/searched_bit7_stuck.patch``)
     - ``error: cycle 1118469: case report 0 beat 1: expected 80000000ff000000 last 0, got 800000007f000000 last 0``, then ``BENCH FAIL: 1 errors``

Checks at the ports in every run:

- ``m_axis_tvalid`` never falls, and ``m_axis_tdata`` and ``m_axis_tlast`` never change, while a word waits.
- ``tlast`` is on the 65th word of each report, bit 63 is set only in headers, and no word follows the last expected one.
- Around every reset, ``s_axis_tready`` and ``m_axis_tvalid`` are low from edge n + 1 until the logic has left reset, and the first beat after a reset is taken exactly at edge m + 3.
- After a zone table header that follows a recent occasion, no beat is taken until that occasion's search can have ended, and threshold packets sent while both sides are busy are taken within eight cycles.

Assertions in the RTL check that no beat is taken while the ingress is in reset, that ``m_axis_tvalid`` is low while the egress is in reset, that detections are at least 64 / LANES cycles apart, that detection table updates never overlap each other or a drain, and that the sweep record queue never overflows. They are active in every run.

Clock gates
-----------

The gate bench, ``prach_gate_tb``, holds ``prach_tb`` and runs the same cases, and in every run it compares each clock-gate enable with the table in the Specification (Clocking and reset, Clock gates). The sign-off rules keep ``prach_tb`` itself at the ports, so the gate bench binds a probe into every kit clock gate (``ICGx1_ASAP7_75t_L``) and names the gate from the probe's path. The probe takes ``ENA`` or ``SE``, as the gate's latch does, so a stray term on the test enable opens the gate for the bench as well. The same probe works in the RTL, in the flattened netlist that the mutant runs use and in the final netlist, where the gates keep their hierarchical names. ``tb/run.sh`` runs both benches and prints the gate bench's runs as ``gates:test=...``, and the sign-off command counts the gate bench for coverage and mutants.

The gate bench checks the following in every run, and reports a failed rule once, on the bench's ``error:`` line:

- The design has exactly the twelve gates of the table (write, four root channels, held word, noise, reduction and four lanes).
- The root channel, noise, lane and reduction gates are open at every edge from n + 2 to m + 1 of each reset, and the write and held-word gates closed from n + 3 to m + 2.
- Outside reset, the lane gates and the reduction gate are open in the same cycles, and the noise gate is never open together with them.
- At every report header, for each occasion that the reports since the last reset counted as searched, the noise gate has opened once for at least 256 cycles and the lane gates once for at least 256 x 64 / LANES cycles, the held-word gate and the root 0 channel gate have been open for at least 512 cycles, and the write gate for at least 256. At the end of the run the counts of noise passes and sweeps equal the occasions searched.
- Once the stimulus has ended and every expected report word has arrived, every gate is closed from the fourth edge after the latest input beat, report word or edge m of a reset. Every case ends with each accepted occasion in a reported sweep, so the block is idle there.
- Inside a run, the same holds after each idle marker of the case, from the arrival of every expected word up to the marker until the next input beat or reset. A marker with a search bound also waits until that many cycles have passed since the input beat before it. A run with such markers fails if none of its cycles was checked past a bound.
- Behind a held report, a marker of a waiting search holds every gate but the noise gate closed once its noise bound has passed, until the next report word arrives. A run with such a marker fails if none of its cycles was checked.

The generator places an idle marker after every packet at which the model holds no work. No packet is open there (a discard after a reset or a missing ``tlast`` has ended), and every occasion accepted since the last reset belongs to a sweep that has ended, so its report is among the expected words so far. A zone table packet is complete at that point, so none waits. A sweep that is open with only discarded occasions counts as idle. The marker is a stimulus record that takes no time. ``prach_tb`` skips it like a settings record and keeps its count of expected words and reset markers (``rx``) for the gate bench, which then waits for ``rx`` to reach it. Markers never fall inside a repeat block, and the long run has 13 of them, none inside its repeated passes. The beats, gaps and waits of every case are the same as without markers, and so are the cycle figures.

The idle run also marks two states in which the block still has work by the rules above, but can be known to have finished it after a time: a sweep that is open after searched occasions, and a report that waits for ``m_axis_tready``. Its markers there carry a search bound, the number of cycles after the last input beat by which every search accepted so far has ended and every gate is closed. A beat taken at edge a is in its SRAM by edge a + 3. The search of an occasion of r roots then ends within r x (256 + 256 x 64 / 4) + 384 cycles, which is the Specification's bound of 1,024 + 65,536 / 4 + 384 = 17,792 cycles (Architecture, Schedule and throughput) with the noise pass and sweep taken per root and the 384 cycles for handover, pipeline flush, thresholds and the last table update kept whole. Every gate is closed more than three cycles after the search ends (Clocking and reset). The bound of one occasion is therefore 17,798 cycles for four roots, 13,446 for three and 4,742 for one. Four lanes are the fewest that the block is built with, and more lanes only shorten the sweep. Searches queue, so the generator adds the bound of each new search to what is left of the earlier ones, and takes one cycle off for every later beat and the length of every gap. A wait for every report word ends all searches when no sweep with a searched occasion is open.

A report drain with ``m_axis_tready`` high runs under the next noise pass (Interface, Throughput), but a held drain stops the next search's zone search (Interface, Shared resources and order). The generator therefore refuses a bounded marker under random backpressure. A search behind a held report runs its noise pass and thresholds and then waits, with its noise gate open, until the drain ends (Specification, Clock gates). Its marker carries a noise bound instead, r x 256 + 384 cycles after the search could start, with 3 cycles for the write path and 3 for the gates as above, and sets bit 31 of the bound. The gate bench then lets the noise gate stay open, holds the other gates closed, and ends the marker at the next report word, because the search goes on from there. The generator allows one such search at a time and no bounded marker after it until every report is in, since the waiting search's end then depends on the backpressure. The marker of a held report carries the count of words that pass before ``m_axis_tready`` falls, so the gate bench does not wait for the held words. In the idle run the gates were last open 17,442 cycles after the last beat of each four-root occasion and 4,386 cycles after each one-root occasion, 356 cycles inside the bound. The gate bench passes with every bound lowered by 356 cycles, so the two-root and three-root stretches lie at least as far inside theirs (9,094 and 13,446 cycles), and fails with it lowered by 357, in the first four-root stretch.

The other cases send their packets back to back and go on one cycle after a wait for reports ends, so most marked stretches end before their fourth edge. The checked idle cycles of each run are given below. Inside the nine older runs they come from random gaps of the source between packets, five in the reset run and one in the second stalls run. The idle run takes 229,761 cycles, and 22,971 of its checked cycles lie past a search bound: 3,077 in each of three open four-root stretches, 1,494 in each of two open stretches of one, two and three roots, 1,788 with the three-root report held, 994 with the four-root report held and 1,994 with the search behind it. In that stretch the channel and held-word gates were last open 1,030 cycles after the occasion's last beat, 384 cycles inside the noise bound of 1,414. The gate bench passes with that bound lowered by 384 cycles and fails with it lowered by 385.

.. list-table::
   :header-rows: 1

   * - Run
     - Idle markers
     - Of them with a search bound
     - Idle cycles checked inside the run
     - Of them past a search bound
     - Idle cycles checked at its end
   * - ``gates:test=workload``
     - 14
     - 0
     - 0
     - 0
     - 997
   * - ``gates:test=extremes``
     - 32
     - 0
     - 0
     - 0
     - 997
   * - ``gates:test=ties``
     - 12
     - 0
     - 0
     - 0
     - 997
   * - ``gates:test=zones``
     - 30
     - 0
     - 0
     - 0
     - 997
   * - ``gates:test=errors``
     - 663
     - 0
     - 0
     - 0
     - 997
   * - ``gates:test=sweeps``
     - 37
     - 0
     - 0
     - 0
     - 998
   * - ``gates:test=reset``
     - 128
     - 0
     - 31
     - 0
     - 998
   * - ``gates:test=stalls``
     - 31
     - 0
     - 0
     - 0
     - 998
   * - ``gates:test=stalls +seed=2``
     - 31
     - 0
     - 6
     - 0
     - 998
   * - ``gates:test=idle``
     - 39
     - 12
     - 32,499
     - 22,971
     - 1001
   * - ``gates:test=long``
     - 13
     - 0
     - 0
     - 0
     - 997

The closing line of each gate bench run gives the counts, for example ``gates: 12 clock gates with 4 lanes, 32499 idle cycles checked inside the run (22971 past a search bound, 1994 of them behind a held report) and 1001 at its end, 7 occasions searched since the last reset`` in the idle run. The mutant runs of the sign-off command, on the flattened netlist, check the same counts.

Each rule was seen to fail once on a copy of the RTL with one edit, with the lines below.

.. list-table::
   :header-rows: 1

   * - Edit
     - Run
     - Lines printed by the gate bench
   * - noise gate's enable tied to 1 in ``prach_noise``
     - ``gates:test=workload``
     - ``error: cycle 2101: noise gate open in the sweep phase``, then ``2 occasions searched but the noise gate opened for 1 noise passes``, ``clock gate open 4 cycles into an idle stretch, open: noise`` and ``the noise gate opened for 1 noise passes, 8 occasions were searched``
   * - lane enable without its reset term
     - ``gates:test=reset``
     - ``error: cycle 4: clock gate closed while reset is active``
   * - held-word gate also open in reset
     - ``gates:test=reset``
     - ``error: cycle 5: write or held-word gate open during reset``
   * - reduction gate also open in the noise pass
     - ``gates:test=ties``
     - ``error: cycle 547: lane gates and reduction gate differ``
   * - lane enable tied to 1
     - ``gates:test=ties``
     - ``3 occasions searched but the lane gates opened for 1 sweeps``, then ``open: lanes reduction`` in the idle stretch
   * - held-word gate open only on the last of consecutive reads
     - ``gates:test=ties``
     - ``held-word gate open 1796 cycles for 4 occasions``
   * - write gate open on every second beat
     - ``gates:test=ties``
     - ``write gate open 1024 cycles for 5 occasions``
   * - channel gate without the read request
     - ``gates:test=ties``
     - ``root 0 channel gate open 773 cycles for 3 occasions``
   * - a second clock gate in each lane, and the held-word gate renamed
     - ``gates:test=ties``
     - ``clock gates outside the table`` and ``clock gates missing``
   * - the idle margin raised to 5,000 cycles in the gate bench
     - ``gates:test=ties``
     - ``no idle cycle was checked for closed clock gates``
   * - reset value of ``noise_enable`` set to 1 in ``prach_sequencer``, so the noise gate stays open from each reset until the first search
     - ``gates:test=reset``, ``gates:test=stalls +seed=2`` and ``gates:test=idle``
     - ``error: cycle 45435: clock gate open 4 cycles into an idle stretch inside the run (rx 461), open: noise``, ``error: cycle 61: clock gate open 4 cycles into an idle stretch inside the run (rx 1), open: noise`` and ``error: cycle 13: clock gate open 4 cycles into an idle stretch inside the run (rx 1), open: noise``, each followed by ``BENCH FAIL: 1 errors``
   * - write gate also open while the open sweep has a searched occasion, ``.enable(write_fire || (record_searched != 8'd0))`` in ``prach_ingress``
     - ``gates:test=idle``
     - ``error: cycle 34317: clock gate open 17799 cycles after the last input beat, past the search bound of 17798 (rx 196), open: write``, then ``BENCH FAIL: 1 errors``
   * - write gate also open while a sweep is open, ``.enable(write_fire || sweep_open)`` in ``prach_ingress``
     - ``gates:test=idle``
     - ``error: cycle 13695: clock gate open 4 cycles into an idle stretch inside the run (rx 131), open: write`` in the sweep left open by discards, then the line of the edit above and ``BENCH FAIL: 2 errors``
   * - lane and reduction gates also open while a report drains with no search left, ``lane_gate_enable = lane_enable || !datapath_rst_n || (drain_busy && search_idle)`` in ``prach``
     - ``gates:test=idle``
     - ``error: cycle 129069: clock gate open 13447 cycles after the last input beat, past the search bound of 13446 (rx 327), open: lanes reduction``, then ``BENCH FAIL: 1 errors``
   * - test enable of the correlation buffer's gates also high while a report drains, ``.scan_en(scan_en || drain_busy)`` on ``u_bank`` in ``prach``
     - ``gates:test=idle``
     - ``error: cycle 129069: clock gate open 13447 cycles after the last input beat, past the search bound of 13446 (rx 327), open: channel 0 channel 1 channel 2 channel 3 held``, then the same gates and the noise gate at cycle 209802 behind a held report, and ``BENCH FAIL: 2 errors``
   * - test enable of the correlation buffer's gates also high while a report drains during a search, ``.scan_en(scan_en || (drain_busy && !search_idle))`` on ``u_bank`` in ``prach``
     - ``gates:test=idle``
     - ``error: cycle 209802: clock gate open 1415 cycles after the last input beat, past the noise bound of 1414 of a search behind a held report (rx 522), open: channel 0 channel 1 channel 2 channel 3 held noise``, then ``BENCH FAIL: 1 errors``
   * - test enable of the ingress write gate also high while a report drains during a search, ``.scan_en(scan_en || (drain_busy && !search_idle))`` on ``u_ingress`` in ``prach``
     - ``gates:test=idle``
     - ``error: cycle 209802: clock gate open 1415 cycles after the last input beat, past the noise bound of 1414 of a search behind a held report (rx 522), open: write noise``, then ``BENCH FAIL: 1 errors``
   * - test enable of the lane gate tied to 1 in ``prach_lane``
     - every run
     - ``error: cycle 8: lane gates and reduction gate differ, open: lanes``, then ``clock gate open 4 cycles into an idle stretch, open: lanes`` (cycle 35912 in ``gates:test=ties``)
   * - every search bound raised by 100,000 cycles in the gate bench
     - ``gates:test=idle``
     - ``no idle cycle was checked past a search bound`` and ``no idle cycle was checked with a search behind a held report``
   * - every search bound cut to one cycle in the gate bench
     - ``gates:test=idle``
     - ``error: cycle 16522: clock gate open 4 cycles after the last input beat, past the search bound of 1 (rx 196), open: channel 0 noise``, then ``error: cycle 208391: clock gate open 4 cycles after the last input beat, past the noise bound of 1 of a search behind a held report (rx 522), open: channel 0 noise``
   * - every search bound lowered by 357 cycles in the gate bench
     - ``gates:test=idle``
     - ``error: cycle 33960: clock gate open 17442 cycles after the last input beat, past the search bound of 17441 (rx 196), open: lanes reduction``

With only the idle rule at the end of each run, the gate bench passes the nine older runs with the reset value of ``noise_enable`` set to 1, because every run searches at least one occasion after its last reset and the noise gate is closed again at the end. The ports show nothing either, and ``prach_tb`` passes all nine runs with it. The nine older runs pass both benches with each of the two write gate edits, the lane and reduction gate edit and the three test-enable edits on ``u_bank`` and ``u_ingress``, and ``prach_tb`` passes the idle run with them too. The two edits that act only while a drain overlaps a search also pass every older stretch of the idle run. The test-enable edits show only because the probe reads ``SE`` as well. With a probe on ``ENA`` alone the gate bench passed all ten runs with the lane gate's test enable tied to 1.

The margin of three cycles was checked on a stimulus whose last beat is a written data beat of a discarded occasion, with nothing searched or reported after it. It passes at three, and with a margin of two it prints ``clock gate open 3 cycles into an idle stretch, open: channel 0``.

``make check-gates-netlist`` runs the gate bench's ten runs on the final netlist (``6_final.v``), and ``make signoff`` runs it after the sign-off command. The cells are simulated from the kit's RVT function models, renamed for the L and SL cells that the netlist uses, with no delay but 0.1 ns from clock to output on the flip-flops (the cell models of the scan shift check). The kit's own clock gate model, with its latch, replaces the RTL's model there. The run builds the netlist with Verilator in about ten minutes, and the idle run then takes about ten minutes at about 400 cycles a second. ``make check-gates-netlist-fault`` ties the noise gate's ``ENA`` high in a copy of the netlist (``tests/faults/gate_enable_tie.py``) and expects the ties run to fail. It prints ``error: cycle 1077: noise gate open in the sweep phase``, then ``3 occasions searched but the noise gate opened for 1 noise passes`` and ``clock gate open 4 cycles into an idle stretch, open: noise``. On the final netlists of r10 and r11 (the same layout) all ten runs passed with the counts of the RTL runs.

The datapath units also have unit testbenches in ``tests/unit/`` that compare each unit with an independent calculation at 4, 8 and 16 lanes (``make -C tests/unit all``).

Coverage and mutants
--------------------

The sign-off command measures line and branch coverage over the runs of both benches and draws mutants from the RTL. The sign-off of r08 gave 99.5% of lines and 99.3% of branches, with only the unreachable ``default`` arms of two state machines missed, and caught 30 of 30 mutants over all modules and 19 of 20 in control logic. The gate bench caught the noise unit's clock-gate enable stuck at 1 (the reset term of ``noise_gate_enable`` in ``prach``), which no port shows, in its first run (``prach_gate_tb.test=ties``). At a release only ``prach_tb`` counts, and it alone catches 29 of 30 and 19 of 20. With the idle run added, the sign-offs of r10 and r11 gave the same figures (764 of 768 lines, 291 of 293 branches, 30 of 30 and 19 of 20 mutants, 29 of 30 by ``prach_tb`` alone). One mutant survives, and it cannot be seen at the ports:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - bit 6 of the zone pointer's increment stuck at 0
     - The bit matters only when the pointer steps from 63 to 64, after the 64th zone has ended, and then points back at entry 0. In a legal sorted table entry 0 lies before every delay that the search still visits in that occasion, so it cannot match, and the next occasion resets the pointer.

Not covered
-----------

Only the idle run has bounded markers, so an open sweep is checked in nine stretches (four roots after one, two and three occasions, and one, two and three roots after one and two), a held report in two (three and four roots), and a search behind a held report in one, with four roots. Idle stretches under random backpressure and more than one search queued behind a held report are not checked. The noise bound is 384 cycles longer than the reads of the noise pass take, so a channel, held-word or write gate that stays open less than that behind a held report goes unseen, and the noise gate is not checked there at all. A bound is at least 356 cycles longer than the searches take, so a gate that stays open less than that after a search in an open sweep goes unseen. The idle rules pause for three cycles after every report word, so a gate opened only while words flow with ``m_axis_tready`` high goes unseen too. The gate bench is not part of the sign-off's gate-level simulations. The project runs it on the final netlist alone, from Verilator's start state, and not on the synthesized netlist or from random starts. The sweep number's upper bits, its wrap at 65,536 and a count of 255 searched occasions in one sweep are exercised only by the long run, so the sign-off's coverage, mutants and gate-level simulations do not see them. The block has one clock and one reset, so there are no crossings between clocks and no resets of separate domains to test.

Release 1.1
-----------

Release 1.1 changes only the detection rule (Interface, Detection), and its sources are checked on a copy. ``make eco-copy`` copies ``rtl/``, ``tb/``, ``model/``, ``sim/`` and ``tests/unit/`` into ``build/eco1``, applies the patches in ``eco/`` (RTL, model, model tests, cases and the selection unit bench) and runs the copy's generator, which writes the 1.1 cases into ``build/eco1/tests/cases``. ``prach_tb`` reads its cases from the folder given by ``+cases=DIR``, and from ``tests/cases`` without it. The sign-off configuration of 1.1 passes the copy's folder in every run of both benches, so bench, coverage and mutants judge the patched RTL against the patched model.

The runs of 1.1 are the ten runs above and ``+test=zero_power``. Of the ten, only the extremes run expects other words. In its sixth report (zero profile, T of 4,095, s of 0), 1.0 expects 16 valid entries of power 0 and 1.1 expects none.

.. list-table:: The zero_power case
   :header-rows: 1

   * - Report
     - Occasions and settings
     - Entries in 1.1
   * - 0
     - one all-zero four-root occasion, 16 zones on each root, T of 4,095 and s of 0
     - none
   * - 1
     - one root whose nonzero values keep I^2 + Q^2 below 16 at every weight, so every cell has power 0, with T of 4,095 and s of 11, the least shift that takes its noise sum of 1,111 to 0
     - none
   * - 2
     - T of 0, one peak in each of 48 zones with powers from 1 to 2^31 (every single bit at least once), and only zeros and values of power 0 in the other 16 zones
     - the 48 peaks
   * - 3
     - a sweep of three occasions at T of 0: all zero, then peaks in the 32 even zones, then the profile of report 1
     - the 32 detections of the second occasion, kept through the third
   * - 4
     - every sub-array at I = 1, Q = 1 on every delay, T of 4,095 and s of 12, which give a noise sum of 2,048 and a threshold of 0
     - all 64, each of power 2 at weight 0 and the first delay of its zone

The case takes 46,180 cycles and passes on both benches on the 1.1 RTL. ``make eco-case-on-10`` builds ``prach_tb`` from the RTL of 1.0 with the copy's bench, runs the case and expects it to fail. It fails with 176 errors, where 1.0 reports valid entries of power 0: 64 in each of reports 0 and 1, 16 in report 2 and 32 in report 3. Report 4 matches. The first lines are these.

::

   error: cycle 18507: case report 0 beat 2: expected 0000000000000000 last 0, got 4000000032400000 last 0
   error: cycle 18508: case report 0 beat 3: expected 0000000000000000 last 0, got 4000000032401000 last 0
   error: cycle 18509: case report 0 beat 4: expected 0000000000000000 last 0, got 4000000032402000 last 0

The bench prints 20 such lines and ends with ``BENCH FAIL: 176 errors``.

Each edit below of the new logic in ``prach_select`` was made in a copy of the 1.1 RTL and run through the eleven runs. The single-bit zones of report 2 are the only check of most bits of the OR.

.. list-table::
   :header-rows: 1

   * - Edit
     - Runs that fail
   * - ``peak_nonzero`` tied to 1, which is the rule of 1.0
     - ``extremes`` (16 errors) and ``zero_power`` (176)
   * - ``peak_nonzero`` tied to 0
     - all eleven
   * - bit 0 of ``peak_power`` left out of the OR
     - ``zero_power`` only, at the zone of power 1 in report 2
   * - bit 16 left out of the OR
     - ``zero_power`` only, at the zone of power 2^16
   * - bit 31 left out of the OR
     - ``extremes`` and ``zero_power``
   * - OR of ``detected`` and ``peak_nonzero`` in place of their AND
     - all eleven

``make eco-model-test`` runs the copy's model tests (52, seven more than in 1.0), and six of them fail on the model of 1.0. The zero-profile test expects no entry. The tests that read an entry after zero profiles (a zone of a root that the occasion does not carry, an invalid table, 255 searched occasions) use a profile with a power of 100 at delay 0 instead, so that their entries still show what they test. New tests cover each report of the case.

``make eco-unit`` runs the unit benches at 4, 8 and 16 lanes on the copy (15 runs). The selection bench's zero-word sweep at thresholds of 0 now also runs with driven candidates and expects no detection, where the bench of 1.0 expected all 64 zones. A further sweep puts one cell of power 2^0 to 2^31 into three zones of every four, leaves the fourth at zero, and expects 48 detections. On the RTL of 1.0 the patched bench prints ``zero words: 64 detections, expected 0``.

The sign-off of 1.1 on RTL (bench, coverage and mutants) reached 764 of 768 lines and 291 of 293 branches, with the same lines and branches missed as in 1.0, and caught 30 of 30 mutants and 19 of 20 in control logic. The one survivor is that of 1.0, bit 6 of the zone pointer's increment (see Coverage and mutants). No mutant was drawn in the new logic, which is why the edits above were made by hand. In r12 the sign-off of 1.1 ran all eleven runs on the resynthesized netlist and on the ECO's final netlist (gatesim), and ``make check-gates-netlist-eco`` ran them through the gate bench on the ECO's final netlist. Every run passed, and the gate bench failed on its planted fault.
