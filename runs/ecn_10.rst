ECN ECO, run ecn_10 and its sign-off
====================================

``ecn_10`` repeats ``ecn_9`` (:doc:`ecn_9`) with one change to the patch
script, in the same development build (``/var/cache/rxv-ecn-dev``, 12
threads), from the same start (``eco/6_final.odb`` of ``final_4``) and the same
patched synthesis (40,247 cells). The scripts are those of commit ``abac8ef``.
``ecn_signoff_2`` is the whole ``signoff run signoff/rxv_ecn.toml --record``
on its GDS.

The change
----------

In ``ecn_9`` sign-off's ``equiv`` and ``rtl`` found ``read_data_q[25]`` and
``[31]`` of the register bridge wrong. The patch script had reused routed nets
whose signatures on its 4,096 patterns equal the new nets', but whose
functions differ. ``flow/scripts/eco_patch.py`` now proves each reused net
equal to the new net with Yosys's SAT solver (``sat -prove``, two minutes a
net), on both cones down to the named ports, registers and macro pins. It drops
a reuse that is refuted or not decided, copies that cell instead, and repeats
until every reuse is proved:

::

    eco_patch: 50 new registers, clock gates or macros
    eco_patch: 55 changed endpoints
    eco_patch: 529 reused nets proved by SAT, 5 refuted or undecided and copied, in 2 passes
    eco_patch: 767 cells to add

All five were refuted with a model (``model found: FAIL``), none by a
time-out. Each is an inverter that the new read select takes of a counter bit
(``count_q[5]`` of counters 10, 11, 14 and 15, and ``count_q[31]`` of counter
8), which the script had matched to a routed net that equals it on every
pattern and reads the same register among others. The copy takes five inverters more than
``ecn_9``'s (767 cells in place of 762). The list of removed start cells is
unchanged (393, ``make ecn-except`` gave the same file). The script, its
proofs included, took 42 s when run by hand on the same two netlists before
the ECO.

The ECO
-------

::

    ECN: 767 cells added, 50 of them registers, 393 cells of dead logic removed
    ECN: 50 new scan flops stitched
    ECN patched: setup 19.9 ps, hold -4.4 ps, hold TNS -8.6 ps
    ECN: 1 widened start cells back to their own size
    ECN repaired: setup 6.6 ps, hold 10.0 ps, hold TNS 0.0 ps
    ECN: 845 cells new, resized or moved, 1575 of 51475 nets to route again
    ECN: 1 output ports given a port buffer
    ECN routed: setup -77.4 ps, hold 8.6 ps, hold TNS 0.0 ps
    ECN: 20 hold endpoints under 10 ps, setup 95 slew 187 capacitance 0 under margins
    ECN: 5 widened start cells back to their own size
    ECN second round: setup 4.0 ps, hold 10.0 ps, hold TNS 0.0 ps
    ECN: second round, 62 cells new, resized or moved, 218 nets to route again

.. list-table:: Cells that the ECO added, by kind (from the stage logs)
   :header-rows: 1
   :widths: 50 16 16 18

   * - Kind
     - Round 1
     - Round 2
     - Total
   * - Patch (50 scan flops, 717 logic cells)
     - 767
     -
     - 767
   * - Slew and capacitance buffers (RSZ-0038)
     - 21
     - 19
     - 40
   * - Setup buffers (RSZ-0040)
     - 18
     - 10
     - 28
   * - Clones (RSZ-0049)
     - 1
     -
     - 1
   * - Hold buffers (RSZ-0032)
     - 37
     - 21
     - 58
   * - Port buffer
     -
     - 1
     - 1
   * - All
     - 844
     - 51
     - 895

Sign-off's ``cells_added`` is 895 too. Setup repair resized 34 and then 24
new cells (13 and 17 of them threshold-voltage swaps), and 1 and 5 start
cells that it had made wider went back to their own masters. Both detailed
routes ended with 0 violations.

Round 1's view of the new nets was again far too light (+6.6 ps on estimates,
-77.4 ps once extracted), as in ``ecn_9``, and this was not traced. Round 2
did not reach its 15 ps setup margin: repair stopped at +4.0 ps in its own
view, on the new output path to ``desc_data[89]`` (``RSZ-0062``). Sign-off
reads +13.4 ps on that path.

Sign-off
--------

