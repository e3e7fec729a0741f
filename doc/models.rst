Protocol and pipeline models
============================

The validator decides, for every packet, whether it advances the expected PSN
of its QP, and the transport engine answers with an ACK, a NAK or read
responses from the descriptor. We model-check two parts of this in Murphi
before the RTL is written. The first model is the RC message exchange between
a requester and our responder over a lossy link. The second is the context
pipeline from the S2 lookup to the S7 write-back, cycle by cycle, with the
forwarding table and the held context load. Each counterexample named below
is a bench case in the model cases of the tests.

Running
-------

``make model`` turns each model into a verifier with rumur (two threads), builds
it with ``cc -O2 -mcx16`` and runs it under a limit of 300 s. A model fails
when its verifier reports an error or reaches the limit. Generated C, binaries
and logs go to ``build/model``. rumur comes from the Debian package of that
name.

.. list-table:: Results of ``make model``
   :header-rows: 1
   :widths: 20 16 16 12 12 24

   * - Model
     - States
     - Rules fired
     - Time
     - Result
     - State vector
   * - ``rc_exchange``
     - 2,500,935
     - 20,238,078
     - 62 s
     - pass
     - 86 bits
   * - ``ctx_pipeline``
     - 325,858
     - 8,173,800
     - 92 s
     - pass
     - 184 bits

The runs used rumur 2025.02.02 and GCC 12.4 on two threads of an AMD EPYC
host. Both times include the liveness check. Deadlock means a state with no
enabled rule, so each model has a rule that is enabled once it is done or
idle, and the liveness property covers states that only loop.

RC message exchange
-------------------

The requester sends four packets in PSN order: SEND First, SEND Last, an RDMA
READ request and SEND Only. The READ's response count is chosen at the start
from 1 to the half PSN space, so one run covers both a READ that fills the
requester's window and one that shares it. The requester keeps go-back-N
state (oldest unacknowledged packet, next packet to send, packets sent) and
resends from the oldest on a NAK or a timeout. The timer may expire in any
state with a packet sent and not acknowledged, which covers early expiry.

Both link directions keep order and may lose or duplicate any message they
hold. The responder applies the PSN class, opcode order, the MSN rule and the
NAK-outstanding flag, and pushes a descriptor. With the queue full the packet
gets ``NO_SPACE`` and is dropped with no state change. The transport engine
takes descriptors in order:

* ``PASS`` and ``DUPLICATE`` of a SEND give an ACK with the packet's PSN.
* ``PASS`` and ``DUPLICATE`` of a READ give the read responses, again for a
  duplicate, because a READ has no side effect.
* ``GAP`` gives a NAK with the expected PSN when the NAK-outstanding flag was
  clear, and nothing when it was set.

The requester drops an ACK or read response up to half the PSN space behind
its oldest unacknowledged PSN, since these answer duplicates. Any other
response that does not fit its state is an error.

.. list-table:: Checks of ``rc_exchange``
   :header-rows: 1
   :widths: 22 78

   * - Property
     - Check
   * - Data and order
     - A packet classed new is exactly the next packet not yet executed. A
       packet classed gap is ahead of it, and one classed duplicate was
       executed before.
   * - Ownership
     - The expected PSN is always the PSN of the first packet not executed,
       and the MSN the count of completed messages, so only the responder's
       commit moves them. The requester frees only packets that the responder
       has executed, and the responder executes only packets that were sent.
   * - Unexpected messages
     - An ACK for a READ, a read response for a packet that is no READ, a NAK
       outside the window, a response mapped to the wrong packet, and a new
       packet that fails opcode order are errors.
   * - Deadlock
     - Every state has an enabled rule, and from every state all four
       packets can complete.

.. list-table:: Sizes of ``rc_exchange``
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Design
     - Model
   * - PSN width
     - 24 bits
     - 3 bits
   * - Half PSN space
     - 2^23
     - 4
   * - Requester window, READ counts included
     - 2^23 PSNs
     - 4 PSNs
   * - READ response count
     - 1 to 2^23
     - 1 to 4
   * - First PSN
     - any
     - 6, so the sequence wraps
   * - Messages in flight on the request link
     - any
     - 3
   * - Messages in flight on the response link
     - any
     - 2
   * - Descriptor queue
     - 4 to 16
     - 2

The model leaves out other QPs, WRITE messages, packets that fail opcode
order, access or request checks (the requester is correct), READs above 2^31
bytes, read responses as separate packets and a READ retried from a PSN
inside its range, NAK codes other than the PSN sequence error, ACK coalescing
(a lost ACK has the same effect), the MSN in ACKs, context loads and the
validator's pipeline. Each packet is validated in one step.

Findings
~~~~~~~~

* With the decisions below the model passes. A new packet never fails opcode
  order with a correct requester, under go-back-N with loss and duplication.
