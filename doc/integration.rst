Integration notes
=================

``rxv_top`` is the RoCEv2 receive validator of one NIC port. It is hardened
flat in ASAP7 as a block of 129.60 x 160.92 um that holds its own eight SRAM
macros, its three clock trees and its scan chains, and the chip instantiates it
once for each port. Its ports and their behaviour are given in :doc:`interface`,
and its structure and budgets in :doc:`specification`.

The views and figures below come from the routed run ``final_3`` and from its
sign-off run ``signoff_3``, which ended ``SIGNOFF PASS``. Every table names the
run that made it. Figures that rest on the macros' typical-only models are
marked as estimates.

Hand-off views
--------------

``make handoff`` writes the views from the final database of the ECO stage
(``6_final.odb`` and its GDS) into ``build/handoff/`` and then checks them.
``make signoff`` runs the same target after the sign-off run. Each view is
written in an OpenROAD session of its own, and a session that fails or writes
an empty file leaves nothing behind.

.. csv-table:: Hand-off views (run ``final_3``)
   :header: "File", "Contents", "Bytes"
   :widths: 22, 62, 16

   ``rxv_top.gds``, "Layout after fill. The macros are empty cells, because the kit's fake macros have no layout.", "64,699,488"
   ``rxv_top.lef``, "Abstract with the die outline, the signal pins, the M9 supply straps and an obstruction over the whole die on M1 to M9", "404,764"
   ``rxv_top.v``, "Netlist without fill, tap and decap cells", "6,032,992"
   ``rxv_top_pg.v``, "The same netlist with supply pins", "7,529,824"
   ``rxv_top.spef``, "OpenRCX extraction of the routed wires with the one ASAP7 RC set, used at every corner", "75,410,032"
   ``rxv_top_ss.lib``, "Timing model at SS (0.63 V, 100 C), func mode", "2,166,176"
   ``rxv_top_ff.lib``, "Timing model at FF (0.77 V, 0 C), func mode", "2,158,997"
   ``rxv_top_func.sdc``, "Functional constraints, flat", "1,251,293"
   ``rxv_top_shift.sdc``, "Shift constraints with ``scan_en`` and ``scan_mode`` held at 1, flat", "1,225,555"
   ``rxv_top_pins.txt``, "Pin order, a copy of ``flow/pins/rxv_pins.txt``", "78,941"
   ``MANIFEST``, "Run, commit, tree state, tool versions, and the size and source of each view", ""

Each Liberty model is written by OpenSTA's ``write_timing_model`` from the
netlist, the SPEF and the func constraints, one corner a session. The input
driver of the constraints is left out of these sessions, because the model
would add its delay to every input arc. The chip's own drivers take its place.

The models cover func mode only.

The two SDC files stand alone. They are written by ``write_sdc`` after the
project's constraints are read on the routed database, so every budget's
reference register is already resolved to a pin and no file is sourced. The
chip can read them without the sign-off tool's ``sdc.tcl``. The reference
registers are the ones chosen in an SS session (see Port timing).

The MANIFEST is rewritten on every call. It names the run given on the command
line (``make handoff HANDOFF_RUN=final_3``), the commit and whether the tree was
clean, the versions of OpenROAD, Yosys, KLayout and ``signoff``, and each view's
size and source. ``check-handoff`` then reads every view back. It compares the
LEF outline and pins with the database, the pin order with the pin table and
the MANIFEST sizes with the files, and it fails on an SDC that reads a file or
is not flat, an FF model that is not faster than SS, and a model written with
an input driver. On ``final_3`` it passed with 11 files, a die of 129.600 by
160.920 um and 2,668 ports.

Pins and layers
---------------

