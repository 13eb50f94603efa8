Hand-off read-back of run r27
=============================

The hand-off of run r27 (commit 5c38c6f) holds one folder for each level, ``handoff/remote_pair``
and ``handoff/tromso_uih`` in the build folder. Every view but the typical-corner Liberty and SPEF
is read back with other readers than the ones that wrote it. KLayout's Python module (0.30.12) reads
the GDS and the LEF of each level, and OpenROAD's timer (``openroad`` 26Q2 on one thread) loads the
netlist, SPEF, SDC and Liberty views. Each level is read from its own hand-off folder, with only the
kit's cell and SRAM views and the sign-off command's SDC procedure file, which the SDC sources,
taken from outside it.

The check runs in ``make signoff`` as the step ``handoff_readback``, after the views are collected,
and can be run alone on the default build folder::

    make -j4 handoff-readback

In r27 it passed in 87 s, with ten sessions run four at a time. The figures are written to
``flat/readback/layout/BLOCK/figures.txt`` and ``flat/readback/timing/BLOCK-MODE-CORNER/figures.txt``
in the build folder. The first read-back, of run r24 (commit 6bbef32) with the check at commit
a6ec30b, gave the same verdicts, and its figures are kept in the tables below.

Layout views
------------

A pin of the GDS is a label on a metal's text layer (datatype 25) that sits on a shape of the same
metal's pin layer (datatype 2) in the top cell. The layer names are taken from the platform's
KLayout layer properties. In the LEF, KLayout's reader gives every pin shape the name of its pin.
The outline is the single ``prBoundary.boundary`` shape (189/4) of the GDS and the macro's SIZE in
the LEF, and in both views it equals the bounding box.

Every bit of a netlist port must have a pin shape in both views, and every signal pin must be a
port. VDD and VSS must have pins, and a pin must lie on the same metals in the GDS and the LEF.

.. list-table:: Layout views read back
   :header-rows: 1

   * - level
     - run
     - outline (um)
     - ports
     - signal pins, GDS / LEF
     - pins by layer
     - supplies
   * - ``remote_pair``
     - r27
     - 1,582.56 x 1,247.40
     - 286
     - 286 / 286
     - Metal2 109, Metal3 88, Metal4 89
     - TopMetal1
   * - ``remote_pair``
     - r24
     - 1,582.08 x 1,247.40
     - 286
     - 286 / 286
     - Metal2 113, Metal3 88, Metal4 85
     - TopMetal1
   * - ``tromso_uih``
     - r27
     - 3,224.64 x 2,783.76
     - 501
     - 501 / 501
     - Metal2 49, Metal3 209, Metal4 39, Metal5 204
     - TopMetal2
   * - ``tromso_uih``
     - r24
     - 3,223.68 x 2,783.76
     - 501
     - 501 / 501
     - Metal2 43, Metal3 208, Metal4 45, Metal5 205
     - TopMetal2

The top cell of the GDS and the macro of the LEF carry the level's name in both runs. Both levels
pass with no missing or extra pin, and the outlines match the sign-off runs' die sizes. The GDS
labels VDD and VSS once each, so 39 TopMetal1 shapes of the partition and 90 TopMetal2 shapes of
the top are pin shapes without a label. They are counted and not judged.

Timing views
------------

Each session reads the technology and cell LEFs, the SRAM LEFs and, at the top, the partition's
LEF from ``handoff/remote_pair``. It then reads the cell and SRAM Liberty of the corner (the SRAMs
at ``fast_1p32V_m55C`` for the fast corner) and, at the top, the partition's Liberty of the corner
from ``handoff/remote_pair``. The netlist is linked, the SPEF is read, and the SDC of the mode is
read with ``::clock_tree_built`` set to 1 and the sign-off corner, role and mode set. Sign-off's
OCV, recovery and removal, and gated-clock settings follow, and the SPEF is read a second time as
sign-off does. Last, the level's own Liberty view of the corner is read and its pins are compared
with the netlist's ports. A warning or an error at any loading step fails the session.

The timer needs no LEF for delays, but the LEFs are read anyway. The sign-off procedure behind
``at_mean_arrival`` can leave the SRAMs and partitions out of the mean clock arrival only when the
database holds their masters. A first version in plain ``sta`` without LEFs picked another
reference register for the port budgets, and the top's ``shift`` setup slack at the slow corner came
out 0.002 ns above sign-off's (on r24's views).

