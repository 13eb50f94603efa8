r04: partition with 32-entry ingress FIFOs
==========================================

Commit b44d71b, ``make place views check-floorplan counts BUILD=build/runs/r04``, 8 threads.

The bench's saturation run showed ``tready`` falling at beats 235 to 248 of the worst burst (a whole
spectrum at one beat per ``clk_rx`` cycle on both remotes of a partition at once) in every
partition. With the exact ready look-ahead and no input register stage, 16 entries held the burst at
the nominal clocks only (13 stored, a write-side count of 15 of 15), and lengthening the core period
by 0.04% dropped beats. The FIFO went to 32 entries. The overflow event became a stall-episode
event and the dither a Weyl sequence in the same series of commits.

.. list-table::
   :header-rows: 1

   * - figure
     - r01
     - r04
   * - cells without buffers
     - 34,157
     - 39,150
   * - flops
     - 6,451
     - 7,635 scan flops and 72 synchronizer stages kept plain
   * - scan netlist cell area
     - 683,216 um2
     - 806,289 um2
   * - core
     - 1,540.8 x 1,213.4 um
     - 1,643.5 x 1,296.5 um (2.131 mm2)
   * - utilization placed
     - 49.2%
     - 48.9%
   * - setup WNS / TNS
     - +0.899 / 0 ns
     - +0.807 / 0 ns
   * - hold WNS / TNS (ideal clocks)
     - -0.905 / -79.2 ns
     - -0.725 / -351.0 ns
   * - floorplan and scan targets
     - 53 passed
     - 53 passed

The hold total grew because every ``rx*_tdata`` input now fans out to 32 storage entries and each
carries the ingress minimum delay of -1.1 ns at the slow corner; that padding belongs to hold repair
after the clock tree.
