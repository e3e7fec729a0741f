Design review
=============

The plan was reviewed twice against the requirements alone, by working
concrete cases through it. Each finding below held for the plan and was fixed
in :doc:`specification` and :doc:`interface` before the RTL. The last column
names the test or run that covers it. Bench runs are named by their plusargs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``ctx_ready`` decoded from ``ctx_index`` in the same cycle. With 500 ps
       budgets at both ends the path had -30 ps before its first gate.
     - serious
     - ``ctx_ready`` comes from the holding register's empty flop, and the
       bank rule is applied to the held load.
     - Sign-off timing of ``ctx_*`` in func at SS (runs ``signoff_1`` and
       ``signoff_3``). Bench
       run ``test=loads`` offers loads back to back.
   * - R2
     - Loads and commits shared a count-limited forwarding table. Loads on
       other banks every cycle pushed out QP 2's entry between PSN 100 and
       101, and PSN 101 was classed as a gap.
     - serious
     - The table takes only commits, entries expire by age, and a load
       clears only its own QP's entries.
     - Pipeline Murphi model with loads on other banks. Bench run
       ``test=b2b`` with this traffic.
   * - R3
     - A load to a QP with back-to-back traffic waited for ever for its QP to
       go idle, and blocked every later load. A packet with no end did the
       same.
     - serious
     - A load waits only for its banks. Records of its QP in flight are
       stale and get ``CONTEXT_CHANGED``. A start closes an open packet as
       truncated.
     - Pipeline Murphi model (liveness and data). Bench run ``test=loads``
       under full-rate traffic on the loaded QP, and ``test=mixed`` with a
       packet that never ends.
   * - R4
     - A zero-length WRITE Only with Immediate and R_Key 0 failed the R_Key
       and bounds check, which a responder must not apply to a zero DMA
       length (InfiniBand Architecture Specification, RDMA responder rules).
     - serious
     - R_Key, rights and bounds are checked only for a non-zero DMA length.
       A zero-length READ still advances the PSN by one.
     - Bench run ``test=checker``, zero-length WRITE with immediate and
       zero-length READ.
   * - R5
     - WRITE First, Middle and Last at PSN 10 to 12 with MSN 5 gave MSN 8.
     - serious
     - MSN advances only on a passing new Last or Only packet and on a
       passing new READ request.
     - Reference model and bench run ``test=checker`` with multi-packet SEND and
       WRITE messages.
   * - R6
     - S0 to S8 were nine registers, so the latency met the 9-cycle limit
       with no margin.
     - minor
     - The verdict joins the last beat in the output register. S0 to S7 give
       8 cycles.
     - ``FIGURE latency_cycles`` in every bench run and the goal
       ``bench_max_latency_cycles`` (9 at most).
   * - R7
     - A 36-byte packet starting in segment 1 ended before BTH byte 11, and
       an aligner that kept partial fields could finish them with the next
       packet's bytes.
     - minor
     - Every packet end closes its record. A packet shorter than its header
       and ICRC is malformed and makes no lookup.
     - Bench run ``test=mixed``, 33 to 43-byte packets from either segment
       and a WRITE First cut inside its RETH.
   * - R8
     - A READ of 2^31 + 1 bytes at MTU 256 moved the expected PSN by
       2^23 + 1, out of the duplicate window, so its retry was a gap.
     - minor
     - A DMA length above 2^31 gets ``INVALID_REQUEST``.
     - Bench run ``test=checker``, READs of 2^31 and 2^31 + 1 bytes.
   * - R9
     - With ``scan_en`` held at 1 an ASAP7 clock gate passes no edge in
       OpenSTA, so the flow repaired no hold behind the gates.
     - minor
     - The flow's shift constraints leave ``scan_en`` free. Only sign-off's
       shift mode holds it at 1.
     - Sign-off hold in shift at FF (runs ``signoff_1`` and ``signoff_3``),
       ``make check-shift-hold`` with ``scan_en`` free on ``route_2`` and
       ``final_3``, and the scan shift simulation through every chain on
       ``final_1`` and ``final_3``.
   * - R10
     - ``DESC_DEPTH`` moves the count by about 3,000 cells against an
       estimate spread of 10,000, and the estimate left out taps, hold
       buffers and the clock tree.
     - minor
     - The estimate counts them. The depth is set nearest the planned size,
       and the planned size is corrected in the specification if the design
       is still off.
     - Cell and instance counts at first synthesis and after placement
       (runs ``synth_1``, ``place_1``), and through routing (``route_2``,
       ``final_1``, ``signoff_3``).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A WRITE Only with a wrong R_Key, DMA length 0 and 1,024 bytes of
       payload skipped every access check and passed. With the right R_Key
       and DMA length 4, 1,024 bytes also passed, since nothing compared the
       payload with the DMA length.
     - serious
     - Payload rules give ``INVALID_REQUEST``: WRITE Only payload equal to
       its DMA length, First and Middle exactly one path MTU, Last 1 byte to
       one path MTU, READ request none. The descriptor carries the payload
       length, and the transport engine checks a multi-packet WRITE's
       running total.
     - Bench run ``test=checker``, payload-length cases.
   * - S2
     - Single-beat packets on QP 4 every second cycle put lookups in even
       cycles and write-backs in odd ones. A load that needed both banks
       free in one cycle was never written, and blocked the load port.
     - serious
     - The static and hot parts are written separately, each in its bank's
       first free cycle. Records of the QP are stale from acceptance until
       both are written.
     - Pipeline Murphi model. Bench run ``test=loads`` with this traffic.
   * - S3
     - Sign-off's shift mode holds ``scan_en`` at 1, so flops behind a clock
       gate have no clock there and their scan-in hold is not checked. A
       20 ps hold miss after routing would pass unseen.
     - serious
     - A project script times shift after routing with ``scan_en`` free,
       with extracted parasitics, 5% OCV and both corners, and fails on any
       violation or unclocked scan flop.
     - ``make check-shift-hold`` (``scripts/check_shift_hold.tcl``) on
       ``route_2``. Its self-test fails it without ``clk_reg`` and with
       ``scan_en`` held at 1.
   * - S4
     - The BTH carries a 24-bit QP number, but the stores are addressed by
       bits 8:0. A packet for QP 0x000205 passed against QP 5 and advanced
       its PSN.
     - serious
     - Non-zero destination QP bits 23:9 give ``INVALID_QP`` with no state
       change.
     - Bench run ``test=checker``, QP 0x000205 against a loaded QP 5.
   * - S5
     - A READ of exactly 2^31 bytes at MTU 256 has 2^23 responses, but the
       count was sized below 2^23 and wrapped to 0, so the next request was
       classed as a duplicate.
     - minor
     - The bound is 2^23 inclusive and the count is carried in 24 bits.
     - Bench run ``test=checker``, a 2^31-byte READ at MTU 256 followed by the
       next request.

