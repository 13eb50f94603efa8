r40: rx reset ECO of the partition, first trial of release 2.1
=================================================================

Release 2.1 closes the stale ingress entry of release 2.0 by a metal-only ECO of the partition.
This run is its first trial, on the routed and filled 2.0 partition of run r39 (commit 42c9683).
It is not a release run: ``make signoff`` does not yet rebuild 2.0 and then apply the ECO, no
hand-off views of 2.1 were collected and read back, and no ``--release`` run was made. The
sources of release 2.0 are unchanged. The RTL and test changes are patches in ``eco/``, applied to
a copy under ``build/eco/src``.

The fault, shown first
----------------------

``rst_rx_n`` alone clears a FIFO's write pointer and ``rx_active`` at once. The core side's pointer
and ``rx_active`` synchronizers take the two changes independently. When the pointer's synchronizer
takes the cleared pointer a cycle before the ``rx_active`` synchronizer, ``head_valid`` is high on a
pointer that describes no written entry, and one stale entry leaves before ``core_ready`` falls.

The unit testbench's new test ``rx_reset_alone`` (patch ``eco/rx_reset_test.patch``) asserts
``rst_rx_n`` alone for 66 to 86 ns at offsets in steps of 0.29 ns after the last accepted beat of
a burst of 1 to 7 beats, and after the pop that empties the FIFO, on both FIFOs (448 resets per
seed). The synchronizers take a changing bit a cycle late at random. A record of the accepted
beats judges every pop. On the released 2.0 FIFO every seed shows the stale entry
(``make eco-rx-reset-base``, seeds 1 to 4; seeds 1 to 24 in the trial)::

    ERROR: build/eco/src/tb/unit/tb_ingress_fifo.sv:875: rx_reset_alone: lane 0 core cycle 1853:
      stale entry popped 17.166 ns after the rx reset, at core edge 3, data 0dcb05797c4, an entry
      already popped, 0 written entries pending (write anchor on lane 0, offset 9.33 ns, burst of 1)

The test also fails on the 2.0 FIFO without the late-bit model, on its second check alone: 2.0
still pops a valid entry at the second core edge after the assertion. With the patched RTL the
test passes at every seed, with and without the late-bit model (``make eco-rx-reset``).

The fix
-------

Each FIFO's ``u_rx_reset_sync`` takes ``reset_n = core_reset_n & rx_reset_raw_n``
(``eco/rx_reset_rtl.patch``), so that ``core_active`` falls at the first core edge after the clear
arrives, before the cleared pointer can reach ``write_gray_core``. The release 1.1 reference models
of the unit and comparison testbenches take the same change (``eco/rx_reset_reference.patch``),
since the specification moves the fall of ``core_ready`` by one or two cycles (design review,
section Release 2.1 rx reset fix, R10). The review of the fix, R1 to R15, found no fault.

The ECO script ``flow/remote_pair/eco.tcl`` (``make eco-partition``) reconnects one spare AND2
per FIFO on the filled 2.0 database: inputs from the flops' core reset net and from the net of
``rst_rx_n`` at the first flop's D pin, output to both flops' RESET_B. The router then routes the
touched nets alone.

.. list-table:: ECO figures (sign-off frozen check and goals)
   :header-rows: 1

   * - figure
     - value
     - goal
   * - spare cells used
     - 2 (``spare_x1y4_and2_0`` for ``u_fifo0``, ``spare_x1y5_and2_0`` for ``u_fifo1``)
     -
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0 each
   * - nets rerouted
     - 9 (the two new clear nets, three core reset nets, two rx reset nets and two tie nets)
     - 20 at most
   * - router violations, antenna violations
     - 0, 0
     -

