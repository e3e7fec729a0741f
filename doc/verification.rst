Verification
============

The testbench ``rxv_tb`` is self-checking against the reference model in
``tb/rxv_ref_pkg.sv``, and both are written from :doc:`interface` alone. Every
``tx_*`` beat, descriptor, ``ctx_ready`` cycle, register read and ``pt_out``
word is compared with the model. A watchdog ends a run that hangs. A build of
our own also compares the reads and writes of every macro with the model (see
Macro accesses below).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Contents
   * - ``test=workload``
     - 64-byte packets one a cycle with ``desc_ready`` high, all passing.
       Prints the throughput and gives the power activity.
   * - ``test=mixed`` (two seeds)
     - Mixed sizes from either segment with bubbles, every format rule, bad
       ICRC, runts of 33 to 43 bytes, a WRITE First cut in its RETH, orphan
       ends, truncation and a packet that never ends
   * - ``test=checker``
     - PSN classes and the NAK flag, multi-packet SEND and WRITE with MSN,
       opcode order, zero-length WRITE and READ, READs of 2^31 and
       2^31 + 1 bytes, payload-length rules, R_Key, rights and bounds,
       destination QP bits 23:9
   * - ``test=b2b``
     - Back-to-back packets on one QP, and the forwarding case with loads on
       other banks every cycle
   * - ``test=loads``
     - Loads back to back, a load to a QP under full-rate traffic, half-rate
       traffic with loads on the same banks, loads against lookups and
       write-backs, and a load held by full-rate traffic on a QP whose number
       differs from its own in one bit, for each of the nine bits
   * - ``test=queue``
     - A full descriptor queue with ``desc_ready`` low and random
   * - ``test=registers``
     - Every counter, clear on write, ``ID``, ``PARAMS``, ``STATUS`` and an
       unmapped address. Every write must be acknowledged with
       ``reg_rdata`` zero.
   * - ``test=reset``, ``test=reset_min``
     - Each reset alone in mid-traffic, an access in the first cycle after
       each reset, the minimum lengths alone and together, and a reset of
       either domain in each cycle of a register transfer, with the requester
       holding ``reg_req`` or letting go of it once the reset holds
       ``reg_ack`` low
   * - ``test=random`` (two seeds)
     - Random traffic, loads and register accesses

Macro accesses
--------------

The model predicts the reads and writes of each bank from the Macro accesses
table of :doc:`specification` (section Context store):

* a read of the static pair and of the hot bank for each header that makes a
  lookup,
* a hot-state write for each ``PASS`` and ``GAP`` verdict,
* a static write and a hot-state write for each accepted load.

Sign-off's bench may not reach inside the block, and its design check fails
a hierarchical reference or a ``bind`` into the macros (item
``bench/inside``). The counts are therefore taken by ``make bench-macros``,
which binds a probe (``tb/macro_access_probe.sv``) to every
``fakeram_256x64`` and ``fakeregfile_128x64`` model and runs every run of
``design.json`` with ``+macro_access``. The probe counts each macro's reads
and writes apart in the cycles where the core domain is out of reset, and any
enable while it is held in reset. At the end of a run every macro must match
its bank's prediction, and no macro may have been enabled in reset, or the run
fails with a ``MISMATCH`` line that names the macro and both counts. Reads
and writes are counted again from each core reset, since the accesses of
records lost in a reset are not known, while enables in reset add up over the
whole run. Without the probes a run prints that it did not compare the
counts, and with ``+macro_access`` it fails.

The same target then applies ``tests/cases/access_static_bank1_enabled.patch``,
which holds the static pair of bank 1 enabled in every cycle, and some run
must fail on it. In our run every one of the 12 runs failed on it, the first
with this line::

  MISMATCH at 6729.810 ns, core cycle 6730: macro u_static_b1_lo (static bank 1) made 6661 reads and 25 writes, expected 3120 and 25