Compact derivative
------------------

The plan of the compact derivative (release 1.2, :doc:`specification`,
section Release 1.2) was read against the same kinds of failure before its
layout. Each finding changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With bumps at a 40 um pitch from x = 6.16 um, a die about 119 um wide
       holds 12 VDD bumps in place of 16 for the same 92 mW. The drop of
       2.20% rises to about 2.9% of the 3% limit, and the strip east of
       x = 86 um is fed from one side.
     - serious
     - An IR trial is part of fixing the outline. The bump offset is stated
       (release 1.0's rule, the VDD grid from the westmost M9 VDD strap), and
       the M8 and M9 straps stay 10 um apart for each rail.
     - The IR trial ``compact_ir_1`` (2.58% VDD, 2.80% VSS,
       ``runs/compact_trials.rst``), and sign-off's IR check on the
       derivative.
   * - C2
     - Clocking S0 of the stream pipeline early for ``rx_*`` takes the same
       margin from the S0 to S1 hops, which hold release 1.1's worst FF hold.
       Placing pass-through stage 1 by its south pins removes the wire that
       kept ``pt_in`` nearly unbuffered.
     - serious
     - A hold budget by cause is written at the first placement trial. Clock
       arrivals are planned for whole register groups (the macros, stage 2
       of the pass-through) within sign-off's port skew bars, and the stage
       fences sit at the stream band, not at the pins. A remedy that moves
       buffers is dropped (the stream pipeline taken earlier as a whole, run
       ``e2``).
     - Hold buffers by cause beside release 1.0's (``make compact-reports``),
       and hold at FF with the 10 ps margin on every endpoint.
   * - C3
     - A scan spare with every input tied is off the chains, which the
       project's floorplan and scan check rejects. A non-scan spare gives a
       metal-only ECO a register that no chain reaches.
     - serious
     - One scan flop a cluster on ``clk_core``'s root, D tied, added before
       the chains are stitched, so that it is chained within the 400-flop
       limit. Its clock power counts against the power goal.
     - The scan shift simulation through every chain
       (``make check-scan-shift`` on the derivative), ``make check-spares``,
       and the power goal.
   * - C4
     - The release run's whole sign-off fails the record check when
       ``runs/signoff.csv`` has no ``rxv_compact`` rows.
     - serious
     - The rows from the last development sign-off are committed before the
       release run.
     - The release run's record check.
   * - C5
     - The requirements give a starting utilization of 52%, and the project's
       floorplan check fails more than 2 points from it, while 17,700 um2
       starts near 62%. A CI of 25 minutes would exceed the requirements' aim
       of 20.
     - serious
     - The 52% belongs to release 1.0's outline. The floorplan check takes
       the derivative's own target (62%, ``flow/compact/config.mk``). CI runs
       the derivative's flow through global placement in place of release
       1.0's, and a guard fails when a file that the builds of 1.0 and 1.1
       read differs from ``3a225de``.
     - CI's floorplan check on the derivative (``make compact-check``), and
       ``make release-guard-selftest``, which sees the guard fail on a
       changed file.

Model findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - SEND First (PSN 6) is lost and SEND Last (PSN 7) is a gap. The NAK
       named PSN 7, the requester took it as an acknowledgement of PSN 6, and
       SEND First was never executed.
     - serious
     - A ``GAP`` descriptor carries the expected PSN, which the NAK names.
     - Exchange Murphi model. Bench case MC1.
   * - M2
     - A forwarding entry that lived three cycles after its commit missed the
       record that read the regfile in the cycle of the write-back, for two
       packets of one QP five beats apart.
     - serious
     - Entries live four cycles after their commit.
     - Pipeline Murphi model. Bench case MC5.
   * - M3
     - A record waiting at S5 that took the forwarding table only when it
       left missed a commit of its QP during the wait.
     - serious
     - The waiting record merges the table in every cycle.
     - Pipeline Murphi model. Bench case MC6.
   * - M4
     - Stale marking that left out the record at S6, or a record entering S2
       while the load was held, let a record commit over the loaded state.
     - serious
     - Both are marked stale.
     - Pipeline Murphi model. Bench case MC7.

The cases MC1 to MC9 are in ``tests/cases/model_cases.rst`` and :doc:`models`.