The pin order is the table ``flow/pins/rxv_pins.txt``, which
``flow/pins/make_pin_table.py`` writes from the top's port list and which the
hand-off copies as ``rxv_top_pins.txt``. It gives each group of ports an edge,
a span as fractions of that edge and a layer, and then lists every port bit in
order along the edge. West and east run south to north, north and south run
west to east, and bus bits ascend. ``flow/hooks/pins.tcl`` spreads each group
evenly over its span and puts every pin on the nearest free track of its layer.
M4 pins are 192 x 24 nm at the west and east edges, M5 pins 24 x 192 nm at the
north and south edges, both on 48 nm tracks.

.. csv-table:: Pin placement (run ``final_3``, read from the final DEF)
   :header: "Group", "Ports", "Pins", "Edge", "Position (um)", "Layer", "Pitch (nm)"
   :widths: 10, 34, 7, 8, 21, 7, 13

   rx, "``rx_valid``, ``rx_seg_start``, ``rx_seg_end``, ``rx_seg_bytes``, ``rx_data``", 529, west, "y 35.484 to 99.708", M4, "96 or 144"
   core clock, "``rst_core_n``, ``clk_core``", 2, west, "y 102.588, 103.404", M4, ""
   ctx, "``ctx_valid``, ``ctx_ready``, ``ctx_index``, ``ctx_data``", 203, west, "y 106.332 to 154.380", M4, "192 or 240"
   desc, "``desc_valid``, ``desc_ready``, ``desc_data``", 98, east, "y 6.588 to 32.076", M4, "240 or 288"
   tx, "``tx_valid``, ``tx_seg_start``, ``tx_seg_end``, ``tx_seg_bytes``, ``tx_seg_verdict``, ``tx_data``", 537, east, "y 35.484 to 99.708", M4, "96 or 144"
   reg, "``reg_req``, ``reg_write``, ``reg_ack``, ``reg_addr``, ``reg_wdata``, ``reg_rdata``", 83, north, "x 1.404 to 19.308", M5, "192 or 240"
   reg clock, "``clk_reg``, ``rst_reg_n``", 2, north, "x 21.036, 21.708", M5, ""
   pt_out, ``pt_out``, 576, north, "x 41.532 to 128.220, none from 88.0 to 104.1", M5, "96 or 144"
   test, "``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``", 58, south, "x 1.452 to 19.260", M5, "288 or 336"
   pt clock, "``clk_pt``, ``rst_pt_n``", 2, south, "x 21.036, 21.708", M5, ""
   pt_in, ``pt_in``, 576, south, "x 41.532 to 128.220, none from 88.0 to 104.1", M5, "96 or 144"

The pass-through pins keep out of the two macro channels (x 25.5 to 41.5 um and
88.1 to 104.1 um). ``pt_in[i]`` and ``pt_out[i]`` are at the same x, so the
host fabric's bus continues straight through the block. The pin table gives
this by construction, because both groups have the same span on opposite edges,
the same channel rule, the same layer and the same count. We also checked the
result by reading the pin shapes of ``pt_in`` and ``pt_out`` from the final DEF
of ``final_3`` and from its hand-off LEF and comparing the x of each pair. In
both, all 576 pairs have exactly the same x, and x ascends with *i*.

Signals use M1 to M7, and M8 and M9 carry the block's power mesh. The LEF
obstructs every layer from M1 to M9 over the whole die, so the chip routes
nothing across the block. Its supply pins are the M9 straps, 13 for each rail,
1.6 um wide and 10 um apart (VDD at x 6.16 + 10 *k* um, VSS at x 4.16 + 10 *k*
um, from y 2.151 to 158.769 um), and the chip's grid joins them there.

``reg_wdata`` has pins but no load inside, because the only writable registers
are the counters, which any write clears. Its bits carry no arc in the Liberty
models.

Clocks
------

``clk_core``, ``clk_pt`` and ``clk_reg`` are asynchronous to each other, and
the block needs no phase relation between them. ``clk_core`` enters on the
west edge, ``clk_reg`` at the west end of the north edge and ``clk_pt`` at the
west end of the south edge.

