Compact derivative with the register bridge mend of issue 28, run compact_6
===========================================================================

``compact_6`` is the derivative's whole flow, ``make compact
COMPACT_RUN=compact_6``, from synthesis in an empty ``build/compact`` at 12
threads, with the scripts of ``505c7e1``. Its RTL carries the register bridge
mend as it stands now (``eco/reg_bridge_rtl.patch``: ``started_q`` and
``answered_q`` in ``u_reg_bridge``, cleared only while ``reg_req`` is low),
and its flow reads ``constraints/rxv_compact_flow.sdc``, which times hold from
``scan_en`` and ``scan_mode`` as the shift constraints with both free do.
Everything else is as in ``compact_4`` (:doc:`compact_4`). Two builds before
it were stopped:

* ``compact_6a`` had the mend with one flop set from any ``reg_ack``. It was
  stopped at global route when the bench found that a request raised during a
  reset, after the abandoned access's late ``reg_ack``, was never served (see
  Bench below). Its tree stage had added 2,461 hold buffers.
* ``compact_6b`` had the present mend and the first version of the flow
  constraints, which gave ``scan_en`` and ``scan_mode`` clocked minimum
  arrivals only. OpenSTA then found no setup path from either port, and the
  placement's repair chained the buffers of ``scan_en`` 22 deep. The flow's
  timing of its final database read -1,555.8 ps at func SS, at 7,026 SE pins,
  against the functional bound of 1 ns from ``scan_en``:

  ::

      1    0.8   29.4   65.0   75.3 ^ hold6369/Y (HB4xp67_ASAP7_75t_L)
     34   46.8   87.6   48.8  124.1 ^ input1620/Y (BUFx8_ASAP7_75t_L)
     35   41.7  182.9  121.1  245.2 ^ place6011/Y (BUFx3_ASAP7_75t_L)
    ...
     30   39.2   39.5   63.3 2490.5 ^ wire8924/Y (BUFx24_ASAP7_75t_L)
                76.6   22.3 2512.8 ^ u_event_counters.g_counter[8].count_q[27]$_SDFF_PP0_/SE (SDFHx1_ASAP7_75t_L)
                           -1555.8   slack (VIOLATED)

  The constraints now give both ports an unclocked maximum arrival at time
  zero, as ``rxv_func.sdc`` times them. On ``compact_5``'s routed database
  (placement wires) they then give the functional setup paths from
  ``scan_en`` (+445.9 ps) and ``scan_mode`` (+343.0 ps), as
  ``rxv_func.sdc`` does, and with its extraction the shift hold of
  ``check-shift-hold`` (-22.1 ps at the same 8 SE pins). ``compact_6b`` was
  stopped after that timing. Its tree stage had added 2,623 hold buffers and
  its global route 191, against 2,172 and 83 in ``compact_4``; one of them
  was on ``scan_en``.

compact_6
---------

::

    Spares: tielo 46, inv 92, buf 46, nand2 92, nor2 92, aoi21 46, oai21 46, ao22 46, flop 46; 552 cells, list in spare_cells.txt
    Spares: every placeable point of the core within 14.76 um of a cluster, the farthest at (59.660, 100.660)
    Scan restitch: 28 chains along the clock tree, list in scan_chains.txt
      hops between leaf nets       5314 before,    849 after
      hops under 10 ps hold, FF     983 before,     30 after
    [INFO RSZ-0032] Inserted 2519 hold buffers.

Synthesis gave 9,536.9 um2 of cells before scan (sign-off counts 40,715
synthesized cells). The global route had no overflow on any layer (32.6% of
the resources used in all) and its repair found no setup miss and added 250
hold buffers. The detailed route took 42 minutes to no violation. ``make
compact`` finished the routed database without ECO (``COMPACT_ECO_ROUNDS=0``)
and was stopped at the flow's final timing, so that the sign-off, the
project's checks and the hand-off views ran side by side with the same
targets (``make compact-signoff-record SIGNOFF_CORES=10``, ``make
compact-check``, ``make compact-checks``, ``make compact-handoff
COMPACT_RUN=compact_6``). The flow's own final timing (``make
compact-final-timing``) was not run.

The project's checks:

::

    CHECK FLOORPLAN PASS
    PASS check-slvt SLVT share 3.21% (1534 of 47782 standard cells, limit 32%)
    PASS check-scan-shift 28 chains shifted, 9436 flops
    PASS check-x-after-reset no unknown control output in 738 samples
    shift-hold SS hold WNS 8.2 ps TNS 0.0 ps
    shift-hold FF hold WNS 6.1 ps TNS 0.0 ps
    PASS check-shift-hold
    PASS check-spares 552 cells in 46 clusters, worst reach 14.76 um

The shift hold check, which leaves ``scan_en`` and ``scan_mode`` free, passes
at SS and FF, where ``compact_5`` failed at 8 SE pins (-22.1 ps). 9,436 scan
flops: ``started_q`` is the one more than in ``compact_5``.

compact_signoff_7
-----------------

``signoff run signoff/rxv_compact.toml --record -j 10`` on ``compact_6``'s
GDS ended:

::

    FAIL  electrical   7 of 13 items passed, 492 s
            fail slew/func/SS: 25 pins over; worst u_pt_pipe.pt_out[465]$_SDFF_PP0_/SE 0.3334 ns (at most 0.32), u_pt_pipe.pt_out[474]$_SDFF_PP0_/SE 0.3334 ns (at most 0.32)
    PASS  gatesim      24 of 24 items passed, 1150 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL rxv_compact (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table:: compact_signoff_7, worst slack in ps by mode and corner (sign-off's extraction)
   :header-rows: 1
   :widths: 20 16 16 16

   * -
     - SS
     - TT
     - FF
   * - func setup
     - +23.1
     - +114.6
     - +166.1
   * - func hold
     - +8.2
     - +9.6
     - +6.1
   * - shift setup
     - +818.7
     - +874.9
     - +906.1
   * - shift hold
     - +8.2
     - +9.6
     - +6.1

Every pin over the slew limit is the SE pin of a pass-through stage flop,
``u_pt_pipe.pt_out[442]`` to ``[489]`` at SS (17 at TT, 22 at FF, the same in
both modes). The worst hang on ``net6155``, one ``BUFx10`` that placement's
repair put in the ``scan_en`` tree, driving 83 SE pins over 8.5 x 12.2 um:

::

    net net6155 loads 83 span 8.478 x 12.217 driver place6156 BUFx10_ASAP7_75t_L
    net net6157 loads 37 span 10.659 x 7.087 driver place6158 BUFx5_ASAP7_75t_L
    net net6185 loads 19 span 42.827 x 26.19 driver place6186 BUFx6f_ASAP7_75t_L
    net net1619 loads 6 span 54.419 x 57.78 driver input1620 BUFx8_ASAP7_75t_L
    net scan_en loads 0 driven by a port

No stage after placement repairs slew on extracted wires in the derivative's
default build, and ``compact_5``'s worst slew was already 0.318 ns. The six
items stand in ``signoff/pending``. Power is 91.88 mW on the workload at TT
(goal 92.25 mW), the drop 2.42% on VDD (at ``u_hot_b3``) and 2.05% on VSS,
the wire 400,627 um. DRC, LVS, equivalence against its own synthesis, the
comparison with the RTL, the bench and the gate-level runs with the new cases,
coverage, mutants (the three control survivors of ``compact_signoff_6``) and
crossings passed.

``make compact-handoff COMPACT_RUN=compact_6`` wrote and checked the 12 views
(MANIFEST: run ``compact_6``, commit ``8f53135``, clean tree):

::

    shift-clocks scan flops 9436 (9436 in the chain order), with no clock 0
    shift-clocks scan ports 56, untimed 0
    PASS check-handoff 12 files in build/handoff-compact, die 119.232 BY 147.960, 2668 ports

.. image:: compact_6_units.png
   :width: 480
   :alt: final layout of compact_6 with standard cells coloured by unit

Bench of the register bridge mend
---------------------------------

The held-through-reset and raised-during-reset parts of
``eco/reg_bridge_bench.patch`` were run on three bridges, each as release 1.2's
sources with that bridge (``flow/scripts/patched_sources.sh``): the bridge of
``9bc8405`` (one flop set by the access's own acknowledge and cleared by
either reset), a scratch bridge whose one flop is set from any ``reg_ack`` and
cleared only while ``reg_req`` is low, and the present mend
(``eco/reg_bridge_rtl.patch``).

* Bridge of ``9bc8405``: ``make bench`` fails the ``reset`` run at its first
  held case (second ``reg_ack`` 12 ``clk_reg`` cycles after the first, read of
  ``ID`` held 39 cycles past its ``reg_ack``, register reset 2 cycles after
  it). In a copy of the bench that does not stop at the first failure
  (``+test=reg_reset_held``, seed 1), every held read and clear got a second
  ``reg_ack`` 12 to 15 cycles after the first, and every clear left its counter
  short, by 32 to 47 ``PASS`` verdicts or by 7 packets. Both register reset
  controls got a second ``reg_ack`` 8 cycles after the first, and both core
  reset controls passed. Of the 84 ``PARAMS`` cases, each run alone, the 26
  whose hold ended at most 6 cycles after the reset began passed, 8 read the
  ``ID`` value as ``PARAMS``, 4 had a ``reg_ack`` while ``reg_req`` was low
  and 46 a second ``reg_ack``. The raised-during-reset part alone passes on it.
* Scratch bridge set from any ``reg_ack``: with the bench of ``7e70f73``
  (before both parts) the ``reset`` run passed at its seed 9 and failed at
  seeds 5, 8, 22, 26, 28, 29, 32, 35, 36, 38, 50 and 59 of 1 to 60, each with
  ``no reg_ack within 12 clk_reg cycles of a request``: a register reset began
  while a read was in flight, the requester let go at the first edge that
  sampled the reset low, the abandoned read's ``reg_ack`` came at the next
  edge, and a read raised during the reset was never served. With the present
  bench the ``reset`` run fails at every seed from 1 to 60 and
  ``+test=reg_reset_held`` at seeds 1 to 20; in a copy that runs only the
  raised-during-reset part and does not stop, 2 to 5 cases at each of seeds 1
  to 9 were never served, each with ``reg_req`` dropped at the first edge of
  the reset and raised again 0 cycles later.
* Present mend: all 12 runs pass, the ``reset`` run at seeds 1 to 80,
  ``+test=reg_reset_held`` at seeds 1 to 40, and ``registers``,
  ``reset_min`` and ``random`` at seeds 1 to 30 (the first three sweeps on the
  bench with the held-through-reset part only; the ``reset`` run at seeds 1 to
  60 and ``reg_reset_held`` at 1 to 20 again with both parts). The four-state
  reset simulation passes on its sources (``make check-x-after-reset``, 738
  samples).

Reports
-------

``make compact-reports`` on ``compact_6`` and ``compact_signoff_7``'s tables
(all four passed; clock tree at SS, hold buffers, power by group, hold at the
ports):

::

    clock-tree SS clk_core registers 8230 insertion late min 251.0 max 292.6 mean 268.4 skew 41.7 early min 214.9 max 251.7 mean 231.0 skew 36.7 ps
    clock-tree SS clk_pt registers 1154 insertion late min 200.7 max 229.0 mean 210.7 skew 28.3 early min 175.0 max 198.6 mean 183.0 skew 23.6 ps
    clock-tree SS clk_reg registers 52 insertion late min 78.9 max 83.1 mean 80.8 skew 4.2 early min 68.5 max 71.7 mean 69.9 skew 3.2 ps
    power-groups total 91.882 mW, the tool's 91.882 mW (-0.0000%)
    hold-buffers class macro_inputs 1
    hold-buffers class ports 682
    hold-buffers class scan_between_clock_nets 49
    hold-buffers class register_inputs 2037
    hold-buffers total 2769
    hold-buffers stage cts 2519
    port-hold func FF all endpoints: 20712, under 10 ps 115, worst 6.1 ps at u_stream_delay.g_stage[3].data_reg[241]$_DFF_P_/D from u_stream_delay.g_stage[2].data_reg[241]$_DFF_P_/QN

``compact_5`` had 2,255 hold buffers, 1,350 of them at register inputs, and
101 FF endpoints under 10 ps. Where the paths of the 687 more at register
inputs start (the reset nets behind ``scan_mode`` are one candidate, since
the flow now times hold from it) was not traced.
