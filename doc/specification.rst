Kabosu-RXV specification
========================

The block ``rxv`` (top module ``rxv_top``) is the RoCEv2 reliable-connection
receive validator of one port of a 400 GbE RDMA NIC. It takes a 512-bit,
two-segment stream from the header front end and checks every packet for its
ICRC, PSN, opcode order, R_Key, rights and bounds against a per-queue-pair
context. Each beat leaves with a verdict on its last segment, and a 96-bit
descriptor is queued for the transport engine. A 576-bit host-fabric bus is
piped through the block from south to north on its own clock. The target is
ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), about 50,000 instances, with four
``fakeram_256x64`` and four ``fakeregfile_128x64`` macros and no
``fakeram_256x128``.

What is seen at the ports and registers is given in :doc:`interface`. This
note gives the structure behind it, the clocking, the floorplan and the sizes
and margins that the implementation is held to. The block is hardened flat as
one level, because at this size a partition buys nothing and a flat level
keeps the bank pairs, the hot-state loop and the pass-through channel in one
placement.

This note covers releases 1.0, 1.1 and 1.2. Release 1.1 adds an ECN
congestion mark to release 1.0, built as an ECO on release 1.0's routed
database (section Release 1.1). Release 1.2 is a compact derivative with
release 1.1's function on a smaller outline, laid out again from synthesis
(section Release 1.2). Sections that describe a later release say so. Every
other figure in this note that was measured on a layout (floorplan, power,
clock tree and hold buffers) is release 1.0's.

Function
--------

Every packet goes through these steps.

#. The input register takes the beat (S0). Packet tracking opens and closes
   packets per segment and finds truncated packets, runts and orphan ends.
#. The aligner collects the IPv4, UDP, BTH, RETH and ImmDt fields of a packet
   that starts in either segment. The header is complete on the packet's
   second segment, which is the same beat for a packet that starts in
   segment 0 and the next beat for one that starts in segment 1. At most one
   header completes per beat, since the shortest packet (44 bytes) is longer
   than a segment.
#. A well-formed header makes a lookup. The QP valid bit, the static context
   and the hot state are read, and the R_Key, rights and bounds are checked.
#. The ICRC is computed per segment, combined across the segments and beats
   of the packet and checked at the packet's end (see below).
#. When the packet's last beat reaches S6 the record commits. The PSN class,
   the opcode order and the next hot state are decided there, because a
   packet with a bad ICRC must not advance the expected PSN. Commits are in
   packet order, one a cycle at most.
#. The verdict joins the last beat in the output register (S7), the descriptor
   is pushed and the hot state is written back.

Pipeline
~~~~~~~~

Each stage is one ``clk_core`` cycle. A beat that holds the end of a header
and the record that it starts move together through S2 to S5. A longer
packet's record waits at S5 for its last beat.

.. list-table::
   :header-rows: 1
   :widths: 8 22 40 30

   * - Stage
     - Stream
     - Header and context
     - ICRC
   * - S0
     - input register
     -
     -
   * - S1
     -
     - segment tracking, field capture
     - masking, per-segment CRC
   * - S2
     -
     - header record, QP valid read, macro addresses
     - segment combine, accumulate
   * - S3
     -
     - bank-selected static context and hot state registered
     - final state against the residue
   * - S4
     -
     - rights, R_Key, bounds, payload rules, response count
     - result carried
   * - S5
     -
     - forwarding merge, wait for the last beat
     - result carried
   * - S6
     -
     - commit, verdict, next hot state
     -
   * - S7
     - output register with verdict
     - descriptor push, hot write-back
     -

The beat passes eight registers, so a beat presented in cycle *t* leaves in
cycle *t* + 8. The limit is 9 cycles, and the spare cycle is kept as margin.

In release 1.1 the header record and the records of S3 to S6 carry one more
bit, the ECN mark (``ecn_ce``). The aligner takes it at S1 with the fields of
the packet's first segment, from the pending first segment when the packet
starts in segment 1, and the descriptor takes it at S6. It is the most
significant field of each record, so every other register bit keeps the index
and the name that it has in release 1.0. The ECO relies on those names.

Two loops close in one cycle and cannot be pipelined. The ICRC accumulator at
S2 adds each beat's combined CRC to the running value of the packet, and the
commit at S6 takes the previous cycle's commit directly when the QP repeats.
Everything else feeding them is prepared a stage earlier, and their logic and
registers are placed together.

ICRC
~~~~

