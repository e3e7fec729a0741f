signoff_2: whole sign-off run on the clean build
================================================

``signoff run signoff/rxv.toml -j 8 --out build/signoff/rxv.release`` in a clean clone of the
repository, on ``final_2``: the GDS that ``make signoff`` built there from an empty build folder
(``route_3``). That build's ECO stage stopped in its detailed route (``eco_4``), so the variant
``eco`` holds the routed database unchanged. Both modes, SS, TT and FF, extracted wires. The run
was started by hand on the finished GDS, while ``make signoff`` went on with its own checks, with
the pending list of ``3dd40b3``.

The run ended ``SIGNOFF FAIL``: 28 checks passed, ``slack`` was open (its miss is on the pending
list), and ``electrical`` failed on an item that the list did not hold yet, nine ``scan_out`` ports
without a buffer. That row was added (``c10e819``) before ``make signoff`` started its own
sign-off step on the same GDS. The machine was replaced while that step ran, and its result was
lost before it was read, so this run stands as the build's sign-off record. ``record`` passed all 18 items against
``runs/signoff.csv`` from ``signoff_1``, so the file was not written again. Figures from the run::

    synth_cells=39925 placed_cells=49270 die_area_um2=20855 core_area_um2=19619
    cell_area_um2=7137.6 utilisation_pct=57.1 wire_length_um=412703 router_violations=0
    power_mw=92.02 ir_drop_pct=2.20 drc_violations=0 timed_endpoints=50479 clock_skew_ns=0.0395

Power is at TT with the workload's activity and the macros at the specification's 3 and 2.5 mW,
so power and drop are estimates.

Timing
------

Worst slack in ps, from the run's figures (``setup_slack_MODE_CORNER_ns``, ``hold_slack_...``):

=====  ======  ======  ======
Mode   Corner  Setup   Hold
=====  ======  ======  ======
func   SS      -4.3    +6.0
func   TT      +95.4   +6.7
func   FF      +148.5  0.0
shift  SS      +806.8  +6.0
shift  TT      +867.8  +6.7
shift  FF      +901.2  0.0
=====  ======  ======  ======

The setup miss is 3 of 1,265 output endpoints, -6.7 ps in all, all on ``desc_data``; TNS is 0
elsewhere. Hold at FF is 0.0 ps to one decimal, met but with none of the 10 ps margin that the
flow keeps, which the ECO stage was to restore. ``make final-timing`` (OpenRCX, one corner a
session) read the same -4.3 ps and +6.0 ps at SS.

Open items
----------

The tool's lines::

    fail slew/func/SS: 6 pins over; worst load_slew11951/A 0.3592 ns (at most 0.32), u_stream_delay.g_stage[2].data_reg[310]$_DFF_P_/QN 0.3592 ns (at most 0.32)
    fail slew/shift/SS: 6 pins over; worst load_slew11951/A 0.3592 ns (at most 0.32), ...
    fail port_buffers: 9 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[23], scan_out[2], scan_out[3] and 4 more
    fail output_setup/func/SS: -0.004296 ns (at least 0), _63795_/QN to desc_data[46]; 3 of 1265 endpoints miss, by 0.006731 ns in all

* Setup and slew: ``eco_4`` found both in its own view (-5.7 ps; 5 slew nets at a 10% margin) and
  repaired them before its detailed route stopped with DRT-1231.
* The slew net's driver, ``u_stream_delay.g_stage[2].data_reg[310]``, ends scan chain 3, and its
  QN net carries the ``scan_out[3]`` port's load too.
* ``scan_out``: where the RTL's constant on a ``scan_out`` port had no buffer, the stitcher wired
  the port straight to the last QN net, which also feeds functional logic. The stitcher gives such
  a port its own buffer since ``44b9f0f``; this build predates it.

Passed
------

Lock, design, bench (17 items), coverage (99.8% of lines, 98.4% of branches), mutants, gate-level
simulation on the final netlist, equivalence, RTL-to-netlist comparison, structure, crossings,
size, placement, macros, grid, routing (0 router violations), power, IR drop (2.20% VDD, 1.85%
VSS, against 3%; with the M8 and M9 straps every 10 um), DRC (0 judged markers: 258 rules on 45
of 221 windows, 29,146 markers in the 18 rules that stock blocks break too), LVS (metal traced to
the cells' pins; ASAP7 has no LVS deck), parasitics, corners, clocks, sdc, constrained,
exceptions, goals, the withdrawn-macro fault and record. Not applicable: frozen, antenna,
rebuilt, levels.

The project's own checks in the same ``make signoff``, on ``final_2``: SLVT share 2.87% (1,415 of
49,270 cells), scan shift through 28 chains and 9,338 flops, four-state reset simulation (no
unknown control output in 738 samples), shift timing with ``scan_en`` free (hold +6.0 ps at SS,
0.0 ps at FF, no setup miss), floorplan and scan check, and the withdrawn-macro guard.
