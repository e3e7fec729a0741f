ECN ECO, runs ecn_1 to ecn_9
=============================

Release 1.1 adds the ECN congestion mark (descriptor bit 89) and event counter
16 as an ECO on the final database of release 1.0. All nine runs started from the
same database, ``eco/6_final.odb`` of ``final_4``, copied into a build folder of
their own (``/var/cache/rxv-ecn-dev``), with the patched RTL synthesized by
``make ecn-synth`` (40,247 cells against 39,925 for release 1.0, 50 more
registers). The runs used 12 threads.

Patch
-----

``flow/scripts/eco_patch.py`` simulates the new netlist and the start's own
netlist on 4,096 random patterns, with ports, registers and macro outputs
keeping their names. Pairing cells by structure did not work: the two
synthesis runs buffer and restructure unchanged logic differently, and a
structural match left 2,378 endpoints "changed". By signature alone the
changed endpoints were the expected ones except that the counter address
decode was missed, because 0x0140 never occurs in random addresses. An
endpoint is therefore also changed when its new cone reads an input that the
routed cone does not read. In ``ecn_4`` the rule also compared supports the
other way, which flagged 12 bits of ``u_rc_check.record_s5`` whose routed cone
reads redundant inputs. From ``ecn_5`` on only new inputs count.

.. list-table:: Patch of the final run (``ecn_9``)
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - New registers
     - 50: 8 queue bits, 34 for counter 16, 6 pipeline bits of the mark,
       ``index_q[4]`` and ``index_core_q[4]``
   * - Changed endpoints
     - 55: 16 counter clears, 32 bits of ``read_data_q``,
       ``operation_q[3]`` and ``[4]``, 4 bits of ``record_s5`` (their new cone
       reads one more ``record_s4`` bit), and the port ``desc_data[89]``
   * - Cells added by the patch
     - 762, of which 50 scan flops
   * - Start cells removed
     - 393 cells of dead logic, among them the tie on ``desc_data[89]``
       (listed in ``signoff/rxv_ecn.except.toml``)

Failed runs
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Run
     - What stopped it
     - Fix
   * - ``ecn_1``
     - ``FLW-0951 ECO patch names an unknown cell
       u_event_counters.g_counter[0].clear_q$_SDFF_PP0_``. OpenDB keeps the
       brackets of flattened names escaped (``g_counter\[0\]``), and the
       Verilog writers drop those escapes.
     - The patch script escapes them again.
   * - ``ecn_2``
     - ``ODB-0362 Attempt to destroy dont_touch instance``, then a crash: the
       sweep of dead logic queued one cell twice and read it after removing
       it, and the flow marks ties and port buffers dont_touch.
     - The sweep queues names, and clears dont_touch on the cells it
       removes.
   * - ``ecn_3``
     - ``FLW-0953 722 new cells connect to no placed cell``. The patch
       realized a new cell's output before its inputs and then skipped the
       inputs, so most new cells floated.
     - Inputs are connected once every input net exists.
   * - ``ecn_4``
     - Stage one routed with 0 violations, but on its own extraction setup
       stood at -108.2 ps with 84 misses and 187 slew pins over the limit,
       all in copied cones (the 12 ``record_s5`` bits and counter 16). Its
       repair had seen +6.5 ps on estimates. The second round then stopped
       with ``EST-0104 inconsistent parasitics state``, because its
       incremental global route started after ``read_spef``.
     - The support rule above (738 cells in place of 831), and the second
       round starts its incremental route first and repairs slew too.
   * - ``ecn_5``
     - ``DPL-0033``: two start cells resized wider by the repair overlapped
       locked neighbours.
     - See ``ecn_6``.
   * - ``ecn_6``
     - With the start cells held dont_touch, ``RSZ-3006 Failed to insert
       buffer before loads``, since a dont_touch pin takes no buffer.
     - A start cell that repair made wider goes back to its own master
       before legalization (1 and 5 in the two rounds of ``ecn_9``). Threshold-voltage swaps keep
       the width and stay.
   * - ``ecn_7``
     - Both rounds ran. Sign-off on its GDS failed three checks:
       ``port_buffers`` (``desc_data[89]`` driven by the new AND3 with no
       buffer), setup at func SS (-1.9 ps to ``u_reg_bridge.read_data_q[30]``,
       where the second round had seen +5.8 ps), and equivalence (9 bits of
       ``read_data_q`` differ from the patched synthesis). Uniform patterns
       alone had missed a difference in the read select of counter 15 that
       needs most inputs at 1.
     - The second round gives an output port driven by new logic a port
       buffer and repairs setup to 15 ps. A quarter of the patterns is
       sparse and a quarter dense (762 cells in place of 738).
   * - ``ecn_8``
     - The second round alone stopped with ``EST-0104``: the port buffer was
       inserted after the wires were read.
     - Netlist edits come ahead of reading the wires.

A run between ``ecn_3`` and ``ecn_4`` was stopped by hand while it read the
start's parasitics, to add ``-skip_buffer_removal`` to its setup repair (the
frozen placement keeps every start cell). It wrote nothing.

Run ecn_9
---------

The first round added the patch's 762 cells and repaired on placement
estimates, which showed setup +6.6 ps and hold +10.0 ps:

::

    ECN: 762 cells added, 50 of them registers, 393 cells of dead logic removed
    ECN: 50 new scan flops stitched
    ECN patched: setup 19.9 ps, hold -4.4 ps, hold TNS -8.6 ps
    ECN repaired: setup 6.6 ps, hold 10.0 ps, hold TNS 0.0 ps
    ECN: 840 cells new, resized or moved, 1575 of 51470 nets to route again