.. list-table:: Worst slack (ns), read back and sign-off
   :header-rows: 1

   * - level, mode, corner
     - setup, r27
     - setup, r27 sign-off
     - hold, r27
     - hold, r27 sign-off
     - r24 setup / hold, read back and sign-off alike
   * - ``remote_pair``, func, slow
     - 1.083
     - 1.083
     - 0.223
     - 0.223
     - 1.164 / 0.265
   * - ``remote_pair``, func, fast
     - 2.217
     - 2.217
     - 0.053
     - 0.053
     - 2.294 / 0.052
   * - ``remote_pair``, shift, slow
     - 1.192
     - 1.192
     - 0.223
     - 0.223
     - 1.178 / 0.265
   * - ``remote_pair``, shift, fast
     - 2.385
     - 2.382
     - 0.053
     - 0.053
     - 2.291 / 0.040
   * - ``tromso_uih``, func, slow
     - 0.330
     - 0.330
     - 0.227
     - 0.227
     - 0.629 / 0.218
   * - ``tromso_uih``, func, fast
     - 2.682
     - 2.682
     - 0.091
     - 0.091
     - 2.954 / 0.085
   * - ``tromso_uih``, shift, slow
     - 11.589
     - 11.589
     - 0.227
     - 0.227
     - 12.249 / 0.219
   * - ``tromso_uih``, shift, fast
     - 16.673
     - 16.673
     - 0.091
     - 0.091
     - 16.846 / 0.085

The tolerance is 0.005 ns. Seven of the eight r27 sessions lie within 0.000001 ns of sign-off. The
partition's ``shift`` setup at the fast corner lies 0.0022 ns above it. Both runs report the same
worst path, ``u_capture.count[2]`` to the output ``capture_count1[2]``, with the same reference
register (``u_fifo0.u_write_pointer_sync.stage2[3]``) and the same required time (3.475 ns). The
data arrives at 1.090 ns in the read-back and at 1.093 ns in sign-off. The stages agree up to the
output buffer that drives the port, which takes 0.130 ns in the read-back and 0.132 ns in
sign-off. The cause was not traced then; it is in section Release 2.0 below. In r24 every session
lay within 0.000001 ns.

All eight r27 sessions pass with these results:

- Every view loads and links without a warning.
- No net with a load lacks parasitics, and no net is partly annotated.
- No endpoint is unconstrained.
- The ports equal the pins of the level's own Liberty view (286 and 501).

Drivers whose net reaches no load are counted apart. As in r24, these are 70 in the partition
(``config_write_data[31:16]``, 48 unread ``B_DOUT`` bits of the two SRAMs and six buffers with an
open output) and 9 at the top (``apb_paddr[1:0]`` and seven buffers with an open output).

Cell Liberty revision
---------------------

The flow, the views and sign-off use the platform's cell Liberty (revision 0.1.3). The kit in
``$PDK_ROOT`` carries revision 0.1.4, whose timing differs. The check therefore reads the cell
Liberty from ``PLATFORM_DIR``. The SRAM Liberty comes from the kit, as in sign-off. On r24's views
the timing sessions were also run once with the kit's revision, with ``PLATFORM_DIR`` pointing at a
folder that holds the kit's cell Liberty beside the platform's LEFs. This was not repeated on r27's
views.

.. list-table:: Worst slack (ns) with the kit's cell Liberty on r24's views, change against sign-off
   :header-rows: 1

   * - level, mode, corner
     - setup
     - hold
   * - ``remote_pair``, func, slow
     - 0.869 (-0.295)
     - 0.207 (-0.058)
   * - ``remote_pair``, func, fast
     - 2.280 (-0.014)
     - 0.031 (-0.021)
   * - ``remote_pair``, shift, slow
     - 1.126 (-0.053)
     - 0.207 (-0.058)
   * - ``remote_pair``, shift, fast
     - 2.256 (-0.034)
     - 0.016 (-0.024)
   * - ``tromso_uih``, func, slow
     - 0.537 (-0.092)
     - 0.206 (-0.013)
   * - ``tromso_uih``, func, fast
     - 2.932 (-0.022)
     - 0.078 (-0.007)
   * - ``tromso_uih``, shift, slow
     - 12.192 (-0.057)
     - 0.206 (-0.013)
   * - ``tromso_uih``, shift, fast
     - 16.809 (-0.037)
     - 0.074 (-0.011)

