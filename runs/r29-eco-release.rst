r29: release 1.1, the EVENT_SOURCE ECO on the routed 1.0 top
=============================================================

Release 1.1 adds the EVENT_SOURCE register to the top as a functional ECO on the routed and filled
release 1.0 database (specification, section Release 1.1 ECO). Run r29 is ``make signoff`` from a
clean checkout of commit 6a79cf9 beside the locked limits: the partition and the 1.0 top from RTL
to GDS, the ECO on that top, a whole sign-off run of the partition and of the ECO top, and every
own check on the ECO top. Then ``signoff run --release`` ran on the partition and on the ECO
configuration.

Building the ECO
----------------

The ECO stage was brought up on the 1.0 databases of run r28 in a development build, one run at a
time, each judged on its change report, the flow's timing and sign-off's frozen and grid checks.

.. list-table::
   :header-rows: 1

   * - try
     - what was seen
     - fix that followed
   * - 1
     - 393 cells added: the repairs, run over the whole top on global-route estimates, put 179
       buffers on 169 nets of the signed-off 1.0 layout and padded 43 hold ends. Seven copied leaf
       buffers on one parent net made the latest ``clk_core`` sink 0.15 ns later than any 1.0 flop.
     - Every unchanged net and every 1.0 cell dont_touch during repairs, one shared leaf copy.
   * - 2
     - 169 cells added, but ``func`` setup +0.148 ns at the slow corner through four copied gates
       with long wires, and the new flops spread over 250 um on one leaf (arrival 2.833 ns against a
       1.0 latest of 2.688 ns).
     - New flops start on their read-data flops, gates lean to their register, setup repair on
       extracted wires with a 0.5 ns margin.
   * - 3
     - Setup +0.646 ns, but the read-data flops lie in two groups 600 um apart, and one leaf copy for
       both gave a latest arrival of 3.085 ns.
     - One leaf copy for each group of new flops within 150 um.
   * - 4
     - Latest arrival 2.696 ns, setup +0.962 ns. Sign-off's frozen check found five 1.0 cells moved
       by 0.5 to 5.3 um: the repairs shift the neighbours of the buffers that they insert, whatever
       their dont_touch mark.
     - 1.0 cells locked from the first placement to the fill.
   * - 5
     - No start cell moved, 252 added, 734 nets rerouted. Sign-off's grid check found 52,694 fill
       supply pins on no net: the dont_touch marks had covered the supply nets.
     - Supply nets left free, the 1.0 flow's own marks given back before the fill.
   * - 6
     - Grid and frozen checks pass.
     - Release run r29.

The patch
---------

The derivation (``make eco-patch``) compared 4,188 registers of the patched netlist with the routed
1.0 top on 20,000 random vectors and proved the 149 unchanged registers of the register file and
every equality that it reused with the SMT solver (335 solver runs). It found the 8 new
``event_source`` registers and 9 changed ones (``access_read_data[7:0]``, ``access_error``), no
other changed register or output, and copied 130 gates that reuse 154 nets of the 1.0 top. 91 gates
of the old cones were left without loads and removed. ``make eco-equiv`` then proved the ECO top
equal to the patched RTL, and sign-off's equiv and rtl checks passed on it.

Before and after
----------------

