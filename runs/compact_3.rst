Compact derivative, run compact_3 and the release run of 1.2
============================================================

``compact_3`` is the derivative's whole flow, ``make compact
COMPACT_RUN=compact_3``, from synthesis in an empty ``build/compact`` of the
development build at 12 threads, with the scripts of ``ac043d9``. It differs
from ``compact_2`` (:doc:`compact_1`) in one script: after global placement
``flow/compact/pt_buffers.tcl`` moves each ``pt_in`` port buffer next to the
stage 1 gate that it drives, so that the 95 um bus wire from the south pins
hangs on the fabric's driver and not on the block's buffer. That was the cause
of ``compact_2``'s power miss (:doc:`compact_1`, Power).

compact_3
---------

::

    Spares: tielo 46, inv 92, buf 46, nand2 92, nor2 92, aoi21 46, oai21 46, ao22 46, flop 46; 552 cells
    pt_in port buffers: 576 moved next to stage 1
    Fence pt_stage1: 576 flops, 576 gates and 55 taps, y 88.020 to 93.960 um
    Fence pt_stage2: 576 flops, 576 gates and 56 taps, y 93.960 to 99.900 um
    Scan restitch: 28 chains along the clock tree
      hops between leaf nets       5327 before,    865 after
      hops under 10 ps hold, FF     984 before,     28 after
    [INFO RSZ-0032] Inserted 2678 hold buffers.

The global route had no overflow on any layer (M3 the fullest at 50.5%,
479,363 um of wire) and added 260 hold buffers. The detailed route took 23
minutes to no violation. The ECO found hold at +1.5 ps and setup at +24.4 ps
on its own extraction, added 480 cells (476 hold buffers) and routed 1,109 of
48,688 nets again.

Sign-off's power and drop on the routed database before the ECO (``signoff
run --only power,ir`` with its own ``--out``, after ``global_connect``, as for
``compact_1``) read 91.99 mW and 2.42%, so the ECO's hold buffers cost about
0.15 mW.

The flow's timing of the final database (``make compact-final-timing``,
OpenRCX extraction, one corner a session):

.. list-table:: compact_3, final database, the flow's extraction (ps)
   :header-rows: 1
   :widths: 20 20 20

   * - Mode and corner
     - Setup
     - Hold
   * - func SS
     - +24.2
     - +27.4
   * - func FF
     - +190.8
     - +11.0
   * - shift SS
     - +805.1
     - +32.5
   * - shift FF
     - +896.8
     - +11.8

All six steps of ``make compact`` after the finish passed (``compact: 6
passed, 0 failed``): the final timing, the floorplan check, the project's
checks (SLVT share 2.99%, scan shift through 28 chains and 9,434 flops,
four-state reset with 738 samples, shift hold at SS and FF, spare cells with
a worst reach of 14.71 um), the whole sign-off, the hand-off views (12 files,
MANIFEST naming ``compact_3``) and the reports below.

compact_signoff_3
-----------------

``signoff run signoff/rxv_compact.toml --record`` with its own ``--out`` on
``compact_3``'s GDS ended ``SIGNOFF PASS rxv_compact: 29 passed`` (frozen,
antenna, rebuilt, levels and record not applicable; record wrote the 16
figures). The ``rxv_compact`` rows of ``runs/signoff.csv`` are its figures.
The whole sign-off that ``make compact`` then ran on the same GDS compared
them and ended ``SIGNOFF PASS rxv_compact: 30 passed``.

