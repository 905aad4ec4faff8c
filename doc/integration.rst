Integration
===========

The SoC places four instances of ``prach``, one per component carrier, each between the FFT accelerator to its north and the uplink channel estimator to its south. The four are the same hard block, built once, with one set of views. Each instance has its own input stream from the FFT accelerator, its own report stream to the L1 control cluster's NoC port, and its own clock, reset and scan ports.

Outline and pins
----------------

The outline was fixed at RTL freeze. The die is 381.834 x 98.55 um, long east to west, and the core is 377.514 x 94.23 um inside a margin of 2.16 um on every side. The pins are grouped by edge, and the south edge has none.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (r08)
     - Neighbour
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``
     - north
     - M5
     - x = 154.9 to 167.4 um, within the span allowed over the SRAM bank (64.46 to 167.45 um)
     - FFT accelerator, abutting
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``
     - east
     - M4
     - y = 2.5 to 28.7 um
     - L1 control cluster's NoC port
   * - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - M4
     - y = 1.7 to 95.8 um (``core_clk`` at 95.8 um)
     - clock, reset and test distribution
   * - ``VDD``, ``VSS``
     - over the core
     - M9
     - straps across the whole core height
     - SoC power grid

Signals use M1 to M7. M8 and M9 carry power only, and the LEF has obstructions on every layer from M1 to M9, so the top routes no signal over the block. The supply pins are the M9 straps, 1.6 um wide, in pairs of VDD and VSS every 12 um, 31 pairs in all, with the last pair at the register file in the south-east corner. The SoC grid must connect to every strap.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner or mode
   * - layout
     - ``prach.gds``
     - none
   * - abstract
     - ``prach.lef``
     - none
   * - final netlist, with the scan chains
     - ``prach.v``
     - none
   * - parasitics
     - ``prach_slow.spef``, ``prach_fast.spef``
     - SS, FF
   * - timing model, functional
     - ``prach_slow.lib``, ``prach_fast.lib``
     - ``func`` at SS (0.63 V, 100 C) and FF
   * - timing model, scan shift
     - ``prach_shift_slow.lib``, ``prach_shift_fast.lib``
     - ``shift`` at SS and FF
   * - constraints
     - ``prach_func.sdc``, ``prach_shift.sdc``
     - ``func``, ``shift``

The views are read as follows.

.. list-table::
   :header-rows: 1

   * - Task at the top
     - Views
   * - floorplan, routing and the grid
     - LEF, and GDS for the merge
   * - setup in ``func`` at SS
     - ``prach_slow.lib``, or the netlist with ``prach_slow.spef`` for flat timing, under ``prach_func.sdc``
   * - hold in ``func`` at SS and at FF
     - ``prach_slow.lib`` and ``prach_fast.lib``, or the netlist with the SPEF of each corner
   * - scan shift at SS and FF
     - ``prach_shift_slow.lib`` and ``prach_shift_fast.lib`` under ``prach_shift.sdc``, or the netlist with the SPEF of each corner
   * - gate-level simulation and equivalence at the top
     - the netlist

``make views`` builds every view of 1.1 from the ECO's routed database into ``build/flow/views_eco1``, and ``make views-1.0`` those of 1.0 into ``build/flow/views``, each followed by the views check. Each Liberty model is written in a session of its own with only its corner's libraries loaded. The functional model is written from the functional SDC, which holds ``scan_en`` at 0, so it has no arc at ``scan_en`` and must not be used for shift. The shift model is written from the shift SDC, which leaves ``scan_en`` free, and carries the setup and hold arcs of ``scan_en`` to ``core_clk`` besides those of every other port. Both are written with ``set_driving_cell`` removed, because ``write_timing_model`` would add the clock port's driver to every arc, and with a propagated clock and no source latency, so their arcs count from the ``core_clk`` pin. ASAP7 has one set of extraction rules, so the two SPEF files hold the same parasitics. The SDC of each mode is the block's own constraints written back with the port delays resolved: every port delay refers to the clock pin of one register whose arrival is the mean of the flip-flops (``u_noise.word[96]`` in r08).