The chip's tree should balance each clock pin of the block as a sink with the
block's insertion delay, so that the block's port registers are clocked
together with the chip's registers at the other end of each interface. The
table gives the insertion as sign-off timed it. The figures are from ``make
report-clock-tree`` (``scripts/report_clock_tree.tcl``) on the final database,
with the extracted wires of sign-off. Port registers are the
registers that an input port reaches or that reach an output port, leaving out
clocks, resets, ``scan_en``, ``scan_mode``, ``scan_in`` and ``scan_out``. Late
arrivals carry the 5% late derate and early arrivals the 5% early derate. The
insertion includes the BUFx4 driver that the constraints put at each input
port, which is about 40 ps at SS. The last column is the mean arrival over all
of the clock's registers, midway between early and late, from which the port
budgets count.

.. csv-table:: Clock insertion delay and skew at the port registers in ps (run ``final_3``)
   :header: "Clock", "Corner", "Registers", "Late min / mean / max", "Late skew", "Early min / mean / max", "Early skew", "Budget reference"
   :widths: 10, 7, 9, 18, 8, 18, 8, 10

   ``clk_core``, SS, "1,994", "251.2 / 272.5 / 299.6", 48.4, "219.4 / 234.4 / 257.8", 38.4, 251.8
   ``clk_core``, FF, "1,994", "147.2 / 162.0 / 187.5", 40.3, "128.4 / 140.1 / 161.4", 33.0, 148.9
   ``clk_pt``, SS, "1,152", "175.3 / 222.6 / 233.8", 58.6, "153.9 / 193.5 / 203.6", 49.8, 208.1
   ``clk_pt``, FF, "1,152", "105.3 / 134.3 / 142.7", 37.4, "92.6 / 117.3 / 124.7", 32.0, 125.8
   ``clk_reg``, SS, 43, "74.1 / 74.9 / 76.1", 2.0, "64.3 / 64.9 / 65.8", 1.4, 69.9
   ``clk_reg``, FF, 43, "41.4 / 42.4 / 43.8", 2.4, "36.3 / 37.0 / 38.1", 1.8, 39.8

Sign-off's own port skew check measures the largest distance of a port
register's arrival from that mean. At SS in run ``signoff_3`` it gave 26.9 ps
of the allowed 50 ps on ``clk_core``, 43.5 ps of 62.5 ps on ``clk_pt`` and
1.0 ps of 250 ps on ``clk_reg``. The tool counts its own set of port
registers (2,028, 1,154 and 44).

The Liberty models carry the insertion on each clock pin as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. They are written
without the input driver, so they are lower than the table above by about the
driver's delay.

.. csv-table:: Clock tree arcs of the Liberty models in ps, rise / fall (run ``final_3``)
   :header: "Clock", "SS min", "SS max", "FF min", "FF max"
   :widths: 16, 21, 21, 21, 21

   ``clk_core``, "190.7 / 208.6", "251.0 / 272.0", "119.8 / 124.2", "163.9 / 172.7"
   ``clk_pt``, "121.8 / 133.2", "186.9 / 199.9", "82.0 / 86.7", "123.4 / 130.3"
   ``clk_reg``, "48.5 / 56.0", "52.6 / 60.0", "29.5 / 30.2", "32.7 / 33.5"

These arcs were read from ``rxv_top_ss.lib`` and ``rxv_top_ff.lib`` in
``build/handoff/``.

Port timing
-----------

The budgets are the specification's external delays, which are the chip's
share of each cycle.

.. csv-table:: Port budgets, external delay in ps (``constraints/rxv_func.sdc``)
   :header: "Ports", "Clock", "Edge", "Input", "Output"
   :widths: 42, 14, 14, 15, 15

   "``rx_*``", ``clk_core``, west, 400, ""
   "``tx_*``", ``clk_core``, east, "", 450
   "``desc_ready`` in, ``desc_valid`` and ``desc_data`` out", ``clk_core``, east, 500, 500
   "``ctx_valid``, ``ctx_index`` and ``ctx_data`` in, ``ctx_ready`` out", ``clk_core``, west, 500, 500
   "``pt_in`` in, ``pt_out`` out", ``clk_pt``, "south, north", 625, 625
   "``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` in, ``reg_ack`` and ``reg_rdata`` out", ``clk_reg``, north, "2,500", "2,500"
   "``scan_in``, ``scan_out``", "the chain's clock", south, half a period, half a period

