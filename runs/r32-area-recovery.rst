r32: release 2.0 area recovery on smaller outlines
==================================================

Commit 8cc053c, ``make signoff SIGNOFF_RECORD=--record`` in the default build folder, 8 threads,
against release 1.1 as rebuilt in run r31 (commit 5b3385a). The figures of the release run r33 are
the same layouts (``runs/r33-release-signoff.rst``).

The partition loses 18.6% of its scan netlist's cell area, from 806,787 to 656,646 um2. The
ingress FIFOs went from 32 entries with hold multiplexers to 24 with clock-gated rows, and the
detector lanes' judge stages hold whole values in place of their parts, with the same latency. Both
layouts hold spare cells, and the outlines follow the specification's formulas at 56%, so the
partition die shrinks by 12.3% and the top's by 10.7%. The function is release 1.1's. The locked
bench passes with the same figures, the FIFO's unit testbench compares it with the release 1.1
FIFO, and ``make equiv-units`` proves the detector lane equal to its release 1.1 RTL.

Cell area by unit
-----------------

Synthesized netlists, every register counted as its scan flop (``make unit-areas``).

.. list-table::
   :header-rows: 1

   * - unit
     - registers, 1.1
     - registers, 2.0
     - cell area, 1.1 (um2)
     - cell area, 2.0 (um2)
   * - bin arbiter
     - 113
     - 113
     - 10,736
     - 10,803
   * - ingress FIFOs
     - 2,756
     - 2,100
     - 260,526
     - 154,206
   * - power stage
     - 275
     - 275
     - 30,729
     - 30,589
   * - Welch update
     - 189
     - 189
     - 22,392
     - 22,468
   * - detector lanes
     - 3,140
     - 2,650
     - 353,042
     - 307,688
   * - snapshot capture and channels
     - 1,145
     - 1,145
     - 121,574
     - 122,942
   * - config slave, others, shared
     - 89
     - 89
     - 7,195
     - 7,211
   * - partition
     - 7,707
     - 6,561
     - 806,192
     - 655,906

