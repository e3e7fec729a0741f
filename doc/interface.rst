Interface
=========

This note gives what is seen at the ports and registers of ``rxv_top``. It is
written so that a testbench can predict every output from the inputs alone.
Where two requests can meet on one address or resource, it gives the outcome,
or says that the order is free and lists the outcomes allowed.

Cycle numbering follows ``clk_core``. A beat presented on ``rx_*`` in cycle
*t* is sampled at the rising edge that ends cycle *t*.

Release 1.1
-----------

This note describes release 1.1, which adds an ECN congestion mark to
release 1.0. Two things change at the ports and registers:

* Descriptor bit 89 (``ecn_ce``) is set for a packet that arrived with the
  IPv4 ECN field at Congestion Experienced. In release 1.0 it is a spare bit
  and reads as zero.
* Event counter 16 (``ECN_CE``) at 0x0140 counts the descriptors pushed with
  ``ecn_ce`` set. In release 1.0 the address is unmapped and reads as zero.

Everything else is as in release 1.0, including the ports and their timing,
the verdicts, the other descriptor fields and counters, the resets and the
``ID`` register.

Release 1.2 has the ports and function of release 1.1 and serves exactly one
access for each rise of ``reg_req`` (section Registers).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     -
     - Core clock, 1.0 GHz
   * - ``rst_core_n``
     - in
     - async
     - Core domain reset, active low
   * - ``clk_pt``
     - in
     -
     - Pass-through clock, 800 MHz
   * - ``rst_pt_n``
     - in
     - async
     - Pass-through reset, active low
   * - ``clk_reg``
     - in
     -
     - Register clock, 200 MHz
   * - ``rst_reg_n``
     - in
     - async
     - Register domain reset, active low
   * - ``rx_valid``
     - in
     - core
     - A beat is presented
   * - ``rx_data[511:0]``
     - in
     - core
     - Segment 0 in bits 255:0, segment 1 in bits 511:256
   * - ``rx_seg_start[1:0]``
     - in
     - core
     - Bit *s* set when a packet starts at byte 0 of segment *s*
   * - ``rx_seg_end[1:0]``
     - in
     - core
     - Bit *s* set when a packet ends in segment *s*
   * - ``rx_seg_bytes[11:0]``
     - in
     - core
     - Bytes in the end segment, 1 to 32, bits 5:0 for segment 0 and 11:6
       for segment 1
   * - ``tx_valid``
     - out
     - core
     - A beat is presented, 8 cycles after it entered
   * - ``tx_data[511:0]``
     - out
     - core
     - ``rx_data`` of the beat
   * - ``tx_seg_start[1:0]``, ``tx_seg_end[1:0]``, ``tx_seg_bytes[11:0]``
     - out
     - core
     - ``rx_seg_*`` of the beat
   * - ``tx_seg_verdict[7:0]``
     - out
     - core
     - Verdict code of the packet that ends in the segment, bits 3:0 for
       segment 0 and 7:4 for segment 1
   * - ``desc_valid``
     - out
     - core
     - The descriptor queue is not empty
   * - ``desc_data[95:0]``
     - out
     - core
     - Descriptor at the head of the queue
   * - ``desc_ready``
     - in
     - core
     - The transport engine takes the head descriptor
   * - ``ctx_valid``
     - in
     - core
     - A context load is offered
   * - ``ctx_index[8:0]``
     - in
     - core
     - Queue pair number of the load
   * - ``ctx_data[191:0]``
     - in
     - core
     - Static context in bits 127:0, hot state in bits 191:128
   * - ``ctx_ready``
     - out
     - core
     - The load holding register is empty
   * - ``reg_req``
     - in
     - reg
     - Register request, held until ``reg_ack``
   * - ``reg_write``
     - in
     - reg
     - 1 for a write, 0 for a read
   * - ``reg_addr[15:0]``
     - in
     - reg
     - Byte address
   * - ``reg_wdata[31:0]``
     - in
     - reg
     - Write data
   * - ``reg_ack``
     - out
     - reg
     - One-cycle acknowledge
   * - ``reg_rdata[31:0]``
     - out
     - reg
     - Read data while ``reg_ack`` acknowledges a read, zero in every other
       cycle, the acknowledge of a write included
   * - ``pt_in[575:0]``
     - in
     - pt
     - Host fabric bus, south edge
   * - ``pt_out[575:0]``
     - out
     - pt
     - ``pt_in`` two ``clk_pt`` cycles later, north edge
   * - ``scan_en``, ``scan_mode``
     - in
     - any
     - Shift enable and test mode, 0 in functional use
   * - ``scan_in[27:0]``, ``scan_out[27:0]``
     - in, out
     - chain
     - Scan chain ends

