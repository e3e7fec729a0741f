Integration notes
=================

``rxv_top`` is the RoCEv2 receive validator of one NIC port. It is hardened
flat in ASAP7 as a block of 129.60 x 160.92 um that holds its own eight SRAM
macros, its three clock trees and its scan chains, and the chip instantiates it
once for each port. Its ports and their behaviour are given in :doc:`interface`,
and its structure and budgets in :doc:`specification`.

The views and figures below are those of release 1.0, built from commit
``a393798``, unless a section names release 1.1 or 1.2. The block was routed in ``route_5``, repaired in the ECO run
``eco_8`` and finished as ``final_4``. Its sign-off run ``signoff_4`` and the
release run ``release_1`` on the same GDS both ended ``SIGNOFF PASS`` with the
same figures. Every table names the run that made it. Figures that rest on the
macros' typical-only models are marked as estimates.

Hand-off views
--------------

``make handoff`` writes the views from the final database of the ECO stage
(``6_final.odb`` and its GDS) into ``build/handoff/`` and then checks them.
``make signoff`` runs the same target after the sign-off run. Each view is
written in an OpenROAD session of its own, and a session that fails or writes
an empty file leaves nothing behind.

.. csv-table:: Hand-off views (run ``final_4``)
   :header: "File", "Contents", "Bytes"
   :widths: 22, 62, 16

   ``rxv_top.gds``, "Layout after fill. The macros are empty cells, because the kit's fake macros have no layout.", "64,605,128"
   ``rxv_top.lef``, "Abstract with the die outline, the signal pins, the M9 supply straps and an obstruction over the whole die on M1 to M9", "404,764"
   ``rxv_top.v``, "Netlist without fill, tap and decap cells", "6,032,992"
   ``rxv_top_pg.v``, "The same netlist with supply pins", "7,529,824"
   ``rxv_top.spef``, "OpenRCX extraction of the routed wires with the one ASAP7 RC set, used at every corner", "75,415,443"
   ``rxv_top_ss.lib``, "Timing model at SS (0.63 V, 100 C), func mode, without input drivers", "2,166,104"
   ``rxv_top_ff.lib``, "Timing model at FF (0.77 V, 0 C), func mode, without input drivers", "2,158,977"
   ``rxv_top_func.sdc``, "Functional constraints, flat", "1,214,555"
   ``rxv_top_shift.sdc``, "Shift constraints with ``scan_mode`` held at 1 and ``scan_en`` timed, flat", "1,228,381"
   ``rxv_top_pins.txt``, "Pin order, a copy of ``flow/pins/rxv_pins.txt``", "78,941"
   ``rxv_top_scan_chains.txt``, "Scan chain order, a copy of the stitching step's chain file (see Test)", "541,854"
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
line (``make handoff HANDOFF_RUN=final_4``), the full commit and whether the tree
was clean, the versions of OpenROAD, Yosys, KLayout and ``signoff``, and then
each view with its size in bytes and its source. For release 1.0 it gives:

* run ``final_4``, commit ``a393798933e36e3614b942fd958c8d5e3d3510f2``, tree
  clean
* OpenROAD 26Q2, Yosys 0.69, KLayout 0.30.8 and ``signoff`` 1.6d
* the eleven views of the table above, each with the size given there, and the
  database, GDS or file that it was written from

``check-handoff`` then reads every view back. It compares the LEF outline and
pins with the database, the pin order with the pin table, the chain order with
the database and the MANIFEST sizes with the files, and it fails on an SDC that
reads a file or is not flat, an FF model that is not faster than SS, and a
model written with an input driver. It also times ``rxv_top.v`` with the SS
Liberty and ``rxv_top_shift.sdc`` in a separate OpenSTA session, as the chip
would, and fails when a scan flop has no clock at its clock pin or a
``scan_in`` or ``scan_out`` port is on no timed path. On ``final_4`` it passed
with 12 files, a die of 129.600 by 160.920 um and 2,668 ports. The shift view
has not been timed on ``final_4``.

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

.. csv-table:: Pin placement (run ``final_4``, read from the final DEF)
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
of ``final_4`` and from its hand-off LEF and comparing the x of each pair. In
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

