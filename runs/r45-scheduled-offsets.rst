r43 to r46: the 140 MHz layouts
================================

These runs took the release 2.1 RTL, with 2.1's changes folded into the sources, to layouts at a
7.1429 ns ``clk_core`` (commits 337087b to 7c63cf0, in a build folder that kept its stages). Each
took both levels from synthesis to GDS in about four minutes, so every fix below went into a whole
new layout. Timing figures are the flow's own at the slow corner unless marked as sign-off's.

r43: the 2.1 flow at the new period
-----------------------------------

With the period changed and nothing else, the partition routed with -0.204 ns (TNS -16.5 ns) and
the top with +0.027 ns. Every partition endpoint under 0 ns was an SRAM read, as in r42::

    -0.259   32 u_snapshot.u_macro/A_DOUT -> u_channel_a.sram_word
    -0.259   32 u_snapshot.u_macro/B_DOUT -> u_channel_b.sram_word
    -0.236   32 u_average.u_macro/A_DOUT -> u_welch.average
    -0.061   16 u_peak.u_macro/A_DOUT -> u_welch.peak
     0.098   16 u_mask.u_macro/A_DOUT -> u_welch.mask
     0.205   45 g_detector.u_detector.counted -> g_detector.u_detector.j1_sum

Synthesis and repair at the new period closed the power stage, the detector judge and the Welch
stage-4 paths that missed in r42. At the top, timed on its placement estimates, the engines' sum
stage missed by 0.087 ns and the scan ports in ``func`` by 0.229 ns, from ``u_pair1/scan_out`` to
the die edge against half a period outside.

r44: first offsets
------------------

Fixes: each SRAM read clock pin taken off its leaf after the tree and hung on a buffer from a
higher tree level; synthesis at high effort (the engine sum stage met); the top's scan ports at a
third of the period. A buffer beside the tap driving a millimetre of wire to the macro gave only
-0.35 to -0.63 ns of the planned -0.75 ns, with a 0.56 ns clock slew at the pin, and a tap on the
clock port's own net delayed the whole tree. With a second buffer at the pin and two buffers of
trunk delay behind the partition's root buffer the partition reached -0.69 to -0.84 ns and routed
with +0.227 ns. Its sign-off run passed every check but the record (setup +0.259 ns, hold +0.097
ns). The top routed with +0.354 ns but at 55.82% utilization, under the 56% floor: at high effort
its netlist is 0.4% smaller.

r45: offsets tuned, both levels signed off alone
------------------------------------------------

Each pin now tries every tap with a ``buf_8``, ``buf_4`` or ``buf_2`` at the pin and keeps the
nearest. The top's side margins went from 17 to 16 um, since one spine row less had given 57.2%.

.. list-table:: r45 sign-off (ns)
   :header-rows: 1

   * - level
     - verdict
     - setup (slow)
     - hold (fast)
     - utilization
   * - partition
     - SIGNOFF PASS, 29 checks
     - +0.275
     - +0.106
     - 56.79%
   * - top
     - SIGNOFF PASS, 30 checks
     - +0.285
     - +0.059
     - 56.25%

Flat timing failed twice. In ``func`` at the slow corner ``rst_rx_n`` reached the FIFO rx reset
synchronizers of ``u_pair2`` and ``u_pair3`` with -0.783 ns against the top's bound of one core
period::

    0.000    2.214 ^ rst_rx_n (in)
    1.164    4.505 ^ rebuffer6843/X (sg13g2_buf_1)
    1.219    5.724 ^ rebuffer6841/X (sg13g2_buf_1)
    0.336    6.880 ^ partition_input9108/X (sg13g2_buf_2)
    0.231    7.703 ^ u_pair3/_48937_/X (sg13g2_and2_2)
    7.143    7.143   max_delay
            -0.783   slack (VIOLATED)

The top's own run ends that path at the partition pin, where it met, so no repair saw it. In
``shift`` the scan clock's skew over all three trees was 0.623 ns against 0.6 ns: the scan legs
lined up the centres of the trees' windows, and the early SRAM read clocks had moved the early end
of the core tree's window by 0.4 ns. The routed offsets lay within 0.107 ns of their plan at every
corner.

r46: the top again
------------------

Fixes: the raw resets keep the 8.5106 ns bound of the 117.5 MHz grade at the top, since their
timing is the partitions' own 3.0 ns and the minimum reset lengths, and the bound only keeps the top's
reset wires short; the scan legs line up each tree's latest sink. A first try that bounded the
top's part of the reset path at the partition pins to 4.14 ns was dropped before sign-off, since
the flow's reference for the ``clk_rx`` port delays at the top, which has no ``clk_rx`` register
of its own, gave 0.005 ns where sign-off's gives 2.2 ns. The top routed with +0.439 ns and
+0.054 ns at 56.03%.

.. list-table:: Before and after (slow corner setup, fast corner hold, ns)
   :header-rows: 1

   * - run
     - partition setup / hold
     - top setup / hold
     - flat func setup
     - source
   * - r42, 2.1 layouts at 7.14 ns
     - -0.244 / +0.095
     - -0.103 / +0.087
     - -0.577
     - timing of the 2.1 sign-off runs
   * - r43
     - -0.204 / +0.125
     - +0.027 / +0.094
     - not run
     - flow
   * - r45
     - +0.275 / +0.106
     - +0.285 / +0.059
     - -0.783
     - sign-off, flat timing
