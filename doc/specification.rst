Specification
=============

Bellwort-PRACH detects PRACH preambles and selects the uplink beam for one FR2 component carrier of a 5G base-station baseband SoC. It takes correlation profiles from the shared FFT accelerator, searches every delay of every root over 64 quadrature phase sets of a four-element sub-array, keeps the strongest beam and delay of each of 64 preambles across an analog beam sweep, and reports the table at the end of the sweep. The SoC places four instances, one per component carrier.

The block is one flat level, ``prach``, on ASAP7, closed at 1228.8 MHz with eight 256 x 128 single-port SRAMs and one 64 x 64 register file. Everything seen at the ports is defined in the Interface document. This document gives the architecture, the floorplan, the clocking and the budgets that follow from them.

Requirements
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - functional clock ``core_clk``
     - 1228.8 MHz (813.8 ps), ten times the 122.88 Msps NR base rate
   * - scan shift
     - 200 MHz (5.0 ns) on the same pin
   * - modes
     - ``func`` (``scan_en`` held low) and ``shift``
   * - setup
     - met at SS, 0.63 V, 100 C, with 25 ps uncertainty and 5% OCV
   * - hold
     - met at SS and FF with 8 ps uncertainty
   * - input stream ports
     - 285 ps input delay, 285 ps output delay on ``s_axis_tready``
   * - report stream ports
     - 410 ps output delay, 410 ps input delay on ``m_axis_tready``
   * - reset and scan ports
     - 50% of the period
   * - starting utilization
     - 53%, standard cells and macros over the core
   * - outline
     - 4:1, long east to west
   * - Vt mix
     - SLVT at most 25% of cells, LVT unrestricted
   * - static IR drop
     - within 3% per rail
   * - signal layers
     - M1 to M7; M8 and M9 carry power
   * - throughput
     - one four-root occasion within 1,024 + 65,536 / LANES + 384 cycles
   * - running-best register
     - single cycle on the free-running clock, no exception or retiming

Architecture
------------

Data flow
~~~~~~~~~

An occasion arrives as a packet of up to 1,025 beats. The ingress writes its profiles into one side of the correlation buffer, a root to an SRAM. While one side is written the sequencer searches the other. A search has a noise pass, a short threshold calculation and the sweep.

In the noise pass the sequencer reads every word of the searched side once, one a cycle, through the bank mux into the noise unit, which adds the exact power of each sub-array into a 48-bit sum for its root. The threshold of each root, (sum >> s) x T, follows in a pipelined multiply.

In the sweep the sequencer reads each delay word once, holds it in the held-word register, and broadcasts it with a phase index to the lanes for 64 / LANES cycles. Lane l in phase c evaluates weight w = c x LANES + l. The reduction tree finds the strongest lane of each cycle, and the selection unit keeps the delay cell's best weight in the running-best register, follows the zone table, and sends each zone peak that detects to the detection table (see Detection rule below). At the end of a sweep the table drains into the report stream.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - ingress
     - ``prach_ingress``
     - input skid buffer, header decode, framing by length, occasion write sequencing, per-side snapshot, sweep accounting in stream order
   * - configuration
     - ``prach_config``
     - roots, T, s, sweep length, the 64-entry zone table in flip-flops with its checks and registered look-up
   * - correlation buffer
     - ``prach_corr_bank``
     - eight SRAMs (roots 0 to 3, sides A and B), a channel per root with write registers, side mux and read register, the root mux and the held-word register
   * - sequencer
     - ``prach_sequencer``
     - side ownership, noise pass and sweep schedule, root and delay counters, report scheduling, clock-gate enables
   * - noise pass
     - ``prach_noise``
     - 48-bit noise sums per root and 60-bit thresholds
   * - combining lanes
     - ``prach_lane`` x LANES
     - phase rotation, four-term complex sum, power, truncation
   * - reduction
     - ``prach_reduce``
     - pipelined compare-select tree across lanes
   * - selection
     - ``prach_select``
     - running-best register, delay cell commit, zone peak, threshold compare
   * - detection table
     - ``prach_det_table``
     - register file, valid vector, read-compare-write, drain
   * - egress
     - ``prach_egress``
     - report words, output skid buffer
   * - wrappers
     - ``prach_clock_gate``, ``prach_sram_256x128``, ``prach_regfile_64x64``
     - ICGx1 clock gate, fakeram_256x128, fakeregfile_64x64