The control outputs are ``tx_valid``, ``tx_seg_start``, ``tx_seg_end``,
``tx_seg_verdict``, ``desc_valid``, ``ctx_ready`` and ``reg_ack``. Each has a
known value from the end of its domain's reset on.

The cycle bounds in this note and the reset minimum lengths hold at the rated
clocks. A clock may run slower. Each reset must then be held for at least four
cycles of the slowest clock that it reaches, and the ``reg_ack`` bound needs
``clk_core`` at least as fast as ``clk_reg``.

Receive and validated streams
-----------------------------

A packet starts at byte 0 of a segment with its start flag set, fills whole
segments, and ends in the segment with its end flag set, which holds 1 to 32
of its bytes. Packet bytes are in network order from byte lane 0 up. A beat
may end one packet in segment 0 and start the next in segment 1. A segment
with no start flag and no open packet is idle and its bytes are ignored.
``rx_valid`` may be low between beats of a packet, and there is no
backpressure.

Every valid beat leaves on ``tx_*`` exactly 8 cycles after it was presented,
with ``tx_data``, ``tx_seg_start``, ``tx_seg_end`` and ``tx_seg_bytes`` equal
to the input. ``tx_seg_verdict`` carries a verdict in each segment whose end
flag is set and zero in the others. While ``tx_valid`` is low,
``tx_seg_start``, ``tx_seg_end`` and ``tx_seg_verdict`` are zero, and
``tx_data`` and ``tx_seg_bytes`` hold the last beat sent. From a core reset or
power-up until the first beat after it, their value is free. Bubbles keep their
place, so the output has the input's gaps.

Packet tracking
~~~~~~~~~~~~~~~

Segments are taken in order, segment 0 first.

* A start opens a packet. If a packet is already open, the open one is closed
  as truncated. A truncated packet gets no verdict, since it has no end
  segment. It commits nothing and pushes no descriptor.
* An end closes the open packet, which then gets its verdict in that segment.
* An end segment with no open packet and no start is an orphan end. It gets
  ``MALFORMED`` and counts only as an orphan end.
* The length of a packet is 32 bytes for each segment before its end segment,
  plus the end segment's byte count.

Packet format
~~~~~~~~~~~~~

The front end strips the Ethernet header. Offsets below are packet bytes.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Bytes
     - Field
     - Rule
   * - 0
     - IPv4 version, IHL
     - Must be 0x45
   * - 2 to 3
     - IPv4 total length
     - Must equal the packet length, and be at most 8,192
   * - 6 to 7
     - Flags, fragment offset
     - Bits 13:0 must be zero (no fragment)
   * - 9
     - Protocol
     - Must be 17
   * - 22 to 23
     - UDP destination port
     - Must be 4791
   * - 28
     - BTH opcode
     - Must be 0x00 to 0x0C
   * - 29
     - SE, M, PadCnt, TVer
     - SE is bit 7, PadCnt bits 5:4, TVer bits 3:0 must be zero
   * - 33 to 35
     - Destination QP
     -
   * - 36
     - AckReq
     - Bit 7
   * - 37 to 39
     - PSN
     -
   * - 40 to 55
     - RETH
     - Virtual address (8 bytes), R_Key (4), DMA length (4), for opcodes
       0x06, 0x0A, 0x0B and 0x0C
   * - 40 to 43 or 56 to 59
     - ImmDt
     - For opcodes 0x03, 0x05 and 0x09 after the BTH, and 0x0B after the RETH
   * - last 4
     - ICRC
     - Least significant byte first

The header length *H* is 40 bytes, plus 16 with a RETH, plus 4 with ImmDt.
The payload length is the total length less *H*, the pad count and the 4 ICRC
bytes. A packet is ``MALFORMED`` when any rule above fails, when it is shorter
than *H* + 4 + pad count bytes, or when its end segment's byte count is
outside 1 to 32. A malformed packet changes no state. P_Key, the M bit and the
reserved bits are not checked.

