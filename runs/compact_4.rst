Compact derivative with the register bridge mend, runs compact_4 and compact_5
================================================================================

``compact_4`` is the derivative's whole flow, ``make compact
COMPACT_RUN=compact_4``, from synthesis in an empty ``build/compact`` at 12
threads, with the scripts of ``9bc8405`` on a new machine (Xeon at 2.0 GHz,
15 cores). It is the first build from ``build/compact-src``, whose RTL carries
the register bridge mend of ``eco/reg_bridge_rtl.patch`` (one flop,
``u_reg_bridge.answered_q``, and its gates). Everything else is as in
``compact_3`` (:doc:`compact_3`).

compact_4
---------

::

    Spares: tielo 46, inv 92, buf 46, nand2 92, nor2 92, aoi21 46, oai21 46, ao22 46, flop 46; 552 cells, list in spare_cells.txt
    Spares: every placeable point of the core within 14.76 um of a cluster, the farthest at (59.660, 100.660)
    pt_in port buffers: 576 moved next to stage 1
    Scan restitch: 28 chains along the clock tree, list in scan_chains.txt
      hops between leaf nets       5454 before,    887 after
      hops under 10 ps hold, FF    1043 before,     40 after
    [INFO RSZ-0032] Inserted 2172 hold buffers.

Synthesis gave 9,504 um2 of cells before scan, and the global route had no
overflow on any layer (M3 the fullest at 50.2%, 475,292 um of wire). Its hold
repair added 83 buffers. The detailed route took about 60 minutes to no
violation on this machine, where ``compact_3`` took 23. The two ECO rounds
then reported:

::

    ECO before: setup 13.4 ps, hold 2.8 ps, hold TNS 0.0 ps
    ECO: 184 nets with a wire split on a pin away from its access point
    ECO: 463 cells added, 463 new, resized or moved, 1104 of 48217 nets to route again
    ECO round 2 before: setup -9.7 ps, hold 9.4 ps, hold TNS 0.0 ps
    ECO round 2: 117 nets with a wire split on a pin away from its access point
    ECO round 2: 31 cells added, 33 new, resized or moved, 187 of 48248 nets to route again

The flow's timing of the final database (``make compact-final-timing``) read
-43.3 ps of setup at func SS, at 9 endpoints, so ``make compact`` was stopped
there and the sign-off that had been started on its GDS with ``--record``
was stopped too. Nothing of it was recorded.

Cause
~~~~~

The worst path runs from ``_64757_`` through a select net of 92 sinks to the
``OA211x2`` cells ahead of ``desc_data``:

::

    92   78.8   21.7   33.2  503.2 v wire9010/Y (BUFx24_ASAP7_75t_L)
     1    0.6   25.1  170.9  674.1 v _42616_/Y (OA211x2_ASAP7_75t_L)
    ...
                             -43.3   slack (VIOLATED)     desc_data[14]

Round 2 found a slew miss on that net, as ``RXV_ECO_SLEW_MARGIN`` counts it,
and ``repair_design`` put a ``BUFx24`` (``wire9010``) at its driver. That
buffer added 33 ps and left the wire as long as before, so the far sinks saw
170.9 ps where round 1's database had 168.4 ps. Its setup repair (two sinks
swapped to SLVT) was timed on placement estimates for the new net and stayed
blind to it. The new net ``net9009`` was then routed like every net that the
round created.

Round 1 had already taken setup from +13.4 to -12.0 ps on the same path, as
round 1's own database timed alone shows (extracted again with
``flow/scripts/extract_spef.tcl`` and timed with
``flow/scripts/report_timing.tcl`` at func SS in a scratch folder):

::

    92   78.8   22.7   36.0  473.7 v load_slew8548/Y (BUFx24_ASAP7_75t_L)
     1    0.7   25.3  168.4  642.1 v _42613_/Y (OA211x2_ASAP7_75t_L)
                             -12.0   slack (VIOLATED)     desc_data[14]

