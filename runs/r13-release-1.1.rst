r13: both releases from a clean checkout, and the release bars of 1.1
====================================================================

A fresh clone of 79c937c, with ``build/`` empty, ran ``make signoff`` at eight flow threads (13:17 to 16:33, 3 h 16 min, exit status 0). The flow rebuilt 1.0 to GDS with the DEF checksum of r07 to r11 (``2c37951d``). The two releases were then signed off side by side, six jobs each: 1.0 with ``signoff/prach.toml`` and its own checks, and 1.1 with the ECO (synthesis of the patched copy, edit, detailed route, fill, final report, GDS and views), ``signoff/prach_eco1.toml`` and its own checks. The ECO's final DEF has the checksum of r12 (``e726ddbc``), so the layout of 1.1 repeats exactly.

::

   SIGNOFF PASS prach: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS prach_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The record check of ``prach_eco1`` compared the run's 16 main figures with those that r12 wrote to ``runs/signoff.csv`` and found them within 2%. Every figure of the ECO's sign-off equals r12's: 12 cells added, none moved, removed or resized, 97 nets rerouted, cell area 8,061.24 um2, wire length 354,981 um, setup +16.61 ps at SS and hold +7.20 ps at FF.

Every own check passed on both databases, and each planted fault was caught (14 in all)::

   release 1.0 sign-off and own checks: exit status 0
   release 1.1 sign-off and own checks: exit status 0

For 1.0 these were the reset, scan, SLVT, clock skew, running-best, views and floorplan checks and the gate bench on the final netlist (ten runs), with the views' three planted faults and the gate bench's. For 1.1 they ran on the ECO's database, parasitics, netlist and views and on the patched copy, each with its planted fault, and repeated r12's figures: port registers within 20.0 ps of the mean arrival at SS, running-best register +116.8 ps, SLVT share 5.39%, eleven gate-bench runs passing, and the timing of ``make eco-timing``.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, 1.0 / 1.1 (ps)
     - Hold, 1.0 / 1.1 (ps)
     - Detection flag setup, 1.0 / 1.1 (ps)
   * - func, SS
     - +16.6 / +16.6
     - +14.9 / +14.8
     - +85.7 / +61.5
   * - func, FF
     - +179.4 / +177.7
     - +7.2 / +7.2
     - +412.6 / +399.4
   * - shift, SS
     - +1,767.5 / +1,766.9
     - +14.9 / +14.8
     - +4,271.9 / +4,247.7
   * - shift, FF
     - +1,995.8 / +1,994.1
     - +7.2 / +7.2
     - +4,598.8 / +4,585.6

``signoff run signoff/prach_eco1.toml --release`` on the same build then gave SIGNOFF PASS on 31 checks with the release bars (31 minutes, four jobs), nothing open and nothing left out.

Release 1.1 is commit 79c937c. Later commits add run records and documents, and change nothing that the layouts, views or sign-off are built from.