.. list-table:: compact_signoff_3, worst slack in ps by mode and corner (sign-off's extraction)
   :header-rows: 1
   :widths: 20 16 16 16

   * - 
     - SS
     - TT
     - FF
   * - func setup
     - +24.2
     - +131.8
     - +190.8
   * - func hold
     - +27.4
     - +19.4
     - +11.0
   * - shift setup
     - +805.1
     - +864.1
     - +896.8
   * - shift hold
     - +27.4
     - +19.4
     - +11.0

The worst setup is the output path to ``desc_data[46]``. The worst hold at FF
is ``ctx_data[189]`` into ``u_ctx_store.held_hot[61]``, +11.0 ps, and
``make compact-reports`` finds no endpoint under the flow's 10 ps margin in
any mode or corner (20,708 endpoints in func). Slew and capacitance have no
pin over (worst slew 0.286 ns of 0.32 at SS). The drop is 2.42% on VDD (at
``u_hot_b3``) and 1.96% on VSS. Power is 92.146 mW on the workload at TT,
0.10 mW under the goal of 92.25 mW.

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
     - 11
     - 11
     - 476
   * - Paths from input ports
     - 625
     - 54
     - 45
     - 724
     - 2,146
   * - Scan hops between clock nets
     - 28
     - 20
     - 118
     - 166
     - 1,719
   * - Scan hops within one clock net
     - 0
     - 0
     - 16
     - 16
     - 0
   * - Other register inputs
     - 2,025
     - 186
     - 286
     - 2,497
     - 1,707
   * - All
     - 2,678
     - 260
     - 476
     - 3,414
     - 6,048

Release 1.1 has 6,106 hold buffers (``ecn_10``).

.. list-table:: Power in mW at TT on the workload, by group of instances (sign-off's power tables)
   :header-rows: 1
   :widths: 34 14 14 14

   * - Group
     - Release 1.1 (``ecn_signoff_2``)
     - ``compact_2``
     - ``compact_3``
   * - Stage 1 flops
     - 1.035
     - 1.018
     - 1.018
   * - Stage 2 flops
     - 0.969
     - 1.098
     - 1.100
   * - Input port buffers
     - 0.420
     - 0.948
     - 0.519
   * - Output port buffers
     - 1.378
     - 1.277
     - 1.275
   * - Hold buffers
     - 1.446
     - 0.870
     - 0.835
   * - Clock tree and clock gates
     - 10.385
     - 10.651
     - 10.596
   * - Repair buffers of placement
     - 1.238
     - 1.368
     - 1.370
   * - Spare cells
     - 0
     - 0.058
     - 0.058
   * - All
     - 92.25
     - 92.68
     - 92.146

The input port buffers took 0.43 mW less than in ``compact_2``, close to the
0.49 mW expected from the table of ``compact_2``; they still take 0.10 mW more
than in release 1.1, since ``rx_data`` and ``ctx_data`` drive longer wires on
the smaller die. The groups are summed from sign-off's per-instance table
(``power/instances.tsv``) by instance name; ``make report-power-groups`` gives
sign-off's own six groups (macros 55.408 mW with the requirements' macro
power, flops 16.080, clock tree 10.596, other logic 9.227, hold buffers 0.835).

.. image:: compact_3_units.png
   :width: 480
   :alt: final layout of compact_3 with standard cells coloured by unit

.. image:: compact_3_congestion.png
   :width: 400
   :alt: routing congestion of compact_3's global route

The picture by unit shows both stage fences (pink) below the static row and
the ``pt_in`` buffers with them. The congestion map of its global route is
fullest in the middle of the stream band, with no overflow on any layer.

Releases 1.0 and 1.1 unchanged
------------------------------

``flow/stages/eco_hold.tcl`` is the one file changed since ``3a225de`` that
release 1.0's database depends on (``flow/release_accepted.txt``). Release
1.0's ECO stage was run again with the head commit's scripts at 12 threads
(``make -f flow/rxv.mk eco-stage`` in a scratch folder holding the base
results of the release build of ``3a225de``). It reported the same miss as
before (``ECO misses: setup 0 hold 1``), added 455 cells, and wrote an
``eco/5_route.odb`` equal bit for bit to that release build's (MD5
``449ef0eb357a63882d3881cb0cef5010``). Its ``5_route.sdc`` holds the same
lines, with two pairs of macro derate lines in the other order. After the
second ECO round's change to the same script (``RXV_ECO_GRT_FIRST``, below),
release 1.0's ECO stage was run again the same way and gave the same MD5. The
fill, GDS and release 1.1's ECO start from that database, so they are not
affected.

Release 1.1's ``tool:`` row was tried again with sign-off 1.6d (``signoff run
signoff/rxv_ecn.toml --only equiv``, own ``--out``, ``ecn_equiv_retry``): the
same 64 CRC term registers stay undecided, so the row stands.

The release run
---------------

The release run of 1.2, ``compact_release_1``, is one clean clone of
``b7987e8`` (which carries ``compact_signoff_3``'s rows of
``runs/signoff.csv``) with its ``build`` an empty folder, and ``make compact
COMPACT_RUN=compact_release_1`` from synthesis to the reports. Once its GDS was
written, ``signoff run --release`` ran on it with its own ``--out``
(``compact_release_signoff_1``).

Its databases are not those of ``compact_3``, although both builds ran the
same scripts at 12 threads. Synthesis, floorplan and placement gave the same
files bit for bit. The tree stage's database differs: written out as DEF, the
two differ only in the order of the pins of one net (``net6226``, a clock
repair net) and in the order of the supply nets' connections, and their logs
are the same but for run times. From there the detailed route took another
course (401,177 um of wire against 401,086 um), and the ECO found hold at
+3.1 ps and 18 slew misses where ``compact_3``'s found +1.5 ps and none, and
added 434 cells. The cause of the different order is not traced.

