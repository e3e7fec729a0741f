signoff_1: first whole sign-off run
===================================

``signoff run signoff/rxv.toml -D variant=base -j 8 --record`` on ``final_1``, the filled and
streamed database of ``route_2``. The ECO stage had stopped in its detailed route (``eco_1``), so the run
judged the routed database before it. Both modes, SS, TT and FF, extracted wires.

The run ended ``SIGNOFF FAIL``. Every failed check failed only on a row of the pending list that
was in place during the run and under which nothing failed any more (``fail pending/*: nothing
fails under the pending row ...: remove the row``). Those rows are gone, so the open items below
are what remains. Figures from the run, recorded in ``runs/signoff.csv``::

    figures: synth_cells=39925 die_area_um2=20855 core_area_um2=19619 cell_area_um2=7142.8
    wire_length_um=4.1571e+05 power_mw=92.109 period_ns=1 setup_slack_ns=0.004934
    hold_slack_ns=0.001832 timed_endpoints=50479 exceptions=24 excepted_endpoints=23684

Power is 92.1 mW at TT with the workload's activity and the macros at the specification's
3 and 2.5 mW, so it is an estimate.

Timing
------

Worst slack in ps from the run's reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

=====  ======  ======  ======
Mode   Corner  Setup   Hold
=====  ======  ======  ======
func   SS      +4.9    +5.2
func   TT      +107.9  +5.6
func   FF      +157.3  +1.8
shift  SS      +809.8  +5.2
shift  TT      +869.6  +5.6
shift  FF      +902.2  +1.8
=====  ======  ======  ======

TNS is 0 everywhere. The figures equal our own report on the same extraction (``route_2``), so the
project's report script and the ECO stage see what sign-off sees. The worst setup path is
``desc_ready`` into ``u_desc_queue.desc_count[4]``.

Open items
----------

The tool's lines::

    fail slew/func/SS: 4 pins over; worst load_slew11984/A 0.3522 ns (at most 0.32)
    fail port_buffers: 17 ports meet logic with no buffer or pad between: scan_in[12], scan_in[16], ...
    fail drop/VDD: 3.0777 % (at most 3), 21.5 mV at u_ctx_store.u_hot_b3.u_macro (106.3, 27.216)
    fail drop/VSS: 3.1836 % (at most 3), 22.3 mV at u_ctx_store.u_hot_b2.u_macro (85.94, 26.832)

* The slew pins sit on one net of the stream delay line, buffered at global route. The ECO stage
  repairs setup and hold only, so a ``repair_design`` step belongs there.
* The scan chains are stitched after the flow has buffered the ports, so each chain's ``scan_in``
  drives its first flop directly. The stitcher should add an input buffer.
* The drop is worst at two hot-state macros of the south row, with the macros' power from the
  specification. It was not traced further in this run.

Two configuration faults showed up and were fixed before the record: the spare descriptor bits
``desc_data[95:89]`` are constant by the interface and are now listed as allowed constant outputs,
and a crossing entry for the resets in shift mode matched nothing and was removed. A separate run
of ``--only crossings,structure`` passed both.

Passed
------

Lock, design, bench (12 runs), coverage, mutants (3 survivors, as before), gate-level simulation on
the final netlist, equivalence and RTL-to-netlist comparison (68 of 30,157 points on random
cycles), placement, macros, grid, routing, DRC (no marker outside the 18 rules that stock blocks
break, on 45 of 221 windows), LVS (metal traced to the cells' pins; ASAP7 has no LVS deck),
parasitics, corners, clocks, sdc, constrained, exceptions, goals and the withdrawn-macro fault. The own checks on ``final_1``: SLVT 2.83%, scan shift through 28 chains,
four-state reset simulation, and shift timing with ``scan_en`` free (on ``route_2``).
