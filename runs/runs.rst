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

The records: :doc:`synth_1`, :doc:`place_1`, :doc:`cts_1`.