.. list-table:: compact_release_1: sign-off's worst slack in ps by mode and corner
   :header-rows: 1
   :widths: 20 16 16 16

   * - 
     - SS
     - TT
     - FF
   * - func setup
     - +19.0
     - +132.1
     - +195.6
   * - func hold
     - +20.1
     - +17.0
     - +8.2
   * - shift setup
     - +801.7
     - +861.6
     - +894.8
   * - shift hold
     - +20.1
     - +17.0
     - +8.2

* The whole sign-off that ``make compact`` ran ended ``SIGNOFF PASS
  rxv_compact: 30 passed`` (frozen, antenna, rebuilt and levels not
  applicable), its record check within the bars of ``compact_signoff_3``'s
  rows. ``--release`` on the same GDS ended ``SIGNOFF PASS rxv_compact: 30
  passed`` with nothing open.
* Power 92.124 mW, drop 2.42% on VDD and 1.96% on VSS, 402,083 um of wire,
  7,157.9 um2 of cells, 47,953 placed standard cells, 3,369 hold buffers
  (2,678 at the tree stage, 260 at global route, 431 in the ECO; 710 on
  paths from input ports, 169 on scan hops between clock nets, 10 at macro
  inputs), 552 spare cells with a worst reach of 14.71 um.
* ``make compact`` ended ``compact: 5 passed, 1 failed``. The hand-off views
  passed their check (12 files); the MANIFEST names the run
  ``compact_release_1``, the commit ``b7987e8`` and a clean tree. The reports
  passed, and ``report-port-hold`` names the one FF endpoint under 10 ps.
* Hold at FF is +8.2 ps at one endpoint, ``ctx_data[81]`` into
  ``u_ctx_store.held_static[81]``, under the flow's 10 ps margin that the
  issue asks every FF endpoint to keep. The next is +10.3 ps (the flow's
  extraction, ``final_timing_func_FF.log``). Before the ECO this path had
  +11.4 ps on the ECO's own extraction, under its 12 ps margin, yet the ECO
  did not repair it, and after it the path had lost 3.2 ps: the net
  ``ctx_data[81]`` is one of the 163 nets whose wire was split on a pin away
  from its access point, which the ECO routes again although it does not
  repair them. Routed again, its wire from the pin is shorter (12.9 fF
  against 15.2 fF), so the input arrives 2.0 ps earlier, and the capture
  clock 0.6 ps later.
* ``make compact``'s step ``compact-checks`` failed on ``check-shift-hold``,
  which could not read ``build/flow/tech/macros.mk``: the check reads the
  macro list of release 1.0's build, which a clean checkout does not have.
  The other checks passed (SLVT share 2.99%, scan shift through 28 chains and
  9,434 flops, four-state reset, spare cells). The shift check ran afterwards
  on the release run's routed database with the derivative's macro list
  (``SHIFT_MACRO_LIST``, outside the release run) and passed at SS (hold
  +20.1 ps) and at FF (hold +0.9 ps, against +0.7 ps on ``compact_3``; this check times shift with ``scan_en`` free and judges against 0).

So the release run passes sign-off and ``--release``, but misses the issue's
FF hold margin at one endpoint, and one of the project's checks did not run in
it. Release 1.2 is not released.

Fixes after the release run
---------------------------

* ``compact-checks`` gives the shift check the derivative's macro list, and
  CI's self-tests get it too (``signoff/signoff.mk``), since in CI that list
  was there only because an earlier step builds release 1.0's.
* The ECO has a second round (``flow/compact.mk``, ``compact-eco``): the same
  script on round 1's routed database with its own extraction, which repairs
  again every endpoint under the 12 ps margin and keeps round 1's database
  when nothing misses. Started as in round 1, its repair stopped with
  EST-0104 on round 1's database; it now starts the incremental global route
  before reading the wires (``RXV_ECO_GRT_FIRST`` in
  ``flow/stages/eco_hold.tcl``, unset for release 1.0). Run with ``make`` on a
  copy of ``compact_release_1``'s flow folder (round 2 only, 12 threads), it
  read hold at +7.8 ps on its own extraction, added 16 hold buffers and
  routed 147 of 48,658 nets again (115 of them split on a pin), in about 25
  minutes. On a new extraction of its database the flow's timing
  (``flow/scripts/report_timing.tcl``, one corner a session) gave hold
  +11.5 ps at FF in func (``u_stream_delay.g_stage[5].data_reg[385]``;
  ``held_static[81]`` now behind a hold buffer) and setup +21.0 ps at SS.
  Fill, GDS and sign-off were not run on it.

The next release run must be made from a commit with these fixes, after a
development build and sign-off that record its rows.