Each budget assumes the following.

* The external delay counts from the clock's mean arrival over all its
  registers (macros left out), midway between the early and the late arrival.
  The constraints give it through ``-reference_pin`` on the register whose
  arrival is nearest that mean, which sign-off's ``sdc.tcl`` chooses in every
  session for that session's corner. The hand-off SDC files keep the SS choice
  (``u_stream_delay.g_stage[5].data_reg[201]`` for ``clk_core``,
  ``u_pt_pipe.stage1_q[250]`` for ``clk_pt`` and
  ``u_reg_bridge.reg_rdata[13]`` for ``clk_reg``, run ``final_3``).
* Every input is driven by a ``BUFx4_ASAP7_75t_L``, and every port carries a
  5 fF load.
* The minimum input and output delays are 0. Hold inside the block is
  repaired for inputs that change no earlier than the mean arrival.
* Cells and wires carry a 5% derate, and the macros 10%, because they have a
  typical view only. The clock uncertainties are those of the specification.
* In shift mode every port has 5,000 ps outside the block, from the same
  reference.

The reset pins reach only two-flop synchronizers and are bounded by a maximum
delay of one period of the fastest clock they reach (1,000 ps, and 1,250 ps for
``rst_pt_n``), with no hold check. ``scan_en`` and ``scan_mode`` are static in
func mode and bounded to 1,000 ps in the same way.

.. csv-table:: Worst slack in ps, both modes (run ``signoff_3``, estimates where a path passes a macro)
   :header: "Mode", "Corner", "Setup", "Hold"
   :widths: 25, 25, 25, 25

   func, SS, +24.2, +12.8
   func, TT, +109.5, +10.6
   func, FF, +153.0, +3.6
   shift, SS, +807.6, +12.8
   shift, TT, +868.2, +10.6
   shift, FF, +901.4, +3.6

The worst setup path ends at a port (``_63795_/QN`` to ``desc_data[50]``), and
the worst hold path at FF starts at one (``ctx_data[161]`` to
``u_ctx_store.held_hot[33]``). Hold is met everywhere, but the flow repairs
hold to a 10 ps margin, and at FF nine input paths keep less than that. The
outputs keep at least +33.4 ps at FF (``tx_data[187]``). The table is from
``make report-port-hold`` on the timing tables of ``signoff_3``, and func and
shift give the same list.

.. csv-table:: Input paths under the 10 ps hold margin at FF (run ``signoff_3``)
   :header: "Port", "Endpoint", "Hold slack (ps)"
   :widths: 22, 58, 20

   ``ctx_data[161]``, ``u_ctx_store.held_hot[33]``, +3.6
   ``pt_in[47]``, ``u_pt_pipe.stage1_q[47]``, +4.8
   ``pt_in[49]``, ``u_pt_pipe.stage1_q[49]``, +5.3
   ``pt_in[58]``, ``u_pt_pipe.stage1_q[58]``, +6.2
   ``pt_in[124]``, ``u_pt_pipe.stage1_q[124]``, +6.3
   ``pt_in[94]``, ``u_pt_pipe.stage1_q[94]``, +6.3
   ``ctx_data[144]``, ``u_ctx_store.held_hot[16]``, +6.5
   ``scan_in[1]``, ``u_rx_ingress.s0_data[349]`` (SI), +8.1
   ``pt_in[31]``, ``u_pt_pipe.stage1_q[31]``, +10.0

