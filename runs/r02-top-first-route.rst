r02 and r03: top placed and globally routed on the partition's abstract
========================================================================

r02 ran at commit da48a76 with the first top RTL, r03 at commit 2a91ee2 after the top's area was cut
and the multiplier split over two stages. Both use ``make top-place top-global_route`` at 4 threads,
with the partition's LEF and slow timing view written from its placed database (no clock tree, so
the view's clock latency is zero). Every figure here rests on that abstract and is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - r02
     - r03
   * - top cells without buffers (estimate 17,000)
     - 28,697
     - 22,549
   * - spine height, derived at 56%
     - 378.0 um
     - 302.4 um
   * - die
     - 3,157.0 x 2,838.8 um
     - 3,157.0 x 2,763.2 um
   * - utilization placed
     - 49.5%
     - 50.1%
   * - setup WNS at detailed placement
     - +0.754 ns
     - -0.012 ns
   * - hold WNS (ideal clocks)
     - -0.544 ns
     - -0.469 ns
   * - global-route overflow: spine / centre channel / margins
     - 20 / 0 / 0
     - 1,809 / 2 / 0

Cause
-----

In r02 the result SRAM was first placed in the spine's centre as the plan draws it. All four
partitions' spine pins meet there, and the SRAM's blockage of Metal1 to Metal4 sat right under the
snapshot and configuration buses: 13,851 tracks overflowed, 6,255 of them in the centre channel.
Moving the read-back pins to the ends of the south edge, removing rows from the channel and moving
the SRAM west, against the north partitions, brought the overflow to 20.

In r03 the smaller top netlist gave a spine 75 um lower. The SRAM keeps its 191.3 um height, so the
strip below its pins shrank to about 70 um, and its pin field, the result writer and the clocks and
scan nets from the west edge share that strip. The congestion map shows the overflow there.

What follows
------------

The spine may not simply grow, since the routed top must still come to 56%. The next runs move the
SRAM and its pin field so that no other traffic passes it (see the later records).