Lane arithmetic
~~~~~~~~~~~~~~~

The weight selects k1 = w[1:0], k2 = w[3:2] and k3 = w[5:4], and the lane forms y = x0 + j^k1 x1 + j^k2 x2 + j^k3 x3. A rotation by j maps (I, Q) to (-Q, I), so the lane needs no multiplier ahead of the squarers. A rotated term spans -32,768 to +32,768 and needs 17 bits. The sum spans 32,767 + 3 x 32,768 = 131,071 down to -4 x 32,768 = -131,072, which is exactly the 18-bit range. The power I^2 + Q^2 is at most 2 x 131,072^2 = 2^35 and needs 36 bits. Dropping four least significant bits leaves 32.

The noise unit squares each 16-bit component exactly. One sub-array's power is at most 2 x 32,768^2 = 2^31, and 1,024 such terms (256 delays of four sub-arrays) stay below 2^41, so the 48-bit sum never overflows. The threshold is at most (2^48 - 1) x 4,095, which fits 60 bits.

Ties
~~~~

Ties are settled by strict comparison in data order, so no index comparator sits on the running-best path. The reduction keeps the lower lane on equal power. The running-best register takes a new group only when its power is strictly greater, so the lower weight index wins inside a delay cell. The zone peak replaces its value on greater power, or on equal power with a lower weight index, so the earlier delay wins the remaining ties. The detection table replaces an entry only on strictly greater power, so the earlier occasion wins.

Detection rule
~~~~~~~~~~~~~~

The zone peak is compared with its root's threshold, (noise sum >> s) x T, in 60 bits. Release 1.0 detects a zone when the peak power, zero-extended, is at least the threshold. Release 1.1 also requires the peak power to be nonzero, so that an all-zero profile, whose threshold is always zero, no longer fills the report with entries of power 0. The noise sum, the threshold, the tie rules, the table's replacement rule, the report and the ports are the same in both releases.

In 1.1 the selection unit (``prach_select``) forms a 32-input OR of the zone peak's power and adds it as a third input to the AND that sets ``det_valid``. It adds no flip-flop, and the running-best loop is not touched. A zero threshold from a large s still lets every nonzero peak detect, so a weak profile (every sub-array at I = 1, Q = 1, with s of 12 or more) still detects in every zone with power 2 (see the Interface document, Detection).

Zone search
~~~~~~~~~~~

The zone table's used entries are sorted by root, then by delay, and are checked for that order as they load. Because the sweep visits roots and delays in the same order, one pointer walks the table forward during an occasion. The configuration unit returns the entry at the pointer one cycle later from a registered 64-way mux. A zone ends at most once per delay, and delays are 64 / LANES cycles apart, so successive zone ends are at least four cycles apart at 16 lanes. A detection table update is a read, a compare and a write over three cycles, so updates never overlap and the table has no bypass. An assertion in the RTL checks the spacing in every simulation.

Schedule and throughput
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles at LANES = 4
     - Cycles at LANES = 8
   * - noise pass, 4 roots x 256 words
     - 1,024
     - 1,024
   * - sweep, 4 x 256 words x 64 / LANES
     - 16,384
     - 8,192
   * - side handover, pipeline fill and drain, thresholds, last table update
     - under 300
     - under 300
   * - report drain of 65 beats, under the next noise pass
     - 0
     - 0
   * - bound, 1,024 + 65,536 / LANES + 384
     - 17,792
     - 9,600

The block is built with four lanes (see Size). The ingress needs 1,025 cycles to write an occasion, far less than a search, so with occasions sent back to back the interval between accepted occasions equals the search time. The shortest PRACH format leaves about 21,900 cycles between occasions, 1.23 times the four-lane bound. The bound is measured at the ports by the workload run of the testbench.

