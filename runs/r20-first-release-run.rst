r20: the first make signoff from a clean checkout
=================================================

Commit 4cbd92f, cloned into an empty folder, ``make signoff SIGNOFF_RECORD=--record`` with 8
threads: both levels from RTL to GDS (partition 158 s, top 115 s), a whole sign-off run of each
(13 and 21 minutes), then the project's own checks. The layouts came out equal to those of runs r16
and r19, figure for figure.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - partition sign-off
     - SIGNOFF FAIL: 27 checks pass; ``rtl`` open (the reader's fault in ``signoff/pending``),
       ``record`` failed only on its own pending row
   * - top sign-off
     - SIGNOFF FAIL: 26 checks pass, LVS and the RTL check among them; ``antenna`` failed on one
       net, ``drc`` only on the NW.b1 pending row (no marker is left), ``record`` on its pending
       row, and ``levels`` on the partition's run
   * - outline, scan shift on the routed netlists, reset states (RTL and netlists), hold-cell area,
       flat clocks, hand-off views
     - pass
   * - flat timing
     - fails in ``shift`` at the fast corner: hold -0.015 ns on 6 endpoints

The antenna check's line::

    fail nets: 1 nets break an antenna rule: net3583 on Metal4 at u_pair0/config_address[3]
    (ratio 296.03, at most 200.00)

The layout tool's own check had passed that net after detailed routing. It drives two partition
pins across the spine, with a diode beside each.

The flat hold paths run from a ``clk_core`` flop of a partition's FIFO to the first stage of its
synchronizer in the ``clk_rx`` domain. In the shift mode both domains take the scan clock, and the
top's two trees reach the partition 0.19 ns apart at the fast corner, which neither level sees
alone::

    u_pair3/u_fifo1.core_active$_DFF_PN0_ -> u_pair3/u_fifo1.u_core_active_sync.stage1$_DFF_PN0_
    clk_core at the partition pin 0.598 ns, clk_rx 0.789 ns      -0.015   slack (VIOLATED)

Fixes
-----

- Every spine-driven partition input gets a buffer beside its pin (320 buffers), so that the long
  spine wires end on a cell gate that both antenna checks see. OpenROAD's ``check_antennas`` on the
  new top's DEF finds no violation, where it found this one on the r20 DEF (run r21).
- The partition's synchronizer first stages keep 0.3 ns of hold uncertainty in the shift mode
  (run r22).
- The pending rows of both records and of NW.b1 are gone: each such row fails its check once
  nothing fails under it.
- The hold-cell check also counts the ingress delay chains (partition 0.70% without them, 1.34%
  with them).

Other figures of the run: partition setup +0.848 ns (``shift``, slow), hold +0.053 ns; top setup
+0.451 ns, hold +0.088 ns; flat ``clk_core`` skew 0.234 ns (slow), insertion 2.415 ns, 1.177 ns
inside a partition.

r23: the second make signoff
----------------------------

Commit 1d0849f, cloned afresh, the same command. Both levels' layouts came out equal to runs r22
(partition 56.75%, top 57.20%). The partition ended SIGNOFF OPEN (27 passed, ``rtl`` open by the
command's fault), and the top SIGNOFF OPEN (28 passed, antenna and DRC among them, ``levels`` open
behind the partition). Of the project's checks, all passed but flat timing, which failed in
``shift`` at the slow corner on 465 reset paths::

    rst_core_n (in)                                      2.802   input external delay
    partition_input9333/X (sg13g2_buf_2)                 6.043
    u_pair3/u_fifo1.read_pointer[3]$_DFFE_PN0P_/RESET_B  10.849  data arrival time
    10.000 max_delay, -0.284 recovery                    -1.134  slack (VIOLATED)

The top bounded its raw resets in the shift mode by a quarter of the shift period, as the partition
does its own, so the two levels together had only the one quarter. The tester holds each reset for
many shift cycles, so the top's bound is now half the shift period, the whole path from the chip's
pin to a partition's last flop. On the r23 layout the flat shift-mode setup slack is then +8.866 ns.

Sign-off figures of the top in r23: setup +0.941 ns (``func``, slow), hold +0.081 ns (``func``,
fast), IR drop 0.058%, power 215.6 mW, mutants 27 of 30 and 18 of 20, coverage 100% of lines and
99.78% of branches, no DRC marker, LVS clean.
