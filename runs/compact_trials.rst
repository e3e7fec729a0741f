Compact derivative, trials
==========================

The compact derivative ``rxv_compact`` is release 1.1's RTL laid out again from
synthesis on a die of 119.232 x 147.960 um (17,641.6 um2), under its limit of
17,700 um2. The core is 114.912 x 143.640 um (H/W 1.25) inside release 1.0's
margin of 2.16 um, the largest on the site and row grid that keeps the ratio
under the limit. Synthesis gives 6,312 um2 of cells (flops counted as scan
flops) and the macros take 3,933 um2, so the core is 62.1% used at the
floorplan. Each trial below ran in the development build
(``/var/cache/rxv-ecn-dev/compact``) at 12 threads unless it says otherwise.
Slack is in ps, from ``flow/scripts/report_timing.tcl`` on OpenRCX extraction
for routed databases and from the flow's own log before routing.

Trial 1: release 1.0's plan on the new outline
----------------------------------------------

The first trial kept release 1.0's macro rows (static pairs facing by bank)
and put each pass-through stage into an exclusive fence of 14 rows at its own
edge, by its pins, with a strip of 6 rows between fence and edge for the port
buffers. The ``pt_*`` pins alternate between M5 and M7 (0.108 um a pin, 0.216
um on one layer) and keep off the tracks under their layer's straps.

.. list-table:: Trial 1 (``compact_trial_1``)
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Utilization at floorplan
     - 62.1%
   * - Global route
     - 0 overflow; M2 44.6%, M3 47.4%, M4 35.3%, M5 33.2%, M6 26.1%, M7 5.1%;
       494,260 um of wire (release 1.0: 489,273 um)
   * - Hold buffers at the tree stage
     - 6,111: 464 macro inputs, 2,897 ports (``rx_data`` 1,536, ``pt_in`` 897,
       ``ctx_data`` 254), 1,227 scan hops between clock nets, 1,523 other
       register inputs
   * - Detailed route
     - 32.4 min, 0 violations
   * - Slack after routing, func
     - SS setup +29.3, hold +10.1; FF setup +204.5, hold +2.8
   * - Slack after routing, shift
     - SS setup +830.8, hold +15.2; FF setup +911.3, hold +2.8
   * - Power on the workload (routed, before the ECO)
     - 93.37 mW against the goal of 92.25 mW
   * - Static drop (``compact_ir_1``)
     - VDD 2.58% (18.0 mV), VSS 2.80% (19.6 mV), both by the hot-state row

.. image:: compact_trial_1.png
   :width: 480
   :alt: trial 1 at global placement, stage fences at the north and south edges

The power is 1.12 mW over release 1.1's (``ecn_signoff_2``), and the stage
fences are the cause. Comparing sign-off's power tables by instance name, the
placement's repair buffers take 1.15 mW more, 572 of them on the wires
between stage 1 and stage 2, which cross the die, and the pass-through flops
0.29 mW more, while the port buffers take 0.46 mW less. In release 1.0 the
placer put both stages mid-die, where the long wires hang on the port buffers
and no repeater is needed. The 897 hold buffers on ``pt_in`` have the same
cause: a stage by its pins leaves almost no wire to hold against.

.. image:: compact_trial_1_congestion.png
   :width: 400
   :alt: routing congestion of trial 1's global route

The congestion map of trial 1's global route (``flow/scripts/congestion_image.tcl``,
every layer, with the flow's 0.25 layer adjustment) shows no hot spot outside
the macros, whose blockages read full.

IR trial
~~~~~~~~

``compact_ir_1`` is ``signoff run --only power,ir`` (own ``--out``) on trial
1's routed database after ``global_connect``, with the feed points that
``flow/scripts/bump_sources.tcl`` gives on the new outline. The bump map is
release 1.0's assumption: 16 um pads at a 40 um pitch for each rail, the VDD
grid starting on the westmost VDD strap of M9 (x = 6.16 um) and at y = 10 um,
the VSS grid shifted by half a pitch in x and y. The 119.2 um width holds three
columns of each rail, 12 VDD and 12 VSS bumps in place of 16, and the strip
east of the last VDD column (x = 86.16 um) is 33 um wide. Release 1.0's grid,
with M8 and M9 straps 10 um apart for each rail, read 2.58% on VDD and 2.80% on
VSS at 93.4 mW, under the 3% limit. The derivative keeps that grid and that
bump offset; the 0.2 points left are the smallest margin of its figures.

Clock plan experiments
----------------------

