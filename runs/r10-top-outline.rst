r10 to r19: the top's outline at 56% and the NW.b1 fix
=======================================================

Runs ``make top-final`` (earlier ones stopped at global route) with 8 threads on the partition
views of the runs in ``r09-partition-ingress-budgets.rst``. From the views to the merged GDS the
top takes about 2 minutes.

Cause
-----

The routed top of r07 came to 45.5% utilization against the specification's 56%, and its
sign-off run (r08) failed DRC on 26 NW.b1 markers. The outline was wider and taller than the logic
needs: 40 um side and south margins, which hold only port buffers, and a spine sized for 17.5%
growth from the scan netlist where the repaired top grew 9%. The west margin's rows ended 0.9 um
from the partitions, closer than the 1.8 um that the well rule asks between the top's wells and
the partitions' edge rows.

Fixes
-----

- Side margins of 15 um (later 17), and a south margin of 13 um. The south partitions now rise by
  Metal3 pitches, not whole rows, until their spine edge sits low in a gcell.
- The partition halo, which cuts the rows around each partition, grows from 1.0 to 2.5 um.
- The east partitions stand 25.0 um from the west ones: the x offset is rounded down to the site
  grid, where it had been rounded up to 25.4 um (found by the new outline check).
- r10 overflowed by 27,935 tracks in the margins. The partition's ingress budgets were the cause
  (the top padded every ingress input for 1.8 ns of hold in its margins). They were fixed in the
  partition (r15).
- r14 left 5 tracks over in the margins, where the TopMetal1 strap pairs take most of the upright
  room: Metal2 keeps back 20% instead of 30%, and Metal4 10% instead of 15%. The hold padding that
  repair adds on routes for narrowly met ends then put 13 to 18 tracks over in the margins.
- r15, on the partition that pads its own ingress: 2 tracks over in the east margin. The side
  margins grow to 17 um (r16).
- r16: 1 track over in the spine, utilization 55.64%. The growth allowance falls to 8.5% (r17),
  and the spine takes one row less.
- r17: 56.27% and router DRC 0, but 4 gcell edges one track over (3 in the spine, 1 at the channel
  mouth). Metal3 keeps back 15% (r18): 1 edge one track over, in the channel below the spine,
  upright APB request wires. Metal4 keeps back 5% (r19).

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - utilization
     - global-route overflow
     - router DRC
     - setup / hold WNS (ns, flow)
   * - r07
     - 3,288.5 x 2,831.2
     - 45.5%
     - 2 tracks (spine)
     - 0
     - +1.353 / +0.085
   * - r10
     - 3,218.9 x 2,810.2
     - 54.7% (timing repair)
     - 27,935 tracks
     - not routed
     - not routed
   * - r14
     - 3,218.9 x 2,787.5
     - 57.0% (timing repair)
     - 31 tracks (margins)
     - not routed
     - not routed
   * - r15
     - 3,219.8 x 2,787.5
     - 56.3% (timing repair)
     - 2 tracks (east margin)
     - not routed
     - not routed
   * - r16
     - 3,223.7 x 2,787.5
     - 55.6% (global route)
     - 1 track (spine)
     - not routed
     - +1.248 / +0.101 (global route)
   * - r17
     - 3,223.7 x 2,783.8
     - 56.27%
     - 4 edges of 1 track
     - 0
     - +0.927 / +0.095
   * - r18
     - 3,223.7 x 2,783.8
     - 56.08%
     - 1 edge of 1 track (channel)
     - 0
     - +1.147 / +0.094
   * - r19
     - 3,223.7 x 2,783.8
     - 56.14%
     - 0
     - 0
     - +1.007 / +0.095

The r19 top (die 8.974 mm2, aspect 1.16) went to the first whole sign-off (r20), which found one
antenna net. The tops of r22 and r24 add a buffer beside every spine-driven partition input on the
same outline (``r20-first-release-run.rst``). Its region check had
read a stale congestion report in one run, since the router writes none when no edge is
congested. The report is now removed before each global route, and a finished route without one
counts as free of overflow.

Not checked here: DRC and LVS by the kit's decks, and timing with extracted parasitics, which the
whole sign-off run gives.