The CRC is run over every byte of the packet, its own ICRC included, with the
lanes past the end byte count zeroed. The initial value and the 8-byte 0xFF
prefix enter as one constant on the packet's first segment. For a good packet
the raw CRC register then always ends at the initial value shifted over
36 - *b* zero bytes, where *b* is the end segment's byte count. The length
shift and the trailer extraction thus become a table of 32 constants and one
32-bit compare, and a trailer that straddles two segments or two beats needs
no special case. The compare is made at S3 and carried to S6 as one bit.

Context store
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 52

   * - Store
     - Macro
     - Count
     - Organization
   * - Static context
     - ``fakeram_256x64``
     - 4
     - Two banks selected by QP bit 0, address QP bits 8:1. Each bank is a
       pair holding bits 63:0 and 127:64.
   * - Hot state
     - ``fakeregfile_128x64``
     - 4
     - Four banks selected by QP bits 1:0, address QP bits 8:2, one read and
       one write port
   * - QP valid
     - flops
     - 512
     - Cleared by the core reset, because the macros keep no reset value

Both macros give read data 218 ps after the clock in their typical view. The
static read is registered at S3 after the bank select, which leaves about
650 ps for the select and the wire once the 10% derate of a typical-only view,
the setup time and the uncertainty are taken off. The one-cycle read is met by
placing each bank pair with its capture registers between its halves. A read
of the regfile at the address that is written in the same cycle is never
relied upon.

The hot state read at S2 misses the commits that are still on their way to
the regfile. A forwarding table of (QP, hot state) fills the gap. It takes
only commits, one a cycle at most, and each entry expires after the number of
cycles until its write-back can be read at S2, so it is never pushed out by
count. The newest matching entry wins. A context load clears its QP's entries.

A context load is taken into a one-entry holding register, and ``ctx_ready``
comes straight from that register's empty flag. The 500 ps budgets at both
ends of the port leave no time for a path from ``ctx_index`` to
``ctx_ready``. The static part is written in the first cycle with no lookup on
its static bank, and the hot part in the first cycle with no write-back on its
hot bank. Every record of that QP in flight while the load is held is marked
stale. It commits nothing, pushes no descriptor and gets ``CONTEXT_CHANGED``.
So a load never waits for traffic on its own QP, and a record never mixes old
and new context.

Writing the two parts separately matters. With one single-beat packet every
second cycle on one QP, the lookups fall in even cycles and the write-backs in
odd ones, so a load that needed both banks free in one cycle would never be
written, and the full holding register would stop every later load.

A macro is enabled only for the accesses in the table below, and never while
the core domain is in reset. Both halves of a static pair are enabled
together.

.. list-table:: Macro accesses
   :header-rows: 1
   :widths: 20 10 70

   * - Macros
     - Access
     - Made in
   * - Static pair of bank *b*
     - read
     - The S2 cycle of each lookup whose QP bit 0 is *b*
   * - Static pair of bank *b*
     - write
     - For each load of such a QP, the first cycle after the accepting edge
       with no lookup on the bank, once
   * - Hot bank *b*
     - read
     - The S2 cycle of each lookup whose QP bits 1:0 are *b*
   * - Hot bank *b*
     - write
     - The S7 cycle of each packet of such a QP whose verdict is ``PASS`` or
       ``GAP``, and for each load of such a QP the first cycle after the
       accepting edge with no write-back on the bank, once

A lookup is made as :doc:`interface` gives it (section Packet format), and
every lookup reads. A packet that later fails only its length, its end byte
count or its ICRC, one with destination QP bits 23:9 set, a truncated packet
and one that never ends thus each read both stores once. A ``GAP`` is
written back even when it finds the NAK-outstanding flag already set, and
then writes the state unchanged. No other verdict writes back.

Descriptor queue
~~~~~~~~~~~~~~~~

The queue is a flop FIFO of ``DESC_DEPTH`` entries (4 to 16). The depth is
the sizing parameter of the block. The no-space decision at S6 reads the
occupancy register at the start of the cycle and not ``desc_ready``, whose
500 ps budget would otherwise reach the commit loop. While ``desc_ready``
stays high every descriptor leaves in the cycle it appears, so the queue holds
one entry at most and throughput holds at any depth.

In release 1.1 each entry also stores ``ecn_ce`` (descriptor bit 89), which
adds 8 flops at the built depth. The spare bits 95:90 are constant, and
synthesis keeps no flops for them.

Registers and counters
~~~~~~~~~~~~~~~~~~~~~~