The remedies for the hold buffers were tried on trial 1's placement, from one
snapshot of its clock tree before repair, each with the tree stage's repair
(``repair_timing_helper``) run again in a session of its own. The snapshot
came from a tree stage at 8 threads, whose tree differs from the 12-thread
tree of trial 1: its repair needed 9,251 buffers against 6,111. The tree, and
with it the hold count, depends on the thread count, so the derivative's
flow pins 12 like release 1.0's. The first three runs also lacked the flow's
dont-use list, so their repair used the library's hold cells (HB1 to HB4).

.. list-table:: Hold buffers at the tree stage, by class, on one snapshot
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Change
     - Macro inputs
     - Ports
     - Scan hops
     - Register inputs
     - All
     - Run
   * - none
     - 541
     - 4,575
     - 2,149
     - 1,986
     - 9,251
     - ``f0``
   * - macros one buffer up, stage 2 one buffer late
     - 0
     - 4,048
     - 2,223
     - 1,987
     - 8,258
     - ``f1``
   * - macros two buffers up, stage 2 two buffers late
     - 1
     - 3,912
     - 2,478
     - 2,359
     - 8,750
     - ``f3``
   * - none, hold cells allowed
     - 293
     - 1,678
     - 1,800
     - 1,513
     - 5,284
     - ``e0``
   * - as ``f1``, hold cells allowed
     - 0
     - 1,308
     - 1,776
     - 1,514
     - 4,598
     - ``e1``
   * - as ``e1``, and the eight stream clock gates one buffer up
     - 0
     - 1,177
     - 1,792
     - 2,324
     - 5,293
     - ``e2``

* Every macro pin needs about 50 ps of hold. Feeding each macro's clock
  buffer one level up the tree from its nearest leaf clears all of them and
  adds about 20 ps to the read time.
* One buffer in front of stage 2's part of the clk_pt tree cut ``pt_in``'s
  buffers from 1,628 to 1,063 (``f1``). Two did no better, because the
  branches that hold a dummy load of the tree were not taken: the fixed
  script ignores cells that drive nothing, and finds two branches that hold
  the whole of stage 2.
* Taking the whole stream pipeline earlier (``e2``) gave ``rx_data`` only a
  little and cost 810 buffers at the registers that the stream feeds, so it
  moves buffers rather than cutting them and was dropped.

The chains stitched again after the tree along its leaves
(``flow/compact/scan_restitch.tcl``) were tried on trial 1's placement at 4
threads: hops between leaf nets fell from 5,639 to 815, flop-to-flop hops
under 10 ps of hold at FF before repair from 1,137 to 57, and the tree stage's
hold buffers from 3,485 to 2,727, with the scan hops' share from 1,169 to 59.

Trial 2: stage fences at the stream band
----------------------------------------

Trial 2 moved each stage fence to the edge of the stream band, stage 1 above
the hot-state row and stage 2 below the static row, over the span of the
``pt`` pins outside the macro channels. The bus then crosses the die in three
wires of about 45 um, each driven by a port buffer or a flop. It also took
the clock plan of ``f1``, the chains stitched again after the tree, the spare
cells, and the hold cells HB1 to HB4 in the tree stage's repair. Its
fences were 18 rows at first and 22 rows over the pin span when its tap stage
was run again, with the static pairs still facing by bank. It stopped after
the tree.

.. list-table:: Trial 2 (``compact_trial_2``)
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Scan hops between leaf nets
     - 5,331 stitched, 828 after the tree; under 10 ps at FF 918 and 29
   * - Hold buffers at the tree stage
     - 2,586: 50 macro inputs, 706 ports (``rx_data`` 512, ``ctx_data`` 165,
       ``pt_in`` 0), 31 scan hops, 1,799 other register inputs
   * - Setup after the tree
     - +20.5

.. image:: compact_trial_2.png
   :width: 480
   :alt: trial 2 after the tree, stage fences at the stream band's edges

Of the 1,799 buffers at other register inputs, about 1,550 sit on the stream
pipeline's hops from one stage to the next (``s1_data``, ``g_stage[]``,
``tx_data``). Each stage has a clock gate of its own, and the tree builds a
subtree for each, so neighbouring flops of two stages sit on different
subtrees and a hop takes their skew. Release 1.0 has the same 1,700. This is
the largest cause left.

The picture of trial 2 shows the channel between the static bank 1 halves
empty: the S3 capture register selects bits 63:0 between ``u_static_b0_lo``
and ``u_static_b1_lo``, which trial 2 placed in different channels. The
derivative's plan therefore faces the two low halves across the west channel
and the two high halves across the east one (``flow/compact/plan.tcl``).