Snapshots and ordering
~~~~~~~~~~~~~~~~~~~~~~

Each buffer side holds a snapshot of the settings that its occasion uses (roots, T, s, analog beam, index and sweep length), taken when the occasion's header is read. Threshold, roots and sweep length packets therefore take effect at once without waiting for searches. The zone table is too large to keep twice, so a zone table packet waits after its header until every earlier occasion has been searched. Sweep ends, discard counts and the table's validity are recorded in stream order at the ingress and travel to the egress as a sweep record, which is frozen when its sweep ends.

Pipeline and timing budget
--------------------------

At SS a clock period of 813.8 ps leaves the budget below for logic and wire in one register-to-register stage. The figures for the scan flip-flop (SDFHx1, LVT) are read from the kit's Liberty at SS, at a typical input slew and load.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 813.8
   * - setup uncertainty
     - -25
   * - clock to Q, 65 ps derated by 5%
     - -68
   * - setup of the scan flip-flop at its data pin
     - -35
   * - OCV on about 150 ps of clock path outside the common part
     - -15
   * - left for logic and wire
     - about 670

The table of paths follows the plan. Long paths found at placement are cut in the RTL by adding a stage, never by an exception.

.. list-table::
   :header-rows: 1

   * - Path
     - Plan
   * - SRAM read
     - address register, SRAM (218 ps clock to output, 240 ps with the 10% derate of a typical-only view), side mux, channel read register
   * - bank mux
     - channel read register, 4:1 root mux over up to 180 um, held-word register
   * - broadcast
     - held-word register and phase index to the input register of every lane
   * - lane
     - rotation and sum, two squarer stages, add and truncate, output register
   * - reduction
     - one register level per tree level
   * - running best
     - one cycle: 32-bit compare, strict tie rule and a select that loads the 38-bit register
   * - ports
     - input registers near their pins, outputs straight from flip-flops

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size
     - Use
   * - ``u_bank/g_root[r].u_side_a/u_ram``, ``u_side_b/u_ram``
     - fakeram_256x128, single port
     - 16.72 x 84 um
     - one root profile of one side
   * - ``u_table/u_ram/u_ram``
     - fakeregfile_64x64, 1R1W
     - 8.36 x 28 um
     - one entry per preamble

The kit's behavioural model of fakeram_256x128 ORs each write into the old word and returns unknown data when ``ce_in`` is low, and its model of fakeregfile_64x64 has ports that do not match the LEF. The project has its own model of each macro, written from the LEF pins with a plain write, and names it as the macro model in every simulation, RTL and gate-level alike. The wrappers use read data only in the cycle after a read. A read and a write of one register file address in the same cycle return the old data, and the detection table never issues them. The SRAM views are abstract and typical only, so every SRAM timing figure is an estimate.

Clocking and reset
------------------

``core_clk`` is the only clock, at 813.8 ps in ``func`` and 5.0 ns in ``shift``. Clock gates (ICGx1 behind ``prach_clock_gate``, test enable on ``scan_en``) sit on each lane, the reduction, each root channel with its two SRAMs, the held-word register, the ingress write registers and the noise unit. The running-best register and the selection unit are on the free-running clock. The clock tree is built by the tree builder on ``core_clk`` and under each clock gate, with each channel's gate placed among its flip-flops (see Clock tree below). The SRAM clock pins are connected to the register tree after clock tree synthesis and tapped about 60 ps early, which covers their 50 ps hold requirement without a buffer chain on every input and costs only setup margin into the SRAM. Registers on port paths arrive within 30 ps of the mean clock arrival.

``core_rst_n`` is registered once at the west edge and then once more in each region, so the reset takes effect two edges after it is sampled. The ``s_axis_tready`` and ``m_axis_tvalid`` flip-flops are cleared from the first stage, so they are low before the logic behind them enters reset and stay low until it has left. The clock gates of registers that the reset clears are open while the reset is active. The held-word and write gates clock registers without a reset and are closed then (see Clock gates below). The reset clears control state, the detection table's valid vector and the side ownership, and sets the configuration defaults. SRAM contents are not cleared. The minimum reset length is four cycles (see the Interface document, Reset).

