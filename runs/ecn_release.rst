Release run of 1.1
==================

One clean checkout of commit ``3a225de``, with an empty build folder of its
own, built and signed off both releases:

#. ``make signoff`` built release 1.0 from its RTL to GDS, ran the project's
   checks, the whole ``signoff run signoff/rxv.toml`` (``signoff_5``), the
   hand-off views and the reports.
#. Once release 1.0's final database was written, ``make ecn`` built release
   1.1 from it (``ecn_11``): the patched sources and their synthesis, the ECO,
   fill and GDS, the project's checks, ``signoff run signoff/rxv_ecn.toml``
   (``ecn_signoff_3``) and the hand-off views in ``build/handoff-ecn``.
#. ``signoff run signoff/rxv_ecn.toml --release`` on the same GDS, with its
   own ``--out`` (``ecn_release_1``).

The two ``make`` targets overlapped after release 1.0's ``finish``, at 12
threads each, and the sign-off runs took ``-j 8``.

Release 1.0
-----------

::

    SIGNOFF PASS rxv: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: 7 passed, 0 failed

The routed database ``base/5_route.odb`` and the final database
``eco/6_final.odb`` are equal bit for bit to those of the release build of
``a393798`` (``release_1``), and 103 of the run's 104 figures equal
``release_1``'s. The one that differs is the seconds of RTL simulation. The
project's checks passed (SLVT share 2.91%, 28 chains and 9,338 flops shifted,
738 samples after reset, shift hold at SS and FF), and so did the hand-off
check (12 files) and the reports.

Release 1.1
-----------

The synthesis of the patched RTL equals the development build's, and the
ECO's log lines equal those of ``ecn_10`` (:doc:`ecn_10`) line for line. Its
final database ``ecn/6_final.odb`` is equal bit for bit to ``ecn_10``'s, so
the figures of ``ecn_10`` and ``ecn_signoff_2`` are those of this build.

::

    PASS check-slvt SLVT share 3.08% (1551 of 50387 standard cells, limit 32%)
    PASS check-scan-shift 28 chains shifted, 9388 flops
    PASS check-x-after-reset no unknown control output in 738 samples
    PASS check-shift-hold SS
    PASS check-shift-hold FF
    PASS check-register-bdd 64 of 64 registers proved equal by BDDs (u_icrc_check.s2_term*)

``make ecn`` ended ``ecn: 3 passed, 0 failed``. Its sign-off ``ecn_signoff_3``
ended ``SIGNOFF OPEN rxv_ecn (not signed off): 30 passed; open: equiv``, and
``make ecn-handoff`` wrote and checked 12 files (``PASS check-handoff 12 files
in build/handoff-ecn, die 129.600 BY 160.920, 2668 ports``). Their MANIFEST
names commit ``3a225de`` and a clean tree, and its run is ``unnamed`` because
the run was started without ``HANDOFF_RUN``.

``ecn_release_1`` ended as follows:

::

    ERROR equiv   5 of 6 items passed, 929 s
                  error registers: 64 of 9388 registers' next states are undecided:
                  u_icrc_check.s2_term[0], ... and 59 more [open: tool: ...]
    PASS  record  18 of 18 items passed
    SIGNOFF FAIL rxv_ecn (not signed off): 30 passed; failed: equiv; not applicable: antenna, rebuilt, levels

``--release`` allows nothing open, so the ``tool:`` row of ``signoff/pending``
for the 64 CRC term registers fails it. Every other check passed, the figures
lie within 2% of the ``rxv_ecn`` rows of ``runs/signoff.csv`` (they are equal
to them), and the fault ``ecn_port_left_tied`` was caught. Release 1.1 is
therefore not signed off.