``make check-views`` holds the views to the block. The LEF must be the size of the frozen die, with every signal pin on its edge on M1 to M7, none on the south edge, each where the database places it, the supply pins on M9 only, and obstructions on every layer that the block routes on. The netlist must have the database's ports and directions, and each mode's SDC must read back without a warning. Each mode's Liberty model at each corner is timed in a session of its own against the block at that corner under the project's constraints of that mode, both without port delays or derates. Every arc of every port but the clock must agree within 5 ps, and a port must have the same arcs in the model as in the block. Only a port that the mode holds by case analysis is left out (``scan_en`` in ``func``). On the layouts of 1.0 and 1.1 (r17) the 658 arcs of the stream ports agreed within 4.2 ps at SS and 4.9 ps at FF in both modes, and the 52 arcs of ``scan_in``, ``scan_out`` and ``core_rst_n`` (56 in ``shift``, with ``scan_en``) within 0.4 ps. In the shift models ``scan_en`` needs 266 to 271 ps of setup and 103 to 115 ps of hold at SS against the rise of ``core_clk`` at the pin, and 168 to 187 ps and 83 to 88 ps at FF (r17).

A fast model must not be written in a session that also holds the slow corner. Written that way from the r08 database (``-scene fast`` with both corners loaded), its 134 clock-to-output arcs came out 176 to 234 ps longer than the block's at FF, while the input setup and hold arcs still agreed. For ``m_axis_tvalid`` at the smallest load it gave 523 ps, against 524 ps in the slow model and 329 ps in the fast model written alone. A top that reads such a model sees hold on the paths out of the block that much better than it is. ``make check-views-fault`` writes such a model as one of its planted faults, and ``make check-views`` must fail on it. Another planted fault is a slow shift model written with ``scan_en`` held at 0, as the functional constraints hold it, which has no arc at ``scan_en``.

The Liberty models carry no OCV derate, because ``write_timing_model`` drops ``set_timing_derate``. Timed with the 5% derates of its own constraints, the block's input setup at SS is about 30 ps tighter than the model's arc (r06). The top must therefore apply its own derate to the models, or keep that margin on the block's inputs.

Clock, reset and modes
----------------------

``core_clk`` is the only clock: 1228.8 MHz in functional operation and 200 MHz in scan shift, on the same pin. Every interface is synchronous to it. The block takes no asynchronous input, so it needs no synchronizer at its boundary.

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - ``scan_en``
   * - ``func``
     - ``prach_func.sdc``
     - held at 0
   * - ``shift``
     - ``prach_shift.sdc``
     - free, 5 ns period

Port delays in both modes count from the mean clock arrival at the flip-flops inside the block. The input stream has 285 ps of input delay and its ready 285 ps of output delay, because the FFT accelerator abuts. The report stream has 410 ps of output delay and its ready 410 ps of input delay, because the NoC port is farther away. Reset and scan ports have half the period in both modes.

Clock latency and hold
~~~~~~~~~~~~~~~~~~~~~~

The clock tree starts at the ``core_clk`` pin. The insertion delays below are taken midway between the early and the late arrival.

.. list-table:: Insertion delay from the ``core_clk`` pin (r08)
   :header-rows: 1

   * - Sinks
     - Corner
     - Minimum (ps)
     - Mean (ps)
     - Maximum (ps)
   * - 7,644 flip-flops
     - SS
     - 354.0
     - 394.3
     - 420.5
   * - 7,644 flip-flops
     - FF
     - 228.6
     - 257.7
     - 278.9
   * - 10 SRAM and register file clock pins
     - SS
     - 336.3
     - 353.6
     - 375.6
   * - 10 SRAM and register file clock pins
     - FF
     - 217.3
     - 226.4
     - 238.2

The port budgets hold as the block was closed when the top's clock reaches the neighbours' registers at the block's mean flip-flop arrival, so the top must deliver the edge to the block's ``core_clk`` pin earlier than to those registers by 394.3 ps at SS and 257.7 ps at FF (r08). The Liberty arcs count from the pin and include this delay.

