Verification
============

The testbench ``rxv_tb`` is self-checking against the reference model in
``tb/rxv_ref_pkg.sv``, and both are written from :doc:`interface` alone. Every
``tx_*`` beat, descriptor, ``ctx_ready`` cycle, register read and ``pt_out``
word is compared with the model. A watchdog ends a run that hangs.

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

Results
-------

The figures come from ``signoff run --only lock,design,bench,coverage,mutants``
on the commit that carries this note (the same command that CI runs).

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
     - passed, 3 survivors

Survivors
---------

Three mutants survive. Each was studied and none changes a port in a way
that :doc:`interface` defines, so no test was added for it.

* ``reg_bridge``, the request-start term stuck at 1. While a request is
  pending it only captures the operation and index again, and the requester
  must hold them until ``reg_ack``.
* ``reg_bridge``, the core-side capture condition inverted. The captured
  operation and index are used only in the access cycle, and they are stable
  from two core edges before it.
* ``ctx_store``, static bank 1 enabled every cycle. It adds reads on idle
  cycles whose data no record uses, so it costs power only.

Weaknesses
----------

* Counter wrap at 2^32 is not reached.
* ``scan_out`` is not checked in functional mode, where the specification
  does not define it. The scan shift simulation covers the chains.
* A register read may return the counter value of any core cycle between
  request and acknowledge, so a clear and an event in the same core cycle
  are not checked to the exact cycle.
* The Murphi counterexamples are bench cases MC1 to MC9
  (``tests/cases/model_cases.rst``).