Release 1.0 is run r28, release 1.1 run r29. The top's figures are sign-off's runs on the top with
the partition's views; flat figures come from ``make flat-timing flat-clock``.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (r28)
     - 1.1 (r29)
     - goal or limit
   * - cells added / removed / resized / moved
     -
     - 252 / 91 / 0 / 0
     - 300 / 182 / 0 / 0
   * - nets rerouted
     -
     - 734
     - 800
   * - clock tree cells added (leaf buffer copies)
     -
     - 2
     -
   * - scan chains 24 and 25 (flops)
     - 681, 682
     - 685, 686
     -
   * - top, ``func`` setup / hold, slow
     - +0.330 / +0.227 ns
     - +0.311 / +0.227 ns
     - no negative slack
   * - top, ``func`` setup / hold, typical
     - +1.847 / +0.139 ns
     - +1.835 / +0.139 ns
     -
   * - top, ``func`` setup / hold, fast
     - +2.682 / +0.091 ns
     - +2.673 / +0.091 ns
     -
   * - top, ``shift`` setup / hold, slow
     - +11.589 / +0.227 ns
     - +11.498 / +0.227 ns
     -
   * - top, ``shift`` setup / hold, typical
     - +14.848 / +0.139 ns
     - +14.774 / +0.139 ns
     -
   * - top, ``shift`` setup / hold, fast
     - +16.673 / +0.091 ns
     - +16.629 / +0.091 ns
     -
   * - flat, ``func`` setup / hold, slow
     - +0.474 / +0.223 ns
     - +0.457 / +0.223 ns
     - no negative slack
   * - flat, ``func`` setup / hold, fast
     - +2.700 / +0.053 ns
     - +2.691 / +0.053 ns
     -
   * - flat, ``shift`` setup / hold, slow
     - +8.723 / +0.223 ns
     - +8.683 / +0.223 ns
     -
   * - flat, ``shift`` setup / hold, fast
     - +15.613 / +0.024 ns
     - +15.599 / +0.025 ns
     -
   * - ``clk_core`` skew / insertion, flat, slow
     - 0.343 / 2.637 ns
     - 0.342 / 2.641 ns
     - 0.6 / 5.1 ns
   * - ``clk_core`` skew over flops and SRAM clock pins, slow
     - 0.545 ns
     - 0.546 ns
     - 0.6 ns
   * - ``clk_apb`` skew / insertion, flat, slow
     - 0.026 / 1.349 ns
     - 0.031 / 1.355 ns
     - 0.6 / 2.7 ns
   * - sign-off ``clock_skew_ns`` of the top
     - 0.327 ns
     - 0.326 ns
     -
   * - utilization, routed top
     - 56.61%
     - 56.84%
     - 56% at least
   * - hold cells, top
     - 0.47%
     - 0.48%
     - under 10%
   * - DRC markers / LVS
     - 0 / clean
     - 0 / clean
     - 0 / clean
   * - power, ``func``, typical
     - 215.15 mW
     - 215.22 mW
     -
   * - mutants, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
     - at least as at 1.0

The worst ``func`` setup path of the top is the same in both releases, ``scan_in[24]`` to
``u_correlator.u_flag_table.lists[69]``, whose nets the ECO did not touch. Its budget is set from
the mean clock arrival, and the two copied leaf buffers on their parent nets made the trees about
5 ps later, which moved the path by 19 ps. The ``clk_apb`` tree gained 6 ps of insertion in the
same way, and every clock figure stays well inside its limit.

The frozen check of the ECO configuration, started from the routed 1.0 DEF::

    PASS  frozen       7 of 7 items passed, 374 s
            note: placement: frozen.except allows 91 changes
            note: clock_tree: frozen.except allows 10 changes
    PASS  goals        8 of 8 items passed, 0 s

The 91 placement changes are the removed gates and the 10 clock tree changes the 8 new flops and
the 2 leaf buffer copies, each named in the configuration.

The release run
---------------

``make signoff`` passed all 18 steps in 52.2 minutes (3,129 s). The partition ended SIGNOFF PASS
with 29 checks passed and the ECO top SIGNOFF PASS with 31, the lock check passing at both. Then
``signoff run signoff/remote_pair.toml --release`` ended SIGNOFF PASS with 30 checks and
``signoff run signoff/tromso_uih_eco.toml --release`` SIGNOFF PASS with 32, its record check
comparing the figures that the run had written, with nothing open. The lines of all four runs
are in ``r29-release-signoff.txt``.
The run wrote the ECO top's figures into ``signoff.csv`` with ``--record``; the partition's figures
there are unchanged from r27. The 1.0 top was rebuilt to GDS in this run as the ECO's start, and
was not signed off again.

Weaknesses
----------

- 252 cells were added against the plan's estimate of 150, and 734 nets were rerouted against 400:
  at the first extraction ``access_read_data[1]`` and ``[4]`` missed setup by 0.020 ns, and the
  repair, aiming at the ECO's 0.5 ns margin, added 74 buffers on their read paths (82 rebuffer cells
  in all). Both figures stay inside their goals, and a smaller margin would have cost fewer cells.
- The derivation trusts random simulation for registers outside the changed modules that read no
  new register. The equivalence checks of the whole ECO top cover that.
- The flat skew over flops and SRAM clock pins is 0.546 ns at the slow corner, 54 ps under the
  limit, as at 1.0.
- The handler order of the interface document (clear IRQ_STATUS, then EVENT_SOURCE) is not played
  by a bench run (design review E3).
- The picture of the routed top is not drawn again: the ECO's cells and two clock buffers lie in
  the spine among the 1.0 cells, and at the picture's 4 um a pixel the clock wires look the same.