Results
-------

The figures come from ``signoff run --only design,bench``, ``--only coverage``
and ``--only mutants`` (each with ``-j 2``) on the working tree with the access
check, and from ``make bench-macros``. The lock check was not part of these
runs. The two draws for review were run again with ``--seed 1`` and
``--seed 2`` (``-j 4``) after the tests for their survivors were added, and
with them the default draw, ``design,bench`` and ``coverage``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit
     - Result
   * - ``bench_bytes_per_cycle``
     - 64 at least
     - 64
   * - ``bench_descriptors_per_cycle``
     - 1 at least
     - 1
   * - ``bench_max_latency_cycles``
     - 9 at most
     - 8
   * - Coverage, lines and branches
     - 90%
     - passed
   * - Mutants caught
     - 26 of 30 and 14 of 20
     - 30 of 30 and 17 of 20, passed
   * - Mutants caught, ``--seed 1``
     - 26 of 30 and 14 of 20
     - 29 of 30 and 19 of 20, passed (28 and 19 before)
   * - Mutants caught, ``--seed 2``
     - 26 of 30 and 14 of 20
     - 29 of 30 and 19 of 20, passed (28 and 18 before)
   * - Macro accesses (``make bench-macros``)
     - every macro equal to the model
     - 12 of 12 runs, and the case patch fails 12 of 12

Survivors
---------

Three mutants survive sign-off's mutant check. Sign-off's proof did not
decide the two in ``reg_bridge`` within its frame limit, and none of the three
changes a port.

* ``reg_bridge``, the request-start term stuck at 1. While a request is
  pending it captures the operation and index again from ``reg_write`` and
  ``reg_addr``. Only a requester that changes them before ``reg_ack`` could
  see that, and :doc:`interface` (section Registers) forbids it, because the
  requester holds ``reg_write``, ``reg_addr`` and ``reg_wdata`` until
  ``reg_ack`` is high.
* ``reg_bridge``, the core-side capture condition inverted. No stimulus shows
  it, allowed or not, so it rests on no interface rule. The register-side
  operation and index change only at a request start, which needs the request
  level low, and the core side starts an access only after its synchronizer
  has shown that level high for two core edges. At the start of an access
  they have thus been stable for two core edges, and the mutant's earlier
  capture takes the same values.
* ``ctx_store``, static bank 1 enabled every cycle. It adds reads on idle
  cycles whose data no record uses, so it costs power only. Sign-off's bench
  cannot see it, and sign-off's own analysis of mutants that change only a
  RAM's pins did not finish on this design. ``make bench-macros`` catches it
  in every run.

Sign-off's second draw for review (runs ``draw_1`` and ``draw_2``, seeds 1 and
2) made other mutants and left seven more survivors. Three of them break a
port rule, and the bench now checks that rule. Each is planted by a case
patch that ``make bench-mutations`` must see caught.

.. list-table::
   :header-rows: 1
   :widths: 8 34 38 20

   * - Mutant
     - Change
     - Rule and test
     - Case patch
   * - seed 1, 19
     - A bit of the hot bank 0 read address, which is QP bit 4, stuck at 0 in
       the S3 stale compare. A packet on a QP that differs from a held load's
       QP only in bit 4 gets ``CONTEXT_CHANGED``.
     - A load affects only packets of its own QP (:doc:`interface`, Context
       load). ``test=loads`` holds a load beside full-rate traffic on a QP
       one bit apart, for every bit and both ways round.
     - ``mutant_stale_compare_without_bit4``
   * - seed 2, 17
     - ``~reg_write`` stuck at 1 in the ``ID`` decode. A write to ``ID`` is
       acknowledged with the ``ID`` value on ``reg_rdata``.
     - ``reg_rdata`` is zero with a write's acknowledge (:doc:`interface`,
       Ports). ``test=registers`` writes ``ID``.
     - ``mutant_id_read_on_write``
   * - seed 2, 102
     - ``scan_mode`` stuck at 1 in the bridge's core reset synchronizer, so a
       core reset leaves the register side running. A request that the
       requester let go of during the reset is served after it, with a
       ``reg_ack`` while ``reg_req`` is low.
     - An abandoned access whose requester has let go is not served
       (:doc:`interface`, Resets). ``test=reset_min`` repeats the core reset
       in each cycle of a register transfer with the requester letting go.
     - ``mutant_core_reset_spares_register_side``