A packet makes a lookup when it reaches its second segment and its header
fields pass the rules above, the total length being at most 8,192 and at
least *H* + 4 + pad count. The compare of the total length with the packet
length and the end byte count rule are known only at the packet's end, so a
packet that fails only those makes a lookup that commits nothing. A lookup
occupies its static bank in that cycle, which a context load waits for.

ICRC
~~~~

The ICRC is the CRC-32 of IEEE 802.3 (reflected polynomial 0xEDB88320, initial
value 0xFFFFFFFF, final complement), as zlib's ``crc32`` computes it, over 8
bytes of 0xFF followed by packet bytes 0 to length - 5, with these bytes
replaced by 0xFF: 1 (type of service), 8 (TTL), 10 and 11 (header checksum), 26
and 27 (UDP checksum) and 32 (BTH reserved byte with FECN and BECN). The last 4
bytes of the packet hold it, least significant byte first. The trailer may
straddle two segments or two beats.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - Code
     - Name
     - Given when
   * - 0
     - ``PASS``
     - New PSN and every check passes
   * - 1
     - ``DUPLICATE``
     - Duplicate PSN
   * - 2
     - ``GAP``
     - PSN ahead of the expected one
   * - 3
     - ``ICRC``
     - The ICRC does not match
   * - 4
     - ``MALFORMED``
     - A format rule fails, or an orphan end
   * - 5
     - ``INVALID_QP``
     - Destination QP bits 23:9 are not zero, or the QP is not valid
   * - 6
     - ``OPCODE_ORDER``
     - New PSN, opcode out of order for the message in progress
   * - 7
     - ``ACCESS``
     - New PSN, R_Key, rights or bounds fail
   * - 8
     - ``INVALID_REQUEST``
     - New PSN, DMA length above 2^31 or payload length against the rules
   * - 9
     - ``NO_SPACE``
     - The descriptor queue is full
   * - 10
     - ``CONTEXT_CHANGED``
     - A context load of the QP overlapped the packet

The first rule that applies, in this order, gives the verdict: ``MALFORMED``,
``ICRC``, ``INVALID_QP``, ``CONTEXT_CHANGED``, then the PSN class. A duplicate
gets ``DUPLICATE`` and a gap gets ``GAP``. A new packet is then checked for
``OPCODE_ORDER``, ``INVALID_REQUEST`` and ``ACCESS``, in that order, and gets
``PASS`` if all hold. ``NO_SPACE`` then replaces any of ``PASS``, ``DUPLICATE``,
``GAP``, ``OPCODE_ORDER``, ``INVALID_REQUEST`` and ``ACCESS`` when the queue is
full.

Checker rules
-------------

The context is read for the QP number ``dest_qp[8:0]``.

PSN class
  d = (PSN - expected PSN) mod 2^24. The packet is new when d is 0, a gap when
  d is 1 to 2^23 - 1, and a duplicate otherwise.

Opcode order
  The opcode sequence state is idle, SEND in progress or WRITE in progress.
  First and Only opcodes and the READ request are in order only when it is
  idle. SEND Middle and Last are in order only while a SEND is in progress,
  and WRITE Middle and Last only while a WRITE is in progress.

Invalid request
  A packet with a RETH whose DMA length is above 2^31. A SEND or WRITE First or
  Middle whose payload is not exactly the path MTU. A SEND or WRITE Last whose
  payload is 0 or above the path MTU. A SEND Only above the path MTU. A WRITE
  Only whose payload differs from its DMA length or is above the path MTU. A
  READ request with any payload. The path MTU is 256 bytes shifted left by the
  MTU code less one, for codes 1 to 5, and 4,096 bytes for other codes.

Access
  Checked only when the packet carries a RETH with a non-zero DMA length.
  WRITE First and Only need rights bit 0 and the READ request rights bit 1.
  The R_Key must equal the context's. Bits 63:48 of the virtual address must be
  zero, the address at least the region base, and address plus DMA length at
  most base plus region length, in 50-bit arithmetic.

Next state
  Only ``PASS`` changes the hot state, except that ``GAP`` sets the
  NAK-outstanding flag. ``PASS`` advances the expected PSN by one, or for a
  READ request by the response count, which is the DMA length divided by the
  path MTU rounded up, at least one, carried in 24 bits (2^23 at most). It
  clears the NAK-outstanding flag, moves the opcode sequence state (First to
  in progress, Last and Only to idle), and advances the MSN by one on a Last
  or Only packet and on a READ request. Every other verdict leaves the state
  as it was.