.. csv-table:: Clock insertion delay and skew at the port registers in ps (run ``final_4``, extraction and reference of ``release_1``)
   :header: "Clock", "Corner", "Registers", "Late min / mean / max", "Late skew", "Early min / mean / max", "Early skew", "Budget reference"
   :widths: 10, 7, 9, 18, 8, 18, 8, 10

   ``clk_core``, SS, "1,994", "250.7 / 271.6 / 298.7", 48.0, "219.2 / 233.5 / 256.8", 37.7, 251.4
   ``clk_core``, FF, "1,994", "146.7 / 161.4 / 187.0", 40.3, "127.6 / 139.6 / 161.0", 33.5, 148.6
   ``clk_pt``, SS, "1,152", "172.6 / 220.5 / 231.6", 59.0, "151.4 / 191.5 / 201.2", 49.8, 206.0
   ``clk_pt``, FF, "1,152", "103.3 / 132.7 / 140.2", 36.8, "90.9 / 115.8 / 122.5", 31.7, 124.3
   ``clk_reg``, SS, 43, "74.5 / 75.1 / 76.1", 1.6, "64.6 / 65.1 / 65.8", 1.3, 70.2
   ``clk_reg``, FF, 43, "41.9 / 42.5 / 43.5", 1.6, "36.7 / 37.1 / 37.9", 1.3, 39.9

Sign-off's own port skew check measures the largest distance of a port
register's arrival from that mean. At SS in run ``release_1`` it gave 26.4 ps
of the allowed 50 ps on ``clk_core``, 44.0 ps of 62.5 ps on ``clk_pt`` and
0.8 ps of 250 ps on ``clk_reg``. The tool counts its own set of port
registers (2,028, 1,154 and 44).

The Liberty models carry the insertion on each clock pin as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. They are written
without the input driver, so they are lower than the table above by about the
driver's delay.

.. csv-table:: Clock tree arcs of the Liberty models in ps, rise / fall (run ``final_4``)
   :header: "Clock", "SS min", "SS max", "FF min", "FF max"
   :widths: 16, 21, 21, 21, 21

   ``clk_core``, "190.6 / 207.6", "253.0 / 274.1", "119.0 / 123.3", "165.3 / 174.2"
   ``clk_pt``, "119.5 / 130.7", "188.3 / 201.1", "80.2 / 84.6", "124.3 / 131.2"
   ``clk_reg``, "48.5 / 56.1", "52.4 / 59.8", "29.8 / 30.5", "32.4 / 33.2"

These arcs were read from ``rxv_top_ss.lib`` and ``rxv_top_ff.lib`` in
``build/handoff/`` of ``final_4``.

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
  session for that session's corner. The hand-off SDC files keep the SS choice.
  In ``rxv_top_func.sdc`` of ``final_4`` these are ``u_stream_delay.s1_data[52]``
  for ``clk_core``, ``u_pt_pipe.stage1_q[250]`` for ``clk_pt`` and
  ``u_reg_bridge.reg_rdata[15]`` for ``clk_reg``. ``rxv_top_shift.sdc`` is
  resolved with the shift mode's own arrivals. Every register is clocked in
  both modes, so it takes the same three pins. This was seen on the placed
  database of ``compact_4``, and the views of ``final_4`` have not been
  written again.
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

.. csv-table:: Worst slack in ps, both modes (run ``release_1``, estimates where a path passes a macro)
   :header: "Mode", "Corner", "Setup", "Hold"
   :widths: 25, 25, 25, 25

   func, SS, +23.1, +13.3
   func, TT, +114.1, +13.3
   func, FF, +157.7, +6.2
   shift, SS, +813.7, +13.3
   shift, TT, +872.1, +13.3
   shift, FF, +904.0, +6.2

TNS is 0 in every mode and corner. The worst setup path ends at a port
(``_63794_/QN`` to ``desc_data[9]``). The worst hold path at FF is inside the
block, a scan hop from ``u_rc_check.record_s5[133]`` to the SI pin of
``u_rc_check.record_s5[131]`` at +6.2 ps. Hold is met everywhere, but the flow
repairs hold to a 10 ps margin, and at FF 27 endpoints keep less than that. Two
of them are reached from an input, listed below, and the other 25 are internal.
The outputs keep at least +32.3 ps at FF (``tx_data[187]``). The table is from
``make report-port-hold`` on the timing tables of ``release_1``, and func and
shift give the same list. In ``signoff_3`` nine inputs were under the margin,
the worst at +3.6 ps on ``ctx_data[161]``.

