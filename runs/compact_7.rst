Slew repair after routing on the compact derivative, run compact_7
==================================================================

``compact_7`` is release 1.2's ECO stage with ``COMPACT_ECO=slew`` (the
default since ``fb0ec79``) on the routed database of ``compact_6``
(:doc:`compact_6`), then fill, final report and GDS: ``make compact-finish``
in ``build/compact`` at 12 threads with the scripts of ``fb0ec79``. Every
input of the stages before the ECO had the content that ``compact_6`` was
built from (the patched sources compared file for file, and no flow file
changed between ``505c7e1`` and ``90e8227``), so no stage before the ECO ran
again. The checkout had been laid anew, so the results' dates were moved
forward, in their order, past the checkout's before make ran. Its whole
sign-off with ``--record`` is ``compact_signoff_8``.

Cause
-----

``compact_signoff_7`` failed ``electrical`` on 25 SE pins of pass-through
stage flops, worst 0.3334 ns against 0.32 ns. The flow repairs slew at
placement and at global route, each time on estimated wires.
``flow/scripts/net_slews.tcl`` gives each net's slew at its driver and at its
worst load on ``compact_6``'s final database at SS, once with sign-off's
extraction (``compact_signoff_7``'s ``SS.spef``) and once with the
placement estimates. ``flow/scripts/net_slews_compare.py`` sets the two
against each other (A extracted, B estimated):

::

    net-slews loads    1-4:  41985 nets, mean rise driver to worst load A   -0.0 ps, B   -0.0 ps; worst load slew A  246.3 ps
    net-slews loads   5-15:   2951 nets, mean rise driver to worst load A    1.9 ps, B    1.6 ps; worst load slew A  281.8 ps
    net-slews loads  16-31:    447 nets, mean rise driver to worst load A    9.8 ps, B    3.7 ps; worst load slew A  232.1 ps
    net-slews loads  32-63:    288 nets, mean rise driver to worst load A   28.2 ps, B    7.5 ps; worst load slew A  280.8 ps
    net-slews loads    64+:     45 nets, mean rise driver to worst load A   68.2 ps, B   13.3 ps; worst load slew A  333.4 ps
    net-slews nets with a load at 90% of 320 ps or more in A: 3
    net-slews nets with a load at 100% of 320 ps or more in A: 1
    net-slews net6155 loads 83 driver BUFx10_ASAP7_75t_L 140.0 ps, worst load 333.4 ps (B 167.3 ps) at u_pt_pipe.pt_out[465]$_SDFF_PP0_/SE
    net-slews net6025 loads 79 driver BUFx10_ASAP7_75t_L 133.3 ps, worst load 317.5 ps (B 164.8 ps) at place6025/A
    net-slews net5948 loads 77 driver BUFx10_ASAP7_75t_L 130.4 ps, worst load 307.8 ps (B 167.4 ps) at u_rx_ingress.s0_data[140]$_DFF_P_/SE

On nets of many loads the estimates give a fifth of the rise that the routed
wires give, so a net that placement leaves well inside the limit can end over
it. The three nets at 90% of the limit or more are all of the ``scan_en``
tree. The global route's repair, on its own estimates, had found 3 slew
misses and added 5 buffers. The flow's own extraction of ``compact_6``'s
routed database (``flow/scripts/extract_spef.tcl``) gave the same worst load
slews as sign-off's for the 20 worst nets, to 1 ps.

The mend is the ECO stage that release 1.0 already has, run after routing in
every build of the derivative with ``RXV_ECO_SLEW_ONLY``: on the flow's
extraction of the routed wires, a pin within 10% of its slew or capacitance
limit is a miss (``RXV_ECO_SLEW_MARGIN``), and ``repair_design`` runs alone.
Timing repair does not run, since its rounds in ``compact_4`` rebuffered the
select net ahead of ``desc_data`` and lost setup (:doc:`compact_4`).
``net_slews_compare.py`` stops with ``FAIL net-slews`` on a table row of 4
fields and on an empty table.

ECO
---

::

    ECO before: setup 23.8 ps, hold 6.1 ps, hold TNS 0.0 ps
    ECO worst slew 333.8 ps against 320.0 ps, worst capacitance at 36.1% of its limit
    ECO misses: slew 1 capacitance 0
    [INFO RSZ-0034] Found 4 slew violations.
    [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
    ECO after repair_design: worst slew 281.8 ps, setup 31.2 ps, hold 6.1 ps
    ECO: 160 nets with a wire split on a pin away from its access point
    ECO: 4 cells added, 4 new, resized or moved, 168 of 48462 nets to route again
    ECO: detailed route done

The figures after ``repair_design`` are on extracted wires for the nets that
it left and estimates for the eight that it made or split. It added four
``BUFx24``: ``load_slew9127`` on ``net6155`` (``scan_en`` to the pass-through
SE pins) and ``load_slew9129`` on ``net5948`` (``scan_en`` to
``u_rx_ingress.s0_data``), each taking most of the loads, and
``wire9128`` on ``net6025`` (``scan_en`` tree) and ``wire9126`` on
``net5911``, a select net of 53 loads from ``place5912`` to the ``OA211x2``
cells ahead of ``desc_data``. The detailed route took 24 minutes (1,048
violations after the first pass, none after the fourth), and the
stage needed no whole re-route. The same tables on ``compact_7``'s final
database with ``compact_signoff_8``'s extraction:

::

    net-slews loads   32-63:    290 nets, mean rise driver to worst load A   28.1 ps, B    7.6 ps; worst load slew A  274.4 ps
    net-slews loads    64+:     44 nets, mean rise driver to worst load A   63.7 ps, B   14.1 ps; worst load slew A  275.6 ps
    net-slews nets with a load at 90% of 320 ps or more in A: 0
    net-slews _08050_ loads 7 driver SDFHx1_ASAP7_75t_L 273.1 ps, worst load 282.3 ps (B 234.4 ps) at _38347_/B

The four nets' worst loads at SS (ps, extracted):

.. list-table::
   :header-rows: 1
   :widths: 24 14 24 14

   * - Net before
     - Worst load
     - Now: driver net, new net
     - Worst loads
   * - ``net6155`` (83 loads)
     - 333.4
     - ``net6155`` (39), ``net9126`` (45)
     - 111.0, 125.8
   * - ``net6025`` (79)
     - 317.5
     - ``net6025`` (12), ``net9127`` (68)
     - 36.3, 208.1
   * - ``net5948`` (77)
     - 307.8
     - ``net5948`` (13), ``net9128`` (65)
     - 37.7, 220.8
   * - ``net5911`` (53)
     - 280.8
     - ``net5911`` (1), ``net9125`` (53)
     - 17.9, 159.8

The flow's final timing (``make compact-final-timing``, its own extraction)
read setup +29.7 ps at func SS and +178.9 ps at FF, hold +8.3 ps at SS and
+6.0 ps at FF, and no slew or capacitance miss.

Checks
------

``make compact-check`` and ``make compact-checks`` on ``compact_7``:

::

    CHECK FLOORPLAN PASS
    PASS check-slvt SLVT share 3.21% (1534 of 47786 standard cells, limit 32%)
    PASS check-scan-shift 28 chains shifted, 9436 flops
    PASS check-x-after-reset no unknown control output in 738 samples
    shift-hold SS hold WNS 8.3 ps TNS 0.0 ps
    shift-hold FF hold WNS 6.0 ps TNS 0.0 ps
    PASS check-shift-hold
    PASS check-spares 552 cells in 46 clusters, worst reach 14.76 um

compact_signoff_8
-----------------

``make compact-signoff-record SIGNOFF_CORES=10`` on ``compact_7``'s GDS. A
first start, with the six slew rows of ``compact_signoff_7`` still in
``signoff/pending``, found nothing under them (``fail pending/slew/func/SS:
nothing fails under the pending row ...: remove the row``, for all six) and
was stopped once ``electrical`` had reported; nothing of it was recorded.
With the rows taken out (``037cc66``) the run ended:

::

    PASS  electrical   13 of 13 items passed, 556 s
    PASS  slack        36 of 36 items passed, 558 s
    PASS  gatesim      24 of 24 items passed, 1319 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rxv_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table:: compact_signoff_8, worst slack in ps by mode and corner (sign-off's extraction)
   :header-rows: 1
   :widths: 20 16 16 16

   * -
     - SS
     - TT
     - FF
   * - func setup
     - +29.7
     - +134.4
     - +178.9
   * - func hold
     - +8.2
     - +8.4
     - +6.0
   * - shift setup
     - +818.6
     - +874.9
     - +906.1
   * - shift hold
     - +8.2
     - +8.4
     - +6.0

Setup's worst is ``_65321_/QN`` to ``desc_data[17]`` (+29.7 ps at SS; +23.1
ps in ``compact_6``), and between registers it is +47.6 ps. Hold's worst is
``scan_in[2]`` to ``u_rc_check.record_wait[31]`` SI at SS and TT and
``u_stream_delay.g_stage[2].data_reg[241]`` into ``g_stage[3]`` at FF. The
worst slew is 0.2823 ns at SS (``_38347_/B``, on the ``QN`` net of an
``SDFHx1``), 0.2634 ns at TT and 0.2701 ns at FF, the worst capacitance
8.32 fF of 23.04. Power is 91.88 mW on the workload at TT (goal 92.25 mW),
the drop 2.42% on VDD (at ``u_hot_b3``) and 2.05% on VSS, the wire 400,665
um, and the DRC deck left no judged marker. LVS, equivalence against its own
synthesis, the comparison with the RTL, the bench, the gate-level runs,
coverage, mutants and crossings passed.

``make compact-handoff COMPACT_RUN=compact_7`` wrote and checked the 12 views
(MANIFEST: run ``compact_7``, commit ``f1680a3``, clean tree):

::

    shift-clocks scan flops 9436 (9436 in the chain order), with no clock 0
    shift-clocks scan ports 56, untimed 0
    PASS check-handoff 12 files in build/handoff-compact, die 119.232 BY 147.960, 2668 ports

.. image:: compact_7_units.png
   :width: 480
   :alt: final layout of compact_7 with standard cells coloured by unit

Reports
-------

``make compact-reports`` on ``compact_7`` and ``compact_signoff_8``'s tables
(all four passed; clock tree at SS, hold buffers, power by group, hold at the
ports):

::

    clock-tree SS clk_core registers 8230 insertion late min 251.5 max 291.4 mean 268.6 skew 40.0 early min 215.6 max 250.9 mean 231.3 skew 35.3 ps
    clock-tree SS clk_pt registers 1154 insertion late min 200.7 max 229.0 mean 210.6 skew 28.3 early min 175.0 max 198.6 mean 182.9 skew 23.5 ps
    clock-tree SS clk_reg registers 52 insertion late min 79.1 max 83.2 mean 81.0 skew 4.2 early min 68.7 max 71.9 mean 70.1 skew 3.2 ps
    hold-buffers total 2769
    hold-buffers stage cts 2519
    hold-buffers stage grt 250
    hold-buffers stage eco 0
    power-groups total 91.881 mW, the tool's 91.881 mW (-0.0000%)
    port-hold func FF all endpoints: 20712, under 10 ps 112, worst 6.0 ps at u_stream_delay.g_stage[3].data_reg[241]$_DFF_P_/D from u_stream_delay.g_stage[2].data_reg[241]$_DFF_P_/QN

The ECO added no hold buffer, and its route of 168 nets moved the clock
tree's SS skew at ``clk_core``'s registers from 41.7 to 40.0 ps. 112 FF
endpoints are under the flow's 10 ps margin (115 in ``compact_6``); the slew
ECO repairs no hold.
