Integration notes
=================

These notes are for the chip level that instantiates ``rxv_top`` once for
each NIC port. The ports and their behaviour are in :doc:`interface`, and
the budgets in :doc:`specification`.

Clocks and resets
-----------------

* ``clk_core``, ``clk_pt`` and ``clk_reg`` are asynchronous to each other.
  The block needs no phase relation between them.
* Each reset may be asserted and released at any time, with the minimum
  lengths of :doc:`interface`. Releasing ``rst_core_n`` invalidates every
  QP, so the QP manager must load every context again.
* ``scan_en`` and ``scan_mode`` must be tied low in functional use.

Pins and floorplan
------------------

* The pin order is the table ``flow/pins/rxv_pins.txt``, written by
  ``flow/pins/make_pin_table.py`` from the top's port list. ``pt_in[i]`` on
  the south edge and ``pt_out[i]`` on the north edge share their x
  position, so the host fabric's bus continues straight through.
* Signals use M1 to M7 only. M8 and M9 carry the block's power mesh, and
  the chip's grid joins it there.

Power
-----

The static drop is analysed with feed points on the M9 straps under 16 um
bump pads at a 40 um pitch for each rail. That bump map is an assumption
about the chip, and a different map changes the block's drop. We assume the
pads below, in block coordinates. The M9 straps run north to south at a
10 um pitch for each rail, so every VDD pad covers one strap of its own net
and every VSS pad two (140 VDD and 216 VSS feed points).

.. list-table::
   :header-rows: 1

   * - Rail
     - Pad centres x (um)
     - Pad centres y (um)
     - Pads
   * - VDD
     - 6.16 + 40 i
     - 10 + 40 j
     - 16
   * - VSS
     - 26.16 + 40 i
     - 30 + 40 j
     - 12

``make power-sources`` writes the feed points, every 2 um along each strap
under a pad, into ``signoff/rxv.power.toml``. The specification's 3% limit is
the block's share. In a hierarchy the drops of the levels add, so the chip's
grid must leave this share to the block.

Transport engine
----------------

* A descriptor comes for every packet that reached the PSN check, with the
  verdict in its lowest four bits. A ``GAP`` descriptor carries the
  expected PSN, which the NAK must name.
* The transport engine checks the running total of a multi-packet WRITE
  against the DMA length of its First packet, from the payload lengths in
  the descriptors.
* The PSN class is right only while the requester keeps at most 2^23 PSNs
  unacknowledged, READ response counts included, as the protocol requires.
* ``desc_ready`` held high keeps the queue from ever filling. A packet that
  meets a full queue gets ``NO_SPACE``, changes no state and is recovered by
  the requester's retry.

Hand-off views
--------------

GDS, LEF, Liberty, netlist, SPEF and SDC are built by ``make signoff`` from
the routed database. They have not been built yet, because the block is not
routed.