.. csv-table:: Input paths under the 10 ps hold margin at FF (run ``release_1``)
   :header: "Port", "Endpoint", "Hold slack (ps)"
   :widths: 22, 58, 20

   ``pt_in[306]``, ``u_pt_pipe.stage1_q[306]``, +8.3
   ``scan_in[17]``, ``u_stream_delay.g_stage[3].data_reg[30]`` (SI), +9.4

The ECO repaired every endpoint to the margin in its own extracted view, and
neither path's nets changed in it. The router, though, also changed the wires
of 35 clock nets that the ECO had not listed, among them the roots of
``clk_core`` and ``clk_pt``. The clocks' mean arrival at FF moved with them,
and so did the budgets that count from it, which is the likely cause. No
second repair on the final extraction was run for this release.

The Liberty models give every synchronous input a setup and a hold constraint
to its clock pin, and every output a clock-to-output table over loads of 1.44
to 92.16 fF. The arcs count from the clock pin, so the block's insertion delay
is inside them. A positive hold constraint is the time an input must stay after
the clock edge at the block's pin. Of the bits of each interface, the largest
constraints and the range of clock-to-output at 5 fF are given below.

.. csv-table:: Port arcs of the Liberty models in ps (run ``final_4``)
   :header: "Ports", "SS setup", "SS hold", "FF setup", "FF hold", "SS clock to output", "FF clock to output"
   :widths: 22, 11, 11, 11, 11, 17, 17

   "``rx_*``", 35.8, 139.0, 4.0, 96.7, "", ""
   "``ctx_*`` inputs", 115.4, 159.2, 70.8, 100.8, "", ""
   ``desc_ready``, 139.4, 120.1, 81.3, 86.4, "", ""
   ``pt_in``, -11.9, 129.7, 4.4, 86.3, "", ""
   "``reg_*`` inputs", 275.9, 4.2, 145.0, 7.2, "", ""
   ``tx_data``, "", "", "", "", "314.7 to 384.7", "183.7 to 218.6"
   ``desc_data``, "", "", "", "", "586.7 to 642.7", "342.3 to 432.2"
   ``ctx_ready``, "", "", "", "", 458.5, 261.7
   ``pt_out``, "", "", "", "", "265.2 to 319.8", "159.8 to 191.3"
   ``reg_rdata``, "", "", "", "", "156.3 to 180.7", "85.3 to 96.5"

The setup and hold constraints were read from ``rxv_top_ss.lib`` and
``rxv_top_ff.lib`` in ``build/handoff/`` of ``final_4``, the larger of rise and
fall for each bit, and so was the clock-to-output, the larger of rise and fall
interpolated at 5 fF.

Power
-----

The power is sign-off's figure at TT on the bench's workload of 64-byte
packets, one a cycle. The groups are from ``make report-power-groups`` on the
tool's power table. The sign-off tool adds the specification's macro power
(3.0 mW for each ``fakeram_256x64`` and 2.5 mW for each ``fakeregfile_128x64``,
22 mW in all) on top of the Liberty power of the kit's macro models. Both rest
on typical-only models, so the macro figures and the total are estimates.

.. csv-table:: Power at TT on the workload (run ``release_1``, estimate)
   :header: "Group", "Cells", "mW", "Share"
   :widths: 46, 18, 18, 18

   "Macros, Liberty power of the kit's models", 8, 33.5, 36.3%
   "Macros, added from the specification", "", 22.0, 23.9%
   Flops, "9,338", 15.8, 17.1%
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

.. csv-table:: Static IR drop at 92.1 mW (run ``release_1``, estimate)
   :header: "Rail", "Drop", "Worst at", "Left of 21 mV"
   :widths: 16, 28, 32, 24

   VDD, "2.20% (15.4 mV)", ``u_ctx_store.u_hot_b3``, 5.6 mV
   VSS, "1.85% (13.0 mV)", ``u_ctx_store.u_hot_b2``, 8.0 mV

The specification's limit is 3% of 0.7 V (21 mV) on each rail. In a hierarchy
the drops of the levels add, and the block's drop is measured from the bumps.
The chip's grid, bumps and package above the feed points therefore have what
the block leaves of the limit, 5.6 mV on VDD and 8.0 mV on VSS in run
``release_1``. The VSS figure is from sign-off's report of that run
(``build/signoff/rxv.release/report.json``).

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
* ``reg_ack`` comes within the bound of :doc:`interface` (section Registers),
  which also says how long ``reg_req`` may stay high after it in each release.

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
   shift, "10,000 ps each (100 MHz)", 1, 1, "``rxv_top_shift.sdc``, ``scan_mode`` held at 1, ``scan_en`` timed"