Each gate is open only for its own unit's work, as the table below gives. A gate that is open during reset passes every edge from n + 2 to m + 1, at which the registers behind it take their reset values, and a gate that is closed during reset passes no edge from n + 3 to m + 2 (see the Interface document, Reset).

.. list-table:: Clock gates
   :header-rows: 1

   * - Gate
     - Clocks
     - Open
     - Closed
   * - ``u_ingress/u_write_gate``
     - ingress write register (root, address, side and data of a buffer write)
     - in each cycle in which a data beat of a kept occasion leaves the input buffer (occasion write)
     - in every other cycle, reset included
   * - ``u_bank/g_root[r].u_clock_gate``
     - root channel r (macro input registers, both SRAMs of the root, side mux and read register)
     - from each write or read request of root r until a write has reached the SRAM or a read the read register, at most three cycles (occasion write, noise pass, sweep phase), and during reset
     - in every other cycle
   * - ``u_bank/u_held_gate``
     - held-word register
     - in the cycle in which a read word reaches the register, which is every cycle of the noise pass and once per delay (every 64 / LANES cycles) in the sweep phase
     - in every other cycle, reset included
   * - ``u_noise/u_clock_gate``
     - noise unit datapath (squares, sums and thresholds)
     - from the start of a search through the noise pass and the threshold calculation until the sweep phase starts, and during reset
     - in the sweep phase and between searches
   * - ``g_lane[l].u_lane/u_clock_gate`` and ``u_reduce/u_clock_gate``
     - lane l and the reduction tree, all open in the same cycles
     - from the start of the sweep phase until the search ends after the pipeline flush and the last detection table update, and during reset
     - in the noise pass and between searches

Some gates are open longer than their unit needs. The noise gate stays open after the thresholds are ready while the sweep phase waits for a report drain to end, and the noise, lane and reduction gates open during reset although their datapath registers have no reset. The write and held-word registers have no reset either, so their gates are the exception and stay closed during reset.

The block is idle while no occasion is being written or searched, no report is draining and reset is not active. Counted from the latest of these events (an input beat taken, a search ending, a report word taken, or edge m of a reset), every gate is closed after more than three cycles. Three cycles cover the write path, because a beat taken at edge a passes the input buffer, the write register and the SRAM input register and keeps its root channel open up to edge a + 3.

Clock tree
~~~~~~~~~~

