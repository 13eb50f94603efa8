r41: release run of 2.1
========================

Commit afd8765, from a clean checkout beside the locked limits with an empty build folder, on 15
cores: ``make signoff``, which rebuilds release 2.0 and then applies the partition ECO, and then
``signoff run --release`` of the ECO partition and of the top around it on that run's results.
The lines of the runs are in ``runs/r41-release-2.1.txt``. The fault, the fix and the first trial
of the ECO are in ``runs/r40-rx-reset-eco.rst``, the unit skew test in
``runs/b04-rx-reset-skew.rst``.

``make signoff`` passed all 41 steps in about 50 minutes: the 22 steps of release 2.0, as in r39,
and 19 steps of release 2.1. CI (``make ci``) ran from another clean clone of the same commit
beside the lock at the same time, with an empty HOME, and passed all 18 steps in 19.8 minutes
(1,190 s) on the shared cores. Both release runs end SIGNOFF PASS, with nothing open:

.. list-table:: Release verdicts of r41
   :header-rows: 1

   * - configuration
     - verdict
     - mutants, all / control (bars 26 of 30 / 14 of 20)
     - coverage, lines / branches
     - time
   * - ``remote_pair_eco``
     - SIGNOFF PASS, 31 checks, [frozen] 11 of 11, ECO goals 8 of 8
     - 26 of 30 / 19 of 20
     - 100% / 100%
     - 516 s
   * - ``tromso_uih_eco_partition``
     - SIGNOFF PASS, 31 checks, the level check reading the ECO partition's verdict
     - 27 of 30 / 19 of 20
     - 100% / 99.78%
     - 640 s

The bench of both configurations now holds the main bench's ``rx_reset_alone`` test, which runs
with ``reset_ingress`` in one run, since the design check allows 12 runs at most. Every earlier
test passes. Sign-off's gate-level runs pass that run too, on the patched RTL's netlist and on the
ECO netlist, from four start states each. The late-bit synchronizer model replaces the RTL's
synchronizer module, so the runs with it (and the unit tests) are RTL runs; on the netlists the
synchronizers resolve in time.

Layouts
-------

The final DEF files of the 2.0 partition and top equal those of r39 byte for byte, and the ECO
partition's DEF equals the one built during development from the same sources. The ECO moved,
added, removed or resized no cell and rerouted 9 nets. The hand-off LEF of the partition is 2.0's
(``60529d9680cf319b``); its netlist (``496165e48ae3984d``) and GDS are new. The top's LEF and
netlist are 2.0's. The routed ECO partition is drawn in ``runs/r41-remote_pair_eco-routed.png``
(``make eco-picture-routed``, from r41's build after the run).

.. list-table:: ECO partition against 2.0 (sign-off, worst slack in ns)
   :header-rows: 1

   * - corner
     - setup 2.0
     - setup 2.1
     - hold 2.0
     - hold 2.1
   * - slow
     - +0.987
     - +0.623
     - +0.385
     - +0.385
   * - typical
     - +1.708
     - +1.511
     - +0.196
     - +0.196
   * - fast
     - +2.136
     - +2.003
     - +0.095
     - +0.095

The worst setup path of 2.1 is the recovery check at the new clear of ``u_fifo1``'s
``u_rx_reset_sync``, from ``rst_rx_n`` under its 3.0 ns bound. ``shift`` is unchanged (+1.239 and
+0.095). The top's own timing and flat timing in every mode and corner equal release 2.0's:
flat ``func`` setup +0.575 / +2.263 / +2.968 ns and hold +0.206 / +0.129 / +0.087 ns (slow,
typical, fast), ``shift`` and capture +8.802 / +13.017 / +15.451 ns and +0.206 / +0.129 / +0.050
ns. Every hand-off session of 2.1 reads back within 0.000001 ns of sign-off's slack.

Own checks of 2.1
-----------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make eco-check-spares``
     - 12 of 12, with ``spare_x1y4_and2_0`` and ``spare_x1y5_and2_0`` named as used
   * - ``make eco-clear-arc``
     - 12 of 12: ``rst_rx_n`` to ``core_active`` 1.29 ns (slow) and 0.55 ns (fast) against 4.0 ns
       with the setup time; slack from ``core_active`` at least 3.49 ns (slow) against 2.0 ns
   * - ``make eco-rx-reset eco-rx-reset-base eco-rx-reset-top eco-rx-reset-top-base``
     - every seed passes on the patched sources, and every seed of all three tests shows the
       stale entry on the 2.0 RTL
   * - ``make eco-partition-equiv``
     - EQUIVALENT in both steps (patched RTL to its netlist, that netlist to the ECO netlist)
   * - scan shift, four-state reset (RTL and netlists), four-state main bench (24 of 24), unit
       and comparison benches, flat clock and offset paths
     - all pass, with 2.0's figures where 2.0 has them

Not run here
------------

The antenna check in the stricter form is outside ``make signoff`` and was not run on the ECO
partition. The hold cell area was not measured again, since the ECO adds no cell.
``runs/signoff.csv`` was not renewed, because the record check passed 19 of 19 figures against
the rows of r40. The direct equivalence check of the ECO netlist against the RTL stays undecided
(``make eco-partition-equiv-direct``, 900 s and 3,600 s).
