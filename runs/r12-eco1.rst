r12: release 1.1 ECO on the database of 1.0
============================================

Release 1.1 stops a zone peak of zero power from detecting (Interface, Detection). The change was made as an ECO on the final database of 1.0 (the layout of r08 to r11, DEF checksum ``2c37951d``), in the working build at commit 024ead1 with the ECO's scripts of that commit, and signed off with ``signoff run signoff/prach_eco1.toml --record``. Commit 79c937c holds the recorded figures.

Patch
-----

The patched copy's synthesis (``make eco-synth``) widens the OR ahead of ``det_valid``'s NOR by one input, the AND of the zone peak's inverted power bits (four AND5 and one AND4 in the resynthesized netlist). The ECO keeps every cell of 1.0 and adds the same function beside the flag: the peak's scan flip-flops give only QN, so eight AND4 cells detect an all-zero group of four bits, two AND4 cells combine them, a NAND2 gives the OR of the 32 bits, and an AND2 sits between 1.0's NOR and the flag's D pin.

``eco/eco1_edit.tcl`` finds the flag and the 32 peak registers by query, lifts the fill and decap cells within 6 um of the flag, adds the twelve cells at the flag, and legalizes them with every cell of 1.0 locked. Each lifted filler that no new cell overlaps goes back under its own name and in its own place, so only the 17 under the new cells are gone. The 45 nets whose pins changed lose their wires and are routed again.

::

   ECO: u_select.det_valid$_SDFF_PN0_ D on _12252_, peak power QN on 32 nets
   ECO: 721 fillers lifted within 6 um of the flag
   Total cells:                      12
   Diamond Move Success:             12 (100.00%)
   max displacement            1.1 u
   ECO: 17 fillers removed under the new cells, 704 put back
   ECO: 12 cells added, 45 nets to route