The transport engine checks the running total of a multi-packet WRITE against
the DMA length of its First packet, which it reads from the stream. The
descriptor gives the payload length of each packet for that.

Descriptor queue
----------------

A descriptor is pushed for ``PASS``, ``DUPLICATE``, ``GAP``,
``OPCODE_ORDER``, ``INVALID_REQUEST`` and ``ACCESS``. The packet's descriptor
enters the queue at the clock edge that presents the packet's last beat on
``tx_*``, so it can be seen on ``desc_*`` in that same cycle. The transport
engine takes the head descriptor at each rising edge where ``desc_valid`` and
``desc_ready`` are both high. While ``desc_valid`` is low, ``desc_data`` is
zero.

Let the occupancy in cycle *c* be the number of descriptors pushed at edges up
to the start of *c*, less those taken at edges up to the start of *c*. A
packet whose last beat leaves in cycle *T* gets ``NO_SPACE`` when the
occupancy in cycle *T* - 1 equals the depth. The depth is the parameter
``DESC_DEPTH`` (4 to 16, 8 as built). A take in cycle *T* - 1 does not make
room for that packet, so while ``desc_ready`` stays high the occupancy never
passes one and the queue never fills.

The ``ecn_ce`` bit (release 1.1) is 1 when bits 1:0 of packet byte 1, the ECN
field of the IPv4 type of service, are 11, which is Congestion Experienced
(RFC 3168, The Addition of Explicit Congestion Notification (ECN) to IP,
section 5). The transport engine sends a congestion notification packet for
each such descriptor (InfiniBand Architecture Specification, RoCEv2 annex,
section on congestion management), and it reads only the descriptor. Every
verdict that pushes a descriptor carries the bit. A marked packet that pushes
no descriptor leaves no mark, and it is not counted in ``ECN_CE``. The format
rules do not read byte 1, and the ICRC masks it as before.

.. list-table:: Descriptor layout
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - verdict
     - Verdict code of the packet
   * - 11:4
     - opcode
     - BTH opcode
   * - 35:12
     - psn
     - BTH PSN, or for ``GAP`` the expected PSN, which the NAK names
   * - 44:36
     - qp
     - QP number (bits 8:0)
   * - 68:45
     - msn
     - MSN after the packet
   * - 81:69
     - payload_len
     - Payload bytes
   * - 82
     - nak_was_outstanding
     - NAK-outstanding flag before the packet
   * - 83
     - solicited
     - BTH SE bit
   * - 84
     - ack_req
     - BTH AckReq bit
   * - 85
     - has_imm
     - The packet carries ImmDt
   * - 88:86
     - mtu_code
     - Path MTU code of the QP
   * - 89
     - ecn_ce
     - IPv4 ECN field at Congestion Experienced (release 1.1, spare and zero
       in release 1.0)
   * - 95:90
     - spare
     - Zero

Context load
------------

A load is accepted at a rising edge where ``ctx_valid`` and ``ctx_ready`` are
both high. ``ctx_ready`` then falls and rises again once the load is written.
The static part (bits 127:0) is written in the first cycle with no lookup on
its static bank (QP bit 0), and the hot part (bits 191:128) in the first
cycle with no hot-state write-back on its hot bank (QP bits 1:0). The two
writes do not wait for each other. A header-completing beat presented in cycle
*t* makes its lookup in cycle *t* + 3, and a packet whose verdict is ``PASS`` or
``GAP`` writes back in the cycle in which its last beat leaves on ``tx_*``.
``ctx_ready`` is high again in the cycle after the later of the two writes,
which is *A* + 2 when both banks are free (*A* is defined below). While
``ctx_ready`` is low the offer on ``ctx_valid``, ``ctx_index`` and ``ctx_data``
may change or be withdrawn, and a load takes the values at its accepting edge.
Static bit 118 sets or clears the QP's valid bit, so a load with bit 118 clear
removes the QP.

