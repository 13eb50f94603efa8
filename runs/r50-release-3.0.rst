r47 to r50: release run of 3.0
===============================

Run r47 laid out the review's fixes (design review, section Release 3.0 timing plan): the paths
from ``core_active`` bounded to 3.8 ns, 0.45 ns of hold uncertainty at the synchronizers' first
stages in ``shift``, and the offset table's plan taken from its placed trees. Its partition routed
with +0.273 ns, and ``core_active`` kept 4.11 ns to resolve on the flow's extraction (2.15 ns
before).

r48: first release run
----------------------

``make signoff`` from a clean checkout of d63ed7e beside the lock failed one of 24 steps, and the
partition's ``--release`` run failed its mutants:

- ``make flat-clock``: ``clk_core skew over flops and SRAM clock pins 0.615 ns over 0.6 ns``, from
  the Welch SRAMs' write clock pins, which the tree left 0.3 ns ahead of the mean flop arrival;
  ``offset at u_result.u_macro/A_CLK -0.479 ns, planned -0.650 ns``, a tap at the spine's centre
  whose long wire routed 0.171 ns later than placed; and the scan clock's spread over flops and
  SRAM pins of every tree, 0.773 ns, from the same write pins.
- Mutants at the release: 25 of 30 with the main bench alone (bar 26). Survivor 23, the arbiter's
  ``slot_conflict`` stuck at 0, was caught in release 2.1 by ``test=repeat`` at 8.51 ns. At 7.14 ns
  the core outruns the ingress, so a configuration read no longer meets a bin write of its address
  in flight; no seed from 5 to 40 caught it there, and seed 5 at 8.5106 ns did (8 mismatches).

The top passed its own ``--release`` checks and failed only the level check, which reads the
partition's verdict.

r49 and r50
-----------

Fixes (commit b9d2988): the write clock pins are hung, as the early pins are, on the tree level
that brings them to the mean arrival; the top aims its offset at -0.45 ns; the partition's
saturation run also runs ``repeat`` with seed 5 at 8.5106 ns. Run r49 laid the layouts out in the
working build folder and gave the offset table's plan. Run r50 is the release run: ``make signoff``
from a clean checkout of b9d2988 beside the lock with an empty build folder, on 15 cores shared
with a CI run, then ``signoff run --release`` of the partition and of the top. The final DEF files
equal r49's byte for byte.

``make signoff`` took 32.2 minutes, and all 24 steps pass (``runs/r50-release-3.0.txt``). Both
``--release`` runs end SIGNOFF PASS with nothing open:

.. list-table:: Release verdicts of r50
   :header-rows: 1

   * - level
     - verdict
     - mutants, all / control (bars 26 of 30 / 14 of 20)
     - coverage, lines / branches
   * - partition
     - SIGNOFF PASS, 30 checks
     - 28 of 30 / 19 of 20, the main bench alone
     - 100% / 100%
   * - top
     - SIGNOFF PASS, 31 checks, the level check reading the partition's verdict
     - 27 of 30 / 19 of 20
     - 100% / 99.78%

.. list-table:: Before and after (ns)
   :header-rows: 1

   * - figure
     - 2.1 layouts at 7.14 ns (r42)
     - 3.0 (r50)
   * - partition setup (slow) / hold (fast)
     - -0.244 / +0.095
     - +0.309 / +0.099
   * - top setup / hold
     - -0.103 / +0.087
     - +0.139 / +0.019 (``shift``, fast)
   * - flat ``func`` setup, slow / typical / fast
     - -0.577 / not run / +2.284
     - +0.138 / +2.336 / +2.899
   * - flat hold, ``func`` / ``shift`` and capture (fast)
     - +0.087 / +0.050
     - +0.052 / +0.052
   * - SRAM reads, worst (slow)
     - -0.172
     - positive (the offsets' paths in ``make flat-offset-paths``)

Offsets, planned (placed trees of r49) and routed (flat, sign-off parasitics), ns:

.. list-table::
   :header-rows: 1

   * - pin (every partition alike)
     - slow plan / routed
     - typical plan / routed
     - fast plan / routed
   * - ``u_average`` ``A_CLK``
     - -0.77 / -0.877
     - -0.45 / -0.530
     - -0.27 / -0.340
   * - ``u_peak`` ``A_CLK``
     - -0.79 / -0.855
     - -0.50 / -0.529
     - -0.33 / -0.346
   * - ``u_mask`` ``A_CLK``
     - -0.83 / -0.834
     - -0.52 / -0.511
     - -0.35 / -0.331
   * - ``u_snapshot`` ``A_CLK``
     - -0.80 / -0.752
     - -0.54 / -0.478
     - -0.39 / -0.317
   * - ``u_snapshot`` ``B_CLK``
     - -0.79 / -0.749
     - -0.54 / -0.476
     - -0.38 / -0.316
   * - ``u_result`` ``A_CLK`` (top)
     - -0.43 / -0.329
     - -0.26 / -0.237
     - -0.17 / -0.189

Other figures: utilization 56.75% and 56.06%; hold cells 1.94% and 0.47% of cell area; cells
without buffers 31,079 and 22,360; cell area 721,641 and 501,359 um2; power with the workload's
activity 44.2 mW a partition and 199.1 mW for the top with its partitions; IR drop 0.151% and
0.063%; ``core_active`` 3.951 ns to resolve at the slow corner; the scan clock's skew over all
trees 0.391 ns (slow).

Flat timing with the kit's cell Liberty revision 0.1.4 (``make flat-timing-kit-liberty`` on r50's
sign-off runs): ``func`` setup at the slow corner -0.062 ns on 4 endpoints, ``rst_rx_n`` into the
FIFO rx reset synchronizers of ``u_pair2`` and ``u_pair3`` against the top's 8.5106 ns reset
bound (+0.138 ns with revision 0.1.3); every other session is positive (``func`` typical +2.268,
fast +2.870 ns; hold +0.215, +0.115 and +0.041 ns; ``shift`` and capture hold +0.036 ns at the
fast corner). The cause is the top's reset wire, with its two weak repeaters, on the way from the
west pins to the east partitions (design review T1).

The stricter antenna check ran on r49's GDS files, whose layouts equal r50's: no item at either
level. CI ran at b9d2988 from a clean clone beside the lock with an empty HOME: 13 of 13 steps in
15.9 minutes, beside the release run.