The register port runs on ``clk_reg``. A request crosses into ``clk_core``
through a two-flop synchronizer, with the address and write data held stable
by the handshake, and the acknowledge returns the same way. The counters are
read in the core domain in the cycle the request arrives.

Release 1.0 has 16 counters and a four-bit counter index. Release 1.1 adds
counter 16 (``ECN_CE``) at 0x0140, which counts the descriptors pushed with
``ecn_ce`` set and reads, clears and wraps like the others. The index is five
bits wide on both sides of the bridge (``index_q`` on ``clk_reg`` and
``index_core_q`` on ``clk_core``). It is held stable while the handshake is in
flight, as before, so the crossing keeps its scheme. The bridge decodes no
index past 16, and the counters' read select returns zero for one.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 22 52

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Contents
   * - ``clk_core``
     - 1.000 ns
     - 30 ps, 10 ps
     - Stream pipeline, ICRC, context store and checker, descriptor queue,
       counters, core side of the register bridge
   * - ``clk_pt``
     - 1.250 ns
     - 35 ps, 10 ps
     - The two pass-through stages
   * - ``clk_reg``
     - 5.000 ns
     - 150 ps, 10 ps
     - Register port and its side of the bridge

The three clocks are asynchronous to each other. The only crossing is the
register bridge. The request and the acknowledge each pass a two-flop
synchronizer, and the operation, counter index and read data are held while
the handshake is in flight, so they cross as qualified data. Every crossing
path is bounded by a maximum delay of one destination period in the
constraints.

Core clock
  400 GbE of 65-byte packets needs 0.88 GHz on 32-byte segments. A 65-byte
  frame and its 20 bytes of preamble and gap take 1.7 ns at 400 Gb/s, and the
  packet fills three segments, or 1.5 beats. The 1.0 GHz clock leaves 13% of
  headroom to drain the burst that follows a pause.

Resets
  Each reset input goes to a two-flop reset synchronizer in its domain, and
  the domain resets synchronously, because ASAP7 scan flops have no
  asynchronous reset. A core reset also resets the register side of the
  bridge, and a register reset the core side, each through a synchronizer of
  the receiving domain. The minimum lengths and what each reset clears are in
  :doc:`interface`.

Modes
  ``func`` runs the clocks above. ``shift`` runs every clock at 100 MHz with
  ``scan_en`` and ``scan_mode`` at 1, and ``scan_mode`` holds the synchronized
  resets inactive. Each scan chain stays within one clock domain, so no
  lockup latch is needed. Clock gates take ``scan_en`` on their test enable.
  The flow's own shift constraints leave ``scan_en`` free, because an ASAP7
  clock gate with its test enable held at 1 passes no edge in OpenSTA and the
  flow would then repair no hold behind it. Sign-off's shift mode holds it at
  1.

Scan
  Chains are stitched by location after global placement, at most 400 flops
  a chain and one domain a chain. The top has 28 chain ports.

Port budgets
~~~~~~~~~~~~

Budgets are external delays from the mean clock arrival over the clock's
registers. The constraints take as reference the register whose arrival is
nearest that mean in the session's corner. Every input goes straight to a
register, and every output comes straight from one except ``desc_data``, which
the queue selects from its entries by the read pointer.

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 54

   * - Interface
     - Side
     - Budget
     - Internal time at 1.0 GHz
   * - ``rx_*``
     - west
     - 400 ps in
     - 570 ps for the input buffer and wire to S0
   * - ``tx_*``
     - east
     - 450 ps out
     - 520 ps for clock-to-output and the wire from S7
   * - ``desc_*``
     - east
     - 500 ps
     - 470 ps each way, so ``desc_ready`` only enables the read pointer
   * - ``ctx_*``
     - west
     - 500 ps
     - 470 ps each way, so ``ctx_ready`` comes from a flop
   * - ``pt_*``
     - south in, north out
     - 625 ps
     - 590 ps of the 1.25 ns period each way, so each stage sits at its edge
   * - ``reg_*``
     - north
     - 2.5 ns
     - 2.35 ns each way

Floorplan
---------

The outline is a rectangle with height 1.25 times width at 52% utilization
(standard cells, taps and macros over the core), sized from the synthesized
area. It is fixed at RTL freeze: the die is 129.60 x 160.92 um
(20,855 um2), on the row and track grid nearest the ratio (H = 1.242 W). The macros take 3,933 um2 (4 x 16.72 x 42 um and
4 x 8.36 x 33.6 um).