The other four change no port under any stimulus that :doc:`interface`
allows, and three of them under no stimulus at all. We applied each by hand
to a copy of the RTL (14 on all four hot banks), and all 12 runs passed on
each.

* Seed 1, 14: the write clock of ``u_hot_b1`` inverted, so hot bank 1 is
  written half a cycle early. Only a read of the same word in the same cycle
  can see that, and hot bank and word together are the whole QP number. The
  read is therefore a lookup of the QP being written. A write-back in that
  cycle is also forwarded to the lookup's packet at S5, and the forwarded
  state takes priority over the read data. A load's hot write in that cycle
  means the load is held, so the packet gets ``CONTEXT_CHANGED``. In both
  cases the read data is not used.
* Seed 2, 29: the QP compare stuck at 0 in the forwarding table's clear on a
  load's hot write, so no entry is cleared. The entries that the clear
  removes hold write-backs of the loaded QP one and two cycles before the hot
  write. An entry is read at S5 only by packets whose lookup came at or
  before its write-back, and which reach S6 after the hot write. Their
  cycles from S2 to S6 include the hot write, in which the load is held, so
  each gets ``CONTEXT_CHANGED`` whatever the entry holds. ``test=loads``
  runs the hazard (a load to a QP under full-rate traffic on it, and model
  cases MC7 and MC8).
* Seed 1, 108: the core reset no longer clears ``s1_valid`` in
  ``icrc_check``. That flop only lets ``s2_valid`` update the ICRC
  accumulator. The reset clears ``s0_valid``, so ``s1_valid`` is 0 from the
  second reset cycle on, and ``s2_valid`` is held at 0 throughout. Even
  after a one-cycle reset, the accumulator is loaded afresh by the first
  segment of the next packet before any continuation segment reads it.
* Seed 2, 91: ``~access_q`` stuck at 1 in the bridge's access start, so the
  core side runs each access in two consecutive core cycles. A read returns
  the value of the second cycle, and a clear in both cycles leaves the
  counter as one clear in the second cycle would. The acknowledge is not
  delayed. :doc:`interface` (section Registers) gives the core cycle of an
  access only as the one in which the request reaches the core domain,
  without a number of cycles, and bounds the acknowledge by 12 ``clk_reg``
  cycles. Every outcome of the mutant is thus that of a crossing one core
  cycle slower, which the interface allows, and the bench accepts any core
  cycle between request and acknowledge (see Weaknesses).

Release 1.1
-----------

The bench of release 1.1 is ``eco/ecn_bench.patch``, which make applies with
the RTL patch to a copy of the sources (``build/ecn/src``). It keeps the twelve
runs and adds the ECN mark to the model and to these runs:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Added for release 1.1
   * - every run
     - About one packet in four arrives with bits 1:0 of byte 1 at 11. The
       model predicts descriptor bit 89 and counter 16, and bits 95:90 must be
       zero.
   * - ``test=checker``
     - The mark on each verdict that pushes a descriptor (``PASS``,
       ``DUPLICATE``, ``GAP``, ``OPCODE_ORDER``, ``INVALID_REQUEST``,
       ``ACCESS``) and on those that push none (``ICRC``, ``MALFORMED``,
       ``INVALID_QP``, ``NO_SPACE``), from either segment, a marked packet
       cut short and an orphan end. Counter 16 must end at the phase's count.
   * - ``test=b2b``
     - Marked packets back to back on one QP through the forwarding bypass,
       and packets from segment 1 whose header ends in the next beat
   * - ``test=registers``
     - Counter 16 against counter 14, the unmapped addresses 0x0144, 0x0180
       and 0x01FC, and reads and clears of counter 16 while a marked
       descriptor is pushed in every cycle
   * - ``test=workload``
     - 1,500 of its 6,000 packets are marked, so the power activity has the
       new logic toggling