.. list-table:: Context layout
   :header-rows: 1
   :widths: 16 22 62

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - rkey
     - R_Key
   * - 79:32
     - region_base
     - Base virtual address
   * - 111:80
     - region_len
     - Region length in bytes
   * - 114:112
     - rights
     - Bit 0 remote write, bit 1 remote read, bit 2 ignored
   * - 117:115
     - mtu_code
     - Path MTU code
   * - 118
     - valid
     - QP valid
   * - 127:119
     - spare
     - Ignored
   * - 151:128
     - expected_psn
     - Expected PSN
   * - 175:152
     - msn
     - MSN
   * - 177:176
     - seq_state
     - 0 idle, 1 SEND in progress, 2 WRITE in progress. 3 is in order for no
       opcode, so every new packet gets ``OPCODE_ORDER`` until the QP is
       loaded again
   * - 178
     - nak_outstanding
     - NAK-outstanding flag
   * - 191:179
     - spare
     - Ignored

A load and the traffic of its QP meet as follows. Let *A* be the cycle that
ends with the accepting edge and *R* the first cycle after it in which
``ctx_ready`` is high again.

* A packet of the QP whose last beat is presented on ``rx_*`` in cycle *A* - 8
  or earlier is judged against the old context.
* A packet of the QP whose header-completing beat is presented in cycle *R* or
  later is judged against the loaded context, including every later change.
* For a packet between the two the order is free. It gets ``CONTEXT_CHANGED``
  and changes nothing, or is judged against the old context with its change
  then overwritten by the load, or is judged against the loaded context. If its
  QP is invalid in the old or the loaded context, it may get ``INVALID_QP`` in
  place of ``CONTEXT_CHANGED``.

A load sets the whole context, hot state included, and the hot state cannot be
read back. On a QP with packets in flight a load therefore serves to remove the
QP or to start it afresh, since the changes of packets in its window may be
overwritten. A delivered packet's PSN advance can then be undone, and its
retransmission would pass again.

A load never waits for traffic on its own QP, only for a free cycle on its
banks. At line rate no more than about 60% of cycles carry a header, so a load
completes within a few cycles. Under a sustained burst of one header a cycle on
one static bank, the static write waits until the burst ends.

The header-completing beat is the one that holds the packet's second segment,
since the longest header (60 bytes) fits in two segments. A packet that ends
in its first segment is malformed.

Registers
---------

The register port is a four-phase handshake on ``clk_reg``. The requester
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds
them until ``reg_ack`` is high for one cycle. It then drops ``reg_req`` for at
least one cycle. ``reg_req`` may fall any number of cycles after ``reg_ack``,
and an access starts only when ``reg_req`` rises. In releases 1.0 and 1.1,
``reg_req`` must be low again by the second cycle after ``reg_ack``, or the
access is served a second time. ``reg_ack`` comes within 12 ``clk_reg`` cycles,
counted from the first ``clk_reg`` edge that samples ``reg_req`` high with both
domains out of reset (*E0* + 2 or later of each reset, counted on ``clk_reg``).
Reads of an unmapped address return zero, and writes to it and to read-only
registers are ignored. Every access is acknowledged.

.. list-table::
   :header-rows: 1
   :widths: 18 18 8 56

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x52585601
   * - 0x0004
     - ``PARAMS``
     - RO
     - Bits 4:0 ``DESC_DEPTH``, bits 31:16 QP count (512)
   * - 0x0008
     - ``STATUS``
     - RO
     - Bit 0 a context load is held, bits 12:8 descriptor occupancy
   * - 0x0100 + 4 *i*
     - ``COUNTER`` *i*
     - RC
     - Event counter *i*, 0 to 16 (0 to 15 in release 1.0), cleared by any
       write

Bits that the table does not list read as zero (``PARAMS`` bits 15:5,
``STATUS`` bits 31:13 and 7:1). Counter 16 is at 0x0140, and the addresses
from 0x0144 up are unmapped.
Reads return the value in the core cycle when the request reaches the core
domain. Counters are 32 bits and wrap. A write to a counter clears it. The
clear acts at one core edge, in the cycle when the write reaches the core
domain. The counter's events before that edge are cleared and those from that
edge on are counted, so no event is lost or counted twice.

