r66: the release run of 3.4, the partition's shift uncertainty
==============================================================

Release 3.3's partition ``shift`` constraints gave the first stages of its synchronizers a clock
uncertainty of their own with ``-hold 0.45`` alone::

    set_clock_uncertainty -hold  0.45 [get_pins {*sync*.stage1*/CLK}]

The pattern matches 36 clock pins, from ``u_core_reset_sync.stage1$_DFF_PN0_/CLK`` to the pointer
synchronizers of both ingress FIFOs. An uncertainty set on a pin replaces the clock's at that pin,
so those flops' setup checks in ``shift`` carried no uncertainty, below the specification's 1.20 ns
for ``scan_clk``. Commit 7c0a2d4 gives the pins two commands, since an SDC command takes one value::

    set_clock_uncertainty -setup 1.2  [get_pins {*sync*.stage1*/CLK}]
    set_clock_uncertainty -hold  0.45 [get_pins {*sync*.stage1*/CLK}]

The effect
----------

OpenROAD's static timing analyser read the partition's sign-off database of r66 with its slow
corner SPEF and the Liberty of the sign-off run, once with each commit's ``shift`` constraints,
and reported the worst clocked setup path into the 36 first stages, at the slow corner:

.. list-table::
   :header-rows: 1

   * - constraints
     - path
     - clock uncertainty
     - slack
   * - release 3.3 (4c88282)
     - ``u_fifo1.write_gray[2]`` to ``u_fifo1.u_write_pointer_sync.stage1[2]``
     - none in the report
     - 37.44 ns
   * - release 3.4 (7c0a2d4)
     - the same
     - -1.20 ns
     - 36.24 ns

The hold checks of the same pins carry 0.45 ns with both. The first stages' setup is far from
binding, and the partition's worst ``shift`` setup at the slow corner stays +0.712 ns, on other
paths.

The layout tool's own timing applies the clock's setup value at a pin that has a hold value alone,
as a two-flop trial showed (-1.20 ns with either form, where the open analyser shows none with
the hold value alone). So placement, repair and routing saw the same constraints before and after:
a rebuild of the commit before (4c88282) in a separate build folder, ``make final views
top-final`` at 8 threads, gives the same final DEFs, final netlists and partition timing views as
r66, byte for byte. The streamed GDS files differ only in the dates of their library and structure header records.
``make picture-routed top-picture-routed`` on r66's build draws the pictures of r64 pixel for pixel
(the PNG files differ only in their date chunks). The hand-off's
``remote_pair_shift_CORNER.sdc`` now holds a ``-setup 1.2`` and a ``-hold 0.45``
command for each of the 36 pins.

Run
---

r66: ``make signoff`` from a clean checkout of 7c0a2d4 beside the lock, with an empty build folder
and ``--record``, in 35 minutes: 26 of 26 steps, SIGNOFF PASS at both levels. Then ``signoff run
--release`` of the partition, started once the partition's whole sign-off run had passed, and of
the top, each with its own ``--out``; the partition's run overlapped the top's whole sign-off run,
so the step times are longer than on an idle machine. Both end SIGNOFF PASS
(``r66-release-3.4.txt``)::

    PASS  mutants      2 of 2 items passed, 638 s
    SIGNOFF PASS remote_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS tromso_uih: 31 passed; not applicable: frozen, rebuilt, faults

Every line of ``r66-release-3.4.txt`` but the run names and times equals r65's in
``r65-release-3.3.txt``: the same checks pass, with the same figures line at each level and the
same surviving mutants (partition 26 of 30 and 17 of 20, survivors 6, 11, 15, 27 and in control
95, 96, 98; top 26 of 30 and 18 of 20, survivors 4, 6, 21, 25 and in control 95, 104). The own
checks print release 3.3's figures (README table).

CI (``.ci/run`` with an empty HOME, from a clean clone of 7c0a2d4 beside the lock) passed 13 of 13
steps in 18.7 minutes; the routed pictures above were drawn beside it in its first two minutes.
At 39e0235, which adds this record, it passed 13 of 13 steps in 19.5 minutes with the machine
otherwise idle.
