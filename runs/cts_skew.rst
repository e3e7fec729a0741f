Clock tree skew at CTS
======================

The first clock tree on the full RTL met setup (+15.9 ps at SS) but missed hold by 60.8 ps at FF. Timing
repair found 12,589 hold endpoints, inserted 8,528 hold buffers (+10.7% area, 59,044 cells) and still
did not close::

    [INFO RSZ-0046] Found 12589 endpoints with hold violations.
        final |       0 |    8528 |            0 |   +10.7% | -60.776 | -18869.900 | u_ctx_store.held_hot[3]$_DFFE_PP_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Diagnosis
---------

The tree builder split `clk_core` into two trees::

    [INFO CTS-0011]  Clock net "clk_core" for macros has 21 sinks.
    [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 3729 sinks.
    [INFO CTS-0036]  inserted 30 delay buffers

The 21 sinks of the macro tree are the 12 macro clock pins and the 9 clock gates, so every gated flop
was clocked through the macro tree and its gate, and the 3,729 ungated flops through a deeper register
tree built with BUFx24 and the platform's clock wire estimate of 51 ohm/um. We rebuilt the stock tree on
the same placement without repair and read the latency of every register clock pin, grouped by the
clock gate or root that drives it (early latency at FF, placement parasitics).

=====================================  =====  ====  =====  ====
Sink group                             Sinks  Min   Mean   Max
=====================================  =====  ====  =====  ====
`u_rx_ingress.u_s0_gate`               524    200   205    209
`u_seg_aligner.u_record_gate`          214    199   206    210
`u_stream_delay.g_stage[1..7].u_gate`  3,668  178   186 to 201  213
macros                                 8      190   202    212
ungated `clk_core`                     3,729  191   214    239
=====================================  =====  ====  =====  ====

Gated and ungated flops were 61 ps apart at the extremes, and `report_clock_skew -hold` gave 110 ps
for `clk_core`. Most hold misses were scan hops (QN to SI, no logic between). The stitcher cut each
domain into vertical stripes by location only, so a chain passed freely between the stage gates and the
ungated flops. Of the register-to-register hold misses at FF, 1,633 were such hops between groups, 125
hops within one group and 695 functional paths.

Fix
---

- `flow/hooks/pre_cts.tcl` takes the macros' clock pins off the clock before the tree is built, so
  the macro tree holds only the clock gates and is balanced against the register tree.
- `flow/hooks/post_cts.tcl` gives each macro a buffer of its own, a copy of the nearest leaf buffer of
  the register tree fed from the same net, so that the macro is clocked with that leaf's registers.
- `pre_cts.tcl` estimates clock wires on M5 (19 ohm/um, `set_wire_rc -clock -layer M5`) and
  `flow/hooks/pre_grt.tcl` routes the clock on M5 to M7, so the estimate holds after routing.
- `CTS_BUF_LIST = BUFx12_ASAP7_75t_L` in `flow/config.mk`.

The tree builder then reported 9 sinks on the macro tree and 2 delay buffers (30 before). On the final placement
(with the scan order of the next record) the groups read as follows.

=====================================  =====  ====  =====  ====
Sink group                             Sinks  Min   Mean   Max
=====================================  =====  ====  =====  ====
`u_rx_ingress.u_s0_gate`               524    154   155    157
`u_seg_aligner.u_record_gate`          214    155   158    159
`u_stream_delay.g_stage[1..7].u_gate`  3,668  128   142 to 156  161
macros                                 8      159   166    172
ungated `clk_core`                     3,729  143   153    164
=====================================  =====  ====  =====  ====

Results
-------

Before repair, counted at FF (ports left out, since their budgets follow the tree only once the SDC is
read again). The stock tree is on the first placement and this tree on the placement with the scan
order of `cts_scan_order`:

=====================================  ============  =============
Hold endpoints at FF                   Stock tree    This tree
=====================================  ============  =============
functional, negative                   695           233
scan hop between groups, negative      1,633         0
scan hop within a group, negative      125           55
macro inputs, negative                 48            133
`report_clock_skew -hold`, clk_core    110 ps        73 ps
insertion delay, mean at FF            214 ps        153 ps
=====================================  ============  =============

The first trial of the fix left the scan order as it was and still had 1,020 negative hops between
groups, which led to the change in `cts_scan_order`.

Open points
-----------

- The two static macros of bank 1 have no leaf of the ungated tree near them, and their buffer is fed
  from a net 39 and 51 um away. They are the latest sinks (172 ps) and need hold buffers at their inputs.
- `g_stage[1]` has a branch 15 ps ahead of the rest of its gate, which gives the 73 ps of skew above.
- All figures are from placement parasitics in the flow's own sessions. Sign-off timing was not run.