In functional use both pins must be tied low. In shift mode both are high.
``scan_en`` makes every scan flop take its SI input and opens every clock gate
through its test enable, and ``scan_mode`` holds the synchronized resets
inactive.

``rxv_top_shift.sdc`` holds only ``scan_mode`` at 1 by case analysis.
``scan_en`` is left free and is timed as an input of every domain, 5,000 ps
against each clock, because an ASAP7 clock gate (``ICGx1_ASAP7_75t_L``) with
its test enable held at 1 passes no rising edge in OpenSTA. The flops behind
the clock gates (the input register, the seven stream stages and the aligner's
header record) would then have no clock, and neither would the scan ports of
the chains that start or end on them. On the placed database of
``compact_4`` these were 4,407 of the 9,435 scan flops and 24 of the 56 scan
ports. The chip should time shift from this file as it stands and must not add
case analysis on ``scan_en``. A path that launches on one clock and passes
``scan_en`` or ``scan_mode`` into another domain is false, because the three
trees differ by over 200 ps and no tester edge relates them. Each domain's
registers therefore see the pin against their own clock only.

The flow's own shift timing (``make check-shift-hold``) reads the same
constraints. It met setup and hold at SS and FF on ``final_4`` (hold +13.3 ps
at SS and +6.2 ps at FF), with all 9,338 scan flops clocked. Sign-off's shift
mode holds both pins at 1.

The chains are stitched once, after global placement, by location, with at most
400 flops a chain. Each chain stays within one clock domain, so no lockup latch
is needed. Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``. The ASAP7
scan flop (SDFH) has only an inverting output, so every stage inverts, and a
chain of odd length delivers its input inverted at ``scan_out``.

.. csv-table:: Scan chains (run ``final_4``)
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

The lengths are from the chain order file of the build of ``final_4``. The
stitching step writes it as
``build/flow/results/asap7/rxv/base/scan_chains.txt``, one line a flop with the
chain, its clock, the flop's position (0 next to ``scan_in``) and the instance
name. ``make handoff`` copies it into the hand-off folder as
``rxv_top_scan_chains.txt``, and the view check confirms that each chain
counts up from 0 and that every flop is in the database. ``make
check-scan-shift`` traced the same 28 chains and 9,338 flops on the final
database of ``final_4`` and shifted a pattern through every chain in
simulation.

In func mode each scan port is timed against the clock of its own chain with
half a period outside the block, and in shift mode with 5,000 ps.

Release 1.1
-----------

Release 1.1 adds the ECN congestion mark as an ECO on release 1.0's final
database. For the chip, these things change:

* ``desc_data[89]`` now carries ``ecn_ce`` (see :doc:`interface`, Descriptor
  queue). In release 1.0 it was tied low, and it now comes from a register of
  the descriptor queue through the same kind of port buffer as the other
  descriptor bits. Bits 95:90 stay zero.
* Register 0x0140 reads event counter 16 (``ECN_CE``) and a write clears it.
  In release 1.0 the address was unmapped and read zero.
* The outline, the pins and their order, the supply straps and the clock and
  scan ports are those of release 1.0. The chip's floorplan, pin
  assignment and power grid need no change.
* The scan chains keep their number and ports and take the 50 new flops, each
  in a chain of its own clock. The chain order view of release 1.1 lists
  them, and the longest chain has 375 flops.
* The views of release 1.1 must replace release 1.0's, since
  ``desc_data[89]`` has a timing arc now and the ECO rerouted 1,575 and then
  218 nets (``ecn_10``), some of them near the ports.

``make ecn-handoff`` writes the views of release 1.1 into
``build/handoff-ecn`` from the ECO's final database, with the same checks as
release 1.0's (see Hand-off views). Its MANIFEST names the run and the
commit it was built from, and says whether the tree was clean.