Every slack stays positive. Note that the top's figures mix the kit's revision with partition
views that were written with the platform's. A receiver of the hand-off must use revision 0.1.3 to
reproduce the signed-off figures.

Run r38 repeated the eight timing sessions on release 2.0's hand-off, the views of run r37 (commit
cea05c9, layouts equal to r34's), in the same way: ``make handoff-readback-timing-...`` with
``PLATFORM_DIR`` pointing at a scratch folder that links the kit's cell Liberty (revision 0.1.4)
beside the platform's other files, and ``READBACK`` at a folder of its own. Each session fails the
read-back's 0.005 ns tolerance, as it must with other cell timing, and writes its figures.

.. list-table:: Worst slack (ns) with the kit's cell Liberty on release 2.0's views (r38), change against sign-off
   :header-rows: 1

   * - level, mode, corner
     - setup
     - hold
   * - ``remote_pair``, func, slow
     - 0.731 (-0.256)
     - 0.342 (-0.043)
   * - ``remote_pair``, func, fast
     - 2.120 (-0.017)
     - 0.080 (-0.015)
   * - ``remote_pair``, shift, slow
     - 1.148 (-0.091)
     - 0.342 (-0.043)
   * - ``remote_pair``, shift, fast
     - 2.317 (-0.020)
     - 0.080 (-0.015)
   * - ``tromso_uih``, func, slow
     - 0.943 (-0.053)
     - 0.193 (-0.013)
   * - ``tromso_uih``, func, fast
     - 2.896 (-0.025)
     - 0.079 (-0.007)
   * - ``tromso_uih``, shift, slow
     - 10.897 (-0.083)
     - 0.193 (-0.013)
   * - ``tromso_uih``, shift, fast
     - 16.331 (-0.046)
     - 0.015 (-0.033)

Every slack stays positive. The smallest is the top's hold in ``shift`` at the fast corner, +0.015
ns on the same path as sign-off's worst (``u_bridge_core.acknowledge`` into the APB side's
``u_acknowledge_sync.stage1``). As before, the top's sessions read the partition's timing views,
which were written with revision 0.1.3.

The flat timing sessions (``make -j5 flat-timing``, both levels' netlists and SPEF read as one
design) need no partition view, so run r38 also ran them on r37's sign-off runs with the kit's cell
Liberty in the same way, with ``FLAT`` at a folder of its own. All nine sessions pass: no setup or
hold miss, no unannotated net and no unconstrained endpoint.

.. list-table:: Flat worst slack (ns): setup at the slow corner, hold at the fast corner
   :header-rows: 1

   * - mode
     - 0.1.3 (r34), setup / hold
     - 0.1.4 (r38), setup / hold
     - 0.1.4 (r38), typical corner, setup / hold
   * - func
     - +0.575 / +0.087
     - +0.330 / +0.079
     - +2.216 / +0.119
   * - shift (capture gives the same)
     - +8.802 / +0.050
     - +8.702 / +0.017
     - +12.947 / +0.108

With 0.1.4 the worst functional setup path is the ingress budget from ``rx2_tvalid`` to
``u_pair1/u_fifo0.rx_tready`` (+0.330 ns at the slow corner), and the worst hold path is the top's
``u_bridge_core.acknowledge`` into ``u_apb_slave.u_acknowledge_sync.stage1`` in ``shift`` (+0.017 ns
at the fast corner), as with 0.1.3.

Plain SDC files
---------------

The committed SDC files source the sign-off command's procedures file, which places the port
delays against the registers' mean clock arrival. The hand-off now holds plain SDC in their place,
one file for each mode and corner (``NAME_func_slow.sdc`` to ``NAME_shift_fast.sdc``), since the
reference pin is chosen at each corner and the partition's ingress budgets change with the corner.
``make handoff`` writes each file in a layout session of its own (``flow/lib/handoff_sdc.tcl``) on
the level's ``fill.odb`` with the sign-off run's SPEF of the corner. The committed SDC is read as
sign-off reads it, and ``write_sdc`` writes the result.