On the 1.1 RTL all twelve runs pass. On the 1.0 RTL every run fails at its
first marked packet, which shows that the new checks are live. The sign-off
configuration ``signoff/rxv_ecn.toml`` runs this bench in CI (lock, design,
bench) and in full with coverage, mutants and the netlists. A clear and an
event of counter 16 in the same core cycle are only met, not checked to the
cycle, as for counters 0 to 15 (see Weaknesses).

Proof of the ECO
~~~~~~~~~~~~~~~~

Sign-off's ``equiv`` proves the ECO's final netlist against the patched
synthesis, and ``rtl`` against the patched RTL. Two checks of the project's
own stand beside them:

* ``flow/scripts/eco_patch.py`` proves each routed net that its patch reuses
  equal to the new net, by Yosys's SAT solver on both cones down to the named
  leaves. In ``ecn_10`` it proved 529 reuses and refuted 5, which it then
  copied. Those five, found by signatures alone, had left two bits of
  ``read_data_q`` wrong in ``ecn_9``.
* ``make ecn-check-bdd`` (``scripts/check_register_bdd.py``) stands in for the
  64 CRC term registers ``u_icrc_check.s2_term`` that ``equiv`` leaves
  undecided (``signoff/pending``, a ``tool:`` row). It builds a miter of each
  register's next state in the final netlist and in the patched synthesis,
  which ABC collapses to a BDD that must be the constant 0. Its self-test
  (``make check-register-bdd-selftest``, in CI) proves a rebalanced XOR tree
  and an AND rewritten as NAND and XNOR equal, and finds the one register of
  ``tests/cases/register_bdd_final_bad.v`` whose XOR was made an XNOR.

Release 1.2
-----------

The compact derivative has release 1.1's function with the register bridge
mend, so an access starts only when ``reg_req`` rises (:doc:`interface`,
section Registers). Its bench is release 1.1's (``tb/`` with
``eco/ecn_bench.patch``, both locked) with ``eco/reg_bridge_bench.patch``.
The patch adds late drops to the ``registers`` run, since sign-off allows a
bench at most twelve runs. After the run's own register cases it goes on:

* Reads of ``ID``, ``PARAMS``, ``STATUS`` and counter 0 and a clear of
  counter 1, with ``reg_req`` dropped on time and 1 to 6 cycles late, at each
  of the bench's nine ``clk_reg`` phases.
* After each drop the port is once left idle for 16 cycles and once given a
  read of another register after one low cycle.
* A second ``reg_ack`` for one rise of ``reg_req``, a ``reg_ack`` while
  ``reg_req`` is low or a wrong value fails.
* After a late clear, counter 1 must count every ``PASS`` verdict, both when
  they start right after ``reg_ack`` and, against the model, when one arrives
  in every cycle.

The same cases run alone with ``+test=reg_late_drop``.

Lateness is counted from the drop of a requester clocked by ``clk_reg``, which
still shows ``reg_req`` high at the first edge after the ``reg_ack`` cycle.
The bench drives on the falling edge, so it can also drop within the
``reg_ack`` cycle, and that case is a control. The run moves ``clk_reg``
between phases by stretching one low half while the port is idle. On release
1.1's RTL the ``registers`` run fails at its first drop two cycles late::

  MISMATCH at 34431.540 ns, core cycle 34432: clk_reg 0.540 ns after clk_core, reg_req dropped 2 cycles late: reg_ack after reg_req was low for 3 clk_reg cycles (read of 0000, reg_req dropped 2 cycles late)