The Liberty models give every synchronous input a setup and a hold constraint
to its clock pin, and every output a clock-to-output table over loads of 1.44
to 92.16 fF. The arcs count from the clock pin, so the block's insertion delay
is inside them. A positive hold constraint is the time an input must stay after
the clock edge at the block's pin. Of the bits of each interface, the largest
constraints and the range of clock-to-output at 5 fF are given below.

.. csv-table:: Port arcs of the Liberty models in ps (run ``final_3``)
   :header: "Ports", "SS setup", "SS hold", "FF setup", "FF hold", "SS clock to output", "FF clock to output"
   :widths: 22, 11, 11, 11, 11, 17, 17

   "``rx_*``", 43.2, 140.2, 8.1, 95.3, "", ""
   "``ctx_*`` inputs", 114.7, 169.5, 71.0, 110.1, "", ""
   ``desc_ready``, 136.5, 120.7, 76.9, 86.9, "", ""
   ``pt_in``, -14.0, 136.7, 2.8, 92.4, "", ""
   "``reg_*`` inputs", 276.3, 4.1, 145.4, 7.2, "", ""
   ``tx_data``, "", "", "", "", "314.5 to 382.0", "184.0 to 218.2"
   ``desc_data``, "", "", "", "", "583.4 to 641.9", "338.4 to 437.9"
   ``ctx_ready``, "", "", "", "", 468.9, 267.1
   ``pt_out``, "", "", "", "", "267.6 to 320.6", "161.7 to 192.6"
   ``reg_rdata``, "", "", "", "", "156.1 to 185.0", "85.2 to 98.6"

The setup and hold constraints were read from ``rxv_top_ss.lib`` and
``rxv_top_ff.lib`` in ``build/handoff/``, the larger of rise and fall for each
bit.

Power
-----

The power is sign-off's figure at TT on the bench's workload of 64-byte
packets, one a cycle. The groups are from ``make report-power-groups`` on the
tool's power table. The sign-off tool adds the specification's macro power
(3.0 mW for each ``fakeram_256x64`` and 2.5 mW for each ``fakeregfile_128x64``,
22 mW in all) on top of the Liberty power of the kit's macro models. Both rest
on typical-only models, so the macro figures and the total are estimates.

.. csv-table:: Power at TT on the workload (run ``signoff_3``, estimate)
   :header: "Group", "Cells", "mW", "Share"
   :widths: 46, 18, 18, 18

   "Macros, Liberty power of the kit's models", 8, 33.5, 36.3%
   "Macros, added from the specification", "", 22.0, 23.9%
   Flops, "9,338", 15.8, 17.2%
   "Clock tree and clock gates", "1,744", 10.4, 11.3%
   Other logic, "32,755", 9.1, 9.8%
   Hold buffers, "6,048", 1.4, 1.6%
   "Taps, fill and decap", "69,242", 0.0, 0%
   Total, "119,135", 92.1, 100%

The static drop is analysed with ideal supplies at feed points on the M9
straps under an assumed bump map of 16 um pads at a 40 um pitch for each rail,
with the VSS grid shifted by half a pitch in x and y. The map is an assumption
about the chip, and a different map changes the block's drop. With the chip's
own map, ``flow/scripts/bump_sources.tcl`` must be edited, ``make
power-sources`` run again and the sign-off IR check repeated.

.. csv-table:: Assumed bump pads, block coordinates in um (``signoff/rxv.power.toml``)
   :header: "Rail", "Pad centres x", "Pad centres y", "Pads", "M9 straps under a pad", "Feed points"
   :widths: 10, 20, 20, 10, 20, 20

   VDD, "6.16 + 40 *i*", "10 + 40 *j*", 16, one, 140
   VSS, "26.16 + 40 *i*", "30 + 40 *j*", 12, two, 216

``make power-sources`` writes the feed points, 2 um apart along each strap
within a pad, into ``signoff/rxv.power.toml``.

