r05: top with the result SRAM at the west end of the spine
==========================================================

Commit 1b822e8, ``make top-place top-global_route top-congestion-map top-check-route top-early
BUILD=build/runs/r04``, 4 threads, on the r04 partition and its views (no clock tree in the
partition, so these figures are estimates).

Cause
-----

The result SRAM blocks Metal1 to Metal4, and with it Metal3, one of the spine's two horizontal
layers. Partway along the spine it left about 70 um below its pin field for its own 200 signal
nets, the result writer and engine 0 (packed at about 66%), and every net running east from the
west edge. The two tracks over in the centre channel had another cause: the gcell row holding the
south partitions' spine pins had only 2.3 um of spine in it, and the configuration nets between
the mirrored pins of partitions 0 and 2 ran along it.

Fix
---

- The SRAM sits at the west end of the spine just below the north partitions, pins facing south,
  with a 90 um pin field that opens east to the engines. The west clock, reset and scan pins enter
  below it.
- A soft blockage keeps logic out of the channel's mouth, and the south margin is blocked like the
  side margins.
- The south partitions rise by whole rows until their spine edge lies at most 2 um above a gcell
  boundary (no row for the current partition height).
- Metal4 to TopMetal1 keep back 15% of their tracks for global routing, Metal2 and Metal3 30%.

.. list-table::
   :header-rows: 1

   * - figure
     - r03 (old floorplan)
     - r05
   * - spine height / die
     - 302.4 um / 3,157.0 x 2,763.2 um
     - 283.5 um / 3,362.4 x 2,910.6 um (aspect 1.16)
   * - overflow: spine / channel / margins / partition edges
     - 1,809 / 2 / 0 / 56
     - 1 / 0 / 0 / 0
   * - setup WNS at detailed placement
     - -0.012 ns
     - +0.783 ns
   * - hold WNS (ideal clocks)
     - -0.469 ns
     - -0.627 ns
   * - utilization placed
     - 50.1%
     - 49.2%
   * - early sign-off (sdc, constrained, exceptions)
     - not run
     - 23, 19 and 3 items passed

The remaining single track lies on a TopMetal1 strap column, where the via stacks from the rails
take Metal3 and Metal5 tracks. The hold misses are the SRAM's write inputs, whose registers now sit
at the pins; they wait for hold repair after the clock tree. Detailed routing with the lower
adjustment on the upper layers has not run.

.. image:: r05-tromso_uih-congestion.png
