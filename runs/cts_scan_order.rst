Scan order and hold margin at CTS
=================================

With the clock tree of `cts_skew` on the first placement, 1,020 scan hops between clock groups still
missed hold at FF before repair. A hop runs QN to SI with no logic, so the whole skew between two
branches of the tree lands on it. The stitcher walked stripes by location only and changed clock net
at will (2,441 hops between groups had less than 20 ps of slack).

Scan order
----------

`flow/hooks/scan_stitch.tcl` now takes a domain's flops one clock net at a time (each clock gate's
output, then the ungated root), west to east by the mean x of each net's flops. Each net's flops are
walked in stripes as before, north up the west half and south down the east half, and the chains are
cut from that one sequence. A chain changes clock net only where one net's flops end. The rules stand:
28 chains, at most 354 flops a chain (400 allowed), one domain a chain, no chain ends on a
`*_sync.meta_q*` flop, and the chain list goes to `scan_chains.txt`. Placement was run again from
global placement, since the stitching hook runs there.

Hold margin
-----------

Before repair the new tree and order left few real misses, but timing repair counts every endpoint
under `HOLD_SLACK_MARGIN`. A scan hop within one group has 10 to 20 ps of slack at FF with no skew
(clock to QN against SI hold and 10 ps of uncertainty), so at 20 ps almost every hop got a buffer.
Register-to-register endpoints at FF, before repair:

=========================  ====  =====  ======  ======  ======
Endpoint kind              < 0   < 5    < 10    < 15    < 20
=========================  ====  =====  ======  ======  ======
functional                 233   348    1,028   1,829   2,716
scan hop within a group    55    152    905     5,251   7,647
scan hop between groups    0     3      3       5       5
macro inputs               133   149    190     295     444
=========================  ====  =====  ======  ======  ======

We set the margin to 10 ps in `flow/config.mk`. The flow's SDC already carries 5% derates and 10 ps of
hold uncertainty, and 10 ps leaves room for the 4 to 6 ps that hold loses in flat timing at the chip
and for the change from placement estimates to extracted wires.

Results
-------

The CTS step with the committed hooks (`build/flow-cts`)::

    Clock tree: 12 macro clock pins held off the tree
    [INFO CTS-0011]  Clock net "clk_core" for macros has 9 sinks.
    [INFO RSZ-0046] Found 2797 endpoints with hold violations.
        final |       0 |    4922 |            0 |    +3.3% |  10.000 |   0.000 | u_desc_queue.entries[0][26]$_DFFE_PP_/SI
    worst slack max 32.89
    worst slack min 9.73

===============================  ==============  ==============
Figure                           First tree      This run
===============================  ==============  ==============
hold endpoints found by repair   12,589 (20 ps)  2,797 (10 ps)
hold buffers at CTS              8,528           4,922
area added by hold repair        +10.7%          +3.3%
cells after CTS                  59,044          48,772
hold WNS at FF after CTS         -60.8 ps        +9.7 ps
hold WNS at SS after CTS                         +10.5 ps
setup WNS at SS after CTS        +15.9 ps        +32.9 ps
setup WNS at FF after CTS                        +226 ps
===============================  ==============  ==============

At global route the overflow was 0 on every layer (M2 at 36.7%, M3 at 40.1%, M7 at 2.2%). Repair
there found 435 hold endpoints and added 438 buffers, and resized one cell for 7 setup misses at
`desc_data` (-8.2 ps to +3.0 ps). No antenna violation was found.

Detailed route finished in 26 minutes with no DRC violation. We read the routed database once with
OpenRCX parasitics and both corners in one session (not sign-off). Setup held at +108.7 ps at SS, but
837 endpoints missed hold, by up to 37.4 ps at FF and 57.7 ps at SS. The worst are `scan_in` ports
into the first flop of a chain, for example::

    Startpoint: scan_in[18] (input port clocked by clk_core)
    Endpoint: u_stream_delay.g_stage[4].data_reg[307]$_DFF_P_
      29.6  132.5 ^ clkbuf_5_22_0_clk_core_regs/Y (BUFx12_ASAP7_75t_L)
      28.4   95.6 ^ delaybuf_0_clk_core/Y (BUFx12_ASAP7_75t_L)
      31.7  209.8 ^ clkbuf_leaf_21_u_stream_delay.g_stage[4].stage_clk/Y (BUFx12_ASAP7_75t_L)
            -57.7   slack (VIOLATED)

The port budget counts from the mean arrival (159 ps there), and a chain that starts on a gated flop
is clocked 50 ps later on the routed wires than the estimate said. Macro inputs of `u_hot_b3` miss by
23.6 ps at FF as well. The flow repairs no hold after detailed route, so these stand in the routed
database.

Open points
-----------

- The routed hold misses above need either a hold repair on extracted parasitics after routing or a
  first flop on the ungated tree for every chain. Neither was tried.

- At a 20 ps margin this tree and order would still send about 10,800 endpoints to repair. The drop
  in buffers comes from the margin as much as from the tree, and the margin is a judgement that only
  sign-off at FF on the routed database can confirm.
- The two slacks at FF and SS after CTS are from one session with both corners, placement parasitics
  and clock wires estimated on M5.
- The floorplan and scan check (`make flow-check`) and sign-off were not run on this database.

The scan shift simulation (``make check-scan-shift``) passed on the routed
database of this build, with no annotated delays::

    SHIFT PASS 28 chains
    PASS check-scan-shift 28 chains shifted, 9338 flops