.. csv-table:: Static IR drop at 92.1 mW (run ``signoff_3``, estimate)
   :header: "Rail", "Drop", "Worst at", "Left of 21 mV"
   :widths: 16, 28, 32, 24

   VDD, "2.20% (15.4 mV)", ``u_ctx_store.u_hot_b3``, 5.6 mV
   VSS, "1.85% (13.0 mV)", ``u_ctx_store.u_hot_b2``, 8.0 mV

The specification's limit is 3% of 0.7 V (21 mV) on each rail. In a hierarchy
the drops of the levels add, and the block's drop is measured from the bumps.
The chip's grid, bumps and package above the feed points therefore have what
the block leaves of the limit, 5.6 mV on VDD and 8.0 mV on VSS in run
``signoff_3``. The VSS figure is from sign-off's report of that run
(``build/signoff/rxv/report.json``).

Neighbouring units
------------------

* A descriptor comes for every packet that reached the PSN check, with the
  verdict in its lowest four bits. A ``GAP`` descriptor carries the expected
  PSN, which the NAK must name.
* The transport engine checks the running total of a multi-packet WRITE
  against the DMA length of its First packet, from the payload lengths in the
  descriptors.
* The PSN class is right only while the requester keeps at most 2^23 PSNs
  unacknowledged, READ response counts included, as the protocol requires.
* ``desc_ready`` held high keeps the queue from ever filling. A packet that
  meets a full queue gets ``NO_SPACE``, changes no state and is recovered by
  the requester's retry.
* ``ctx_ready`` comes from a flop. A load waits only for a free cycle on its
  banks, never for traffic on its own QP.
* ``pt_out`` is ``pt_in`` two ``clk_pt`` edges later. The bus carries no valid
  bit, and the block does not read it.
* ``reg_ack`` comes within 12 ``clk_reg`` cycles of ``reg_req`` while the core
  domain is out of reset.

Resets
------

Each reset is active low and may be asserted and released at any time, with
no relation to any clock. A two-flop synchronizer in each domain takes it in,
and the domain then resets synchronously. The minimum lengths and what each
reset clears are specified in the Resets section of :doc:`interface`, which
the table below only summarizes.

.. csv-table:: Resets (Interface, section Resets)
   :header: "Reset", "Edge", "Minimum", "Clears"
   :widths: 14, 10, 12, 64

   ``rst_core_n``, west, 20 ns, "The core domain, every QP valid bit and the register side of the bridge"
   ``rst_reg_n``, north, 20 ns, "The register port and the core side of the bridge"
   ``rst_pt_n``, south, 5 ns, "Both pass-through stages, so ``pt_out`` is zero"

While a domain is in reset its ports accept nothing, and ``tx_valid``,
``desc_valid``, ``ctx_ready`` and ``reg_ack`` stay low. The macros keep their
contents through a core reset, but every QP is invalid afterwards, so the QP
manager must load every context again. With ``scan_mode`` high the
synchronized resets are held inactive.

Test
----

The block has two modes, func and shift, with one hand-off SDC file for each.
``scan_en`` and ``scan_mode`` enter on the south edge and reach every domain.

.. csv-table:: Modes
   :header: "Mode", "Clocks", "``scan_en``", "``scan_mode``", "Constraints"
   :widths: 10, 34, 12, 12, 32

   func, "``clk_core`` 1,000 ps, ``clk_pt`` 1,250 ps, ``clk_reg`` 5,000 ps", 0, 0, ``rxv_top_func.sdc``
   shift, "10,000 ps each (100 MHz)", 1, 1, "``rxv_top_shift.sdc``, both held at 1 by case analysis"

In functional use both pins must be tied low. In shift mode both are high.
``scan_en`` makes every scan flop take its SI input and opens every clock gate
through its test enable, and ``scan_mode`` holds the synchronized resets
inactive. The flow's own shift timing leaves ``scan_en`` free instead, because
an ASAP7 clock gate with its test enable held at 1 passes no edge in OpenSTA
and hold behind it would then go unrepaired. That check (``make
check-shift-hold``) met setup and hold at SS and FF on ``final_3`` (hold
+12.8 ps at SS and +3.6 ps at FF), with all 9,338 scan flops clocked.
Sign-off and the hand-off shift SDC hold both pins at 1.