Cells without buffers fall from 39,284 to 30,816 (2.20 times the plan's 14,000).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r31)
     - release 2.0 (r32)
   * - partition die
     - 1,582.6 x 1,247.4 um, 1,974,085 um2
     - 1,481.8 x 1,168.0 um, 1,730,725 um2 (goal 1,750,000)
   * - partition core, utilization routed
     - 1,950,220 um2, 56.63%
     - 1,708,383 um2, 56.40%
   * - partition standard-cell area routed
     - 858,073 um2
     - 718,098 um2
   * - top die
     - 3,224.6 x 2,783.8 um, 8,976,624 um2
     - 3,023.0 x 2,651.5 um, 8,015,470 um2 (goal 8,100,000)
   * - top core, utilization routed
     - 8,920,190 um2, 56.84%
     - 7,962,171 um2, 56.04%
   * - spare cells
     - none
     - partition 33 groups (594 cells, 7,604 um2), top 18 groups (324 cells, 4,148 um2)
   * - power (sign-off, workload)
     - partition 49.11 mW, top 215.22 mW
     - partition 39.39 mW, top 176.44 mW
   * - wire length
     - partition 2,093,230 um, top 1,901,220 um
     - partition 1,745,320 um, top 1,821,405 um
   * - setup / hold, partition sign-off
     - +1.083 / +0.053 ns
     - +0.987 / +0.095 ns
   * - setup / hold, top sign-off
     - +0.311 / +0.091 ns
     - +0.996 / +0.048 ns
   * - flat, func: setup (slow) / hold (fast)
     - +0.457 / +0.053 ns
     - +0.575 / +0.087 ns
   * - flat, shift: setup (slow) / hold (fast)
     - +8.683 / +0.025 ns
     - +8.802 / +0.050 ns
   * - flat, typical: func / shift (setup, hold)
     - +1.903, +0.118 / +13.099, +0.118 ns
     - +2.263, +0.129 / +13.017, +0.129 ns
   * - ``clk_core`` skew over flops / with SRAM clock pins (slow)
     - 0.342 / 0.546 ns
     - 0.286 / 0.431 ns
   * - ``clk_core`` insertion, any sink / inside a partition (slow)
     - 2.641 / 1.173 ns
     - 2.456 / 1.217 ns
   * - ``clk_rx``, ``clk_apb`` insertion (slow)
     - 2.195, 1.355 ns
     - 2.465, 1.413 ns
   * - ``scan_clk`` skew over flops / with SRAM clock pins (shift, slow)
     - 0.342 ns / not recorded
     - 0.286 / 0.431 ns
   * - hold cells, share of cell area
     - partition 1.49%, top 0.48%
     - partition 1.93%, top 0.52%
   * - static IR drop
     - partition 0.050%, top 0.063%
     - partition 0.056%, top 0.059%
   * - DRC, LVS
     - clean
     - clean at both levels
   * - mutants, all / control
     - partition 26 / 18, top 27 / 19
     - partition 24 / 19, top 27 / 19
   * - coverage, lines / branches
     - partition 100 / 100%, top 100 / 99.78%
     - the same

Margins below release 1.1's
---------------------------

- Partition setup, +0.987 against +1.083 ns. The worst path is the delay bound on ``rst_rx_n`` into
  the reset synchronizer of a FIFO (``u_fifo1.u_rx_reset_sync.stage1``), not a register path.
- Top hold, +0.048 against +0.091 ns, in ``shift`` at the fast corner, from the bridge's acknowledge
  into the first stage of the APB side's acknowledge synchronizer. The scan legs now meet the
  latest tree, the partitions' ``clk_rx``, so the core and APB legs took delay cells and their trees
  moved against each other in ``shift``.
- ``clk_rx`` insertion, 2.465 against 2.195 ns, and inside the partition 1.18 against 0.88 ns: the
  rows behind their clock gates add a stage to the partition's ``clk_rx`` tree. The mean arrival at
  the ingress registers is 2.44 ns at the slow corner and 1.13 ns at the fast one, inside the
  budgets' 2.5 and 1.3 ns (specification, Partition port budgets), so the budgets stand.
- Partition hold cells, 1.93% against 1.49%, after the hold margin went from 0.1 to 0.15 ns. With
  0.1 ns the peak macro's address kept +0.021 ns in sign-off.
- Flat shift hold and skew with the SRAM clock pins improved, to +0.050 ns and 0.431 ns.

What failed or stayed open
--------------------------

- Partition mutants: 24 of 30 caught by the locked bench, against a bar of 26 (control draw 19 of
  20). Release 1.1's four survivors remain, and two new ones lie in the reworked detector
  arithmetic of lane 1. Runs of every bench test with further seeds caught neither. The partition
  comparison testbench, added after r32 as an extra bench, catches 28 of 30, and the partition's
  whole sign-off then ends SIGNOFF PASS with 30 checks and the top's with 31
  (``runs/b02-partition-compare.rst``). At a release sign-off counts the main bench alone.
- Hand-off read-back: the partition's ``shift`` setup slack at the slow corner reads 1.254 ns from
  the hand-off views against sign-off's 1.239 ns, 0.015 ns apart against the check's 0.005 ns, on
  the path to ``capture_count0[3]``. Two causes showed. The layout tool's form of sign-off's SDC
  procedures picked another reference register for the port delays (``window_average[2][22]`` in place
  of sign-off's ``[14][30]``), so the hand-off SDC is now written in OpenROAD, which picks
  sign-off's. The gap stayed, and the output buffer that drives the port's long wire took 0.015 ns
  less in the read-back (0.349 against 0.364 ns, with 0.0008 ns on the wire itself in sign-off and
  none in the read-back). Every other session lies within 0.005 ns. That remaining gap was later
  traced to the read-back itself, which read the partition's own Liberty view ahead of the first
  timing update and so lost the port nets' extracted wires; from commit 265b994 every session
  matches sign-off (run r34, ``runs/r34-release-signoff.rst``).
