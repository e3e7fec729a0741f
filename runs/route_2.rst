route_2: whole flow from a clean build folder
=============================================

The build folder was empty at the start, so the flow ran from synthesis to detailed routing on the
committed configuration (`make -f flow/rxv.mk route`, 6 threads, `build/flow`). It repeats `cts_2`
and `route_1`, whose build folder was lost with the machine.

Stages
------

=====================  ==========  =================================================================
Stage                  Time        Result
=====================  ==========  =================================================================
synthesis              1 min 21 s  39,933 cells, 9,444 um2 with the macros
placement              8 min       10,504 um2 of cells and taps, 54% of the core
clock tree and repair  14 min      5,108 hold buffers, 48,840 cells, 10,791 um2
global route, repair   12 min      0 overflow, 8 slew buffers, 477 hold buffers, 49,325 cells
detailed route         76 min      0 violations after 5 passes (13,119 after the first)
=====================  ==========  =================================================================

The detailed router's lines::

    [INFO DRT-0199]   Number of violations = 13119.
    [INFO DRT-0199]   Number of violations = 1397.
    [INFO DRT-0199]   Number of violations = 0.
    Total number of vias = 478058.

The clock tree took 186 more hold buffers than `cts_2` (5,108 against 4,922) on the same
configuration. The SDC's driver line had gained a guard for the hand-off views, so synthesis ran
again with it. We did not look further into the difference.

Routed timing
-------------

OpenRCX extraction of `5_route.odb`, then `flow/scripts/report_timing.tcl` with the committed
functional SDC, one corner a session, the SPEF read before and after the SDC:

======  ==========  =========  ==========  =========
Corner  Setup WNS   Setup TNS  Hold WNS    Hold TNS
======  ==========  =========  ==========  =========
SS      +4.9 ps     0          +5.2 ps     0
FF      +157.3 ps   0          +1.8 ps     0
======  ==========  =========  ==========  =========

The worst setup path runs from `desc_ready` through two wire buffers to
`u_desc_queue.desc_count[4]`, whose clock arrives 70 ps before the tree's mean. A first report that
read the SDC before the SPEF counted the port budgets from a mean arrival without wires and gave
-15.8 ps on the same path. Both the report script and the ECO stage now read the wires first.

`route_1`'s routed figures (hold -37.4 ps at FF, setup +108.7 ps) came from one flow session with
both corners loaded and the SDC that the flow wrote, so they do not compare with these. That
database is gone, and the difference was not traced.