.. csv-table:: Release 1.1 against release 1.0
   :header: "Figure", "Release 1.0 (``release_1``)", "Release 1.1 (``ecn_signoff_2``)"
   :widths: 34, 33, 33

   "Setup WNS, func SS / TT / FF", "+23.1 / +114.1 / +157.7 ps", "+13.4 / +115.2 / +157.2 ps"
   "Setup WNS, shift SS / TT / FF", "+813.7 / +872.1 / +904.0 ps", "+812.0 / +871.3 / +903.8 ps"
   "Hold WNS, SS / TT / FF (both modes)", "+13.3 / +13.3 / +6.2 ps", "+18.0 / +17.0 / +9.9 ps"
   "Hold endpoints under 10 ps at FF", "27, inputs 2", "3, all between registers, inputs 0"
   "Worst input hold at FF", "+8.3 ps (``pt_in[306]``)", "+10.5 ps (``pt_in[134]``)"
   "Worst output hold at FF", "+32.3 ps", "+31.7 ps (``tx_data[187]``)"
   "Scan flops, chains, longest chain", "9,338, 28, (see Test)", "9,388, 28, 375"
   "Equivalence with the synthesis", "passed", "no register differs; 64 CRC registers undecided by sign-off and proved by BDDs (open, tool row)"
   "Comparison with the RTL", "passed", "passed"

Release 1.2, compact derivative
-------------------------------

Release 1.2 (``rxv_compact``) has release 1.1's function and ports on a
smaller outline, laid out again from synthesis. For the chip, these things
change against releases 1.0 and 1.1:

* The block is 119.232 x 147.960 um (17,641.6 um2) in place of 129.60 x
  160.92 um. The core is 114.912 x 143.640 um, at the same 2.16 um margin.
* Every port keeps its edge and its place in the order along that edge. The
  coordinates change (table below), so the chip's pin assignment must be
  taken again from the views of release 1.2.
* ``pt_in`` and ``pt_out`` alternate between M5 and M7 in place of M5 alone,
  because the shorter edges hold the same 576 pins on each side.
  ``pt_in[i]`` and ``pt_out[i]`` still share an x.
* The supply pins are 12 M9 straps for each rail, 1.6 um wide and 10 um
  apart (VDD at x 6.16 + 10 *k* um, VSS at x 4.16 + 10 *k* um, *k* from 0 to
  11, from y 2.151 to 145.809 um). The drop analysis assumes the bumps of
  release 1.0 on this outline (see Power): 12 VDD and 12 VSS bumps.
* The block holds 552 spare cells in 46 clusters for metal-only ECOs (see
  Spare cells below). Their flops are on the scan chains, so the chain order
  view of release 1.2 lists 46 flops more than release 1.1's.

.. csv-table:: Pin placement of release 1.2 (read from the floorplan databases of ``compact_1`` and ``compact_2``, which agree)
   :header: "Group", "Pins", "Edge", "Position (um)", "Layer", "Pitch (nm)"
   :widths: 14, 8, 9, 37, 12, 20

   rx, 529, west, "y 39.996 to 97.596", M4, "96 or 144"
   core clock, 2, west, "y 98.748, 99.516", M4, ""
   ctx, 203, west, "y 100.716 to 143.436", M4, "192 or 240"
   desc, 98, east, "y 7.548 to 38.316", M4, "288 or 336"
   tx, 537, east, "y 39.996 to 97.596", M4, "96 or 144"
   reg, 83, north, "x 1.308 to 17.772", M5, "48 to 528"
   reg clock, 2, north, "x 19.356, 19.980", M5, ""
   pt_out, 576, north, "x 38.940 to 117.968, none from 80.3 to 96.4", "M5, M7 in turn", "4 to 1,716 between neighbours"
   test, 58, south, "x 1.356 to 17.724", M5, "48 to 528"
   pt clock, 2, south, "x 19.356, 19.980", M5, ""
   pt_in, 576, south, "x 38.940 to 117.968, none from 80.3 to 96.4", "M5, M7 in turn", "4 to 1,716 between neighbours"

The pins of a span are spread evenly and put on the nearest free track of
their layer that lies past the previous pin and off the straps of that layer
(M5 straps every 5.4 um, M7 straps every 10.8 um), so the pitch varies where a
strap is skipped. The west macro channel takes the first part of the
pass-through span (``flow/compact/pins.txt``), so those pins start at 38.9 um.

Power and bumps
~~~~~~~~~~~~~~~

The drop analysis of release 1.2 keeps release 1.0's assumption about the
chip's bumps: 16 um pads at a 40 um pitch for each rail, the VDD grid starting
on the westmost M9 VDD strap (x = 6.16 um) at y = 10 um, and the VSS grid
shifted by half a pitch in x and y (``flow/scripts/bump_sources.tcl``,
``signoff/rxv_compact.power.toml``). On this outline that is 12 VDD and 12 VSS
bumps, and the strip east of the last VDD column (x = 86.16 um) is fed from
one side. The drop was 2.41% on VDD (at ``u_hot_b3``) and 2.01% on VSS (by the
clock buffer of ``u_hot_b2``) at 92.05 mW (``compact_signoff_5``, an estimate,
since the macros have typical views only). A chip that places the block elsewhere on its bump grid must take the
drop again.