Hold at the top is checked on the block's views, where paths that cross the boundary can come out a few ps worse than in the block alone, so the block aims to keep at least 5 ps of hold slack at FF for the top. The block's worst hold slack at FF was 7.2 ps in r08, on a scan path between root channels 0 and 1 (``u_bank.g_root[0].data_in[112]`` to ``u_bank.g_root[1].data_in[124]``), so the top gets 7.2 ps at FF on the block's internal paths. In r06 it was 4.4 ps.

Reset
~~~~~

``core_rst_n`` is synchronous and active low, and is sampled on every rising edge. If edge n is the first edge that samples it low, the logic enters reset at edge n + 2, and ``s_axis_tready`` and ``m_axis_tvalid`` are low from edge n + 1, so no beat is transferred while that logic is in reset. A beat transferred at edge n or n + 1 is lost. If edge m is the first edge that samples it high again, the logic leaves reset at edge m + 2, ``s_axis_tready`` is high from edge m + 2, and the first beat can be transferred at edge m + 3. ``core_rst_n`` must be held low for at least four cycles. The contents of the SRAMs and the register file are not cleared.

After reset the block discards every beat up to and including the first beat with ``s_axis_tlast``, and counts none of them, because it cannot tell whether the source cut a packet. After every reset the source must send one null packet (one beat, type 0x00, with ``s_axis_tlast`` high) before any other packet. If a packet was cut, the discard ends on that packet's last beat and the null packet is read as a header and ignored. Otherwise the null packet itself ends the discard. A report cut by reset is not resent, and the receiver recognizes the cut by a header word (bit 63 set) that arrives before the cut report's 65th beat. The Interface document, Reset, is the full rule.

Stream sources and sinks
------------------------

The report stream's sink should keep ``m_axis_tready`` high. A report drain then costs no cycles. ``s_axis_tready`` falls while both buffer sides hold occasions (after the next occasion's header and first data beat), while a zone table waits for the searches before it, and while three ended sweeps wait for their reports to start. The last happens when ``m_axis_tready`` is held low, and also with it high when sweeps end faster than one every 86 cycles (Interface, Sweeps).

Scan
----

The block has eight scan chains, each from ``scan_in[k]`` to ``scan_out[k]`` at the west edge. The scan flip-flops have an inverted output, so a chain with an odd number of flip-flops delivers its input inverted. ``scan_en`` also opens every clock gate.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flip-flops each
     - Output at ``scan_out[k]``
   * - 0, 2, 4, 6
     - 955
     - inverted
   * - 1, 3, 5, 7
     - 956
     - not inverted

Power
-----

Power was measured by the sign-off on the final netlist with extracted parasitics at TT, with the activity of the testbench's sustained workload at the functional period (r08). The SRAM and register file views are typical only, so every figure is an estimate. The first column takes the macros at their own Liberty power under the workload. The second adds what the specification allows for the macros, 4 mW for each 256 x 128 SRAM, taken as accessed every cycle, and 1.5 mW for the register file, and is the figure to budget with.

.. list-table::
   :header-rows: 1

   * - Scope
     - Workload, macros as modelled (r08)
     - Macros always accessed (r08)
   * - standard cells, clock tree included
     - 22.7 mW
     - 22.7 mW
   * - clock tree alone
     - 8.0 mW
     - 8.0 mW
   * - eight SRAMs and the register file
     - 9.4 mW
     - 42.9 mW
   * - one instance
     - 32.0 mW
     - 65.5 mW
   * - four instances
     - 128.2 mW
     - 262.2 mW

The leakage of the standard cells rises about fifteenfold from the fast corner to the slow, hot one. ``make flow-reports`` reads it from each corner's Liberty at default state probabilities, on the final database of r08, and prints it in each report's heading. The macro figure comes from their typical-only views at every corner, so it is an estimate and does not follow temperature.

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells, one instance
     - Macros, one instance
   * - SS, 0.63 V, 100 C (func)
     - 0.80 mW
     - 1.16 mW (typical view)
   * - FF, 0.77 V, 0 C (func)
     - 0.05 mW
     - 1.16 mW (typical view)

