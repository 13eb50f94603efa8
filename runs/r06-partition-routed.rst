r06: partition routed to GDS at 56% utilization
===============================================

Commit ddec4e8, ``make final views``, 8 threads, about 4 minutes
from synthesis to GDS. Stages after placement: clock tree, timing repair on the propagated tree
(the SDC re-read with the tree built, four scenes: ``func`` and ``shift`` at the slow and fast
corners), global route with antenna repair, detailed route with hold padding on extracted wires,
fill cells without decap, and the GDS merge.

Cause of the rerun
------------------

The first routed run, on the outline sized with 17.5% growth from the scan netlist, came to 51.0%
utilization against the specification's 56%, which may not come lower. The measured growth from
the scan netlist (806,289 um2) to the routed cells (864,656 um2) was 7.2%. The outline is now
sized with 6.5% growth, a margin below the measured figure, so that routing lands at or above 56%.

.. list-table::
   :header-rows: 1

   * - figure
     - first routed run
     - r06
   * - core
     - 1,643.5 x 1,296.5 um (2.131 mm2)
     - 1,581.6 x 1,247.4 um (1.973 mm2), aspect 1.27
   * - utilization, routed
     - 51.0%
     - 56.6%
   * - setup WNS ``func``, slow / fast
     - +1.088 / +2.241 ns
     - +1.099 / +2.222 ns
   * - setup WNS ``shift``, slow / fast
     - +0.113 / +1.773 ns
     - +0.158 / +1.801 ns
   * - hold WNS ``func``, slow / fast
     - +0.205 / +0.114 ns
     - +0.209 / +0.116 ns
   * - hold cells, share of standard-cell area
     - 1.63%
     - 1.16%
   * - ``clk_core`` arrival min / mean / max (slow)
     - 0.88 / 1.14 / 1.17 ns
     - 0.839 / 1.108 / 1.153 ns
   * - ``clk_rx`` arrival min / mean / max (slow)
     - 0.89 / 0.93 / 0.94 ns
     - 0.842 / 0.876 / 0.892 ns
   * - global-route overflow
     - 1 track
     - 4 edges at one track each
   * - router DRC, antenna violations
     - 0, 0
     - 0, 0

The flow's figures come from its own timing on extracted wires. The sign-off command's slack,
electrical, clocks, routing and antenna groups passed on the first routed run; its whole run on
r06 is recorded in ``r06-partition-signoff.txt``.

No scheduled offsets were needed: the Welch loops close with the tree balanced (no offset table
entries). The shift-mode setup margin of +0.158 ns is on the ingress D pins, which carry the
functional hold padding for the ingress minimum delay of -1.1 ns; the shift constraints give those
paths 3 ns inside the partition.

.. image:: r06-remote_pair-routed.png