In a copy of the bench that does not stop at the first failure, every drop 2
to 6 cycles late failed at all nine phases on release 1.1's RTL, and every
drop on time or one cycle late passed. With the mend all 12 runs pass. The
patch also splits the requester's launch condition into two nested ``if``
statements, because Verilator 5.046 compiled the single condition without its
``reg_active == null`` term, so a queued access could replace one still in
flight. No earlier run queues an access while another is in flight. For the
same reason the patch tests the handle of the last dropped access in a nested
``if``: gate-level simulation with every flop starting at 1 has ``reg_ack``
high before any request, and the single condition read a null handle there.

The ``reset`` run then goes on with requests held through a reset. An access
that has had its ``reg_ack`` is no longer in flight, so a reset does not make
it due again (:doc:`interface`, sections Registers and Resets). Each case has
one 20 ns reset of one domain:

* A read of ``ID`` and a clear of a counter, each held 40 ``clk_reg`` cycles
  past ``reg_ack``, with a core reset and, apart, a register reset that begins
  2, 3, 4 or 5 cycles after ``reg_ack``.
* After the clear through a register reset, counter 1 must count all of 250
  ``PASS`` verdicts that start right after ``reg_ack``. A core reset clears
  the counters and makes every QP invalid, so no ``PASS`` verdict comes soon
  enough after it to show a second clear. In that case the clear is of
  counter 0 (``PACKETS``), which counts a packet whatever its verdict, with
  300 packets arriving through the reset. Counter 0 must then hold every
  packet that ended after the reset.
* An ``ID`` read held 4 to 24 cycles past ``reg_ack`` through a core reset
  that begins 2 to 5 cycles after it, then ``reg_req`` low for one cycle and
  a read of ``PARAMS``. It must return 0x02000008, the QP count and the depth
  that ``PARAMS`` gave at start-up, so a stale ``reg_ack`` of the ``ID`` read
  taken as its answer fails.
* As controls, a read of ``ID`` and a clear of counter 1 in flight when a
  reset of either domain begins, with ``reg_req`` held. Each must be served
  once after the reset, and is then held 40 cycles past its ``reg_ack``.

A second ``reg_ack`` for one rise of ``reg_req``, a ``reg_ack`` while
``reg_req`` is low, a missing ``reg_ack`` or a wrong value fails. The
``clk_reg`` phase moves between groups of cases, as in the late drops. The
104 cases add about 0.3 s to the ``reset`` run, and they run alone with
``+test=reg_reset_held``.

The same run ends with requests raised during a reset. A read of ``PARAMS`` or
a clear of counter 1 is in flight when a 20 ns reset of either domain begins,
and the first ``clk_reg`` edge that samples the reset low comes 1 to 8 edges
after the first that samples ``reg_req`` high. For a core reset this is the
edge at which the register side takes ``rst_core_n``. The requester drops
``reg_req`` at the first or the second edge that samples the reset low, then
raises a read of ``ID`` or a clear of counter 0 (``PACKETS``) 0 to 3 cycles
later and holds it. The new request therefore rises before the port is out of
reset, at the latest in the cycle before *E0* + 2. Each domain, access, drop
and delay steps the reset from 1 edge after the request up to the first offset
at which the first access is answered before the reset begins. The checks are:

* The new request gets exactly one ``reg_ack``, after both domains are out of
  reset and within 12 cycles of *E0* + 2 on ``clk_reg``. It is held 6 cycles
  past it, and the port then stays idle for 16 cycles.
* ``ID`` must read 0x52585601, and after the clear counter 0 must count
  exactly the 100 packets sent from its ``reg_ack`` on.
* In the three edges from the first that samples the reset low, where the
  outputs are free, a ``reg_ack`` while the first access is still held is
  taken as its answer, as everywhere in the bench. Once it has been dropped,
  one ``reg_ack`` in those edges is taken as its late acknowledge, whether
  ``reg_req`` is low or already high again. Any other ``reg_ack`` fails.