``ecn_signoff_2`` ended ``SIGNOFF OPEN rxv_ecn (not signed off): 29 passed;
open: equiv; not applicable: antenna, rebuilt, levels, record``. ``rtl`` passed
(7 of 7 items: every register matched, 68 of 30,307 compare points on 20,000
random cycles, as in release 1.0). ``equiv`` found no register that differs,
but left 64 undecided:

::

    OPEN  equiv   error registers: 64 of 9388 registers' next states are undecided:
                  u_icrc_check.s2_term[0], u_icrc_check.s2_term[10], ... and 59 more

These are the CRC terms of the ICRC checker. The patched synthesis builds
their XOR trees differently from release 1.0's, and the check's ABC run
(``&fraig -x -C 50000; &sat -a -z -C 50000``) stops at its bound on
conflicts. The same run with ``patience = 16`` in place of 4, in a
configuration of the build folder that is not committed, ran the same ABC
command and left the same 64. ``ecn_9``'s ``equiv`` had left the same 64
undecided too, which its item text did not show beside the two differences.
The row ``rxv_ecn:equiv:registers`` in ``signoff/pending`` is therefore a
``tool:`` row. ``make ecn-check-bdd`` stands in: it collapses each of the 64
miters of final netlist against patched synthesis to a BDD, and all 64 are
the constant 0 (24 s):

::

    PASS check-register-bdd 64 of 64 registers proved equal by BDDs (u_icrc_check.s2_term*)

.. list-table:: Slack in ps, setup / hold
   :header-rows: 1
   :widths: 20 27 27 26

   * - Mode and corner
     - Release 1.0 (``release_1``)
     - ``ecn_signoff_1`` (``ecn_9``)
     - ``ecn_signoff_2`` (``ecn_10``)
   * - func SS
     - +23.1 / +13.3
     - +8.1 / +17.9
     - +13.4 / +18.0
   * - func TT
     - +114.1 / +13.3
     - +110.5 / +17.1
     - +115.2 / +17.0
   * - func FF
     - +157.7 / +6.2
     - +153.5 / +9.4
     - +157.2 / +9.9
   * - shift SS
     - +813.7 / +13.3
     - +812.8 / +17.9
     - +812.0 / +18.0
   * - shift TT
     - +872.1 / +13.3
     - +871.8 / +17.1
     - +871.3 / +17.0
   * - shift FF
     - +904.0 / +6.2
     - +904.1 / +9.4
     - +903.8 / +9.9

The worst setup at func SS is the output path from the new descriptor queue
bit to ``desc_data[89]`` (+13.4 ps), and between registers counter 16's
incrementer (``count_q[2]`` to ``count_q[30]``, +16.3 ps). Hold at FF against
the flow's 10 ps margin (``make report-port-hold
POWER_SIGNOFF=build/signoff/rxv_ecn``): 3 of 20,662 endpoints end under it,
all between registers of the stream delay, at +9.9 ps
(``g_stage[6].data_reg[124]`` to ``[109]``, a scan hop), +9.9 ps and +10.0 ps.
Round 2 met 10.0 ps in its own view, and its route took these tenths of a ps
back; a third round was not run. No input is under 10 ps (worst +10.5 ps,
``pt_in[134]``) and the worst output has +31.7 ps (``tx_data[187]``).

.. list-table:: ECO figures against the goals of ``signoff/rxv_ecn.toml``
   :header-rows: 1
   :widths: 30 20 50

   * - Figure
     - ``ecn_signoff_2``
     - Goal
   * - ``cells_added``
     - 895
     - at most 2,100 (twice the estimate of 1,050)
   * - ``nets_rerouted``
     - 2,180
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

Placed cells are 50,387 (49,885 in release 1.0), cell area 7,243.8 um2
(utilization 57.6%), power 92.2 mW and IR drop 2.20% (estimates, typical-only
macro views). The ``[[fault]]`` ``ecn_port_left_tied`` passed. ``--record``
wrote the ``rxv_ecn`` rows of ``runs/signoff.csv``.

The project's checks on the same database (``make ecn-checks``): SLVT share
3.08% (1,551 of 50,387 cells), scan shift through 28 chains and 9,388 flops,
no unknown control output in 738 samples after reset, shift hold at SS and FF,
and the BDD proof above. ``runs/ecn_10_eco_cells.png`` marks the 895 cells
that the final database has and the start lacks (``make ecn-image``).
