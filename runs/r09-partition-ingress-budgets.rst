r09 to r16: partition ingress budgets from the top
==================================================

Runs ``make final views`` with 8 threads, each in a build folder of its own, about 4.5 minutes
from synthesis to the timing views. The commits carry the constraint and setting changes below;
figures are the flow's own reports after detailed routing, on extracted wires, four scenes.

Cause
-----

The partition's ingress budgets assumed a ``clk_rx`` trunk of 2.6 ns at the slow corner. The
routed top (r07) reaches the partitions' clock pins after 1.14 to 1.27 ns, so the budgets were to
be re-derived. The first attempt (r09, r10) put the measured trunk into the old formula, with the
minimum input delay held at 0. The top built on r10 then padded every ingress input for hold in
its 15 um side margins, and global routing overflowed by 27,935 tracks::

    [INFO RSZ-0046] Found 471 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -1.804 | -538.102 | u_pair1/rx1_tdata[2]
    ingress cells moved to the margins: 1995
    [INFO GRT-9011] Tightest area (14.4, 1036.8) (43.2, 1065.6) um: 455% of what detailed routing can fill

The path showed why. The top has no ``clk_rx`` register of its own, so its ingress ports count
from the ideal edge at the chip's ``clk_rx`` pin, while the partition's ingress registers see that
edge after the trunk and the partition's own tree, 1.9 ns later. The partition's port delays count
from the mean arrival at its own registers, so the formula must take the whole register arrival
(trunk and partition tree), and the input minimum is minus that arrival: the chip's data may change
at its clock pin's edge, and the top's wires may be short.

Fixes
-----

- r11: input minimum = -2.0 ns (slow), -1.35 (typical), -0.95 (fast); maximums from the same
  arrival. Hold repair then met 2,798 endpoints (each ingress bit feeds 32 FIFO words) and gave up,
  because the shift mode kept only 3.0 ns inside for the ingress inputs and the padding took it
  (``RSZ-9487``, hold -1.514 ns slow after routing).
- r12: the shift mode keeps 6.0 ns inside for the ingress inputs. Hold met, with 2,617 hold
  buffers (3.87% of the cell area), one near each FIFO word.
- r13: each ingress input gets one chain of three ``sg13g2_dlygate4sd3_1`` right behind the port,
  ahead of its fanout (252 cells), and hold repair tops it up (215 buffers, 0.29%). The clk_rx scan
  inputs had taken the same minimum, so their padding ate the shift slack (+0.015 ns) and still
  missed hold at the fast corner (-0.051 ns at ``scan_in[5]``).
- r14: the scan inputs are quiet in operation and keep a minimum of 0. The partition then closed,
  but the top placed on it reached the partitions' ``clk_rx`` pins after 1.44 to 1.50 ns (slow)
  and 0.83 to 0.89 ns (fast), not the 1.2 and 0.6 ns of r07, and padded the ingress pins again at
  the fast corner (-0.133 ns at ``u_pair1/rx1_tdata[2]`` before repair).
- r15: the register arrival of the r14 top, rounded up (2.5 ns slow, 1.8 typical, 1.3 fast), and a
  chain of four delay cells. A late arrival only asks more padding here and gives the inputs a
  smaller delay. The shift mode's 6.0 ns inside then cut the FIFO's write decode behind ``tvalid``
  (-0.562 ns, slow).
- r16: the ingress inputs keep 9.0 ns inside in the shift mode, about what operation gives them.

.. list-table::
   :header-rows: 1

   * - run
     - input min (slow)
     - setup ``func`` slow
     - setup ``shift`` slow
     - hold fast
     - hold cells
     - utilization
   * - r09 (growth 1.065)
     - 0
     - +1.172
     - +0.359
     - +0.056
     - not read
     - 55.48%
   * - r10 (growth 1.050)
     - 0
     - +1.093
     - +0.336
     - +0.087
     - not read
     - 56.23%
   * - r11
     - -2.0
     - +0.804
     - -0.004
     - -0.780 (slow -1.514)
     - 2.46%
     - 58.68%
   * - r12
     - -2.0
     - +1.093
     - +0.016
     - -0.031
     - 3.87%
     - 58.29%
   * - r13
     - -2.0
     - +1.112
     - +0.015
     - -0.051
     - 0.29% and 252 delay cells
     - 56.52%
   * - r14
     - -2.0, scan inputs 0
     - +1.017
     - +0.682
     - +0.084
     - 0.29% and 252 delay cells
     - 56.47%
   * - r15
     - -2.5
     - +1.075
     - -0.562
     - +0.057
     - 0.39% and 336 delay cells
     - 56.57%
   * - r16
     - -2.5
     - +1.183
     - +0.989
     - +0.074
     - 0.59% and 336 delay cells
     - 56.65%

The r16 die is 1,582.1 x 1,247.4 um (aspect 1.27), sized from the scan netlist with 5% growth.

Not checked here: flat timing of the two levels, which checks the assumed register arrival
against the real one. It runs on the whole sign-off runs (``runs/flat-checks.rst``).