* A ``GAP`` descriptor must carry the expected PSN, not the received one.
  With the received PSN the NAK names the gap packet, the requester takes the
  NAK as an acknowledgement of everything before it, and the lost packet is
  never executed. In the trace SEND First (PSN 6) is lost, SEND Last (PSN 7)
  is a gap, the NAK names PSN 7 and the requester frees SEND First. The
  descriptor layout in :doc:`interface` gave the BTH PSN for every verdict.
  A ``GAP`` descriptor now gives the expected PSN instead, because the
  received PSN is of no use to the transport engine. Otherwise the transport
  engine would have to keep its own copy of every QP's expected PSN,
  including the response count of each READ and every context load.
* The PSN class is right only while the requester keeps at most 2^23 PSNs
  unacknowledged, READ response counts included. With a window of 5 of 8
  PSNs and a READ of two responses, the first three packets are lost and
  SEND Only (PSN 2) arrives with the expected PSN at 6. Its distance is 4, it
  is classed ``DUPLICATE`` and acknowledged, and the requester frees all four
  packets, none of them executed. The validator relies on this requester
  rule.
* A distance of exactly 2^23 must be a duplicate. With gaps taken up to 2^23
  inclusive, SEND First retried after the READ has moved the expected PSN
  half the space on is classed ``GAP``. This confirms the inclusive bound of
  2^31 bytes for a READ (design review finding R8).
* Clearing the NAK-outstanding flag on a passing packet is not needed for
  correctness. A model that never clears it still passes, because timeouts
  recover every lost packet. The clear saves a timeout at the next gap.
* Without the timeout the model deadlocks as soon as the last packet sent is
  lost, which shows the deadlock check at work.

Decisions
~~~~~~~~~

* A ``GAP`` descriptor carries the expected PSN in its ``psn`` field, which
  the NAK names.
* The transport engine answers ``PASS`` and ``DUPLICATE`` in the same way,
  with an ACK of the packet's PSN or with the read responses.
* The validator relies on the requester keeping at most 2^23 PSNs
  unacknowledged, READ response counts included.
* The requester computes a READ's response count from the same path MTU as
  the responder.
* A ``NO_SPACE`` packet is a loss to the requester, recovered by its timer.

Context pipeline
----------------

One rule firing of ``ctx_pipeline`` is one core cycle, with four inputs: the
stream (idle, the last beat of the open packet, or a header of one of three
QPs, of one beat or open), a context load (none, new data, or the valid bit
cleared), ``desc_ready``, and the outcome of the record at S6. The model holds
the S3 to S6 records, the S7 write-back, the descriptor queue's occupancy, the
forwarding table as four entries indexed by age, the three memories and the
held load. A descriptor enters the queue at the edge that ends the commit
cycle, so that it shows on ``desc_*`` with the last beat, as :doc:`interface`
gives.

The timing follows the plan. A record at S2 presents its address in that
cycle and the macro samples it at the edge that ends the cycle, so the data
is registered at S3. A write-back at S7 is written at the edge that ends the
S7 cycle. A read sampled at the same edge as a write of its word returns
undefined data, and using it at S6 is an error. The table takes each commit
that changes the hot state and holds it for four cycles. The record at S5
takes the newest matching entry in each cycle it is there, and S6 takes the
previous cycle's commit when the QP repeats. A record waits at S5 until its
last beat reaches S5.

The held load writes its static half in the first held cycle with no lookup
on its static bank, and its hot half in the first held cycle with no
write-back on its hot bank. Its QP-valid bit is written with the static half.
In every cycle the load is held, including the cycles of its writes, each
record of its QP from S2 to S6 is marked stale and commits nothing. The hot
write clears the table's entries for the QP. ``ctx_ready`` is the inverse of
the holding register's full flop.

The sequential reference keeps one hot state, static value and valid bit per
QP. Each commit updates it in packet order, and a load is applied when its
last write is done. Every record of the QP that overlaps the load is stale,
so any point between acceptance and completion gives the same result.

.. list-table:: Checks of ``ctx_pipeline``
   :header-rows: 1
   :widths: 22 78

   * - Property
     - Check
   * - Data
     - The hot state each commit uses, after the table and the S6 loop,
       equals the reference, and so do its static data and QP-valid bit. No
       commit uses a read taken during a write of its word.
   * - Order
     - Every record reaching S6 is the oldest in flight. A record never
       reaches S5 while another waits there.
   * - Resources
     - The descriptor queue never holds more than its depth. A load's hot
       write never shares the write port with a write-back, and no commit of
       its QP happens in the cycle of that write.
   * - Load progress
     - A held load is done by the end of the cycle in which each of its banks
       has had one free cycle since it was accepted.
   * - Deadlock
     - Every state has a next cycle, and from every state the pipeline can
       drain with the load complete.

.. list-table:: Sizes of ``ctx_pipeline``
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Design
     - Model
   * - QPs
     - 512
     - QP 0 and QP 4 on static bank 0 and hot bank 0, QP 1 on bank 1 of both
   * - Hot state
     - 64 bits
     - expected PSN modulo 4
   * - Static context
     - 128 bits
     - one bit, changed or not by a load
   * - Table entry life
     - 4 cycles
     - 4 cycles
   * - Descriptor queue
     - 4 to 16
     - 1
   * - Packet length
     - any
     - any, the record may wait at S5 without bound
   * - Loads
     - any QP
     - QP 0, with new data or with the valid bit cleared

