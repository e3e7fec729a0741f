eco_7 and eco_8: incremental ECO and DRT-1231
==============================================

``eco_7`` is the first run of the ECO stage that keeps the routed wires
(``flow/stages/eco_hold.tcl`` of ``408271b``), on ``route_5`` of the clean
build. ``route_5`` is bit for bit the database of ``route_4`` (the same SHA-1,
``68b1b52d``), so ``eco_7`` saw what ``eco_5`` saw: setup +20.8 ps and one
hold miss of -3.3 ps in its extracted view. It added 2 slew and 453 hold
buffers for the 10 ps margin, legalized them with every routed cell locked
(no routed cell moved, since the 455 changed cells are exactly the 455 new
ones), took the wires off the 901 nets whose pins changed and routed those
again. Its detailed route stopped in the third iteration.

::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 758.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 166.
   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 60% with 157 violations.
   [ERROR DRT-1231] Pin u_stream_delay.g_stage\[5\].data_reg\[396\]$_DFF_P_/D does not have access point

Cause
-----

The failing flop's nets are not among the 901 that the ECO routed again. Within
2 um of it, along its row and the rows above and below, every cell kept its
place. The ECO took the fill away there and put one new buffer
(``hold12589``) 3.2 um to the east, one row up. The flop's five pins have the
same preferred access points in ``5_route.odb`` and, after a fresh
``pin_access``, in the ECO's placed database. A fresh
``pin_access`` on ``5_1_grt.odb`` (no wires), a fresh one on ``5_route.odb``
with the fill removed, and the access points that the route stage stored in
``5_route.odb`` give the same preferred access point for all 13,128 pins of
the ``u_stream_delay.g_stage`` instances.

The wire is the cause. The flop is ``SDFHx1`` (MX at 100.602, 87.750 um), and
its ``D`` pin has an M2 shape from x 100.886 to 101.038 um, with its access
point on M2 at 100.917 um. The route stage connected the pin on M2 and split
the last segment at x 100.890 um, which is gcell line 177 (570 nm gcells):

::

   - u_stream_delay.g_stage\[4\].data_reg\[396\] ( u_stream_delay.g_stage\[5\].data_reg\[396\]$_DFF_P_ D ) ( _34767_ Y )
     ...
     NEW M2 ( 100773 87903 ) ( 100890 * 0 )
     NEW M2 ( 100890 87903 ) ( 100917 * 0 )

The split end at 100.890 um lies on the pin shape, 27 nm west of the access
point. The router's search-and-repair worker (``FlexDRWorker``, read in the
router's source) takes a pin into a net when a wire end of that net inside its
box touches the pin, and stops with DRT-1231 when none of the pin's access
points is inside the box. A worker whose east edge lies on line 177 sees the
wire end on its edge and the access point 27 nm outside, and that is the only
box that holds the one point and not the other. Such a worker had markers to
repair in the third iteration, near the ECO's new cells. Why the route stage
never stopped on its own splits was not traced. Its violations fell from
13,473 after the first iteration to 5 after the fourth and 0 after the fifth,
so its later workers had few markers.

150 nets of ``route_5`` have such a wire end: on a gcell line, inside one of
the net's own pins, and away from that pin's preferred access point. The
failing net is one of them, and so is the net of
``u_stream_delay.g_stage[3].data_reg[114]/D``, one of the pins that stopped
``eco_3`` on an earlier build. Most are wide nets (618 of the pins are scan
enables).

Fix
---

The ECO now takes the wires off these nets too, and routes them with the
nets that the repair changed (``bdc36b6``). The result is ``eco_8``, below.

eco_8
-----

``eco_8`` is the same stage with that change, on the same ``route_5``. The
repair is the same (2 slew and 453 hold buffers), and 150 more nets lose their
wires, 1,051 of 51,024 nets in all. The detailed route ended with 0
violations after five iterations in 12 min 44 s at 12 threads, against 22 min
for the whole route of ``route_5`` and 20.5 min for the whole re-route of
``eco_5``.

::

   [INFO DRT-0199]   Number of violations = 1337.
   [INFO DRT-0199]   Number of violations = 199.
   [INFO DRT-0199]   Number of violations = 152.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

``make eco-wires`` compares the DEF before the repair with the DEF after the
route:

::

   eco-wires nets 51022, wires kept 49786, changed 675, new 455, removed 0
   eco-wires changed although not listed by the ECO: 107

So 97.6% of the signal nets keep their wires exactly. The router also changed
107 nets that the ECO had not listed, as neighbours of the nets it routed.

.. list-table:: The ECO stage before and after
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - ``eco_5``
     - ``eco_7``
     - ``eco_8``
   * - Nets losing their wires
     - 50,015 (all)
     - 901
     - 1,051
   * - Detailed route
     - 20.5 min, 0 violations
     - stopped, DRT-1231
     - 12.7 min, 0 violations
   * - Nets whose wires changed
     - all
     -
     - 1,130 (455 new)

What was not checked: a later ECO that meets a split wire on a pin of a net
created in its own session is not covered by the new rule. The whole re-route
(``flow/stages/eco_reroute.tcl``) stays as the fallback for any stop of the
incremental route, and ``eco_7`` ran it for 6 minutes before it was stopped
in favour of ``eco_8``.
