signoff_3: whole sign-off run of make signoff, clean build
=========================================================

``make signoff`` in a clean clone of the repository with an empty build folder: ``route_4``, the
ECO stage ``eco_5``, fill and GDS (``final_3``), ``make final-timing``, the project's checks, then
its own step ``signoff run signoff/rxv.toml -j 8 --out build/signoff/rxv`` on that GDS, and the
hand-off views. Both modes, SS, TT and FF, extracted wires. The pending list was empty (``084f1d8``).

The run ended ``SIGNOFF PASS rxv: 30 passed; not applicable: frozen, antenna, rebuilt, levels``,
and ``make signoff`` ended ``signoff: 6 passed, 0 failed``. Figures from the run::

    synth_cells=39925 placed_cells=49885 die_area_um2=20855 core_area_um2=19619
    die_width_um=129.6 die_height_um=160.92 core_width_um=125.28 core_height_um=156.6
    cell_area_um2=7184.2 utilisation_pct=57.3 wire_length_um=414489 router_violations=0
    power_mw=92.13 ir_drop_pct=2.20 drc_violations=0 drc_stock_markers=29153
    timed_endpoints=50479 clock_skew_ns=0.0586 lines_percent=99.8 branches_percent=98.4

Power is at TT with the workload's activity and the macros at the specification's 3 and 2.5 mW,
and the macros' timing views are typical only, so power, drop and every path through a macro are
estimates.

Timing
------

Worst slack in ps (``setup_slack_MODE_CORNER_ns``, ``hold_slack_...``). TNS is 0 in every mode and
corner, since no endpoint misses.

=====  ======  ======  ======
Mode   Corner  Setup   Hold
=====  ======  ======  ======
func   SS      +24.2   +12.8
func   TT      +109.5  +10.6
func   FF      +153.0  +3.6
shift  SS      +807.6  +12.8
shift  TT      +868.2  +10.6
shift  FF      +901.4  +3.6
=====  ======  ======  ======

The tool's lines for the worst paths::

    output_setup/func/SS 0.024212 ns (at least 0), _63795_/QN to desc_data[50]
    setup/func/SS 0.058678 ns (at least 0), desc_ready to u_desc_queue.desc_count[3]$_SDFF_PP0_/D
    hold/func/SS 0.012777 ns (at least 0), scan_in[2] to u_stream_delay.s1_data[379]$_DFF_P_/SI
    hold/func/FF 0.003611 ns (at least 0), ctx_data[161] to u_ctx_store.held_hot[33]$_DFFE_PP_/D
    slew/func/SS 0 pins over; worst u_desc_queue.entries[2][10]$_DFFE_PP_/SE 0.2698 ns (at most 0.32)
    port_buffers 0 ports meet logic with no buffer or pad between

``make final-timing`` (OpenRCX, one corner a session) read the same setup and hold at SS and FF in
func, and in shift +807.6 ps setup and +22.8 ps hold at SS and +4.8 ps hold at FF.

Checks
------

All 30 judged checks passed: lock, placement, grid, size, structure, design, equivalence, LVS
(metal traced to the cells' pins; ASAP7 has no LVS deck), parasitics, electrical (slew,
capacitance, port buffers), slack (36 items), corners, macros, crossings, coverage (99.8% of lines,
98.4% of branches), routing (0 opens, shorts and router violations), bench (17 items), power,
gate-level simulation (24 items), IR drop (2.20% VDD, 15.4 mV at ``u_hot_b3``; 1.85% VSS at
``u_hot_b2``; 140 VDD and 216 VSS feed points), DRC (0 judged markers: 258 rules on 45 of the die's
221 windows; 29,153 markers in the 18 rules that stock blocks break too), mutants, RTL, clocks
(port skew 26.9 ps of 50 on ``clk_core`` at SS), exceptions, sdc, constrained, goals, faults and
record.

What the tool's notes say it left out or estimated, read from the run's output:

* equivalence: 68 of 30,157 compare points rest on 20,000 random cycles, not a proof
  (``u_icrc_check`` accumulator and term registers), compared with ``scan_en`` and ``scan_mode``
  at 0, and the 28 ``scan_out`` ports not compared; the chains are flushed by
  ``make check-scan-shift``.
* DRC ran on 45 of 221 windows.
* crossings searched no path along the scan chains, and mode shift not at all.
* mutants: three control survivors (``reg_bridge.sv`` lines 97 and 171, ``ctx_store.sv`` line 97),
  as in earlier runs (``doc/verification.rst``).

The project's own checks in the same ``make signoff``: SLVT share 2.91% (1,453 of 49,885 cells),
scan shift through 28 chains and 9,338 flops, four-state reset simulation (no unknown control
output in 738 samples), shift timing with ``scan_en`` free at SS and FF, the floorplan and scan
check, the withdrawn-macro guard, and the hand-off view check (11 files, die 129.600 by 160.920 um,
2,668 ports).

Record
------

``signoff run signoff/rxv.toml -j 8 --record --out build/signoff/rxv.record`` on the same GDS, after
``make signoff``, wrote ``runs/signoff.csv`` (16 figures) and ended ``SIGNOFF PASS rxv: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, record``, with the same figures as the run above.
