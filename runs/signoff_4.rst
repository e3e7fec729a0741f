signoff_4 and release_1: the clean build with the outline goal and the ECO that keeps wires
==========================================================================================

``make signoff HANDOFF_RUN=final_4`` in a clean clone with an empty build folder built
``route_5``, the ECO ``eco_8`` (:doc:`eco_7`), fill and GDS (``final_4``), ``make
final-timing``, the project's checks, its own whole sign-off run ``signoff_4`` and the hand-off
views, then the reports of the final database. On the same GDS and each with its own ``--out``:
``signoff run signoff/rxv.toml --release`` (``release_1``), the second draw for review with
``--only drc,mutants,rtl --seed 1`` and ``--seed 2`` (``draw_1``, ``draw_2``), and ``--record``.
The lock held the outline goal (``die_area_um2`` at most 20,856), and ``signoff/pending`` was
empty. The figures come from the build of ``a393798``.

``release_1`` ended ``SIGNOFF PASS rxv: 30 passed; not applicable: frozen, antenna, rebuilt,
levels``, with nothing open. Figures from its ``report.json``::

    synth_cells=39925 placed_cells=49885 die_area_um2=20855.2 core_area_um2=19618.8
    cell_area_um2=7184.2 utilisation_pct=57.3 wire_length_um=414117 vias=478514
    router_violations=0 drc_violations=0 drc_stock_markers=29145
    power_mw=92.12 macro_power_mw=55.46 clock_power_mw=10.39 ir_drop_pct=2.20 ir_drop_mv=15.4
    clock_skew_ns=0.0623 port_skew_ns=0.0440 lines_percent=99.84 branches_percent=98.38
    bench_latency_cycles=8 bench_bytes_per_cycle=64 bench_descriptors_per_cycle=1

Power, drop and every path through a macro are estimates, since the macros' views are typical
only and their power is the kit models' plus the requirements' figures.

Timing
------

Worst slack in ps. TNS is 0 in every mode and corner.

=====  ======  ======  ======
Mode   Corner  Setup   Hold
=====  ======  ======  ======
func   SS      +23.1   +13.3
func   TT      +114.1  +13.3
func   FF      +157.7  +6.2
shift  SS      +813.7  +13.3
shift  TT      +872.1  +13.3
shift  FF      +904.0  +6.2
=====  ======  ======  ======

::

    output_setup/func/SS 0.023059 ns (at least 0), _63794_/QN to desc_data[9]
    setup/func/SS 0.056092 ns (at least 0), desc_ready to u_desc_queue.desc_count[3]$_SDFF_PP0_/D
    hold/func/SS 0.013325 ns (at least 0), scan_in[2] to u_stream_delay.s1_data[379]$_DFF_P_/SI
    hold/func/FF 0.006171 ns (at least 0), u_rc_check.record_s5[133]$_DFF_P_/QN to u_rc_check.record_s5[131]$_DFF_P_/SI
    output_hold/func/FF 0.032281 ns (at least 0), u_stream_delay.tx_data[187]$_DFF_P_/QN to tx_data[187]
    slew/func/SS 0 pins over; worst _43200_/A 0.2874 ns (at most 0.32)

``make final-timing`` (OpenRCX, one corner a session) read the same worst setup and hold in func
and shift at SS and FF.

Hold at the ports
-----------------

``make report-port-hold`` on the timing tables of ``signoff_3`` and ``release_1``, at FF, against
the flow's 10 ps margin. The two modes give the same figures.

=================================  =================  =================
At FF, func and shift              ``signoff_3``      ``release_1``
=================================  =================  =================
Endpoints under 10 ps              230                27
Worst endpoint                     +3.6 ps            +6.2 ps
Paths from inputs under 10 ps      9                  2
Worst from an input                +3.6 ps            +8.3 ps
                                   (``ctx_data``)     (``pt_in[306]``)
Paths to outputs under 10 ps       0                  0
Worst to an output                 +33.4 ps           +32.3 ps
=================================  =================  =================

