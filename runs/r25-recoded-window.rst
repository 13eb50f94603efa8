r25: the detector lane's window bits as packed vectors
======================================================

Reason
------
The sign-off run of the partition in r24 (make signoff from a clean checkout of 6bbef32) left
``rtl:registers`` failing, with these lines in its report:

.. code-block:: text

   registers  fail  58 of 7707 registers' next states differ from the RTL:
                    g_detector[0].u_detector.counted[10], g_detector[0].u_detector.counted[11],
                    g_detector[0].u_detector.counted[12], g_detector[0].u_detector.counted[13],
                    g_detector[0].u_detector.counted[14] and 53 more
   differs registers g_detector[0].u_detector.window_valid[1]
   ...
   differs registers g_detector[1].u_detector.window_valid[15]
   differs registers g_detector[0].u_detector.judge

All 58 are ``window_valid[1..15]`` of both detector lanes and the registers that read them
(``counted``, ``judge``). ``window_valid`` was declared as an unpacked array of single bits,
``logic window_valid [SIZE]``, which the check's RTL reader stores in reverse element order, while
the netlist names each flop by its element. The check then pairs element ``i`` of the netlist with
element ``16 - i`` of the RTL. The equivalence proof of r24 found the synthesized netlist equal to
the RTL, so the fault lies in the pairing, not in the logic.

Change
------
``window_valid`` and the three other single-bit unpacked arrays of the lane (``window_first``,
``window_last``, ``window_above``, which the check did not flag, being registers without reset)
are declared as packed vectors, ``logic [SIZE-1:0]`` and ``logic [CENTRE:0]``, indexed exactly
as before. No other statement changed. A search of both levels' RTL for declarations of the form
``logic NAME [N]`` found no other single-bit unpacked array.

Proofs before the rebuild
-------------------------
Run in build folder r25 with the equivalence checker at 8 threads:

- ``make equiv``: the recoded RTL against its synthesized netlist: equivalent (11 s).
- ``make equiv-frozen``: the recoded RTL against the netlist of the frozen RTL (b44d71b), and the
  frozen RTL against the netlist of the recoded RTL: both equivalent (38 s in all).
- The same target with ``judge`` made to read ``window_valid[CENTRE]`` in place of
  ``window_valid[CENTRE-1]`` ended not equivalent (exit 1), so the target fails on a bad input.

The synthesized netlist has 42,178 cells (42,207 from the frozen RTL); the netlists differ in
names and in the mapping of unrelated logic, so both levels are laid out again from it.

Shift-mode clock balance
------------------------
In ``shift`` the scan clock enters the ``clk_core``, ``clk_rx`` and ``clk_apb`` trees at the top's
clock muxes. The flat clock check, extended to ``shift``, found 0.663 ns of skew over all flops of
both levels in r24 at the slow corner (0.429 ns typical, 0.332 ns fast), against the 0.6 ns
target. The APB tree is the shortest, and the scan leg to its mux was a 1.5 mm wire from the west
edge to the spine's centre, which the repairs had buffered with an ``sg13g2_buf_1`` (1.04 ns slew).

The top now gives the scan leg a strong port buffer and ``sg13g2_buf_8`` repeaters every 400 um,
held from later repairs, and puts delay cells beside the ``clk_apb`` and ``clk_rx`` muxes on
their scan inputs (A1). The cells go in once the tree is built and again on the extracted wires of
the routed design, since the placement estimates put the long ``clk_rx`` trunk and the APB legs up
to 0.3 ns later than extraction does. Functional clocks never pass these cells.

Centre of each tree's window of sinks in ``shift`` at the slow corner, the partitions' own latency
included, on the extracted wires of the top (ns):

.. list-table::
   :header-rows: 1

   * - layout
     - ``clk_core``
     - ``clk_rx``
     - ``clk_apb``
   * - cells after the tree, leg left to the repairs
     - 2.680
     - 2.406
     - 3.538
   * - leg buffered and held, cells after the tree
     - 2.439
     - 2.169
     - 2.265
   * - leg buffered and held, trimmed on extracted wires
     - 2.437
     - 2.464
     - 2.546

In the first row the repairs put an ``sg13g2_buf_1`` ahead of the APB leg's delay cells, whose
delay then rose from 0.627 to 0.945 ns under the 1.04 ns input slew.
The tree builder's stage placed one ``sg13g2_dlygate4sd3_1`` on the APB leg (0.601 ns estimated);
the trim added one ``sg13g2_dlygate4sd2_1`` on each leg (0.226 and 0.249 ns). The top's timing
after detailed routing is unchanged in ``func`` (setup +1.109 ns, hold +0.086 ns at the fast
corner) and in ``shift`` hold stays at +0.086 ns.

Global route
------------
The top's global route of r25 ends with no gcell edge over capacity (the last of five extra
iterations clears one track); its tightest area, 110% of what detailed routing can fill, lies
beside the APB mux at the spine's centre. No setting was changed for it: the r24 overflow of two
edges in the spine did not recur on the new placement.