.. list-table:: Sign-off timing of the partition, release 2.0 (r39) and the ECO (ns)
   :header-rows: 1

   * - check
     - 2.0
     - ECO
   * - worst setup-type slack, ``func``, slow
     - +0.987 (``rst_rx_n`` to a FIFO's reset synchronizer D)
     - +0.623 (recovery, ``rst_rx_n`` to ``u_fifo1.u_rx_reset_sync.stage2`` RESET_B)
   * - worst setup-type slack, ``func``, fast
     - +2.136
     - +2.003 (the same recovery path)
   * - worst hold, ``func``, fast
     - +0.095
     - +0.095 (unchanged path into the Welch SRAM)
   * - worst setup-type slack, ``shift``, slow
     - +1.239
     - +1.239 (unchanged output path)

Sign-off of the ECO partition
-----------------------------

``signoff run signoff/remote_pair_eco.toml`` is the ECO's own configuration, with the locked
limits, a [frozen] table against the 2.0 DEF (ports, pins, pin order, outline, placement, clock
tree and base layers kept, and the supply grid's top layers) and the ECO goals. Its run with
``--record`` ends SIGNOFF PASS with 30 checks, the record being written then
(``runs/r40-rx-reset-eco.txt``). Among them: the bench on the patched RTL (16 of 16), gate-level
runs (24 of 24), equivalence of the ECO netlist with the patched RTL's synthesis (6 of 6), the RTL
check (7 of 7), crossings (8 of 8), slack (39 of 39), frozen (11 of 11), DRC and LVS. Mutants: 28 of
30 and 19 of 20 with the comparison testbench (not a release count).

The first run, without ``--record``, failed two checks. Frozen failed because the configuration
listed the routing layers under ``layers``, which names the layers that must not change, so every
rerouted via failed while all seven keep items passed; ``layers`` now names the supply grid's top
layers. Record failed because ``runs/signoff.csv`` had no row for the new configuration.

The project's own equivalence run of the ECO netlist against the patched RTL
(``make eco-partition-equiv``) ended undecided on 2 compare points of 6,500 gates each, at the
checker's budget of 900 s, so it is not a pass. The sign-off's equivalence check of the same
netlists passed.

The ECO partition was then rebuilt by make (synthesis of the patched RTL, the ECO script, views
in one session per corner, GDS), and its sign-off run again on those files: SIGNOFF PASS with 31
checks, the record check comparing 17 figures with the row written above.

The top with the ECO partition
------------------------------

``signoff/tromso_uih_eco_partition.toml`` signs off the top with its own release 2.0 layout (the
same DEF file) and the ECO partition: its views, its GDS merged into the top's again
(``make eco-top-final``), the patched RTL in the bench, and the level check reading the ECO
partition's verdict. It passed 30 checks (bench 18 of 18, gate-level runs 24 of 24, slack 45 of 45,
LVS 11 of 11 with the ECO partition signed off first, DRC, levels 1 of 1) and failed only the
record check, which had no row for the new configuration. Its run with ``--record`` ends SIGNOFF
PASS with 30 checks (``runs/r40-rx-reset-eco.txt``). Its timing figures equal release 2.0's: setup +0.996 ns, hold +0.048 ns.

Flat timing across both levels from the two ECO sign-off runs (``make flat-timing`` with
``PARTITION_SIGNOFF``, ``TOP_SIGNOFF`` and ``RP_VIEWS`` pointed at them) gives the figures of r39 in
every mode and corner: ``func`` setup +0.575 / +2.263 / +2.968 ns and hold +0.206 / +0.129 /
+0.087 ns (slow, typical, fast), ``shift`` and capture +8.802 / +13.017 / +15.451 ns and +0.206 /
+0.129 / +0.050 ns. The worst flat paths do not pass through the changed nets.

No layout picture was drawn for this trial. The ECO moves no cell and changes the wires of 9
nets near two spare groups, so ``runs/r32-remote_pair-routed.png`` still shows the partition.

Open for release 2.1
--------------------

- ``make signoff`` to rebuild 2.0 and then apply the ECO, and the ECO partition's views.
- The top's and flat figures of this trial repeated inside ``make signoff``, and the hand-off views
  of 2.1 collected and read back.
- The release run at both levels.
- The partition-level test of the stale entry in the main bench's setting, and the test items of
  review findings R9 and R11 (a late ``core_active``, separate reset arrivals at the two sides).
- The spare check's list of used spares (R13), and the constraints' comment (R2).
