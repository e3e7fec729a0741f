Runs
====

One row for each run that decided something. Slack is in ps at SS (setup)
and FF (hold), from ``flow/scripts/report_timing.tcl`` on the stage's
database. Up to the clock tree the wires are estimated from placement. The
routed rows take extracted wires (OpenRCX, one corner a session, ``make
final-timing``), the ECO rows the ECO's own extracted view before its repair
unless a row says otherwise, and the sign-off rows ``signoff``'s own
extraction. Area is the standard-cell area with taps over the core. The
pictures are written by ``flow/scripts/layout_image.tcl`` (``make
layout-image``).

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

   * - ``eco_2``
     - ECO detailed route, stopped
     - +5.4 before
     -
     - +1.8 before
     - allowed
     - 206 after two passes
     - 3 slew and 362 hold buffers; DRT-1231
   * - ``eco_3``
     - ECO detailed route, stopped
     - +5.4 before
     -
     - +1.8 before
     - allowed
     - 171 after two passes
     - as ``eco_2``, new cells padded; DRT-1231
   * - ``route_3``
     - detailed route
     - -4.3
     - -6.7
     - +6.0 (SS)
     - 0
     - 0
     - 5,072 + 424 hold buffers, 49,270 cells at global route
   * - ``eco_4``
     - ECO detailed route, stopped
     - -5.7 before
     -
     - 0.0 before
     - allowed
     - 3,207 after one pass
     - 6 slew, 3 setup and 336 hold buffers; DRT-1231
   * - ``final_2``
     - fill, GDS
     - -4.3
     - -6.7
     - +6.0 (SS)
     - 0
     - see ``signoff_2``
     - ``route_3`` filled, without the ECO
   * - ``signoff_2``
     - whole sign-off run
     - -4.3
     - -6.7
     - 0.0 (FF), +6.0 (SS)
     - 0
     - 0 judged
     - SIGNOFF FAIL; drop 2.20%, 92.0 mW
   * - ``route_4``
     - detailed route
     - +20.8 (ECO's view)
     - 0
     - -3.3 (1 endpoint)
     - 0
     - 0
     - 5,043 + 552 hold buffers; +27.1 setup at global route
   * - ``eco_5``
     - ECO, every net routed again
     - +24.2
     - 0
     - +3.6 (FF), +12.8 (SS)
     - 0
     - 0
     - 2 slew and 453 hold buffers, 49,885 cells
   * - ``final_3``
     - fill, GDS
     - +24.2
     - 0
     - +3.6 (FF), +12.8 (SS)
     - 0
     - 0 judged
     - 7,184 um2 of cells, 57.3%
   * - ``signoff_3``
     - whole sign-off run
     - +24.2
     - 0
     - +3.6 (FF), +12.8 (SS)
     - 0
     - 0 judged
     - SIGNOFF PASS; drop 2.20%, 92.1 mW
   * - ``ir_grid_1``
     - power grid trial
     -
     -
     -
     -
     -
     - drop 2.20% VDD, 1.85% VSS
   * - ``route_5``
     - detailed route
     - +20.8 (ECO's view)
     - 0
     - -3.3 (1 endpoint)
     - 0
     - 0
     - the database of ``route_4``, bit for bit
   * - ``eco_7``
     - ECO keeping wires, stopped
     - +20.8 before
     -
     - -3.3 before
     - 0
     - 157 in the third pass
     - 2 slew and 453 hold buffers, 901 nets routed again; DRT-1231
   * - ``eco_8``
     - ECO keeping wires
     - +20.8 before
     -
     - -3.3 before
     - 0
     - 0
     - 1,051 nets routed again, 49,786 of 51,022 keep their wires
   * - ``final_4``
     - fill, GDS
     - +23.1
     - 0
     - +6.2 (FF), +13.3 (SS)
     - 0
     - 0 judged
     - 7,184 um2 of cells, 57.3%
   * - ``signoff_4``
     - whole sign-off run
     - +23.1
     - 0
     - +6.2 (FF), +13.3 (SS)
     - 0
     - 0 judged
     - SIGNOFF PASS; drop 2.20%, 92.1 mW
   * - ``release_1``
     - ``signoff run --release``
     - +23.1
     - 0
     - +6.2 (FF), +13.3 (SS)
     - 0
     - 0 judged
     - SIGNOFF PASS, nothing open
   * - ``draw_1``, ``draw_2``
     - DRC, mutants and RTL, seeds 1 and 2
     -
     -
     -
     -
     - see :doc:`signoff_4`
     - second draw for review
   * - ``ecn_4``
     - ECN ECO, both rounds (second stopped)
     - -108.2
     -
     - +9.2 (FF)
     - 0
     - 0 router
     - 831 cells copied; EST-0104 in the second round
   * - ``ecn_7``
     - ECN ECO to GDS, signed off
     - -1.9
     - -1.9
     - +9.4 (FF)
     - 0
     - 0 router
     - SIGNOFF FAIL: port buffer, setup, 9 bits of equivalence
   * - ``ecn_9``
     - ECN ECO to GDS, two rounds
     - +19.1
     - 0
     - +10.0 (FF)
     - 0
     - 0 router
     - ECO's own view after the second round; 762 cells copied
   * - ``ecn_signoff_1``
     - ``signoff run signoff/rxv_ecn.toml`` on ``ecn_9``
     - +8.1
     - 0
     - +9.4 (FF), +17.9 (SS)
     - 0
     - 0 judged
     - SIGNOFF FAIL: equiv and rtl, 2 bits of ``read_data_q``
   * - ``ecn_10``
     - ECN ECO to GDS, two rounds, reuses proved
     - +4.0
     - 0
     - +10.0 (FF)
     - 0
     - 0 router
     - ECO's own view after the second round; 767 cells copied
   * - ``ecn_signoff_2``
     - ``signoff run signoff/rxv_ecn.toml --record`` on ``ecn_10``
     - +13.4
     - 0
     - +9.9 (FF), +18.0 (SS)
     - 0
     - 0 judged
     - SIGNOFF OPEN: 64 CRC registers undecided in equiv (tool row)
   * - ``signoff_5``
     - ``make signoff`` of ``3a225de``, clean checkout
     - +23.1
     - 0
     - +6.2 (FF), +13.3 (SS)
     - 0
     - 0 judged
     - SIGNOFF PASS rxv; databases equal to ``release_1``'s
   * - ``ecn_11``
     - ``make ecn`` in the same checkout
     - +4.0
     - 0
     - +10.0 (FF)
     - 0
     - 0 router
     - final database equal to ``ecn_10``'s bit for bit
   * - ``ecn_signoff_3``
     - ``make ecn``'s ``signoff run`` on ``ecn_11``
     - +13.4
     - 0
     - +9.9 (FF), +18.0 (SS)
     - 0
     - 0 judged
     - SIGNOFF OPEN: the tool row only
   * - ``ecn_release_1``
     - ``signoff run --release`` on ``ecn_11``
     - +13.4
     - 0
     - +9.9 (FF), +18.0 (SS)
     - 0
     - 0 judged
     - SIGNOFF FAIL: equiv (the tool row), 30 passed
   * - ``compact_trial_1``
     - detailed route (release 1.2 trial, stage fences at the edges)
     - +29.3
     - 0
     - +2.8 (FF), +10.1 (SS)
     - 0
     - 0
     - 62.1% at floorplan; 6,111 hold buffers at the tree stage
   * - ``compact_ir_1``
     - ``signoff run --only power,ir`` on ``compact_trial_1``
     -
     -
     -
     -
     -
     - 93.37 mW; drop 2.58% VDD, 2.80% VSS
   * - ``compact_trial_2``
     - clock tree (stage fences at the stream band)
     - +20.5
     - 0
     - +9.5 (FF, before the route)
     - not run
     - not run
     - 2,586 hold buffers at the tree stage
   * - ``compact_1``
     - final (stage 1 by the hot row)
     - +16.3
     - 0
     - +10.2 (FF), +19.6 (SS)
     - 0
     - 0
     - 3,448 hold buffers, 552 spare cells
   * - ``compact_signoff_1``
     - ``signoff run`` on ``compact_1``
     - +16.3
     - 0
     - +10.2 (FF)
     - 0
     - 0 judged
     - SIGNOFF FAIL: goals (92.52 mW), record; 28 passed
   * - ``compact_2``
     - final (both stages below the static row)
     - +25.0
     - 0
     - +10.8 (FF), +16.5 (SS)
     - 0
     - 0
     - 3,596 hold buffers, 552 spare cells
   * - ``compact_signoff_2``
     - ``signoff run --record`` on ``compact_2``
     - +25.0
     - 0
     - +10.8 (FF), +16.5 (SS)
     - 0
     - 0 judged
     - SIGNOFF FAIL: goals (power 92.68 mW) alone, 28 passed
   * - ``compact_3``
     - final (``pt_in`` buffers by stage 1)
     - +24.2
     - 0
     - +11.0 (FF), +27.4 (SS)
     - 0
     - 0
     - 3,414 hold buffers, 552 spare cells
   * - ``compact_signoff_3``
     - ``signoff run --record`` on ``compact_3``
     - +24.2
     - 0
     - +11.0 (FF), +27.4 (SS)
     - 0
     - 0 judged
     - SIGNOFF PASS, 29 passed; 92.15 mW
   * - ``compact_release_1``
     - ``make compact`` from a clean clone of ``b7987e8``, with its whole sign-off
     - +19.0
     - 0
     - +8.2 (FF), +20.1 (SS)
     - 0
     - 0 judged
     - SIGNOFF PASS, 30 passed; one FF endpoint under 10 ps; compact-checks failed (shift check's macro list)
   * - ``compact_release_signoff_1``
     - ``signoff run --release`` on ``compact_release_1``
     - +19.0
     - 0
     - +8.2 (FF), +20.1 (SS)
     - 0
     - 0 judged
     - SIGNOFF PASS, 30 passed; 92.12 mW
   * - ``compact_4``
     - final, from synthesis, with the register bridge mend; both ECO rounds
     - -43.3
     - 0
     - +9.4 (FF, round 1's own extraction)
     - 0
     - 0
     - stopped at the final timing: the ECO rounds lost setup on a 92-sink select net
   * - ``compact_5``
     - ``compact_4``'s route finished without ECO
     - +13.4
     - 0
     - +3.9 (FF), +21.2 (SS)
     - 0
     - 0
     - 2,255 hold buffers, 552 spare cells; check-shift-hold failed (8 SE pins, -22.1 ps)
   * - ``compact_signoff_5``
     - ``signoff run --record`` on ``compact_5``
     - +13.4
     - 0
     - +3.9 (FF), +21.2 (SS)
     - 0
     - 0 judged
     - SIGNOFF FAIL, 28 passed, failed: gatesim (a null handle in the bench, since nested); 92.05 mW
   * - ``compact_signoff_6``
     - whole ``signoff run`` on ``compact_5``, mended bench
     - +13.4
     - 0
     - +3.9 (FF), +21.2 (SS)
     - 0
     - 0 judged
     - SIGNOFF PASS, 30 passed; 92.05 mW
   * - ``compact_6a``
     - clock tree, from synthesis, one-flop mend set from any ``reg_ack``
     -
     -
     -
     -
     -
     - stopped at global route: the bench found a request raised during a reset never served; 2,461 hold buffers at the tree
   * - ``compact_6b``
     - final, present mend, scan ports with clocked minimum arrivals only
     - -1,555.8
     - -4,152,018
     - +21.8 (SS)
     - 0
     - 0
     - stopped at the final timing: no setup path from ``scan_en``, its buffers chained 22 deep
   * - ``compact_6``
     - final, from synthesis, present mend and ``rxv_compact_flow.sdc``, no ECO
     - +23.1
     - 0
     - +6.1 (FF), +8.2 (SS)
     - 0
     - 0
     - 2,769 hold buffers, 552 spare cells; check-shift-hold passed (+8.2 SS, +6.1 FF)
   * - ``compact_signoff_7``
     - ``signoff run --record`` on ``compact_6``
     - +23.1
     - 0
     - +6.1 (FF), +8.2 (SS)
     - 0
     - 0 judged
     - SIGNOFF FAIL, 28 passed, failed: electrical (slew at 25 SE pins, 0.3334 ns of 0.32, pending); 91.88 mW
   * - ``compact_7``
     - final, slew ECO (``COMPACT_ECO=slew``) on ``compact_6``'s routed database
     - +29.7
     - 0
     - +6.0 (FF), +8.3 (SS)
     - 0
     - 0
     - 4 buffers on 4 nets, 168 nets routed again; worst slew 0.2823 ns; check-shift-hold passed (+8.3 SS, +6.0 FF)
   * - ``compact_signoff_8``
     - ``signoff run --record`` on ``compact_7``
     - +29.7
     - 0
     - +6.0 (FF), +8.2 (SS)
     - 0
     - 0 judged
     - SIGNOFF PASS, 29 passed; 91.88 mW
``compact_trial_1`` to ``compact_signoff_3`` are release 1.2, the compact derivative, in a
development build (12 threads): the trials in :doc:`compact_trials`, the whole flows and their
sign-offs in :doc:`compact_1` and :doc:`compact_3`. ``compact_release_1`` and
``compact_release_signoff_1`` are its release run from a clean checkout (:doc:`compact_3`).
``compact_4``, ``compact_5``, ``compact_signoff_5`` and ``compact_signoff_6`` are the first layout with the register
bridge mend, on a new machine at 12 threads (:doc:`compact_4`). ``compact_6a`` to ``compact_signoff_7`` are the layout of the mend as it stands (:doc:`compact_6`), and ``compact_7`` and
``compact_signoff_8`` its slew ECO and sign-off (:doc:`compact_7`); the slack of ``compact_6`` is sign-off's, that of
``compact_6b`` the flow's final timing at func SS, that of ``compact_7`` the flow's final timing. The slack of the trials and of ``compact_1`` is the flow's own on
OpenRCX extraction, that of the sign-off rows sign-off's.

``ecn_1`` to ``ecn_10`` are the ECO of release 1.1 on the final database of ``final_4``, in a
development build (12 threads), and ``ecn_signoff_1`` and ``ecn_signoff_2`` are the sign-offs of
``ecn_9`` and ``ecn_10``. The slack of ``ecn_9`` and ``ecn_10`` is the ECO's own view after its
second round, that of ``ecn_4`` its extraction after the first round, and that of ``ecn_7``
sign-off's. The records are :doc:`ecn_9` and :doc:`ecn_10`. ``signoff_5``, ``ecn_11``,
``ecn_signoff_3`` and ``ecn_release_1`` are the release run of both releases from one clean checkout
(:doc:`ecn_release`).

``route_5``, ``eco_8``, ``final_4`` and ``signoff_4`` are one ``make signoff`` from a clean
clone with an empty build folder (12 threads), started on ``86109ab`` (the lock with the outline
goal). The clone was brought forward before the ECO to ``408271b`` (the ECO that keeps the wires),
again to ``bdc36b6`` when ``eco_7`` had stopped, and to ``a393798`` before the finish, by commits
that change no input of an earlier stage. Synthesis to detailed route took 65 minutes, and
``route_5`` is the database of ``route_4`` bit for bit. ``eco_7`` stopped with DRT-1231 and
``eco_8`` routed clean in 12.7 minutes, keeping the wires of 97.6% of the nets (:doc:`eco_7`).
``release_1`` is ``signoff run --release`` on the GDS of ``final_4`` with its own ``--out``, and
``draw_1`` and ``draw_2`` the second draw for review. The record is :doc:`signoff_4`.

``route_4``, ``eco_5``, ``final_3`` and ``signoff_3`` are one ``make signoff`` from a clean clone
of ``615bce9`` with an empty build folder (12 threads), the first with repair margins (setup 20 ps,
slew and capacitance 15%), buffered ``scan_out`` ports and the ECO that routes every net again. The
clone was brought forward once, before the sign-off step, by ``084f1d8``, which changes only
``signoff/pending``. Synthesis to detailed route took about an hour: 0 overflow at global route,
where repair met setup with +27.1 ps and hold with +10.0 ps; the detailed route took 22 minutes with
0 violations. The ECO stage read +20.8 ps of setup and one hold miss of -3.3 ps (its log does not
name the endpoint), so it repaired: 2 slew buffers, 453 hold buffers for the 10 ps margin, then a
whole global route (0 overflow) and a detailed route from no wires, 20.5 minutes, 0 violations.
``make final-timing`` (OpenRCX, one corner a session) read func SS +24.2 ps setup and +12.8 ps hold,
func FF +3.6 ps hold, shift SS +807.6 and +22.8 ps, shift FF +4.8 ps hold, with no slew or
capacitance violation. The project's checks passed (SLVT 2.91%, 1,453 of 49,885 cells; 28 chains
and 9,338 flops shifted; no unknown control output in 738 samples; shift hold at SS and FF), and
``make signoff`` ended ``signoff: 6 passed, 0 failed``. ``final_3.png`` is the layout of
``eco/6_final.odb``. The record is :doc:`signoff_3`.

``route_3``, ``eco_4`` and ``final_2`` are one ``make signoff`` from a clean clone of the
repository with an empty build folder (6 threads, started on ``f7ed092``). The clone was brought
forward before each stage that a later commit touched, and only by commits that change no input of
an earlier stage: ``ac68e05`` and ``2ca311a`` (the ECO stage and its make rule) before the ECO,
``667a445`` (the timing report) before ``final-timing``, ``3dd40b3`` (the pending list) before the
sign-off run ``signoff_2``, and ``c10e819`` (one more pending row) before ``make signoff``'s own
sign-off step, whose result was lost with the machine before it was read. Synthesis to detailed route took 2 hours 20 minutes, the detailed route 88 minutes
with 0 violations. Its slack is from ``make final-timing`` (OpenRCX, one corner a session): func at
SS -4.3 ps setup on ``desc_data[46]`` (3 outputs, -6.7 ps in all) and +6.0 ps hold; shift at SS
+806.8 ps and +24.7 ps. ``eco_4`` found those 3 setup misses (-5.7 ps in its own view) and 5 slew
nets, and brought setup to +6.2 ps with 3 buffers and a Vt swap, then added 336 hold buffers for the
10 ps margin. Its detailed route stopped in the second optimization pass with DRT-1231 on
``u_stream_delay.g_stage[6].data_reg[155]/SI``, so ``make`` carried the routed database into the
variant ``eco`` unchanged (``eco/eco_not_applied.txt``) and finished it as ``final_2``.

``eco_2`` and ``eco_3`` are the ECO stage on ``route_2`` again (``make eco-stage``, 6 threads).
``eco_2`` added ``repair_design`` (3 slew violations, 3 buffers) and routed afresh the nets of the
cells that abut a new one (823 cells, 2,480 nets); ``eco_3`` also kept one site free on either side
of each new cell while it was legalized (764 neighbours, 2,365 nets). Both stopped in the second
optimization pass of the detailed route with DRT-1231 on the pin that stopped ``eco_1``,
``u_stream_delay.g_stage[6].data_reg[64]/D``, whose nets had been routed afresh, so neither the
neighbour nor its wires were the cause. The first two passes took about 22 minutes each at 6
threads, as long as in the full route. ``eco_2`` was stopped during its second try. ``eco_3``'s
second try, with that flop's five nets also routed afresh, stopped in the same pass with DRT-1231 on
two other flops' D pins (``u_stream_delay.g_stage[3].data_reg[114]`` and
``g_stage[4].data_reg[178]``), so a retry moves the stop rather than ending it; it was stopped there.
The cause inside the router's incremental pin access was not found.

``ir_grid_1`` is a trial of the power grid, not a build: ``final_1``'s database with its VDD and
VSS wires removed and ``pdngen`` run again with M8 and M9 straps every 10 um for each rail in
place of 20, feed points from ``flow/scripts/bump_sources.tcl`` on it, and
``signoff run --only ir`` (own ``--out``). The same check on ``final_1`` read 3.08% (VDD, at
``u_hot_b3``) and 3.18% (VSS, at ``u_hot_b2``); the trial read 2.20% and 1.85%, 15.4 mV at most.
``flow/hooks/pdn.tcl`` took that grid. The trial's database was not routed again, so its vias
between the straps and the signal wires were not checked for spacing.

``route_2`` and ``final_1`` are one build from an empty folder (``build/flow``, variant ``base``),
timed from OpenRCX extraction one corner a session, and by ``signoff`` in ``signoff_1``. ``eco_1``
is the ECO stage on ``route_2``. Its detailed route stopped in the third pass with DRT-1231 (two
pins of ``u_stream_delay.g_stage[6]`` flops, on nets that the repair did not touch, with no access
point), so no ECO database was written; its figures are the stage's own view before repair.

``cts_2`` and ``route_1`` are the same build (``build/flow-cts``), recorded in
:doc:`cts_skew` and :doc:`cts_scan_order`. The routed hold figures come from
one OpenRCX extraction in the flow's own session with both corners loaded,
not from ``signoff``. ``route_1.png`` is the routed layout.

The records: :doc:`compact_trials`, :doc:`compact_1`, :doc:`compact_3`, :doc:`compact_4`, :doc:`compact_6`, :doc:`compact_7`, :doc:`ecn_release`, :doc:`ecn_10`, :doc:`ecn_9`, :doc:`synth_1`, :doc:`place_1`, :doc:`cts_1`, :doc:`cts_skew`,
:doc:`cts_scan_order`, :doc:`route_2`, :doc:`signoff_1`, :doc:`signoff_2`, :doc:`signoff_3`.
