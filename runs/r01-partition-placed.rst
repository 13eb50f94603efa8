r01: partition placed at full size
==================================

Commit 4ae8249, ``make place``, 8 threads. Synthesis, floorplan, scan swap, power grid, global
placement with scan stitching and detailed placement of ``remote_pair``, with a 16-entry ingress FIFO.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells without buffers (estimate 14,000)
     - 34,157 (2.44 times)
   * - scan netlist cell area
     - 683,216 um2
   * - core from the scan netlist at 56% with 17.5% growth
     - 1,540.8 x 1,213.4 um (1.870 mm2), aspect 1.27
   * - utilization placed
     - 49.2%
   * - setup WNS / TNS
     - +0.899 ns / 0
   * - hold WNS / TNS (ideal clocks)
     - -0.905 ns / -79.2 ns
   * - scan chains
     - 4 of 1,243 to 1,244 flops on ``clk_core``, 2 of 709 on ``clk_rx``

Worst setup paths, from ``detail_place_timing.rpt``::

    u_arbiter.raw[23]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.85    7.03    0.82 (MET)
    u_welch.average[2]$_DFF_P_/D (sg13g2_sdfrbpq_2)   7.93    7.01    0.93 (MET)
    g_detector[1].u_detector.j1_partial[1][32]$_DFF_P_/D  7.91  6.91  1.00 (MET)

Diagnosis and what followed
---------------------------

Timing is met with margin; the Welch loops are not among the worst paths. The cell count is the
finding: the two detector lanes take about 9,500 cells each (17-entry windows of 32-bit averages
and raw values with enable muxes, and the CFAR sums and products), capture 5,400 and each FIFO 3,100.
The outline grew from the plan's 1,260 x 990 um accordingly. The hold figures are the ingress inputs
at their negative minimum delay and the SRAM data inputs, left for hold repair after the clock tree.