Spare cells
~~~~~~~~~~~

Each cluster holds 12 cells: a TIELOx1, two INVx2, a BUFx2, two NAND2x1, two
NOR2x1, an AOI21x1, an OAI21x1, an AO22x1 (the library has no multiplexer, so
AO22 with a spare inverter on the select takes its place) and an SDFHx1. The
logic spares' inputs are tied low through the cluster's TIELOx1 net
``spare_<cluster>_low`` and their outputs are open, and they and the tie cells
are dont_touch, so that repair leaves them alone. A metal-only ECO must clear
dont_touch on a spare and its tie net before it rewires them. The spare flop
has its clock on ``clk_core``'s tree, D on the tie net and scan_en on its scan
enable, and it is on a scan chain, so a register that an ECO builds from it is
already scanned. Instance names start with ``spare_``.

Known limits
------------

.. csv-table:: Known limits
   :header: "Limit", "Figure", "Run"
   :widths: 30, 55, 15

   "Release 1.2 is signed off in a development build, not released", "Its latest layout, ``compact_7``, carries the register bridge mend as it stands and the slew ECO after routing, and its whole sign-off ends ``SIGNOFF PASS`` with no row in ``signoff/pending``. Setup is +29.7 ps at SS and hold +6.0 ps at FF in both modes, also with the hand-off shift SDC (``scan_en`` free); 112 FF endpoints sit under the flow's 10 ps margin; worst slew 0.2823 ns of 0.32; 91.88 mW, drop 2.42%. ``compact_7`` is ``compact_6``'s routed database with that ECO. No release run from a clean checkout has been made, and no views of release 1.2 are for integration yet", ``compact_signoff_8``

   "Release 1.1 is not signed off", "Sign-off ends SIGNOFF OPEN on one row: its equivalence check leaves the 64 CRC term registers ``u_icrc_check.s2_term`` undecided, at a fixed bound of SAT conflicts. The project's BDD proof (``make ecn-check-bdd``) shows those 64 equal to the patched synthesis, and every other check passes, the comparison with the patched RTL included. Integrate release 1.1 only if the chip accepts that proof in place of sign-off's for these registers", ``ecn_signoff_2``
   "Macro timing and power rest on typical-only views, so they are estimates", "Macro delays derated by 10%. 55.5 of 92.1 mW are in the macros, 33.5 mW from the kit's models and 22.0 mW added on top by sign-off from the specification", ``release_1``
   "Hold at FF under the flow's 10 ps margin at 27 endpoints", "Worst +6.2 ps on the scan hop to ``u_rc_check.record_s5[131]``, and +8.3 ps on ``pt_in[306]`` and +9.4 ps on ``scan_in[17]`` (see Port timing). The router changed 35 clock nets that the ECO had not listed, and no second repair run followed. None misses", ``release_1``
   "Pass-through flops are not fenced into the edge bands", "Both stages sit mid-die at y 73 to 138 um over x 40 to 127 um, not in the 8.1 um bands at the south and north edges. The budgets are met, but the wires to the pins are longer than planned", ``final_4``
   "Equivalence is not a full proof", "68 of 30,157 compare points (the ``u_icrc_check`` accumulator and term registers) rest on 20,000 random cycles. Compared with ``scan_en`` and ``scan_mode`` at 0, and the 28 ``scan_out`` ports not compared", ``release_1``
   "DRC ran on sampled windows", "258 rules on three draws of 45 of the die's 221 windows, 0 judged markers in each. The stock-block rules gave 29,145 markers in 18 rules in ``release_1``, and 29,442 and 30,303 markers in 19 rules in the draws with seeds 1 and 2", "``release_1``, ``draw_1``, ``draw_2``"
   "The ECO falls back to a whole re-route", "A detailed route that stops with DRT-1231 leaves only the whole re-route of every net. The incremental ECO now also routes again the nets whose wire is split on one of their own pins (150 in ``route_5``), so ``eco_8`` needed no fallback. A split on a net that the ECO itself creates is not covered (run record eco_7 and eco_8, section Fix)", ``eco_8``
