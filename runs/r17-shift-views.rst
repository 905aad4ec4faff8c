r17: shift-mode timing models for the views of 1.0 and 1.1
==========================================================

The views of 1.0 and 1.1 carried one Liberty model per corner, written from the functional constraints. Those hold ``scan_en`` at 0 by case analysis, and ``write_timing_model`` builds no arc for a port that the constraints hold constant, so the models had no setup or hold check at ``scan_en``, which drives the 7,644 scan flip-flops and the test enables of the twelve clock gates. The integration notes sent shift timing to the same models, and ``make check-views`` compared only the arcs of the ``s_axis`` and ``m_axis`` ports, so it passed them.

Fix (commit b2cb0b5): ``scripts/views.tcl`` writes a shift model for each corner (``prach_shift_slow.lib``, ``prach_shift_fast.lib``) from the shift constraints, each in a session of its own after the corner's functional model and parasitics. ``scripts/check_views.tcl`` now times the block from the project's constraints of each mode, not from the views' own copy, compares every port but the clock in each mode's model at each corner, requires every arc of the block in the model, and leaves out only a port held by case analysis (``scan_en`` in ``func``). ``make check-views-fault`` gained a fourth planted fault, a slow shift model written with ``scan_en`` held at 0.

Layouts
-------

The machine was new, so both layouts were rebuilt from the working tree at eight threads: ``make gds`` for 1.0 (4,611 s, peak 22.9 GB in detailed routing), then ``make eco-views-build`` for the ECO of 1.1. The final DEF of 1.0 has the checksum of r07 to r13 (``2c37951d``) and that of the ECO the checksum of r12 and r13 (``e726ddbc``), so the views below are written from the signed-off layouts. ``signoff run`` was not run again on them.

Before the mend
---------------

With the functional model offered as the shift model (the old notes' reading of "the same views under ``prach_shift.sdc``"), the new check fails at both corners of 1.0 on the four arcs of ``scan_en``, while the old check passes the same models::

   VIEWS FAIL: shift_slow: scan_en setup rise: slack 4708.544922 in the block, none with the model
   VIEWS FAIL: shift_slow: scan_en hold rise: slack -110.921623 in the block, none with the model
   VIEWS FAIL: shift_fast: scan_en setup rise: slack 4806.640625 in the block, none with the model
   corner slow: 658 arcs of the s_axis and m_axis ports, largest difference -4.24 ps (m_axis_tdata[25] clock-to-output rise), limit 5 ps
   VIEWS PASS: slow

The functional model's arcs of ``scan_in``, ``scan_out`` and ``core_rst_n`` pass against the block in shift as well, since the scan flip-flops' ``SI`` checks do not depend on the value of ``SE``. Only ``scan_en`` is missing.

After
-----

``make views-1.0`` (views and check) and ``make check-views-eco`` pass every part, and ``make check-views-fault`` and ``make check-views-eco-fault`` catch all four planted faults::

   mode shift corner slow: 658 arcs of the stream ports, largest difference -4.24 ps (m_axis_tdata[25] clock-to-output rise), limit 5 ps
   mode shift corner slow: 56 arcs of the scan and reset ports, largest difference -0.34 ps (scan_out[5] clock-to-output rise), limit 5 ps
   mode func corner slow: held by case analysis, not compared: scan_en
   FAULT CAUGHT: views_scan_en_held

.. list-table:: Views check, both releases (the figures of 1.0 and 1.1 are equal)
   :header-rows: 1

   * - Model
     - Stream arcs, largest difference
     - Scan and reset arcs, largest difference
   * - ``func`` at SS (``prach_slow.lib``)
     - 658, 4.24 ps
     - 52, 0.34 ps (``scan_en`` held)
   * - ``func`` at FF (``prach_fast.lib``)
     - 658, 4.92 ps
     - 52, 0.34 ps (``scan_en`` held)
   * - ``shift`` at SS (``prach_shift_slow.lib``)
     - 658, 4.24 ps
     - 56, 0.34 ps
   * - ``shift`` at FF (``prach_shift_fast.lib``)
     - 658, 4.92 ps
     - 56, 0.34 ps

.. list-table:: ``scan_en`` in the shift models, against the rise of ``core_clk`` at the pin (ps, rising and falling data)
   :header-rows: 1

   * - Release
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - 1.0
     - 266.5, 270.9
     - 102.9, 114.6
     - 168.4, 187.1
     - 87.8, 83.0
   * - 1.1
     - 266.3, 270.7
     - 103.6, 115.2
     - 168.2, 187.0
     - 87.8, 83.0

Release 1.2
-----------

The layout of 1.2 was rebuilt too (``make lp-route`` and ``make lp-recover`` at eight threads), and its figures repeat r16's lp6: routed setup +4.8 ps at SS and hold +5.6 ps at FF before the stage, and after it setup +10.1 ps and +184.3 ps, hold +26.6 ps and +8.8 ps, insertion 395.0 ps and 251.9 ps. The stage's gate fails on setup at SS as in r16, so its output was copied to ``6_1_fill.odb`` by hand again before ``make lp-views-build``, ``make check-views-lp`` and ``make check-views-lp-fault``.

The check fails on lp6's views, at one port in every model::

   VIEWS FAIL: func_slow: scan_out[7] clock-to-output rise: model -6.6 ps from the block (slack 188.1 ps in the block, 194.7 ps with the model)
   VIEWS FAIL: func_fast: scan_out[7] clock-to-output fall: model -8.8 ps from the block (slack 414.2 ps in the block, 422.9 ps with the model)
   mode shift corner fast: 658 arcs of the stream ports, largest difference -4.35 ps (m_axis_tdata[10] clock-to-output fall), limit 5 ps
   mode shift corner fast: 56 arcs of the scan and reset ports, largest difference -8.77 ps (scan_out[7] clock-to-output fall), limit 5 ps

In lp6 the output buffer of ``scan_out[7]`` (``output298``, BUFx2) stands at x = 132.4 um, 132 um from its pin on the west edge. The block's path at SS is 69.7 ps from the clock to the chain's last flip-flop's output, 63.4 ps through the buffer into 20.7 fF, and 43.1 ps of wire to the pin, with a slew of 186 ps there. The models give that arc 6.6 to 8.8 ps shorter, the only arc beyond 5 ps; ``scan_out[6]``, whose buffer drives 4.2 fF, agrees. The cause inside ``write_timing_model`` was not traced. The four planted faults are caught on lp6's views too, but the check fails on the clean views as well, so the item stays open in ``signoff/pending``. ``scan_en`` needs 258 to 263 ps of setup and 135 to 149 ps of hold at SS in lp6's shift model, and 175 to 195 ps and 84 to 86 ps at FF.

Not run here: the sign-off of any configuration.