The SLVT share is 5.39% of the cells (r08). The DECAP, filler and tap cells have no Liberty model and are not counted.

Static IR drop
--------------

The drops of the levels add: a cell in the block sees the drop of the SoC grid down to the M9 straps plus the drop of the block grid below them. The block's share of the SoC's budget is 3% per rail (21 mV at 0.7 V), measured with the block fed at its M9 straps and the power above. The SoC grid must keep the drop at the M9 straps within the SoC's budget less that share.

The sign-off measured 1.78% on VDD and 1.83% on VSS in r08 (12.5 and 12.8 mV, at the register file), with the macros at the powers above. The grid of r06, with half as many straps on M5, M8 and M9, had measured 5.42% and 5.08%. Drops add across the levels, so these figures are the block's share, and the SoC's grid and bumps come on top of them.

Release 1.1
-----------

Release 1.1 changes only the detection rule (Interface, Detection) and was made as an ECO on the routed database of 1.0, so outline, pins, supply straps, scan chains, clock tree cells and every cell of 1.0 stay where they were. ``make views`` builds the views of 1.1 from the ECO's database into ``build/flow/views_eco1``, and ``make views-1.0`` those of 1.0. An instance of either release fits the same place in the floorplan.

The ECO added twelve cells beside ``u_select.det_valid`` and rerouted 97 nets, the clock trunk and root nets among them, so the clock arrivals moved by a fraction of a picosecond. In r12 the mean flip-flop arrival was 394.8 ps at SS and 258.2 ps at FF, against 394.3 and 257.7 ps in r08, the port registers lay within 20.0 ps of it, and the worst hold slack at FF on the block's internal paths was 7.2 ps, as in 1.0. The top should be timed with the views of the release that it instantiates.

Release 1.2
-----------

Release 1.2 is a new layout of 1.1's function for lower power and is not yet signed off. It keeps 1.1's outline, pins, pin order and supply straps (the frozen check of its sign-off compares them with 1.1's final database), so an instance of 1.2 fits 1.1's place in the floorplan. The SoC's tree is balanced to the block's mean flip-flop insertion, and 1.2 holds it to within 10 ps of 1.1's at SS and FF with a delay at its root. Its views will be built by ``make lp-views-build`` into ``build/flow/views_lp``.

The figures below are those of run r16's layout lp6 (flow of commit 1d82b24, every stage at eight threads), beside 1.1's. lp6 failed the flow's own gate after routing on setup at SS and is not a release candidate; its figures show where 1.2 stands. Power is on the sustained workload at TT with the macros at the specification's allowance. The standard-cell figures exclude the macros, and the leakage comes from the project's own report with each release's own workload activity.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (r12)
     - 1.2 (r16, lp6)
   * - power on the workload at TT
     - 65.55 mW
     - 62.02 mW
   * - standard cells, of which the clock network
     - 22.70 mW, 7.98 mW
     - 19.17 mW, 4.40 mW
   * - standard-cell leakage at SS, TT
     - 0.905 mW, 0.107 mW
     - 0.815 mW, 0.094 mW
   * - mean flip-flop insertion in func at SS, FF
     - 394.8 ps, 258.2 ps
     - 395.0 ps, 251.9 ps
   * - skew at SS, FF
     - 67.1 ps, 50.3 ps
     - 67.7 ps, 47.7 ps
   * - port registers against the mean at SS, FF
     - 20.0 ps
     - +31.5 ps (ingress, open), +22.2 ps
   * - setup into the register file's write enable at SS
     - +154.9 ps
     - +94.2 ps
   * - hold into the macros at FF
     - +11.6 ps
     - +11.3 ps
   * - clock tree
     - 549 BUFx24, 411 dummy loads, 14 levels
     - 398 BUFx12f, 11 BUFx6f (root delay and macro taps), no dummy loads, 17 levels

The ingress registers of lp6 arrive up to 31.5 ps after the mean at SS, 1.5 ps beyond the 30 ps that the port budgets allow, so a neighbour's hold into ``s_axis_*`` would be judged against a clock that much late. This must be closed before 1.2 is handed off.