The first attempt gave each new cell the name of its output net. A Verilog netlist gives instances and nets one name space, so the sign-off's netlist reader stopped, and equiv, rtl, structure and crossings could not run::

   ERROR rtl          0 of 1 items passed, 15 s
           error run: yosys exited with 1: .../layout/final.v:207031: ERROR: Cannot add cell `\eco1_peak_nonzero' because a signal with the same name was already created at .../layout/final.v:59177.7-59177.24!

The cells were renamed (``eco1_zero4_*``, ``eco1_zero16_*``, ``eco1_nonzero``, ``eco1_det_valid``) and the ECO was run again from the database of 1.0.

Routing
-------

``eco/eco1_route.tcl`` runs the flow's detailed router on the whole block, with the flow's settings and eight threads, in 20 minutes and 24 GB. Its first pass found violations around the rerouted nets, and the later passes removed them. No antenna violation was found, so no repair ran.

::

   [INFO DRT-0199]   Number of violations = 178.
   [INFO DRT-0199]   Number of violations = 118.
   [INFO DRT-0199]   Number of violations = 115.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.

The sign-off counts 97 rerouted nets, and the DEF entries of 98 nets differ from those of 1.0 (``make eco-windows``). Besides the 45 nets of the patch (12 new, 33 with changed pins), the router moved the wires of 40 clock nets, among them every one of the 39 with a non-default rule (the trunk, the root nets and the gated clocks), and of 13 signal nets, among them ``scan_en_0_233``, which reaches the flag's scan enable. The frozen clock tree (cells, places and sinks) is unchanged, and the clock skew check below measures the new wires.

Results
-------

``signoff run signoff/prach_eco1.toml -j 8 --record`` gave SIGNOFF PASS on 30 checks (antenna, rebuilt and levels not applicable, the record written). The frozen table found no change in ports, pins, pin order, outline, clock tree or placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (r11)
     - 1.1 (r12)
   * - cells added, moved, removed, resized
     - n/a
     - 12, 0, 0, 0 (at most 40, 0, 0)
   * - nets rerouted
     - n/a
     - 97
   * - cell area
     - 8,060.04 um2
     - 8,061.24 um2
   * - synthesized cells
     - 53,315
     - 53,332 (patched copy)
   * - wire length
     - 354,886 um
     - 354,981 um
   * - power, workload at TT
     - 65.549 mW
     - 65.550 mW
   * - static IR drop
     - 1.78% VDD, 1.83% VSS
     - 1.78% VDD, 1.83% VSS
   * - DRC markers beyond a stock block's
     - 0
     - 0 (46,420 in stock rules, against 46,413)
   * - occasion bound
     - 17,442 cycles
     - 17,442 cycles

Timing, from ``make eco-timing`` (extracted parasitics of each database, 5% OCV, the SDC of each mode). The detection flag's column is the slack at ``u_select.det_valid``'s D pin.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, 1.0 / 1.1 (ps)
     - Hold, 1.0 / 1.1 (ps)
     - Flag setup, 1.0 / 1.1 (ps)
     - Flag hold, 1.0 / 1.1 (ps)
   * - func, SS
     - +16.6 / +16.6
     - +14.9 / +14.8
     - +85.7 / +61.5
     - +76.8 / +98.4
   * - func, FF
     - +179.4 / +177.7
     - +7.2 / +7.2
     - +412.6 / +399.4
     - +28.0 / +39.3
   * - shift, SS
     - +1,767.5 / +1,766.9
     - +14.9 / +14.8
     - +4,271.9 / +4,247.7
     - +76.8 / +98.4
   * - shift, FF
     - +1,995.8 / +1,994.1
     - +7.2 / +7.2
     - +4,598.8 / +4,585.6
     - +28.0 / +39.3

The sign-off reads setup at SS as +16.61 ps and hold at FF as +7.20 ps on both databases (7.237 and 7.197 ps to three places), so no margin was given away. The flag's worst setup path in 1.1 still runs through 1.0's threshold compare, and the AND2 adds 24 ps to it.

Own checks on the ECO's database
--------------------------------

``make signoff-checks-eco`` ran every own check on the ECO's database, parasitics, netlist and views, and on the patched copy for the reset check and the gate bench (62 minutes, exit status 0). Each check's planted fault was caught.

.. list-table::
   :header-rows: 1

   * - Check
     - 1.1 result
     - Planted fault
   * - ``check-reset-x-eco`` (patched copy)
     - 610 cycles, no unknown control output
     - ``m_axis_tvalid`` left out of reset: caught
   * - ``check-scan-eco``
     - eight chains of 955 and 956 flip-flops, every bit shifted through
     - swapped scan input, tied scan enable: both caught
   * - ``check-slvt-eco``
     - 3,158 of 58,549 cells, 5.39%
     - cells swapped to SLVT (36.88%): caught
   * - ``check-clock-skew-eco``
     - func SS: insertion 354.0 to 421.0 ps, skew 67.1 ps, port registers within 20.0 ps; func FF: skew 50.3 ps, within 16.7 ps
     - a port register clocked early: caught
   * - ``check-running-best-eco``
     - +116.8 ps at SS, no exception in either mode
     - a multicycle path on the register: caught
   * - ``check-views-eco``
     - layout, both modes and both corners agree with the block
     - pin on the south edge, slow setup arc 30 ps longer, fast model with both corners loaded: all caught
   * - ``check-gates-netlist-eco``
     - all eleven runs of the 1.1 design file, ``zero_power`` among them
     - noise gate's enable tied high: caught
   * - ``check-floorplan-eco``
     - outline, macros, pins, chains and grid as in 1.0
     - (the floorplan check's own cases run in CI)

DRC windows
-----------

The deck runs on 78 of the 390 windows (39 columns by 10 rows of 9.79 x 9.86 um), drawn by the sign-off. ``make eco-windows`` (``eco/eco1_windows.py``) lists the windows that hold the ECO's new cells or the wires of its rerouted nets, from the DEF of both releases, and finds which of them each run's clipped GDS files cover. 134 windows hold the ECO, most of them only along the rerouted clock nets. The window with the twelve new cells (column 36, row 4) was checked in the sign-off run, and so were 36 of the 134.

Further draws ran on the same layout with ``signoff run signoff/prach_eco1.toml --only drc --seed N`` for N from 2 to 18, each on 78 windows, and every one passed with no marker beyond the stock rules. After all 18 draws, 111 of the 134 windows had been checked. The 23 that were not each hold one to three rerouted nets and no new cell: nine in the north-west strip above the correlation buffer (columns 0 to 7, rows 8 and 9, along the clock trunk), and 14 over or beside the buffer's SRAMs (columns 13 to 22). The draws reach these windows rarely, and the layout is not checked there. ``runs/r12-drc-windows.txt`` lists every window with the runs that checked it.

The script failed as it should while windows were unchecked (98 of 134 after the first draw), and once on its own input: its first rule placed each clipped GDS in the window with the most small shapes, and two files of seed 2 then landed in one window (column 19, row 7). A GDS holds whole cells that touch its window's margin, so a sparse window over an SRAM lost to the standard cells of its neighbour. It now places each file in the window over which its small shapes spread the farthest, and every draw gives 78 distinct windows.