* The beat pipeline runs west to east through a middle band, with the aligner
  and ICRC in its west half and the context logic in its east half. ``rx_*``
  pins are on the west edge and ``tx_*`` on the east edge, over the middle of
  the height and in bit order.
* The static-context row lies north of the band. Each bank pair has its low
  half mirrored (MY) and its high half not, so their pins face each other
  across a channel of about 12 um, where the capture register and bank select
  sit. ``ctx_*`` pins are on the west edge north of the stream.
* The hot-state row lies south of the band, as two mirrored pairs with their
  own channels under the static channels. The S6 loop sits at the band's edge
  next to them. ``desc_*`` pins are on the east edge south of the stream.
* ``pt_in[i]`` is on the south edge and ``pt_out[i]`` on the north edge at the
  same x, ascending west to east, spread over the width outside the macro
  channels. The floorplan keeps an 8.1 um band free of macros along the
  south and north edges for stage 1 and stage 2. The flow does not fence the
  flops into the bands, and the placer puts both stages nearer the middle (in
  release 1.0's run ``final_4`` at y 73 to 138 um over x 40 to 127 um). The
  budgets are met there too, but the wires between the stages and the pins
  are longer than planned. The wires run on M5 and M7, which the macros leave free, and the
  512-bit stream runs on M4 and M6, so the two buses cross on orthogonal
  layers.
* ``reg_*`` pins are at the west end of the north edge. Test pins and
  ``clk_pt`` are on the south edge.
* Signals use M1 to M7. M8 and M9 carry power only.

Power grid
~~~~~~~~~~

M1 and M2 rails, M5 and M6 straps, M7 straps to step up, and an M8 and M9
mesh. The macros' M4 supply pins join M5 straps over them. The drop is
analysed with feed points on the M9 straps under 16 um bump pads at a 40 um
pitch for each rail. That bump map is an assumption about the chip, and the
integration notes state it.

We first estimated 50 to 70 mW at TT, 22 mW of it in the macros. The
workload measures more, mainly because sign-off adds the macro power of the
requirements (3 mW for each ``fakeram_256x64`` and 2.5 mW for each
``fakeregfile_128x64``) to the power that the kit's macro models already
give. The table is from ``make report-power-groups`` on the power table of
sign-off run ``signoff_4``. The macro figures rest on typical-only models, so
they are estimates.

.. list-table:: Power at TT on the workload (release 1.0, run ``signoff_4``)
   :header-rows: 1
   :widths: 40 15 15 15

   * - Group
     - Cells
     - mW
     - Share
   * - Macros, kit models
     - 8
     - 33.5
     - 36.3%
   * - Macros, added by the requirements' figures
     -
     - 22.0
     - 23.9%
   * - Flops
     - 9,338
     - 15.8
     - 17.1%
   * - Clock tree and clock gates
     - 1,744
     - 10.4
     - 11.3%
   * - Other logic
     - 32,755
     - 9.1
     - 9.8%
   * - Hold buffers
     - 6,048
     - 1.4
     - 1.6%
   * - Total
     -
     - 92.1
     - 100%

The standard cells take 36.7 mW, within the first estimate's share. At
92.1 mW the drop is 2.20% on VDD (15.4 mV, at ``u_hot_b3``, run ``signoff_4``)
and 1.85% on VSS (13 mV, at ``u_hot_b2``),
against the 3% limit (21 mV at 0.7 V), so 5.6 mV of the limit is left for the
chip's own grid above the bumps. The M8 and M9 straps are 10 um apart for
each rail, because the grid of run ``final_1`` with 20 um dropped 3.08% on
VDD (run ``signoff_1``), and the trial ``ir_grid_1`` with 10 um 2.20%.

Clock structure
~~~~~~~~~~~~~~~

``clk_core`` enters on the west edge. The eight macros hang on the register
tree rather than a separate macro tree, so that the S2 address registers and
S3 capture registers see the macro clock within the register skew. The tool
would otherwise put them on a tree of their own. ``clk_pt`` serves the two
pass-through stages, and ``clk_reg`` a small cluster at the north-west.

The tree is built of BUFx12 buffers on M5 to M7. The table gives the late
insertion delay (the maximum arrival, with the 5% late derate) at the register
clock pins, from ``make report-clock-tree`` on run ``final_4``, with the
extracted wires of ``signoff_4``. Port registers are those that an input port
reaches or that reach an output port, leaving out clocks, resets and test
pins. Early arrivals are 12 to 14% lower.

.. list-table:: Insertion delay and skew in ps, late arrivals (release 1.0, run ``final_4``)
   :header-rows: 1
   :widths: 14 26 10 16 16 16

   * - Clock
     - Sinks
     - Count
     - SS min, mean, max
     - FF min, mean, max
     - Skew SS, FF
   * - ``clk_core``
     - all registers
     - 8,135
     - 250, 270, 299
     - 146, 159, 187
     - 49, 41
   * - ``clk_core``
     - port registers
     - 1,994
     - 251, 272, 299
     - 147, 161, 187
     - 48, 40
   * - ``clk_core``
     - behind clock gates
     - 4,406
     - 256, 268, 295
     - 147, 156, 175
     - 40, 28
   * - ``clk_core``
     - not gated
     - 3,729
     - 250, 273, 299
     - 146, 163, 187
     - 49, 41
   * - ``clk_core``
     - macro clock pins
     - 8
     - 289, 296, 308
     - 170, 177, 190
     - 19, 20
   * - ``clk_pt``
     - all registers
     - 1,154
     - 173, 221, 240
     - 103, 133, 147
     - 67, 43
   * - ``clk_reg``
     - all registers
     - 49
     - 75, 75, 76
     - 42, 43, 44
     - 2, 2

The macros sit at the late end of the register tree, 26 ps after the mean of
the registers at SS. Setup and hold are met at their pins (run ``signoff_4``),
with the macro-input hold buffers given under Size. The insertion includes the input driver of the constraints (about
40 ps at SS).

Threshold voltage
~~~~~~~~~~~~~~~~~

LVT is used for flops, the clock tree and most logic, and SLVT only where
slack needs it. SLVT is held to 32% of cells at most.

Size
----

The planned size is about 50,000 instances. The beat pipeline alone holds
about 4,300 flops (8 stages of 512 data bits and their segment fields), the
pass-through bus 1,152, and the ICRC and context pipeline most of the rest.
``DESC_DEPTH`` moves the count by about 3,000 cells over its range and is set
within it to come nearest the planned size. Nothing is added to reach a size.

Taps and end caps (about 4,500), hold buffers and the clock tree (about 1,700
cells with the clock gates) come on top of the synthesized cells. We planned
3,000 to 4,500 hold buffers, most at the macro inputs. The final database of
release 1.0 (run ``final_4``) holds 6,048 (``make report-hold-buffers``), and
the macro inputs are their smallest class. A buffer is counted once, for the first
class it reaches in the order of the table.

.. list-table:: Hold buffers by endpoint (release 1.0, run ``final_4``)
   :header-rows: 1
   :widths: 34 12 12 12 12 18

   * - Endpoint
     - Tree stage
     - Global route
     - ECO
     - All
     - Cause
   * - Macro inputs
     - 352
     - 38
     - 86
     - 476
     - Macro pins' hold, late macro clock
   * - Paths from input ports
     - 2,093
     - 42
     - 11
     - 2,146
     - Minimum input delay 0 from the mean arrival
   * - Scan hops between clock nets
     - 1,122
     - 364
     - 233
     - 1,719
     - Skew between tree leaves, no logic on the hop
   * - Scan hops within one clock net
     - 0
     - 0
     - 0
     - 0
     -
   * - Other register inputs
     - 1,476
     - 108
     - 123
     - 1,707
     - Short stage-to-stage paths across clock gates
   * - All
     - 5,043
     - 552
     - 453
     - 6,048
     -

Most port buffers are on ``rx_data`` (1,536) and ``ctx_data`` with
``ctx_valid`` (495). An input is timed from the mean clock arrival with a
minimum delay of 0, and its capture register can sit 30 to 50 ps later in the
tree, so the path needs about 20 ps more than the input buffer gives. Every
scan hop with a buffer crosses between tree leaves, because the chains are
stitched one clock net at a time before the tree splits each net into leaves.
All hold buffers are BUFx2 and take 1.4 mW at TT.

RTL freeze
----------

The RTL is frozen from the first full pass to GDS (run ``final_1`` in
``runs/``), which called for no RTL change. From here on an RTL change needs a
reason from a report, a review or a failing test, and a change asked for as an
ECO is a script on the frozen database with its own sign-off configuration.
Release 1.1 is such a change.

Release 1.1
-----------

The transport engine must send a congestion notification packet for every
packet that arrives with the IPv4 ECN field at Congestion Experienced. It
reads only the descriptor, so release 1.1 carries the mark there as
descriptor bit 89 (``ecn_ce``) and counts the marked descriptors in event
counter 16 (``ECN_CE``). :doc:`interface` gives the rules and the standards
behind them (sections Descriptor queue and Registers). No verdict, latency,
port or other field changes, and the ICRC masks byte 1 as before.

RTL change
~~~~~~~~~~

* ``seg_aligner`` sets ``ecn_ce`` in the first segment's fields when bits 1:0
  of packet byte 1 are 11, holds it in the pending first segment for a packet
  that starts in segment 1, and writes it to the header record
  (``lookup_hdr``).
* ``rc_check`` carries it through its S3 to S6 records as their most
  significant field and writes it into the descriptor at S6.
* ``desc_queue`` stores it in each entry.
* ``event_counters`` has 17 counters (``COUNTERS``), a five-bit index and a
  read select that gives zero past the last counter.
* ``reg_bridge`` decodes 0x0140 as counter 16, and its ``index_q`` and
  ``index_core_q`` are five bits wide.

The change adds 50 registers to release 1.0: 8 queue bits, 34 for counter
16, 6 pipeline bits and 2 index bits.

Build
~~~~~

The RTL and scripts of release 1.0 stay as they are, so make still rebuilds
release 1.0's database. The RTL change is the patch ``eco/ecn_rtl.patch``,
which make applies to a copy of the sources. The copy is synthesized with
release 1.0's settings, and the ECO script brings the logic that differs into
release 1.0's final database. Registers are matched by name, which is why the
new bit goes at the top of each record.

* Each new register is a scan flop, placed next to its logic and clocked from
  the nearest leaf of its clock's tree.
* It is stitched into a scan chain of its own clock, so the chain ports stay
  as they are.
* The rest of the block keeps its placement, pins, pin order and outline.

No tool computes a functional patch, so ``flow/scripts/eco_patch.py`` finds
it. It simulates the patched synthesis and release 1.0's final netlist on the
same random values of ports, registers and macro outputs (uniform, sparse and
dense patterns). A register input, macro input or output port is reached by
the change when its signature differs, or when its new cone reads an input
that the routed cone does not. The new cone of each such endpoint is copied
until it meets a routed net with the same signature and no new input, and the
old logic that then drives nothing is removed. Each routed net that the copy
reuses is then proved equal to the new net by Yosys's SAT solver, on the two
cones down to the named ports, registers and macro pins. A reuse that is
refuted, or not decided within two minutes, is dropped and that cell copied
instead, until every reuse is proved. Pairing cells by structure does not
serve, because two synthesis runs buffer and restructure even unchanged logic
differently. Endpoints that the signatures judge unchanged are not proved by
the script; the sign-off equivalence check shows that the whole patch is
right.

The ECO then repairs in two rounds with release 1.0's cells locked in place.
The first round times the new nets on placement estimates and routes only
the nets that it changed. The second round repairs slew, setup (to 15 ps)
and hold (to 10 ps) on the ECO's own extraction and routes again what it
changed. A start cell that either round made wider goes back to its own
master, since it cannot move.

Release 1.1 has its own sign-off configuration, ``signoff/rxv_ecn.toml``,
with the limits of release 1.0 and a ``[frozen]`` table that holds the ECO to
release 1.0's placement, pins, pin order and outline. Its equivalence check
compares the ECO's netlist with the patched RTL. The figures of release 1.1
are given in ``runs/`` and the README, not here.

Release 1.2
-----------

Release 1.2 is the compact derivative ``rxv_compact``: release 1.1's function
(release 1.0's RTL with ``eco/ecn_rtl.patch``) and release 1.0's limits, laid
out again from synthesis on a die of at most 17,700 um2, 15% below release 1.0.
It also carries the register bridge mend of ``eco/reg_bridge_rtl.patch``: two
register-side flops, which no reset clears and which are cleared while
``reg_req`` is low, record that an access started on the present level of
``reg_req`` (``started_q``) and that its ``reg_ack`` was presented
(``answered_q``). ``answered_q`` holds the next access off until ``reg_req``
rises again (:doc:`interface`, sections Registers and Resets). Its flow settings are in ``flow/compact/``, whose
``config.mk`` includes release 1.0's ``flow/config.mk`` and sets again only
what differs, so that releases 1.0 and 1.1 build as before. The flow reads
``constraints/rxv_compact_flow.sdc``, the functional constraints with hold from
``scan_en`` and ``scan_mode`` timed as the shift constraints with both free
time it, so that its hold repair covers the scan flops' SE pins. Its sign-off
configuration is ``signoff/rxv_compact.toml`` with the locked
``signoff/rxv_compact.limits.toml``, which adds a power goal of 92.25 mW on the
workload (release 1.1's figure).

Outline
~~~~~~~

The core is 114.912 x 143.640 um (H/W 1.25) inside release 1.0's margin of
2.16 um, so the die is 119.232 x 147.960 um (17,641.6 um2). That is the
largest core on the site and row grid that keeps the ratio under the limit.
Synthesis gives 6,312 um2 of cells (flops counted as scan flops) and the
macros take 3,933 um2, so the core is 62.1% used at the floorplan. The
requirements' starting utilization of 52% belongs to release 1.0's outline.
The derivative's target is 62% (``RXV_UTILIZATION`` in
``flow/compact/config.mk``), and the project's floorplan check holds the
floorplan within 2 points of it. The outline was fixed after trial 1's
placement, global route and IR trial (``runs/compact_trials.rst``): its
global route had no overflow (M3 the fullest at 47%), and the drop stayed
under 3% on release 1.0's grid and bump map.

Floorplan
~~~~~~~~~

The plan follows the data flow, south to north:

.. list-table:: Floorplan of release 1.2 (y in um)
   :header-rows: 1
   :widths: 30 20 50

   * - Region
     - y
     - Contents
   * - port strip
     - 2.16 to 3.78
     - port buffers of the south edge (6 rows)
   * - hot-state row
     - 4.90 to 38.50
     - four ``fakeregfile_128x64`` in two mirrored pairs, channels under the
       static channels, the S6 loop at their edge
   * - stream band
     - 39.5 to 88.0
     - the beat pipeline west to east, ICRC and aligner in its west half and
       the context logic in its east half
   * - stage 1 fence
     - 88.02 to 93.96
     - the 576 flops of pass-through stage 1 and their reset gates
   * - stage 2 fence
     - 93.96 to 99.90
     - the 576 flops of stage 2 and their reset gates
   * - static-context row
     - 101.14 to 143.14
     - four ``fakeram_256x64``, the low halves of both banks facing across
       the west channel and the high halves across the east channel
   * - port strip
     - 144.18 to 145.80
     - port buffers of the north edge

* The static pairs face by half, not by bank as in release 1.0. The S3
  capture register takes bits 63:0 from ``u_static_b0_lo`` or
  ``u_static_b1_lo`` by the bank bit, and bits 127:64 from the two high
  halves, which also share their write data. With the pairs by bank, trial 2
  left the channel between the bank 1 halves empty.
* The stage fences are exclusive regions over the span of the pass-through
  pins outside the macro channels (x 38.93 to 80.30 and 96.39 to 117.07 um),
  22 rows each, about 70% full. The bus crosses the die between the
  ``pt_in`` pins and stage 1, on a wire of about 95 um that the fabric's own
  driver carries and that gives ``pt_in`` its hold time. For that, each
  ``pt_in`` port buffer is moved next to the stage 1 gate that it drives after
  global placement (``flow/compact/pt_buffers.tcl``); left at the pins, the
  576 buffers drove the wire and took 0.43 mW more (``compact_2`` against
  ``compact_3``, ``runs/compact_3.rst``). The block drives
  only the short wires from stage 1 to stage 2 and from stage 2 to the
  ``pt_out`` pins. Stage 1 by the hot-state row (``compact_1``) cost 0.46 mW
  of switching in its flops for the 50 um wire to stage 2, and stage 1 by its
  own pins (trial 1) cost 572 repeaters and 897 hold buffers.
* The pins keep release 1.0's edges and order (``flow/compact/pins.txt``,
  written by ``flow/compact/make_pin_table.py``). ``rx_*`` and ``tx_*`` face
  the stream band from 0.27 to 0.66 of the height. The 576 ``pt_in`` and 576
  ``pt_out`` pins share about 63 um of each short edge outside the channels,
  0.109 um a pin, so they alternate between M5 and M7 (0.218 um a pin on one
  layer) and keep off the tracks under their layer's straps.

Clock plan and hold
~~~~~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival of the port registers with a
minimum delay of 0, so a capture register at or after that mean needs hold
buffers on its whole input bus, and a scan hop between two leaves of the tree
takes their skew. The derivative removes hold buffers at these causes:

* Each macro's clock buffer is fed one buffer up the tree from its nearest
  leaf (``RXV_MACRO_LEVELS``), so the macros see the clock about 20 ps
  before their registers. Every macro pin needs about 50 ps of hold, and the
  early clock gives it to the inputs and adds to the read time.
* The chains are stitched again after the tree (``scan_restitch.tcl``), one
  leaf at a time in the order of a depth-first walk of the tree, latest
  arrival first, so that a chain changes leaf only where a leaf's flops end.
* The pass-through stages sit together with ``pt_in``'s long wire in front of
  stage 1 (see Floorplan).
* Hold repair at the tree stage may use the library's hold cells HB1 to HB4,
  which the platform's dont-use pattern ``*xp*`` bars with the weak cells.
  One gives the delay of two to four BUFx2 in about the same area.
* After routing, the ECO stage repairs slew and capacitance alone on the
  flow's extraction of the routed wires, to 10% inside the limits
  (``COMPACT_ECO=slew``, the default; ``RXV_ECO_SLEW_MARGIN``). Placement and
  global route judge slew on estimated wires, which understate the rise to
  the far loads of a net with many loads about fivefold
  (``runs/compact_7.rst``). It runs no timing repair, so that no timing path
  is buffered again for setup.
* The ECO rounds that also repair setup and hold take every endpoint to 12 ps
  of hold on the flow's extraction (``RXV_ECO_HOLD_MARGIN``), so that none is
  under the flow's 10 ps margin on sign-off's extraction. They run in two
  rounds, the second on the first round's own extraction, since the first
  round routes again nets that it does not time (wires split on a pin), which
  took one endpoint of ``compact_release_1`` from +11.4 to +8.2 ps
  (``runs/compact_3.rst``). On the layout with the register bridge mend both
  rounds lost setup on the select net of 92 sinks ahead of ``desc_data``
  (+13.4 to -43.3 ps, ``runs/compact_4.rst``), so ``make compact`` runs them
  only with ``COMPACT_ECO=rounds``, and the 10 ps margin at FF is not met
  until they keep their setup.

The largest cause left is the stream pipeline's hops from one stage to the
next. Each stage has a clock gate of its own and the tree builds a subtree
for each, so neighbouring flops of two stages sit on different subtrees and a
hop takes their skew (about 1,550 buffers in trial 2, 1,700 in release 1.0).
Taking the whole pipeline earlier helped ``rx_data`` little and added 810
buffers at the registers that the stream feeds, so it was not kept.

Spare cells
~~~~~~~~~~~

``flow/compact/spares.tcl`` adds 552 spare cells (1.1% of the instances) after
global placement, in 46 clusters: a 6 x 7 grid at a pitch of 19.152 x 20.520
um, clusters that fall on a macro moved beside it, and four clusters added
along the north strip, so that every placeable point of the core is within
14 um of a cluster.

.. list-table:: Spare cells of one cluster
   :header-rows: 1
   :widths: 22 8 70

   * - Cell
     - Count
     - Reason
   * - ``INVx2``
     - 2
     - inversions, a select's complement, and a buffer from two
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - the usual repairs of decode and enable logic
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - an added term in an and-or path without a second level
   * - ``AO22x1``
     - 1
     - a two-input multiplexer with a spare inverter on the select, since the
       library has no multiplexer
   * - ``BUFx2``
     - 1
     - a repeater or a hold delay
   * - ``SDFHx1``
     - 1
     - a register, already on a scan chain
   * - ``TIELOx1``
     - 1
     - the tie of the cluster's inputs

The logic spares' inputs are tied low through the cluster's TIELOx1, their
outputs are open, and they and the tie cells are dont_touch. The spare flop is
a scan flop on ``clk_core``'s root, D tied low, added before the chains are
stitched, so that it is on a chain within the 400-flop limit and a register
that a metal-only ECO builds from it is scanned. Its clock power counts
against the power goal (about 0.06 mW for the 46 flops at TT). The project's
scan checks see them like any other flop, and ``make check-spares`` checks
the set on the final database.

Verification
------------

* Two Murphi models check the RC message exchange and the context pipeline
  cycle by cycle (:doc:`models`).
* The self-checking testbench is written from :doc:`interface` by an author
  other than the RTL's, with a reference model as its scoreboard. One run is
  a sustained workload of 64-byte packets, one a cycle, that measures the
  throughput and the latency and gives the activity for power.
* Sign-off is the installed ``signoff`` command with the configuration in
  ``signoff/rxv.toml`` for release 1.0 and ``signoff/rxv_ecn.toml`` for
  release 1.1. The project's own scripts cover the scan shift
  simulation through every chain, a four-state simulation after reset, the
  SLVT share, the floorplan and scan targets and the withdrawn macro.
