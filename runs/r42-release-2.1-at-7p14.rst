r42: release 2.1 timed at 7.14 ns
==================================

Before any change for release 3.0 we timed the routed and signed-off release 2.1 layouts of run
r41 (``remote_pair_eco`` and ``tromso_uih_eco_partition``) at a ``clk_core`` period of 7.1429 ns.
Nothing was rebuilt. The constraints were release 2.1's with ``core_period`` set to 7.1429 in both
``func`` files, so every budget that follows the period moved with it (the partition's core-side
port delays from 5.26 to 3.89 ns, the top's scan budgets, every ``set_max_delay $core_period``).
With the 2.1 constraints the same sessions give sign-off's and r41's figures to 0.1 ps.

Only setup fails, at the slow corner in ``func``. Hold, ``shift`` and capture keep their 2.1
figures.

.. list-table:: Timing of the 2.1 layouts at 7.1429 ns (slow / fast, ns)
   :header-rows: 1

   * - session
     - setup WNS
     - setup TNS (slow)
     - failing endpoints
     - hold WNS
   * - flat, ``func``
     - -0.577 / +2.284
     - -61.975
     - 432
     - +0.206 / +0.087
   * - flat, ``shift`` and capture
     - +8.802 / +15.451
     - 0
     - 0
     - +0.206 / +0.050
   * - partition alone, ``func``
     - -0.244 / +2.003
     - -14.272
     - 104
     - +0.385 / +0.095
   * - top alone, ``func``
     - -0.103 / +2.237
     - -0.110
     - 2
     - +0.206 / +0.087

The failing endpoints by class (each endpoint in the first class whose rule its pins meet; flat
counts each partition failure four times):

.. list-table:: Failing setup endpoints by class, slow corner, ``func`` (count, worst ns)
   :header-rows: 1

   * - class
     - partition alone
     - top alone
     - flat
   * - resets, recovery and removal
     - 0
     - 0
     - 14, -0.577
   * - SRAM reads
     - 96, -0.171
     - 0
     - 384, -0.172
   * - SRAM writes (``u_power.stage3_power`` to ``u_peak`` ``B_DIN``)
     - 1, -0.025
     - 0
     - 4, -0.026
   * - CFAR window and detector judge
     - 4, -0.096
     - 0
     - 16, -0.096
   * - MAC engines and result SRAM (sum stage)
     - 0
     - 2, -0.103
     - 2, -0.103
   * - power stage (dither sum into ``stage3_dithered``)
     - 2, -0.244
     - 0
     - 8, -0.244
   * - ``u_welch`` to stage 4
     - 1, -0.072
     - 0
     - 4, -0.073
   * - clock-gate enables, clock-domain bounds, boundary, Welch loops, crossbar
     - 0
     - 0
     - 0

A typical SRAM read, flat: ``u_snapshot`` ``B_DOUT[1]`` to ``u_channel_b.sram_word[1]``, clock
at the macro 2.025 ns, clock-to-output 6.938 ns with the late derate, no logic, capture clock
2.049 ns, 0.313 ns setup and 0.25 ns uncertainty, slack -0.172 ns. The 14 flat resets are
``rst_rx_n`` into the FIFO rx reset synchronizers of ``u_pair2`` and ``u_pair3``: 5.05 ns of
buffered top wire from the port against the top's bound of one core period, counted from the
``clk_rx`` reference (2.419 ns). They are the only failing paths across a partition pin.

The kit's SRAM Liberty gives a clock-to-output of 6.45 to 6.86 ns at the slow corner for the
512x32 two-port macro (6.48 to 6.62 ns at the loads and slews of the layout) and 2.35 to 2.51 ns
at the fast corner, no minimum period and a minimum clock pulse of 0.40 ns. On the balanced 2.1
trees the SRAM clock pins already arrive 0.16 to 0.27 ns ahead of the mean flop arrival (2.296
ns, flat, slow). The read ports' own inputs keep 2.7 to 4.6 ns of setup slack, so an early read
clock costs them nothing that matters, while ``u_average`` port B (the Welch write, +0.298 ns)
must not move with its port A.

Reading: the SRAM reads can only be met by early read clocks, each port on its own tap. The logic
classes miss by 0.07 to 0.24 ns between balanced flops, close enough to try synthesis and repair
at the new period before any pipeline stage (run r43). The reset class follows from the top's
own bound and the layout's wire.

Not run: the typical corner, and any re-synthesis or repair (r43 does that).
