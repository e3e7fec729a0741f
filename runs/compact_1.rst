Compact derivative, runs compact_1 and compact_2
================================================

``compact_1`` and ``compact_2`` are the derivative's whole flow, ``make
compact``, from synthesis in empty build folders of the development build at
12 threads (``build/compact`` and ``build/compact2``). ``compact_1`` took the
scripts of ``2425e94`` and ``compact_2`` those of ``50de596``. Both follow
the trials (:doc:`compact_trials`): the static pairs face by half, the
macros are clocked one buffer up the tree, the chains are stitched again
after the tree, hold repair at the tree stage may use the hold cells HB1 to
HB4, and the spare cells are in. They differ in where the pass-through
stages sit.

compact_1
---------

Stage 1 sat in a fence above the hot-state row and stage 2 below the static
row, with stage 2 one buffer later on the clk_pt tree.

::

    Fence pt_stage1: 576 flops, 576 gates and 56 taps, y 39.690 to 45.630 um
    Fence pt_stage2: 576 flops, 576 gates and 56 taps, y 93.960 to 99.900 um
    Clock plan: stage 2 of clk_pt behind 2 buffers, over 2 branches
      hops between leaf nets       5289 before,    874 after
      hops under 10 ps hold, FF     780 before,     21 after
    [INFO RSZ-0032] Inserted 2935 hold buffers.

The global route had no overflow (M3 the fullest at 49.7%, 466,706 um of
wire against trial 1's 494,260 um) and added 138 hold buffers. The detailed
route took 23 minutes to no violation.

The ECO found no miss after the route, with hold at +5.7 ps at FF, and wrote
the routed database unchanged, since it repaired only misses. The
derivative's ECO now takes every endpoint to 12 ps of hold on the flow's
extraction (``RXV_ECO_HOLD_MARGIN`` in ``flow/compact/config.mk``, read by
``flow/stages/eco_hold.tcl``; unset for release 1.0, which repairs as
before). Run again, it added 375 hold buffers and routed 892 of 48,673 nets
again in 16 minutes. The flow's timing of the final database
(``make compact-final-timing``):

.. list-table:: compact_1, final database, OpenRCX extraction
   :header-rows: 1
   :widths: 20 20 20

   * - Mode and corner
     - Setup
     - Hold
   * - func SS
     - +16.3
     - +19.6
   * - shift SS
     - +813.0
     - +17.9
   * - func FF
     - +156.8
     - +10.2

Sign-off's power on the routed database before the ECO (``signoff run
--only power,ir``, own ``--out``, after ``global_connect``) read 92.41 mW,
0.16 mW over the goal, and the drop 2.46%. By instance against release 1.1
(``ecn_signoff_2``), the hold cells take 0.72 mW less (3,073 against 6,106
cells), the clock tree 0.26 mW more and the pass-through flops 0.53 mW more.
Of that, 0.46 mW is the switching of stage 1's flops, which drive the 50 um
wire to stage 2. In release 1.0 and 1.1 the placer put both stages together
mid-die, and the long wire from the ``pt_in`` pins hangs on the fabric's
driver, which the block's power does not count.

The floorplan check failed on ``pt_in[113]`` and ``pt_out[113]``: an M7 pin
4 nm east of an M5 pin starts west of it, since M7 pins are wider, and the
check ordered pins by their west edges. The pin table orders them by their
centres, and ``scripts/check_floorplan.tcl`` now does too. On release 1.0's
databases it gives the same verdicts as before.

compact_2
---------

``compact_2`` puts the two stage fences together below the static row,
stage 1 under stage 2, and gives stage 2 no buffer of its own on the clk_pt
tree. The ``pt_in`` wire of about 95 um then runs from the pins to stage 1
on the fabric's driver, and gives those inputs their hold time.

::

    Fence pt_stage1: 576 flops, 576 gates and 55 taps, y 88.020 to 93.960 um
    Fence pt_stage2: 576 flops, 576 gates and 56 taps, y 93.960 to 99.900 um
      hops between leaf nets       5452 before,    869 after
      hops under 10 ps hold, FF     992 before,     35 after
    [INFO RSZ-0032] Inserted 2973 hold buffers.

At the tree stage ``pt_in`` took no hold buffer (compact_1: 329), and the
stream pipeline's hops from stage to stage about 2,050.

The global route had no overflow (M3 the fullest at 51.5%, 476,611 um of
wire), setup at +20.2 ps after its repair, and added 144 hold buffers. The
detailed route took 24 minutes to no violation. The ECO, with hold at +4.4 ps
at FF after the route, added 482 cells (479 hold buffers) and routed 1,113 of
48,867 nets again.