Before a file is kept, the session runs both files in a safe interpreter that records every SDC
command with its objects as names. Every written line must belong to a committed command of the
same name, side and numbers, and every object of every committed command must appear in a written
line. The comment above a committed command goes above the written lines that belong to it. The
session also adds ``set_units`` with the units it read the constraints in.

The written constraints equal sign-off's own effective constraints, save the line breaks, the last
digit of a few numbers and the reference pins. The layout tool's timer picks another register as
the nearest to the mean than sign-off does in 9 of the 12 files. Only the partition's three
``shift`` files name sign-off's register.

The read-back now sets no variable and reads no procedure of ours. ``source`` is hidden while the
SDC is read, so a file that still sources another one fails, as does a command that the timer does
not know. The SPEF is read once, before the SDC, because no arrival search runs while a plain SDC is
read. The LEFs are still read, so that a pin that a LEF and its Liberty do not share stops the
session.

The hand-off of the release 1.0 databases (the build of run r28) was rebuilt with ``make handoff``
into a separate folder and read back with ``make -j4 handoff-readback``. Both passed, in 46 s
(three sessions side by side) and 61 s.

.. list-table:: Worst setup slack (ns) of the plain SDC files against sign-off's, release 1.0 databases
   :header-rows: 1

   * - level, mode, corner
     - setup, plain SDC
     - setup, sign-off
     - apart, plain SDC
     - apart, committed SDC (r28)
   * - ``remote_pair``, func, slow
     - 1.083
     - 1.083265
     - -0.000218
     - 0.000000
   * - ``remote_pair``, func, fast
     - 2.217
     - 2.216586
     - -0.000034
     - 0.000000
   * - ``remote_pair``, shift, slow
     - 1.192
     - 1.192120
     - 0.000000
     - 0.000000
   * - ``remote_pair``, shift, fast
     - 2.385
     - 2.382327
     - 0.002196
     - 0.002196
   * - ``tromso_uih``, func, slow
     - 0.330
     - 0.330087
     - -0.000167
     - 0.000000
   * - ``tromso_uih``, func, fast
     - 2.682
     - 2.682450
     - -0.000123
     - 0.000000
   * - ``tromso_uih``, shift, slow
     - 11.590
     - 11.589488
     - 0.000013
     - 0.000001
   * - ``tromso_uih``, shift, fast
     - 16.673
     - 16.673431
     - -0.000016
     - 0.000000

Every hold slack equals sign-off's within 0.000001 ns. The other results are those of r27: every
view loads without a warning, no loaded net lacks parasitics, no endpoint is unconstrained, and the
ports equal the pins of the own Liberty views. The partition's ``shift`` setup at the fast corner
lies 0.0022 ns above sign-off's with both kinds of SDC, so that gap does not come from the
constraints.

A copy of this hand-off with two SDC files made bad was read back with ``HANDOFF`` and
``READBACK`` pointing at it and ``make -k``. It exits with 2, the two sessions fail, and the other
eight pass:

- ``source /opt/signoff/sdc.tcl`` put back at the head of ``remote_pair_func_slow.sdc``::

      FAIL read_sdc remote_pair_func_slow.sdc: Error: remote_pair_func_slow.sdc, 1 invalid command name "source"

- the committed ``tromso_uih_shift.sdc`` without its ``source`` line as ``tromso_uih_shift_fast.sdc``::

      FAIL read_sdc tromso_uih_shift_fast.sdc: Error: tromso_uih_shift_fast.sdc, 43 invalid command name "at_mean_arrival"

Bad views
---------

Two copies of the r24 hand-off, each with one view damaged, were checked with ``HANDOFF`` and
``READBACK`` pointing at them. Both runs exit with 2, and every other session passes.

- ``lef_pin``: ``PIN capture_arm`` is removed from ``remote_pair.lef``. The partition's layout
  session fails, and so do the four top sessions, which read that LEF::

      FAIL lef: port capture_arm has no pin shape
      FAIL read_spef tromso_uih_slow.spef: [WARNING STA-1652] .../tromso_uih_slow.spef line 94440, pin u_pair0:capture_arm not found.
      FAIL read_spef tromso_uih_slow.spef: and 47 more messages

  The link itself gives no warning, because the timer silently drops a connection to a pin that
  the LEF master lacks. The SPEF then names the pin.