The chains are stitched once, after global placement, by location, with at most
400 flops a chain. Each chain stays within one clock domain, so no lockup latch
is needed. Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``. The ASAP7
scan flop (SDFH) has only an inverting output, so every stage inverts, and a
chain of odd length delivers its input inverted at ``scan_out``.

.. csv-table:: Scan chains (run ``final_3``)
   :header: "Chain", "Clock", "Flops", "Inverts"
   :widths: 25, 25, 25, 25

   0, ``clk_core``, 353, yes
   1, ``clk_core``, 354, no
   2, ``clk_core``, 354, no
   3, ``clk_core``, 353, yes
   4, ``clk_core``, 354, no
   5, ``clk_core``, 354, no
   6, ``clk_core``, 353, yes
   7, ``clk_core``, 354, no
   8, ``clk_core``, 354, no
   9, ``clk_core``, 353, yes
   10, ``clk_core``, 354, no
   11, ``clk_core``, 354, no
   12, ``clk_core``, 354, no
   13, ``clk_core``, 353, yes
   14, ``clk_core``, 354, no
   15, ``clk_core``, 354, no
   16, ``clk_core``, 353, yes
   17, ``clk_core``, 354, no
   18, ``clk_core``, 354, no
   19, ``clk_core``, 353, yes
   20, ``clk_core``, 354, no
   21, ``clk_core``, 354, no
   22, ``clk_core``, 354, no
   23, ``clk_pt``, 288, no
   24, ``clk_pt``, 289, yes
   25, ``clk_pt``, 288, no
   26, ``clk_pt``, 289, yes
   27, ``clk_reg``, 49, yes
   All, "", "9,338", ""

The lengths are from the chain order file of the build of ``final_3``. The
stitching step writes it as
``build/flow/results/asap7/rxv/base/scan_chains.txt``, one line a flop with the
chain, its clock, the flop's position (0 next to ``scan_in``) and the instance
name. ``make handoff`` copies it into the hand-off folder as
``rxv_top_scan_chains.txt``, and the view check confirms that each chain
counts up from 0 and that every flop is in the database. ``make
check-scan-shift`` traced the same 28 chains and 9,338 flops on the final
database of ``final_3`` and shifted a pattern through every chain in
simulation.

In func mode each scan port is timed against the clock of its own chain with
half a period outside the block, and in shift mode with 5,000 ps.

Known limits
------------

.. csv-table:: Known limits
   :header: "Limit", "Figure", "Run"
   :widths: 30, 55, 15

   "Macro timing and power rest on typical-only views, so they are estimates", "Macro delays derated by 10%. 55.5 of 92.1 mW are in the macros, 22.0 mW of it added from the specification", ``signoff_3``
   "Equivalence is not a full proof", "68 of 30,157 compare points (the ``u_icrc_check`` accumulator and term registers) rest on 20,000 random cycles. Compared with ``scan_en`` and ``scan_mode`` at 0, and the 28 ``scan_out`` ports not compared", ``signoff_3``
   "DRC ran on sampled windows", "258 rules on 45 of the die's 221 windows, 0 judged markers, and 29,153 markers in the 18 rules that stock blocks break too", ``signoff_3``
   "Pass-through flops are not fenced into the edge bands", "Both stages sit mid-die at y 70 to 140 um over x 44 to 124 um, not in the 8.1 um bands at the south and north edges. The budgets are met, but the wires to the pins are longer than planned", ``final_3``
   "Hold at FF on ``ctx_data`` inputs under the flow's 10 ps margin", "+3.6 ps on ``ctx_data[161]``, the block's worst hold, and +6.5 ps on ``ctx_data[144]``. Six ``pt_in`` bits and ``scan_in[1]`` are under the margin too (see Port timing)", ``signoff_3``