After the finish the build folder was renamed from ``build/compact2`` to
``build/compact``, where ``signoff/rxv_compact.toml`` reads it, and the checks,
the sign-off and the hand-off views ran there. The flow's own timing of the
final database was not run to its end; sign-off's is below.

.. list-table:: Hold buffers by endpoint (``make report-hold-buffers``; release 1.0 from ``final_4``)
   :header-rows: 1
   :widths: 34 13 13 13 13 14

   * - Endpoint
     - Tree stage
     - Global route
     - ECO
     - All
     - Release 1.0
   * - Macro inputs
     - 0
     - 0
     - 0
     - 0
     - 476
   * - Paths from input ports
     - 633
     - 51
     - 31
     - 715
     - 2,146
   * - Scan hops between clock nets
     - 37
     - 17
     - 117
     - 171
     - 1,719
   * - Scan hops within one clock net
     - 0
     - 0
     - 16
     - 16
     - 0
   * - Other register inputs
     - 2,303
     - 76
     - 315
     - 2,694
     - 1,707
   * - All
     - 2,973
     - 144
     - 479
     - 3,596
     - 6,048

.. image:: compact_2_units.png
   :width: 480
   :alt: final layout of compact_2 with standard cells coloured by unit

.. image:: compact_2_congestion.png
   :width: 400
   :alt: routing congestion of compact_2's global route

The ports' buffers are ``rx_data`` (512 at the tree stage, one a bit) and
``ctx_data``. ``pt_in`` took none. The other register inputs are mostly the
stream pipeline's hops from stage to stage (about 2,050 at the tree stage),
whose stage clock gates each have a subtree of their own.

Power
~~~~~

The sign-off of ``compact_2`` (``compact_signoff_2``) read 92.68 mW on the
workload, more than ``compact_1``'s 92.52 mW and 0.43 mW over the goal of
92.25 mW. Stage 1's flops took 0.48 mW less switching than in ``compact_1``,
as planned, but the ``pt_in`` port buffers took 0.49 mW more: global
placement left them at the south pins this time, so they drive the 95 um
wire, where in ``compact_1`` it had put them next to stage 1.

.. list-table:: Power in mW at TT on the workload, by group of instances (sign-off's power tables)
   :header-rows: 1
   :widths: 34 14 14 14

   * - Group
     - Release 1.1 (``ecn_signoff_2``)
     - ``compact_1``
     - ``compact_2``
   * - Stage 1 flops
     - 1.035
     - 1.493
     - 1.018
   * - Stage 2 flops
     - 0.969
     - 1.043
     - 1.098
   * - Input port buffers
     - 0.420
     - 0.462
     - 0.948
   * - Output port buffers
     - 1.378
     - 1.312
     - 1.277
   * - Hold buffers
     - 1.446
     - 0.831
     - 0.870
   * - Clock tree and clock gates
     - 10.385
     - 10.645
     - 10.651
   * - Repair buffers of placement
     - 1.238
     - 1.326
     - 1.368
   * - Spare cells
     - 0
     - 0.058
     - 0.058
   * - All
     - 92.25
     - 92.52
     - 92.68

``flow/compact/pt_buffers.tcl`` now puts each ``pt_in`` buffer next to the
stage 1 gate that it drives, after global placement (``post_gp.tcl``). It was
run by hand on ``compact_2``'s global placement, where it found and moved all
576 buffers, but no build has taken it through the flow yet. From the table,
that saves about 0.49 mW and would bring ``compact_2`` to about 92.2 mW, too
close to the goal to count on. The next build must show it.

Hand-off and reports
~~~~~~~~~~~~~~~~~~~~

``make compact-handoff COMPACT_RUN=compact_2`` wrote the 12 views into
``build/handoff-compact``, and their check passed (die 119.232 by 147.960 um,
2,668 ports). The MANIFEST names the run ``compact_2`` and the commit of the
checkout at that time, ``146f5bb``, whose flow files equal ``50de596``'s but
for ``pt_buffers.tcl``, which the build did not run. ``make compact-reports``
passed. Its hold at the ports from sign-off's timing tables found no endpoint
under 10 ps in any mode or corner: at FF in func the worst of 20,708
endpoints is +10.8 ps (``u_stream_delay.g_stage[3].data_reg[230]``), inputs
+11.6 ps, outputs +35.0 ps in shift.