- ``liberty_port``: ``pin("capture_arm")`` is removed from ``remote_pair_fast.lib``. The two
  partition sessions and the two top sessions at the fast corner fail::

      FAIL read_liberty remote_pair_fast.lib: [WARNING ORD-2002] Liberty cell remote_pair pin capture_arm missing from LEF macro.
      FAIL port capture_arm has no pin in remote_pair_fast.lib

  The top sessions stop after the first line. Before loading stopped at the first warning, these
  sessions went on into the SDC and the timer crashed (signal 11 in ``findRegClkPins``). The rule
  still failed them with ``FAIL session ... ended with 139``.

Release 1.1
-----------

In run r29 ``make handoff handoff-readback`` collected and read back the views of the partition and
of the ECO top, with the plain SDC files. Every session passed: both layout sessions, and the
eight timing sessions with setup within 0.0022 ns and hold within 0.000001 ns of sign-off's (the
ECO top's ``func`` setup at the slow corner 0.311 ns, 0.0003 ns apart).

Release 2.0
-----------

In run r33 (commit ddda4a7) the partition's ``shift`` setup at the slow corner read back 1.254 ns
against sign-off's 1.239 ns, 0.015 ns apart against the tolerance of 0.005 ns. Both runs report
the path from ``u_capture.count[8]`` to the output ``capture_count0[3]``, with the same reference
register and required time (4.222 ns). The arrival differs at the output buffer ``output12791``
(``sg13g2_buf_1``), which drives the port: 0.349 ns with its input wire in the read-back against
0.364 ns in sign-off.

The cause lay in the read-back itself. It read the level's own Liberty view, which holds a cell of
the design's own name, after the SPEF and ahead of the first timing update. From then on the timer
gave the nets on the design's ports no extracted wire: the net of ``capture_count0[3]`` carried
the port's 10 fF and no wire, where sign-off counts 12.70 fF. Read in the same session with a
timing update before the view, the path gives sign-off's 1.2392 ns to the picosecond; with the view
read first, 1.2541 ns. The same cause made the 0.0022 ns of the partition's ``shift`` session at
the fast corner in r27 (section Timing views above), which was not traced then: on release 1.1's
hand-off folder (run r31, whose partition is release 1.0's), the read-back of commit 265b994
gives that session sign-off's slack within 0.000001 ns, and the partition's ``func`` sessions
stay 0.000218 and 0.000034 ns from it as before.

From commit 265b994 the read-back takes the slacks first and reads the own view last, for its pin
comparison alone. On r33's hand-off folder, all eight sessions then lie within 0.000001 ns of
sign-off's worst slacks:

.. list-table:: Read-back of r33's hand-off at commit 265b994, worst slack (ns)
   :header-rows: 1

   * - session
     - setup, read back and sign-off
     - hold, read back and sign-off
   * - partition, ``func``, slow
     - 0.987
     - 0.385
   * - partition, ``func``, fast
     - 2.136
     - 0.095
   * - partition, ``shift``, slow
     - 1.239
     - 0.385
   * - partition, ``shift``, fast
     - 2.337
     - 0.095
   * - top, ``func``, slow
     - 0.996
     - 0.206
   * - top, ``func``, fast
     - 2.921
     - 0.087
   * - top, ``shift``, slow
     - 10.980
     - 0.206
   * - top, ``shift``, fast
     - 16.378
     - 0.048

The own-view comparison still fails on a bad input: with the pin ``event_trigger`` renamed in a
copy of ``remote_pair_slow.lib``, the partition's ``shift`` session at the slow corner ends with
exit 1 on the Liberty warning, on the port without a pin and on the pin without a port. The
release run r34 (``r34-release-signoff.rst``) runs the read-back within ``make signoff``.

Not read
--------

- The typical-corner Liberty, SPEF and SDC of both levels, since only the slow and fast corners are
  timed.
- The top's Liberty and LEF as a macro in a larger design. They are compared with the top's
  netlist by port only.
- The LEFs' antenna figures, obstructions and pin directions, and the GDS beyond the top cell's
  pins and boundary. DRC and LVS stay with sign-off.
- The ``SHA256SUMS`` of each folder.