On its own extraction after the route the same database stood at setup
-75.5 ps with 95 endpoints under the 15 ps margin, 187 slew pins over the limit
and 17 hold endpoints under 10 ps. The first round's view of the new nets was
far too light, and this was not traced further. The second round repaired on
the extracted wires and routed 208 nets again:

::

    ECN: 1 output ports given a port buffer
    ECN routed: setup -75.5 ps, hold 9.1 ps, hold TNS 0.0 ps
    ECN: 17 hold endpoints under 10 ps, setup 95 slew 187 capacitance 0 under margins
    ECN second round: setup 19.1 ps, hold 10.0 ps, hold TNS 0.0 ps
    ECN: second round, 56 cells new, resized or moved, 208 nets to route again

Both detailed routes ended with 0 violations. ``make ecn-finish`` then filled
the database and wrote its GDS.

Sign-off
--------

``signoff run signoff/rxv_ecn.toml`` on that GDS (``ecn_signoff_1``) ended
``SIGNOFF FAIL rxv_ecn (not signed off): 28 passed; failed: equiv, rtl,
record``. Every check passed but these (``record`` failed only because
``runs/signoff.csv`` has no row for ``rxv_ecn`` yet):

::

    FAIL  equiv   fail registers: 2 of 9388 registers' next states differ from the
                  synthesised netlist: u_reg_bridge.read_data_q[25], u_reg_bridge.read_data_q[31]
    FAIL  rtl     fail registers: 3 of 9577 registers' next states differ from the RTL:
                  u_reg_bridge.read_data_q[25], u_reg_bridge.read_data_q[31], u_icrc_check.s4_icrc_ok

Release 1.1 as built therefore reads two bits of some counter wrongly in some
state, and it is not signed off. The bench on the final netlist passed
(gatesim, 24 items), which only shows that no run reached that state. The
patch script's own signatures agree for these bits on uniform, sparse and dense
patterns and on patterns with a random chance for each input, so the
difference lies outside them. It was not traced. Both rows stand in
``signoff/pending``.

.. list-table:: Slack in ps, setup / hold (release 1.0 from ``release_1``)
   :header-rows: 1
   :widths: 20 40 40

   * - Mode and corner
     - Release 1.0
     - Release 1.1
   * - func SS
     - +23.1 / +13.3
     - +8.1 / +17.9
   * - func TT
     - +114.1 / +13.3
     - +110.5 / +17.1
   * - func FF
     - +157.7 / +6.2
     - +153.5 / +9.4
   * - shift SS
     - +813.7 / +13.3
     - +812.8 / +17.9
   * - shift TT
     - +872.1 / +13.3
     - +871.8 / +17.1
   * - shift FF
     - +904.0 / +6.2
     - +904.1 / +9.4

The worst setup path is inside counter 16's copied incrementer
(``count_q[2]`` to ``count_q[30]``), and the worst hold at FF is
``g_stage[5]`` to ``g_stage[6].data_reg[234]`` in the stream delay. At FF,
20 endpoints end under the 10 ps margin, all between registers, against 27 in
release 1.0 (``make report-port-hold``). The second round met 10.0 ps in its
own view, and its route took the margin back. No input is under 10 ps (worst
+10.5 ps on ``pt_in[134]``), and the worst output has +31.8 ps.

.. list-table:: ECO figures of ``ecn_signoff_1`` against the goals of ``signoff/rxv_ecn.toml``
   :header-rows: 1
   :widths: 30 20 50

   * - Figure
     - Value
     - Goal
   * - ``cells_added``
     - 886
     - at most 2,100 (twice the estimate of 1,050)
   * - ``nets_rerouted``
     - 2,194
     - at most 3,200 (twice the estimate of 1,600)
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_removed``
     - 393
     - listed under ``except``
   * - ``cells_resized``
     - 3
     -

The cells added are 762 from the patch (50 scan flops), 1 port buffer, 40
slew buffers, 1 clone and 55 hold buffers in the two rounds, and 27 more that
the repair logs do not list by kind. Placed cells went from 49,885 to 50,378, cell area from
7,184.2 to 7,243.2 um2 (utilization 57.3% to 57.6%), power from 92.1 to 92.2
mW and the IR drop from 2.199% to 2.202% (estimates, typical-only macro
views). The ``[[fault]]`` ``ecn_port_left_tied`` passed: with
``desc_data[89]`` tied low again the proof fails.

The frozen check passed on placement, pins, pin order and outline, with the
393 removed cells under ``except``. The project's checks passed on the ECO's
database: scan shift through 28 chains and 9,388 flops, shift hold with
``scan_en`` free at SS and FF, the four-state reset simulation (738 samples)
and the SLVT share (3.07%, 1,549 of 50,378 cells). ``make ecn-handoff`` wrote
and checked 12 files (die 129.600 by 160.920 um, 2,668 ports).
``runs/ecn_9_eco_cells.png`` marks the 886 cells that the final database has
and the start lacks.

Not done in this run
--------------------

* The fix of the two equivalence misses and a new run: done in ``ecn_10``
  (:doc:`ecn_10`), where the patch script proves each reused net.
* The release run of 1.1 from one clean checkout (``make signoff``, then
  ``make ecn`` and ``signoff run --release`` on its GDS): see :doc:`ecn_10`
  and the README.
* ``make reports`` (clock tree, hold buffers, power by group, port hold) on
  the ECO's database.