Two reductions keep the state count down. The commit outcome (no change, new
and passing, or a bad ICRC) is chosen at S6 instead of a PSN at S2, which
covers every PSN and only adds behaviour. After each cycle every QP's PSNs are
rotated, and its static bit flipped, until its reference is zero, since the
checks see PSNs only as distances. Idle stages, table entries, the load
fields and the data of stale records are undefined.

The model leaves out the opcode sequence state, MSN and NAK flag as separate
fields. Every commit that changes any of them writes the whole word, so one
changing value stands for all. It also leaves out the ICRC and the aligner,
headers for a QP above 511 (no lookup and no commit, so they act as idle
cycles), loads to QP 4 and QP 1, the descriptor contents, resets and the
register port. It assumes at most one header per
beat and a header beat after the previous packet's last beat, as the aligner
gives. A queue depth of 1 is below the design's range. It shows the full
queue and the space rule, while full rate with ``desc_ready`` high rests on
the occupancy argument in :doc:`interface` and is not checked here. With a
depth of 2 the verifier had not finished after 400 s.

Findings
~~~~~~~~

* With the plan's stalls and bypasses and the decisions below the model
  passes.
* The S5 wait never needs a stall. A header completes only after the previous
  packet's last beat, so while a record waits at S5 the S4 stage is empty.
  The only commit during a wait is that of the record ahead, in the first
  cycle of the wait.
* An entry must live four cycles after its commit in cycle c, through cycle
  c + 4. The record that reads the word at S2 in cycle c + 1, the cycle of
  the write-back, gets undefined data and reaches S5 in cycle c + 4. With a
  life of 3 two packets of one QP whose header beats are five cycles apart
  fail.
* The S5 record must take the table in each cycle it waits. Taking it only
  in the cycle it leaves fails when a two-beat packet follows a packet of the
  same QP by five beats, because the entry expires during the wait.
* Without the S6 loop two back-to-back packets of one QP fail.
* A load that writes both halves in one cycle never completes under
  single-beat packets of a bank-0 QP every second cycle. This is the
  starvation that led to the separate writes.
* Stale marking must include the record at S6 and every record that enters S2
  while the load is held. Without the first, a commit in the cycle of the hot
  write has its write-back land one cycle later and overwrite the load.
  Without the second, a record that reads the hot word in the cycle of the
  hot write uses undefined data.
* Clearing the QP's table entries at the hot write is not needed with a life
  of 4. Every entry of an earlier commit has expired before the first
  record that reads after the load reaches S5. We keep the clear, because it
  costs little and holds for a longer life.

Decisions
~~~~~~~~~

* Only a commit that changes the hot state writes it back and enters the
  table. ``DUPLICATE``, ``NO_SPACE`` and a ``GAP`` with the flag already set
  write nothing.
* A table entry made by a commit in cycle c is matched in cycles c + 1 to
  c + 4, newest first.
* The S5 record takes the newest matching entry in each cycle it holds S5.
  The S6 loop uses the commit of the cycle before.
* A held load marks stale, in every cycle it is held, each record of its QP
  at S2 to S6, including the record entering S2 and the record at S6 in that
  cycle.
* The QP-valid bit is written in the cycle of the static write.
* S6 finds no space when the occupancy in its cycle equals the depth. A take
  in the same cycle is not counted, which keeps ``desc_ready`` out of the S6
  loop.
* A header for a QP above 511 occupies no bank and commits nothing.

Checks that fail
----------------

To show that each check can fail, we changed one rule at a time in a copy of
a model and ran it. Every run below failed except the two marked as passing,
each within 62 s, and each failing case is a bench case.

.. list-table::
   :header-rows: 1
   :widths: 36 30 14 20

   * - Change
     - Failing check
     - States
     - Bench case
   * - ``GAP`` descriptor with the received PSN
     - response mapped to the wrong packet
     - 309
     - MC1
   * - Requester window of 5 PSNs of 8
     - duplicate class for a packet not executed
     - 2,194
     - MC2
   * - Gap class up to half the space inclusive
     - gap class for an executed packet
     - 5,957
     - MC2, MC3
   * - No timeout
     - deadlock
     - 111
     -
   * - NAK-outstanding flag never cleared
     - passes (3,512,214 states)
     -
     -
   * - No S6 loop
     - hot state differs from the reference
     - 34,591
     - MC4
   * - Table life 3
     - commit uses a read taken during a write
     - 242,148
     - MC5
   * - S5 takes the table only when the record leaves
     - commit uses a read taken during a write
     - 447,435
     - MC6
   * - No stale marking at S6
     - commit in the cycle of the load's hot write
     - 5,863
     - MC7
   * - No stale marking of records entering S2
     - commit uses a read taken during a write
     - 338,866
     - MC7
   * - Both load writes in one cycle
     - load waits with both banks seen free
     - 34,907
     - MC8
   * - No space check at S6
     - queue occupancy above its depth
     - 34,591
     - MC9
   * - No table clear at the hot write
     - passes (360,530 states)
     -
     -