The two inputs still under the margin are ``pt_in[306]`` to ``u_pt_pipe.stage1_q[306]`` at
+8.3 ps and ``scan_in[17]`` to ``u_stream_delay.g_stage[3].data_reg[30]/SI`` at +9.4 ps. The ECO
repaired every endpoint to +10.0 ps in its own view, and neither path's nets changed in it. The
router, though, also changed the wires of 107 nets that the ECO had not listed, and 35 of them
are clock nets, the roots of ``clk_core`` and ``clk_pt`` among them (the list that ``make
eco-wires`` writes). The clocks' mean arrival at FF moved from 148.9 to 148.6 ps (``clk_core``)
and from 125.8 to 124.3 ps (``clk_pt``), and the port budgets and capture clocks moved with it,
which is the likely cause. The 25 internal endpoints under the margin (worst the scan hop
``u_rc_check.record_s5[133]`` to ``[131]``) were not traced one by one. A second repair on the
final extraction would meet them all. It was not run for this release, so 27 endpoints at FF
stand under the flow's margin, though none misses.

Checks
------

All 30 judged checks passed in ``release_1``. Among them: LVS by metal traced to the cells' pins (ASAP7 has
no LVS deck), routing (0 opens, shorts and router violations in 51,022 nets), clocks (port skew
26.4 ps of 50 on ``clk_core`` and 44.0 ps of 62.5 on ``clk_pt`` at SS), coverage (99.84% of lines,
98.38% of branches), IR drop (2.20% VDD, 15.4 mV at ``u_hot_b3``; 1.85% VSS, 13 mV at
``u_hot_b2``), DRC (0 judged markers on 45 of the die's 221 windows; 29,145 markers in the 18
rules that stock blocks break too), mutants (30 of 30, and 17 of 20 control mutants), and goals
(the outline at 20,855.2 um2 of at most 20,856).

What the tool's notes say it left out or estimated: equivalence rests on 20,000 random cycles at
68 of 30,157 compare points (``u_icrc_check`` accumulator and term registers) and compares only
with ``scan_en`` and ``scan_mode`` at 0, without the 28 ``scan_out`` ports; DRC saw 45 of 221
windows; crossings searched no scan path and not the shift mode; the three control survivors are
those of earlier runs (``reg_bridge.sv`` lines 97 and 171, ``ctx_store.sv`` line 97).

Second draw
-----------

Both draws passed their three checks.

=========================  ===========================  ===========================
Check                      ``draw_1`` (``--seed 1``)    ``draw_2`` (``--seed 2``)
=========================  ===========================  ===========================
DRC                        0 judged, 29,442 stock        0 judged, 30,303 stock
                           markers in 19 rules           markers in 19 rules
Mutants, all               28 of 30                      28 of 30
Mutants, control           19 of 20                      18 of 20
RTL against the netlist    passed, 68 compare points     passed, as ``draw_1``
                           by random cycles
=========================  ===========================  ===========================

Each draw ran the deck on another 45 windows. A nineteenth stock rule shows in both, which the
tool does not judge. The new mutants left seven survivors that no test of the project kills yet,
and they are listed here as misses of the bench:

* ``draw_1``: 14, the clock of ``u_stream_delay.g_stage[1].u_gate`` inverted at the write clock
  of ``u_hot_b1``; 19, a bit of the hot bank 0 read address stuck at 0 in the S3 stale compare;
  108, the core reset stuck at 0 as the clear of ``u_icrc_check.s1_valid``.
* ``draw_2``: 17, ``~reg_write`` stuck at 1 in the ID register read; 29, the forwarding-table QP
  compare stuck at 0 in the clear on a hot write; 91, ``~access_q`` stuck at 1 in the bridge's
  access start; 102, ``scan_mode`` stuck at 1 in the register bridge's core reset synchronizer.

They were not studied further in this run.

Project's checks and reports
----------------------------

In the same ``make signoff``: the floorplan and scan check, the withdrawn-macro guard, SLVT share,
scan shift through 28 chains and 9,338 flops, the four-state reset simulation, shift timing with
``scan_en`` free at SS and FF, and the hand-off view check. The reports of the final database:
6,048 hold buffers (476 at macro inputs, 2,146 on paths from inputs, 1,719 on scan hops between
clock nets, 1,707 on other register inputs), power by group (macros 55.5 mW, flops 15.8, clock
tree 10.4, other logic 9.1, hold buffers 1.4, 92.1 mW in all), insertion delay and skew per clock
(doc/specification.rst, Clock structure), and the ECO's wires (49,786 of 51,022 nets kept).