Round 1 resized no cell, so that loss of 25 ps comes from the 1,104 nets
that it routed again (its new cells' nets and those split on a pin). Which of
them carried it was not traced. The select net holds 78.8 fF over 92 sinks
in every version, and its far sinks see about 170 ps of wire at SS, so any
extra stage or longer route on it comes straight off the slack of
``desc_data``.

A second build of the ECO that kept the wires of cells that only change their
threshold voltage was stopped during round 1 and not kept: round 1 resized no
cell, so the change could not alter it, and the buffer of round 2 makes a new
net that must be routed in any case.

compact_5
---------

``compact_5`` is ``compact_4``'s routed database finished without the ECO:
``make compact-finish COMPACT_RUN=compact_5`` with ``COMPACT_ECO_ROUNDS=0``,
which copies ``base/5_route.odb`` into the variant ``eco`` and runs the fill,
final report and GDS there. The steps after the finish were run one by one,
with the sign-off started as soon as the GDS was written. The flow's timing
of the final database (``make compact-final-timing``):

.. list-table:: compact_5, final database, the flow's extraction (ps)
   :header-rows: 1
   :widths: 20 20 20

   * - Mode and corner
     - Setup
     - Hold
   * - func SS
     - +13.4
     - +21.2
   * - func FF
     - +149.5
     - +3.9
   * - shift SS
     - +796.4
     - +23.1
   * - shift FF
     - +896.0
     - +6.0

The project's checks (``make compact-check`` and ``make compact-checks``):

::

    PASS check-slvt SLVT share 3.30% (1553 of 47108 standard cells, limit 32%)
    PASS check-scan-shift 28 chains shifted, 9435 flops
    PASS check-x-after-reset no unknown control output in 738 samples
    FAIL check-shift-hold SS hold WNS -22.1 ps at 8 endpoints
    PASS check-spares 552 cells in 46 clusters, worst reach 14.59 um

The floorplan check passed. The shift hold check, which leaves ``scan_en``
free, fails at the SE pins of 8 scan flops of ``u_ctx_store.held_hot``
(-22.1 ps at SS, -20.1 ps at FF). The tree and global route stages repaired
hold on placement and route estimates, and in ``compact_3`` the ECO on
extracted wires took these paths up. They are open.

compact_signoff_5
-----------------

``signoff run signoff/rxv_compact.toml --record -j 10`` on ``compact_5``'s
GDS ended ``SIGNOFF FAIL rxv_compact (not signed off): 28 passed; failed:
gatesim``. Record wrote its 16 figures to the ``rxv_compact`` rows of
``runs/signoff.csv`` (power 92.054 mW, setup +13.4 ps, hold +3.9 ps, wire
397,318 um). Every gate-level run failed the same way:

::

    fail synth/test=workload,seed=1: fails from ones: %Error: build/compact-src/src/tb/rxv_tb.sv:1017: Null pointer dereferenced

The run that starts every flop at 1 has ``reg_ack`` high before any request,
and the bench's new test ``phase == NORMAL && reg_dropped != null &&
reg_dropped.hold > 0`` reads the null handle, since Verilator does not cut the
``&&`` short there. ``eco/reg_bridge_bench.patch`` now nests that test. On the
mended bench the 12 RTL runs pass, and ``registers`` still fails on release
1.1's RTL with the same mismatch. The gate-level check alone on the mended
bench and the same GDS (``signoff run --only gatesim``, own ``--out``,
``compact_gatesim_5``) passed:

::

    PASS  gatesim      24 of 24 items passed, 237 s

.. list-table:: compact_signoff_5, worst slack in ps by mode and corner (sign-off's extraction)
   :header-rows: 1
   :widths: 20 16 16 16

   * -
     - SS
     - TT
     - FF
   * - func setup
     - +13.4
     - +103.2
     - +149.5
   * - func hold
     - +21.2
     - +13.2
     - +3.9
   * - shift setup
     - +796.4
     - +860.4
     - +896.0
   * - shift hold
     - +21.2
     - +13.2
     - +3.9

The worst setup is the output path to ``desc_data[48]`` through the select
net above. The worst hold at FF is ``ctx_data[140]`` into
``u_ctx_store.held_hot[12]``. Slew and capacitance have no pin over (worst
slew 0.318 ns of 0.32 at FF). The drop is 2.41% on VDD (at ``u_hot_b3``) and
2.01% on VSS, and power is 92.05 mW on the workload at TT, against the goal of
92.25 mW. DRC, LVS, equivalence against its own synthesis, the comparison with
the RTL, coverage, mutants and crossings passed.

.. image:: compact_5_units.png
   :width: 480
   :alt: final layout of compact_5 with standard cells coloured by unit

.. image:: compact_4_congestion.png
   :width: 400
   :alt: routing congestion of compact_4's global route

The descriptor queue (magenta) sits by its pins at the south end of the east
edge, and the checker (orange) fills the middle of the stream band. The global
route of ``compact_4``, which ``compact_5`` keeps, had no overflow and is
fullest in the middle of the stream band.

``make compact-reports`` on ``compact_5`` (hold buffers by endpoint, hold at
the ports from ``compact_signoff_5``'s tables):

::

    hold-buffers class ports 848
    hold-buffers class scan_between_clock_nets 57
    hold-buffers class register_inputs 1350
    hold-buffers total 2255
    hold-buffers stage cts 2172
    hold-buffers stage grt 83
    port-hold func FF all endpoints: 20710, under 10 ps 101, worst 3.9 ps at u_ctx_store.held_hot[12]$_DFFE_PP_/D from ctx_data[140]

Release 1.0 has 6,048 hold buffers and release 1.1 6,106. The 101 FF
endpoints under the flow's 10 ps margin are what the ECO rounds lifted in
``compact_3``, where none was left.

``make compact-handoff COMPACT_RUN=compact_5`` wrote and checked the 12 views
in ``build/handoff-compact``, the shift SDC with ``scan_en`` free and
``scan_mode`` held at 1. The view check timed the hand-off netlist with it in
OpenSTA:

::

    shift-clocks scan flops 9435 (9435 in the chain order), with no clock 0
    shift-clocks scan ports 56, untimed 0
    PASS check-handoff 12 files in build/handoff-compact, die 119.232 BY 147.960, 2668 ports

The MANIFEST names ``compact_5``, commit ``d0453f1`` and a clean tree. The
database itself was built with the scripts of ``9bc8405`` to the route and
finished with those of ``ae7939a``, which differ only in the ECO switch and
the bench patch.

compact_signoff_6
-----------------

The whole sign-off on ``compact_5``'s GDS with the mended bench
(``signoff run signoff/rxv_compact.toml -j 12``, own ``--out``, no
``--record``) ended:

::

    PASS  gatesim      24 of 24 items passed, 1141 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rxv_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its record check compared the figures with the rows that ``compact_signoff_5``
wrote from the same GDS. Its slack, power and drop are those of
``compact_signoff_5`` above. The project's shift hold check still fails on
this database (see compact_5), and the FF margin of 10 ps is not met.
