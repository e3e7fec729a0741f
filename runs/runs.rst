Runs
====

One row for each run that decided something. Slack is in ps at SS (setup)
and FF (hold), from ``flow/scripts/report_timing.tcl`` on the stage's
database with placement-estimated parasitics. Area is the standard-cell
area with taps over the core. ``place_1.png`` is written by
``flow/scripts/layout_image.tcl`` (``make layout-image``).

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 10 10 10 10 14

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``synth_1``
     - synthesis
     -
     -
     -
     -
     -
     - 40,086 cells, 9,338 flops
   * - ``place_1``
     - detailed placement
     - +42.7
     - 0
     - not timed
     - not run
     - not run
     - 10,513 um2, 53%
   * - ``cts_1``
     - clock tree, repair
     - +15.9
     - 0
     - -60.8
     - not run
     - not run
     - +10.7% (8,528 hold buffers)

   * - ``cts_2``
     - clock tree, repair
     - +32.9
     - 0
     - +9.7
     - not run
     - not run
     - +3.3% (4,922 hold buffers), 48,772 cells
   * - ``route_1``
     - detailed route
     - +108.7
     - 0
     - -37.4 (FF), -57.7 (SS)
     - 0
     - 0
     - 0 overflow at global route, 438 more hold buffers

   * - ``route_2``
     - detailed route
     - +4.9
     - 0
     - +1.8 (FF), +5.2 (SS)
     - 0
     - 0
     - 49,325 cells, 11,201 um2, 57%
   * - ``final_1``
     - fill, GDS
     - +4.9
     - 0
     - +1.8 (FF), +5.2 (SS)
     - 0
     - 0 judged
     - 117,920 instances with fill and taps
   * - ``eco_1``
     - ECO detailed route, failed
     - +5.4 before
     -
     - +1.8 before
     - allowed
     - 147 after two passes
     - 138 hold buffers; stopped with DRT-1231

``route_2`` and ``final_1`` are one build from an empty folder (``build/flow``, variant ``base``),
timed from OpenRCX extraction one corner a session, and by ``signoff`` in ``signoff_1``. ``eco_1``
is the ECO stage on ``route_2``. Its detailed route stopped in the third pass with DRT-1231 (two
pins of ``u_stream_delay.g_stage[6]`` flops, on nets that the repair did not touch, with no access
point), so no ECO database was written; its figures are the stage's own view before repair.

``cts_2`` and ``route_1`` are the same build (``build/flow-cts``), recorded in
:doc:`cts_skew` and :doc:`cts_scan_order`. The routed hold figures come from
one OpenRCX extraction in the flow's own session with both corners loaded,
not from ``signoff``. ``route_1.png`` is the routed layout.

The records: :doc:`synth_1`, :doc:`place_1`, :doc:`cts_1`, :doc:`cts_skew`,
:doc:`cts_scan_order`, :doc:`route_2`, :doc:`signoff_1`.