The tree is built after placement by the tool's tree builder (TritonCTS, with sink clustering), with steps of the flow's own before and after it. Clock wires are estimated as M5 (19 ohm/um instead of the platform's 51 ohm/um) and are routed on M4 to M7.

Before the tree is built, each of the twelve clock gates is moved to the centre of the flip-flops that it clocks, and the placement is legalized again. The builder starts a gate's subtree at the gate, so the subtree of each root channel starts inside its channel, among the channel's 280 flip-flops next to the SRAM pins. This is the drop into the channel. Left where the placer had put it, a channel gate drove its subtree from about 50 um east of the channel, and the arrivals in that channel spread over 115 ps.

The builder then makes an H-tree on each clock net. The tree of ``core_clk`` reaches the 3,299 flip-flops on the free-running clock and the twelve gates. Below each gate a tree of its own reaches the gate's flip-flops: 302 in each lane, 280 in each root channel, 1,650 in the noise unit, 139 in the ingress write register, 128 in the held-word register and 100 in the reduction.

The macro clock pins (``clk`` of each SRAM, ``rclk`` and ``wclk`` of the register file, ten in all) are taken off the clock net before the tree is built, because the builder would otherwise give the macros a tree of their own, clocked well apart from the flip-flops. After the tree is built, each macro gets a BUFx6f clock buffer placed 2.5 um outside the edge that carries its clock pin, and the buffer's input is tapped from the register tree. The tap is the tree driver, among those that carry the macro's own clock, at which the macro pin arrives nearest to 60 ps before the flip-flops' mean arrival at SS. The four best candidates by an estimate from driver arrival and distance are each connected and timed on placement parasitics, and the best is kept. Sixty ps early covers the macros' 50 ps input hold without a delay chain on every macro input and costs only setup margin into the macros. Hung straight on a leaf net, the macro pins lay 36 to 112 um from their driver and arrived up to 95 ps late, and the long wire slowed the clock edge at the flip-flops on that leaf. Routed, the pins come out less early than the placement estimate: in r08 they arrived 19 to 58 ps before the flip-flops' mean at SS (41 ps on average) and 20 to 40 ps before it at FF.

Port delays count from the mean clock arrival at the flip-flops, so every register on a port path must lie near that mean. The flow does not steer these registers, and ``make check-clock-skew`` holds each of them within 30 ps of the mean in ``func`` at SS and FF, and within 250 ps (5% of the period) in ``shift``, where ``scan_en`` reaches every flip-flop. In r08 the farthest port register in ``func`` was ``u_bank.g_root[0].data_in[121]``, 19.8 ps before the mean at SS, and ``u_egress.m_axis_tdata[49]``, 16.7 ps after it at FF.

.. list-table:: Clock insertion delay (r08, ``func``, midway between early and late arrival)
   :header-rows: 1

   * - Sinks
     - Corner
     - Minimum (ps)
     - Mean (ps)
     - Maximum (ps)
     - Skew (ps)
   * - 7,644 flip-flops
     - SS
     - 354.0
     - 394.3
     - 420.5
     - 66.5
   * - 7,644 flip-flops
     - FF
     - 228.6
     - 257.7
     - 278.9
     - 50.3
   * - 10 macro clock pins
     - SS
     - 336.3
     - 353.6
     - 375.6
     - 39.3
   * - 10 macro clock pins
     - FF
     - 217.3
     - 226.4
     - 238.2
     - 20.9

After the macro taps, the flow reads its constraints again with propagated clocks, so that the port delays follow the mean arrival of the built tree, and repairs setup and hold with the margins given below.

Release 1.2 builds the tree for power in its own flow variant (``flow/lp``), with the same gate moves and macro taps. The builder characterises BUFx4f, BUFx6f, BUFx8 and BUFx12f, takes BUFx12f at the root and as the sink buffer, and clusters at most 30 flip-flops within 60 um under each leaf buffer. It adds no dummy loads, and the non-default rule (double spacing) is kept on the root nets only. In 1.0 the builder characterised BUFx24 alone, so all 549 buffers of the register tree were BUFx24, whose own internal power was 4.4 mW of the clock network's 8.0 mW on the workload. The tree of 1.2 has 375 buffers in the register tree and is shorter, so BUFx6f stages between the clock port and the root bring the mean flip-flop arrival back to that of 1.0 and 1.1, to which the SoC's tree is balanced. That delay is common to every sink, so the removal of clock reconvergence pessimism cancels its OCV on internal paths. After the builder, the tree step splits every branch that drives more than 8 leaf buffers into siblings of the leaves' size fed from the branch's own input, so that no leaf gets another stage, gives flip-flops that hang on a branch net wider than 60 um a leaf of their own, and splits leaves whose flip-flops see more than 50 ps of clock slew at SS on the estimate. The root delay's stages are made to 1.0's insertion on the placement estimate; after routing, the stage after routing takes out as many as bring the routed mean within 10 ps of 1.1's at SS and FF.

Scan
~~~~

Scan is full scan with eight chains. The tool's scan replacement fails on ASAP7, so after the floorplan the flow swaps every flip-flop for its SDFH scan equivalent, which keeps D, CLK and QN on their nets. DFFHQx4 has no scan equivalent and is kept out of synthesis. After global placement the 7,644 scan flip-flops are split by height into eight bands, and each chain runs east along the lower half of its band and back west along the upper half, so that ``scan_in[k]`` and ``scan_out[k]`` both lie at the west edge. SDFH has only the QN output, so every flip-flop inverts, and a chain with an odd number of flip-flops delivers its input inverted.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flip-flops each
     - Output
   * - 0, 2, 4, 6
     - 955
     - inverted
   * - 1, 3, 5, 7
     - 956
     - not inverted

``scan_en`` reaches 7,656 pins, those of the 7,644 flip-flops and of the twelve clock gates. The placer's repair buffered it as one chain of buffers with about 50 loads each, and in r03 it missed the 2.5 ns that the half-period input delay leaves at the shift period by 1.4 ns. The flow SDC does not time ``scan_en`` at the shift period, so no later repair would fix it. After resizing, the flow therefore removes those buffers and builds a tree by location. Leaves of at most 32 pins are driven by BUFx4f, and groups of at most 12 buffers by BUFx8 and then BUFx12f, each group split in halves along its longer side and its buffer placed at the centre of its loads. For 7,656 pins this gives 256 leaf buffers, 32 above them and 4 at the top, driven from the port's net, and a design repair then adds repeaters between the port and the top of the tree. Shift setup at SS was +1,768 ps in r08.

Budgets and margins
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Reason
   * - setup uncertainty
     - 25 ps
     - requirement
   * - hold uncertainty
     - 8 ps
     - requirement
   * - OCV on standard cells and nets
     - 5%, early and late
     - as the sign-off times the block
   * - OCV on the SRAMs and the register file
     - 10%, early and late
     - their views are typical only
   * - register on a port path
     - within 30 ps of the flip-flops' mean arrival (250 ps in ``shift``)
     - port delays count from the mean
   * - macro clock pins
     - 60 ps before the flip-flops' mean, aimed at on placement parasitics
     - covers the macros' 50 ps input hold
   * - repair setup margin (``SETUP_SLACK_MARGIN``)
     - 10 ps
     - routed setup came out 7 ps below the global-route figure in r06
   * - repair hold margin (``HOLD_SLACK_MARGIN``)
     - 15 ps
     - routed hold at FF came out 10.6 ps below it in r06; 20 ps kept the repair after the clock tree running for three and a half hours and still left 9 ps
   * - repair slew margin (``SLEW_MARGIN``)
     - 25%
     - routed slew came out up to 17% above the estimate that repair works from (376 ps against the 320 ps limit in r05)

The repair margins apply after the clock tree and after global routing. They are set from the loss seen between global routing and the routed, extracted design, and left +16.6 ps of setup at SS and +7.2 ps of hold at FF in r08, the signed-off run. The flow has no post-route ECO stage, because the routed design meets every limit without one (an ECO tried on r06 is recorded with that run).

Floorplan
---------

Outline
~~~~~~~

The outline is 4:1, long east to west, at 53% utilization counted as standard cells and macros over the core. It was fixed at RTL freeze from the scan-inserted synthesis of the frozen RTL and does not follow later netlists. That synthesis has 7,383.6 um2 of standard cells, with the 7,644 flip-flops counted as the SDFH scan flip-flops that they become, and the macros take 8 x 16.72 x 84 + 8.36 x 28 = 11,469.9 um2. At 53% the core needs (7,383.6 + 11,469.9) / 0.53 = 35,573 um2. At 4:1 its height is the square root of 35,573 / 4, 94.3 um, which rounds to 349 rows of 0.27 um, or 94.23 um. Its width is then 35,573 / 94.23 = 377.5 um, which rounds to 6,991 sites of 0.054 um, or 377.514 um.

.. list-table::
   :header-rows: 1

   * - Area
     - Lower left (um)
     - Upper right (um)
     - Size (um)
   * - die
     - 0, 0
     - 381.834, 98.55
     - 381.834 x 98.55 (37,629.7 um2)
   * - core, 2.16 um inside the die on every side
     - 2.16, 2.16
     - 379.674, 96.39
     - 377.514 x 94.23 (35,573.1 um2)

The flow takes both as fixed figures (``DIE_AREA`` and ``CORE_AREA`` in ``flow/config.mk``). At the floorplan, ``flow/outline.tcl`` only reports how the synthesized netlist fills the core, and stops the flow if the core leaves no row above the 84 um SRAMs and their 2 um halo. The frozen netlist fills it to 53.00% (aspect 4.006). The sign-off goals hold the die area between 37,600 and 37,630 um2.

Placement of the macros
~~~~~~~~~~~~~~~~~~~~~~~

All nine macros sit flush with the south core edge, which carries no pins, and are placed by a script that finds them by master and instance name. Their edges are set so that every macro pin centre lies on an M4 track and an M5 track.

The correlation buffer fills the west part of the core, starting 10.8 um in from the west core edge, so that a column of rows lies between the bank and the west pins. Each root's two SRAMs face each other across an 18 um channel: side A is mirrored (MY) so that its pins face east, and side B is unmirrored (R0) with its pins facing west. Each pair backs onto the next root's pair, so the four pairs take 8 x 16.72 + 4 x 18 = 206 um, from x = 12.96 to 218.944 um. Each channel has a soft placement blockage that holds the global placer below 30% density. This leaves room for the channel's own write and read registers next to the SRAM pins and keeps tracks free for the 128-bit buses, while legalization and repair can still use the channel's rows. Rows stop 2 um short of every macro. Above the SRAMs the core keeps 94.23 - 84 = 10.2 um, of which about 8 um hold rows, for the ingress write registers and the write bus over the SRAMs.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left x (um)
   * - ``u_bank/g_root[0].u_side_a/u_ram``, ``u_side_b/u_ram``
     - MY, R0
     - 12.968, 47.712
   * - ``u_bank/g_root[1].u_side_a/u_ram``, ``u_side_b/u_ram``
     - MY, R0
     - 64.472, 99.216
   * - ``u_bank/g_root[2].u_side_a/u_ram``, ``u_side_b/u_ram``
     - MY, R0
     - 115.976, 150.720
   * - ``u_bank/g_root[3].u_side_a/u_ram``, ``u_side_b/u_ram``
     - MY, R0
     - 167.480, 202.224
   * - ``u_table/u_ram/u_ram``
     - R0
     - 371.280

The register file takes the south-east corner with its pins facing west, its east edge 0.034 um inside the core, beside the egress registers. The logic east of the bank (held-word register, noise unit, sequencer, configuration, lanes, reduction and selection) is left to the global placer, with no region or fence.

Pins
~~~~

The pin edges follow the data flow, and the south edge, which faces the uplink channel estimator, carries no pin. Pins on the west and east edges are on M4, those on the north edge on M5.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Allowed span
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``
     - north
     - the middle half of the bank, x = 64.46 to 167.45 um
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``
     - east
     - whole edge
   * - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - whole edge

Within its span the pin placer puts each pin where it shortens the pin's net. In r08 the ``s_axis`` pins lay between x = 154.9 and 167.4 um, the ``m_axis`` pins between y = 2.5 and 28.7 um next to the register file, and the west pins between y = 1.7 and 95.8 um.

Power grid
~~~~~~~~~~

The block has one supply, VDD and VSS, and its supply pins are the M9 straps. M7 has no straps and is left to signals, so the M8 straps reach the M5 straps through via stacks. Signals are routed on M2 to M7.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width, and spacing of a VDD and VSS pair (um)
     - Pitch of each net (um)
   * - M1, M2
     - east to west, on every row
     - 0.018
     - 0.54 (two rows)
   * - M5
     - north to south
     - 0.12, 0.072 apart
     - 2.7
   * - M6
     - east to west
     - 0.288, 0.096 apart
     - 5.4
   * - M8
     - east to west
     - 0.56, one strap in every gap between M6 pairs, VDD and VSS in turn
     - 10.8
   * - M9
     - north to south
     - 1.6, 1.6 apart, 31 pairs
     - 12.0

The reasons for each layer are these.

- M1 and M2 rails follow every row, the M1 rail feeding the cells and the M2 rail over it taking the via stacks from M5.
- M5 straps every 2.7 um put three VDD and three VSS straps across the 8.36 um register file, whose 18 M4 rails had a single VDD strap to carry all of its current at the former 5.4 um pitch.
- M6 straps every 5.4 um (20 rows) carry current along the 4:1 strip and tie the M5 straps together at every crossing.
- Each M8 strap lies in the 4.7 um gap between two M6 pairs, because where an M8 strap crossed an M6 strap of the other net the grid generator left out the M5 to M8 via stack.
- M8 straps are 0.56 um wide so that the stack's M6 pad stays within the deck's 0.64 um (M6.W.2) and its end cuts keep 30 nm of M7 around them (V7.M7.EN.1).
- M8 repeats every 10.8 um, two M6 pitches, so that every gap between M6 pairs carries an M8 strap.
- The M9 pairs are offset so that the last pair lies over the register file at the east end (VSS from x = 370.0 to 371.6 um and VDD from 373.2 to 374.8 um, with the register file from 371.3 to 379.6 um), because with the pairs counted from the west edge the east end hung 9 um off the last VDD strap and was fed along M8.
- The M5 to M8 stacks are built with a cut pitch of 0.078 um and the M8 to M9 vias with 0.114 um, because the default via arrays break the cut spacing of V6 and V7 (0.045 and 0.046 um) and of V8.
- Each SRAM and the register file has a macro grid, with a 2 um halo, that joins its M4 supply pins to the M5 straps that cross it.

The grid is sized for the register file. The sign-off takes it as 8.24 mW (6.7 mW of its own Liberty model plus the 1.5 mW of the requirements, r08), which is 11.8 mA at 0.7 V drawn from an 8.36 um macro in the corner of the core. The whole block draws about 94 mA (65.5 mW, r08), about 3 mA for each of the 31 M9 pairs, so the register file alone takes the current of four pairs. The limit of 3% per rail is 21 mV at 0.7 V. The static IR limit is held with each 256 x 128 SRAM taken as 4 mW, accessed every cycle, and the register file as 1.5 mW, each added to the macro's own Liberty power.

In r06 the grid had M5 every 5.4 um, M8 every 21.6 um and M9 every 24 um, and the sign-off measured 5.42% on VDD and 5.08% on VSS at the register file. An analysis of the r06 placement with the same macro powers compared the grid steps below, and the last grid is the one in the flow.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - r06 (M5 5.4 um, M8 21.6 um, M9 24 um)
     - 5.20%
     - 4.88%
   * - M8 10.8 um, M9 12 um
     - 3.70%
     - 2.94%
   * - as above, M9 pairs ending over the register file
     - 3.22%
     - 3.08%
   * - as above, M5 2.7 um
     - 1.75%
     - 1.81%

The sign-off measured 1.78% on VDD and 1.83% on VSS on the routed r08 design with this grid (12.5 and 12.8 mV, both at the register file).

Size
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimated cells at LANES = 8
   * - lanes
     - 24,000
   * - noise pass
     - 6,000
   * - correlation buffer channels and muxes
     - 4,000
   * - configuration and zone table
     - 5,000
   * - ingress, egress, reduction, selection, table, sequencer
     - 8,000
   * - total before repair
     - about 47,000, with about 7,300 flip-flops

The first synthesis counts cells, and ``LANES`` is set to 4, 8 or 16, whichever comes nearest 50,000 cells. The first synthesis of the full RTL at the slow corner gave the counts below (runs/, first synthesis).

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Of which buffers
     - Flip-flops
     - Standard-cell area
   * - 4
     - 53,196
     - 3,325
     - 7,644
     - 6,580 um2
   * - 8
     - 68,039
     - 3,995
     - 8,981
     - 8,489 um2

The lanes came out at about 3,700 cells each and the noise unit at about 19,000, against estimates of 3,000 and 6,000, so four lanes come nearest the planned size and ``LANES`` is 4. The throughput bound is then 17,792 cycles, and the core at 53% utilization is about (6,580 + 11,470) / 0.53 = 34,060 um2 before scan, 369 x 92 um at 4:1, so the SRAMs keep about 8 um of rows above them.