.. list-table:: Event counters
   :header-rows: 1
   :widths: 8 24 68

   * - *i*
     - Name
     - Counts
   * - 0
     - ``PACKETS``
     - Packets that end, one for each end segment of an open packet
   * - 1
     - ``PASS``
     - Verdicts ``PASS``
   * - 2
     - ``DUPLICATE``
     - Verdicts ``DUPLICATE``
   * - 3
     - ``GAP``
     - Verdicts ``GAP``
   * - 4
     - ``ICRC``
     - Verdicts ``ICRC``
   * - 5
     - ``MALFORMED``
     - Verdicts ``MALFORMED`` on packets (orphan ends aside)
   * - 6
     - ``TRUNCATED``
     - Packets closed by a start
   * - 7
     - ``INVALID_QP``
     - Verdicts ``INVALID_QP``
   * - 8
     - ``OPCODE_ORDER``
     - Verdicts ``OPCODE_ORDER``
   * - 9
     - ``ACCESS``
     - Verdicts ``ACCESS``
   * - 10
     - ``INVALID_REQUEST``
     - Verdicts ``INVALID_REQUEST``
   * - 11
     - ``NO_SPACE``
     - Verdicts ``NO_SPACE``
   * - 12
     - ``CONTEXT_CHANGED``
     - Verdicts ``CONTEXT_CHANGED``
   * - 13
     - ``CONTEXT_LOADS``
     - Loads accepted
   * - 14
     - ``DESCRIPTORS``
     - Descriptors pushed
   * - 15
     - ``ORPHAN_ENDS``
     - Orphan end segments
   * - 16
     - ``ECN_CE``
     - Descriptors pushed with ``ecn_ce`` set (release 1.1)

Each counter advances when the verdict is presented on ``tx_*``, the load is
accepted or the descriptor is pushed. A truncation counts when the beat with
the truncating start is presented on ``tx_*``.

Resets
------

Each domain has its own active-low reset, which a two-flop synchronizer in
that domain takes in. The domain's logic is reset synchronously while the
synchronizer's output is low. Let *E0* be the first rising edge of the
domain's clock at which its reset input is sampled high. The synchronizer's
output rises at *E0* + 1, and beats and register requests sampled at *E0* + 2
and later are accepted. ``ctx_ready`` rises at *E0* + 2, so the first load can
be accepted at *E0* + 3. Outputs take their reset values by the third rising
edge after the reset input is sampled low, and keep them until *E0* + 2.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Reset
     - Minimum
     - What it clears
   * - ``rst_core_n``
     - 20 ns
     - The beat pipeline, packet tracking, ICRC, every record in flight, the
       QP valid bits (every QP becomes invalid), the forwarding table, the
       held load, the descriptor queue, the counters and the register side of
       the bridge
   * - ``rst_reg_n``
     - 20 ns
     - The register port and the core side of the bridge
   * - ``rst_pt_n``
     - 5 ns
     - Both pass-through stages, so ``pt_out`` is zero

The minimum lengths cover the two-flop synchronizer of each domain that the
reset must reach, at its slowest clock, plus the pipeline it clears (20 ns is
four ``clk_reg`` cycles and 5 ns four ``clk_pt`` cycles). The macros keep
their contents through a reset, but every QP is invalid after a core reset
until it is loaded again.

While a domain is in reset its ports accept nothing. ``tx_valid``,
``desc_valid`` and ``ctx_ready`` are low during a core reset, beats on
``rx_*`` are dropped, and ``reg_ack`` is low during either reset. A packet
that was open when the core reset began is lost, and its later segments are
idle or orphan ends. A register access that is in flight when either reset
begins is abandoned. If the requester still holds ``reg_req``, the access is
served once both domains are out of reset. An access is no longer in flight
once its ``reg_ack`` has been presented, so a ``reg_req`` held past its
``reg_ack`` through a reset of either domain gets no second access. An access
that arrives while the core domain is in reset waits until it leaves reset.
From release 1.2 on, ``clk_reg`` must sample ``reg_req`` low at least once
after power-up before the first access.

A core reset clears the register side on ``clk_reg`` edges, so the register
port counts its third edge and *E0* on ``clk_reg``. If the requester lets go of
``reg_req`` once either reset holds ``reg_ack`` low, the abandoned access is
not served after the reset and gets no acknowledge. An abandoned write may
already have cleared its counter, if the core side took it before the reset
reached it.

With ``scan_mode`` high the synchronized resets are held inactive.

Pass-through bus
----------------

``pt_out`` is ``pt_in`` sampled two ``clk_pt`` edges earlier. The bus carries
no valid bit and the block does not read it.
