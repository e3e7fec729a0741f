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
       write-backs
   * - ``test=queue``
     - A full descriptor queue with ``desc_ready`` low and random
   * - ``test=registers``
     - Every counter, clear on write, ``ID``, ``PARAMS``, ``STATUS`` and an
       unmapped address
   * - ``test=reset``, ``test=reset_min``
     - Each reset alone in mid-traffic, an access in the first cycle after
       each reset, the minimum lengths alone and together, and a register
       reset in each cycle of a register transfer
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
runs.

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
2) made other mutants and left seven more survivors, which no test of ours
kills yet. They stay listed as misses of the bench until a test catches them
or a study shows that no port can see them:

* seed 1: the clock of ``u_stream_delay.g_stage[1].u_gate`` inverted at the
  write clock of ``u_hot_b1``, a bit of the hot bank 0 read address stuck at 0
  in the S3 stale compare, and the core reset stuck at 0 as the clear of
  ``u_icrc_check.s1_valid``.
* seed 2: ``~reg_write`` stuck at 1 in the ID register read, the QP compare
  of the forwarding table stuck at 0 in its clear on a hot write,
  ``~access_q`` stuck at 1 in the bridge's access start, and ``scan_mode``
  stuck at 1 in the bridge's core reset synchronizer.

Weaknesses
----------

* Counter wrap at 2^32 is not reached.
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
