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