Two rules of the whole bench come with these cases, both from
:doc:`interface`. A request that rose while a reset held the register port is
not answered by a ``reg_ack`` that comes before both domains are out of reset.
This also covers the request that the ``reset`` run raises over an access it
drops in a register reset. After a core reset the acknowledge bound counts
from *E0* + 2 on ``clk_reg``.

Each domain and access gets its own ``clk_reg`` phase, four in a run. At seed
9 the part has 108 cases, about 25 us of simulated time. In 50 of them the
first access is answered in the three free edges, and in 16 its late
``reg_ack`` comes at the first edge that samples ``reg_req`` low, which is the
case where a late ``reg_ack`` must not count as the answer to the new request.

What is new besides is the layout, and the checks follow it:

* CI runs the derivative's flow through global placement, the floorplan and
  scan check on it (``make compact-check``, with the derivative's own
  utilization target and pin table), ``signoff run --early`` on its placed
  database, and lock, design and bench of ``signoff/rxv_compact.toml``. These take
  the place of release 1.0's flow through global placement, to keep CI near
  20 minutes.
* ``make release-guard`` holds releases 1.0 and 1.1 instead: it fails when a
  file that their builds and checks read (88 files, listed with their SHA-256
  at ``3a225de`` in ``flow/release_inputs.txt``) differs from ``3a225de``,
  unless ``flow/release_accepted.txt`` gives the change and its reason. Its
  self-test (``make release-guard-selftest``, in CI) changes one byte of one
  copied file and must see exactly that file named, and must fail on a
  garbled, a missing and an empty manifest.
* ``make check-spares`` (``scripts/check_spares.tcl``) checks the spare cells
  of the final database: every logic spare tied low and unconnected at its
  output, dont_touch kept, each spare flop tied, clocked and on a chain, and
  every placeable point of the core within 15 um of a cluster. Its self-test
  (in CI) must find the seven faults planted in
  ``tests/cases/spares_bad.def``.
* The scan chains are stitched again after the clock tree
  (``flow/compact/scan_restitch.tcl``), so the scan shift simulation
  (``make check-scan-shift``) runs on the derivative's final database, with
  the spare flops on the chains.

Weaknesses
----------

* Counter wrap at 2^32 is not reached.
* The bench's requester can raise ``reg_req`` again on the falling edge that
  ends an access when the next access is already queued with a gap of one,
  which leaves no low cycle between the two. No run queues an access that
  early.
* ``make bench-macros`` and ``bench-faults`` build the base bench, so they do
  not include the late drops or the requests held through or raised during a
  reset.
* A read or clear held through a reset, or raised during one, runs at four
  ``clk_reg`` phases in a run, and only with resets of the minimum length.
* With the present mend the late ``reg_ack`` of a dropped access came only at
  the second edge of the reset, at all nine ``clk_reg`` phases. After a drop
  at the second edge the first access was still held there and took that
  ``reg_ack`` as its answer, so a drop at the second edge never met a late
  ``reg_ack`` while ``reg_req`` was low.
* A ``reg_ack`` in the three free edges of a reset is taken as the answer of
  the access still held then, and its read value is checked, although
  :doc:`interface` leaves the outputs free there.
* Macro reads and writes are compared only over the part of a run after its
  last core reset, and only in ``make bench-macros``, which CI does not run.
  They are not compared on the netlists.
* ``scan_out`` is not checked in functional mode, where the specification
  does not define it. The scan shift simulation covers the chains.
* A register read may return the counter value of any core cycle between
  request and acknowledge, so a clear and an event in the same core cycle
  are not checked to the exact cycle.
* The Murphi counterexamples are bench cases MC1 to MC9
  (``tests/cases/model_cases.rst``).
