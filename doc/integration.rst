=============================
Tromso-UIH integration notes
=============================

Tromso-UIH goes into the chip as one hard block, ``tromso_uih``, built in IHP SG13G2 for a
140 MHz core clock (release 3.0; 117.5 MHz up to release 2.1). The block holds four copies of the hardened ``remote_pair`` partition
(``u_pair0`` to ``u_pair3``) and 17 SRAM macros, 16 in the partitions and the result SRAM in the
top's spine. The chip sees only the top's pins. The function behind them is in the Tromso-UIH
specification and the Tromso-UIH interface document.

Figures come from run r32, ``make signoff`` at commit 8cc053c (release 2.0), unless a row names
another run. In r32 both levels were laid out again on smaller outlines. The partition's ingress
FIFOs hold 24 entries in clock-gated rows, the detector lanes' judge stages were reworked with the
same latency, both layouts hold spare cells, the partition's hold repair keeps 0.15 ns in hand, and
the scan legs meet the latest tree. Release 1.1's ECO is folded into the sources, so the top is
built from ``rtl/`` directly, EVENT_SOURCE included. Runs r33 and r34, ``make signoff`` from
clean checkouts of commits ddda4a7 and 521deff, rebuilt the same layouts.

Release 3.0, the 140 MHz grade, is described in section Release 3.0, whose figures come from its
release run r50. Where the sections below give a 117.5 MHz figure of r32 to r41, section Release
3.0 gives the one in force. Releases 3.1, 3.2, 3.3 and 3.4 have sections of their own, and the
clock and reset figures below are those of release 3.3's run r64, whose final DEFs the release run
r65 rebuilds byte for byte; release 3.4's run r66 prints the same figures.

Release 2.0 was signed off in run r39 at commit 42c9683. Release 2.1, signed off in run r41 at
commit afd8765, is release 2.0 with a metal-only ECO of the partition, described in section
Release 2.1. Its layouts of release 2.0 equal r39's, and every figure of these notes stands for
2.1 unless that section gives another.

Release 1.0 is commit 2bb94d5, signed off in runs r27 and r28. Release 1.1 is commit 5b3385a,
signed off in runs r29 and r31, and added the EVENT_SOURCE register at 0x0024 to the routed 1.0
top by a functional ECO. The figures of both releases are in their own commits of these notes and
in their run records.

Hand-off views
==============

``make handoff`` collects the views of both levels from the final layouts and the sign-off runs,
and rebuilds nothing. It refuses a SPEF older than the level's final DEF and a partition view older
than the partition's final database. Each folder holds a ``SHA256SUMS``. The layout views of r32
start with these digests, which tell them apart from the views of earlier releases:

.. list-table:: SHA-256 of the r34 layout views, first 16 digits
   :header-rows: 1

   * - file
     - partition
     - top
   * - ``NAME.gds``
     - ``c67ce27e3eba1c37``
     - ``b5af86f91a4d2d09``
   * - ``NAME.lef``
     - ``60529d9680cf319b``
     - ``096578e74dd90cbc``
   * - ``NAME.v``
     - ``45831a653ec6225d``
     - ``62fd7bb7240cfd9c``

The GDS and SPEF files carry their time of writing, so their digests differ from build to build,
while the final DEF, the LEF and the netlist of r33 and r34 equal r32's byte for byte, and the SPEF
files of r33 and r34 differ in their date line alone.

The SDC files of the hand-off are plain SDC and stand alone. They source no file and call no
procedure, and every port delay is a number. ``make handoff`` writes them with the timer's
``write_sdc`` in OpenROAD's timer, on the final DEF with the sign-off extraction of the corner and the committed
constraints read as sign-off reads them, and then checks that every committed constraint is in the
written file and that the file holds nothing else. The reasons of the exceptions, case analysis
and port delays are carried over as comments. There is one file for each mode and corner, because
the reference pin of the port delays is chosen at each corner and the partition's ingress budgets
change with the corner (see Port budgets).

.. list-table:: Views in ``build/handoff/remote_pair`` and ``build/handoff/tromso_uih``
   :header-rows: 1

   * - file
     - partition
     - top
     - basis
   * - ``NAME.gds``
     - routed partition with its cells and SRAMs
     - routed top with the partition's GDS in each of its four places and the result SRAM
     - full layout
   * - ``NAME.lef``
     - outline, pins, supply pins on TopMetal1, obstruction over Metal1 to TopMetal1
     - outline, pins, supply pins on TopMetal2, obstruction over Metal1 to TopMetal2
     - abstract
   * - ``NAME_slow.lib``, ``NAME_typ.lib``, ``NAME_fast.lib``
     - timing model of the routed partition
     - timing model of the routed top, built on the partition's model of the same corner
     - model (partition), estimate (top)
   * - ``NAME.v``
     - sign-off netlist, physical cells left out
     - the same, with the partitions as instances of ``remote_pair``
     - full netlist
   * - ``NAME_slow.spef``, ``NAME_typ.spef``, ``NAME_fast.spef``
     - sign-off extraction of the partition's nets
     - sign-off extraction of the top's own nets
     - full extraction
   * - ``NAME_func_slow.sdc`` to ``NAME_shift_fast.sdc``
     - the partition's constraints of each mode at each corner, in plain SDC
     - the top's constraints of each mode at each corner, in plain SDC
     - written from the committed constraints

.. list-table:: Corners of the views
   :header-rows: 1

   * - view
     - standard cells
     - SRAM models
     - SPEF capacitance
   * - ``slow``
     - slow_1p08V_125C
     - slow_1p08V_125C
     - nominal x 1.12
   * - ``typ``
     - typ_1p20V_25C
     - typ_1p20V_25C
     - nominal
   * - ``fast``
     - fast_1p32V_m40C
     - fast_1p32V_m55C
     - nominal x 0.88

The kit has Liberty models of all four SRAM macros at slow_1p08V_125C, typ_1p20V_25C and
fast_1p32V_m55C, so no view rests on a typical-only SRAM model. It has no SRAM model at -40 C,
and the fast views and the fast sign-off corner pair -40 C cells with -55 C SRAMs.

Things to know before using the views:

- The top's Liberty views are estimates, because they rest on the partition's timing model and not
  on its netlist. For chip sign-off the block is best timed flat, as the project's flat checks do: the
  top's netlist with the partition's netlist in each of ``u_pair0`` to ``u_pair3``, the top's SPEF,
  the partition's SPEF once per instance (``read_spef -path u_pairN``), the kit's Liberty of the
  corner and the top's SDC of the mode and corner. Its reference pins are the top registers
  nearest the mean clock arrival with the top timed alone, and flat timing keeps them.
- Each Liberty view is written from the ``func`` constraints. Shift-mode timing needs the flat set
  and ``NAME_shift_CORNER.sdc``.
- The Liberty writer (``write_timing_model``) leaves out exceptions with ``-through`` or ``-to``, so
  the views can be tighter than the design on the clock crossings and the reset bounds.
- The view sessions extract the wires with the kit's nominal rule file and apply no corner scaling
  of their own. The SPEF files are sign-off's extraction with the capacitance scaled per corner.
- An SDC file holds the constraints of one corner. Timing a corner with another corner's file
  moves the port delays to another reference pin and, in the partition's ``func`` file, to the
  ingress budgets of that corner.
- The flow and sign-off use the platform's cell Liberty, revision 0.1.3. The kit's own revision
  0.1.4 gives up to 0.295 ns less slack (partition, ``func`` setup at the slow corner), and every
  slack stays positive. These figures were taken on r24's views (Hand-off read-back of run r27,
  section Cell Liberty revision), and were not taken again on release 2.0's views. A receiver
  must use revision 0.1.3 to reproduce sign-off's figures.

In r34 the views were read back by readers other than the ones that wrote them, all but the
typical-corner Liberty and SPEF, with no file or procedure of ours beside the hand-off folders.
KLayout read the GDS and LEF, and OpenROAD's timer the netlist, SPEF, SDC and Liberty, each level
from its own folder. The pins of the GDS and the LEF equal the netlist's ports bit by bit (286 at
the partition, 501 at the top), and the outlines equal the die sizes. In every timing session that
ran, every net with a load is annotated and no endpoint is unconstrained.

.. list-table:: Hand-off timing read-back against sign-off, worst slack (run r34, ns)
   :header-rows: 1

   * - session
     - setup, read back
     - setup, sign-off
     - hold, read back
     - hold, sign-off
   * - partition, ``func``, slow
     - 0.987
     - 0.987
     - 0.385
     - 0.385
   * - partition, ``func``, fast
     - 2.136
     - 2.136
     - 0.095
     - 0.095
   * - partition, ``shift``, slow
     - 1.239
     - 1.239
     - 0.385
     - 0.385
   * - partition, ``shift``, fast
     - 2.337
     - 2.337
     - 0.095
     - 0.095
   * - top, ``func``, slow
     - 0.996
     - 0.996
     - 0.206
     - 0.206
   * - top, ``func``, fast
     - 2.921
     - 2.921
     - 0.087
     - 0.087
   * - top, ``shift``, slow
     - 10.980
     - 10.980
     - 0.206
     - 0.206
   * - top, ``shift``, fast
     - 16.378
     - 16.378
     - 0.048
     - 0.048

The tolerance is 0.005 ns, and every session lies within 0.000001 ns of sign-off. In r33 the
partition's ``shift`` setup at the slow corner read 1.254 ns, 0.015 ns above sign-off. The gap came
from the read-back itself, which read the partition's own Liberty view ahead of the first timing
update, so that the timer dropped the extracted wires of the port nets. The hand-off files are the
same in both runs (Hand-off read-back of run r27, section Release 2.0).

Outline and pins
================

.. list-table:: Outline (run r32)
   :header-rows: 1

   * - quantity
     - top
     - partition
   * - die
     - 3,023.04 x 2,651.46 um (8.015 mm2, aspect 1.14)
     - 1,481.76 x 1,168.02 um (1.731 mm2, aspect 1.27)
   * - core inset from the die edge
     - 4.8 um west and east, 3.78 um south, 5.46 um north
     - 4.8 um west and east, 3.78 um south and north
   * - utilization, routed
     - 56.04%
     - 56.40%
   * - signal routing
     - Metal2 to TopMetal1
     - Metal2 to Metal5
   * - supply layers
     - TopMetal1 straps, TopMetal2 straps and pins
     - TopMetal1 straps and pins

The top's core height is a whole number of rows, which leaves 5.46 um at the north edge. The
partitions are placed 2x2 around the spine, ``u_pair0`` south-west in R0, ``u_pair1`` north-west
in MX, ``u_pair2`` south-east in MY and ``u_pair3`` north-east in R180. The abstract obstructs all
layers from Metal1 to TopMetal2 over the whole outline, so no chip wire may cross the block.

The block has 501 signal pins, as in release 1.1, but their places have moved with the outline.
Each sits on the die edge as a shape 0.72 um deep and 0.20 um wide, and each port meets a buffer
before any logic.

.. list-table:: Pin sides (run r32)
   :header-rows: 1

   * - edge
     - ports
     - layers
     - span along the edge (um)
   * - west
     - remotes 0 and 1 (``rx0_*``, ``rx1_*``), level with the ingress pins of ``u_pair0``
     - Metal3 (one bit of ``rx0_tuser`` on Metal5)
     - y 414 to 936
   * - west
     - ``clk_core``, ``clk_rx``, ``scan_clk``, ``rst_core_n``, ``rst_rx_n``, ``scan_mode``,
       ``scan_en``, ``scan_in`` and ``scan_out`` bits 0 to 11 and 24 to 27
     - Metal3 and Metal5
     - y 1,181 to 1,266
   * - west
     - remotes 2 and 3, level with the ingress pins of ``u_pair1``
     - Metal3
     - y 1,724 to 2,248
   * - east
     - remotes 4 and 5, level with ``u_pair2``
     - Metal5 (one bit of ``rx4_tdata`` on Metal3)
     - y 414 to 936
   * - east
     - ``scan_in`` and ``scan_out`` bits 12 to 23 and 28 to 30
     - Metal3 and Metal5
     - y 1,181 to 1,479
   * - east
     - remotes 6 and 7, level with ``u_pair3``
     - Metal3
     - y 1,724 to 2,248
   * - south
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``clk_apb``,
       ``rst_apb_n``, ``irq``
     - Metal2 and Metal4
     - x 1,482 to 1,541
   * - south, west end
     - ``apb_pready``, ``apb_prdata[15:0]``
     - Metal2 and Metal4
     - x 26 to 45
   * - south, east end
     - ``apb_prdata[31:16]``, ``apb_pslverr``
     - Metal2 and Metal4
     - x 2,978 to 3,010
   * - north
     - no signal pin
     -
     -

The APB read-back pins sit at the ends of the south edge because the centre channel has too few
tracks for all 88 APB nets (the specification, section Floorplan). The three clock pins on the
west edge lie on neighbouring Metal3 tracks, ``scan_clk`` at y 1,189.86 um, ``clk_rx`` at 1,190.70
um and ``clk_core`` at 1,191.54 um. Note that ``rst_rx_n`` (Metal3) and ``scan_en`` (Metal5)
share one position, at y 1,260.42 um, on different layers.

Antennas across the partition edge
----------------------------------

The partition's abstract carries no antenna areas, so neither the router nor its antenna repair at
the top sees the gates behind a partition pin. The top therefore puts an ``sg13g2_antennanp``
beside each partition input pin and beside each top gate that a partition output drives (1,144
diodes, named ``partition_diode_N``). A chip that places the partition itself needs the same
diodes, or its own check across the edge.

The kit's antenna deck takes a net as protected once any metal joins it to enough diffusion, a
driver's included, and so passes wires that are etched before that metal. ``make antenna-strict
top-antenna-strict`` runs a stricter form of the deck on each level's final GDS, in which a net's
diffusion protects it only at the layers that already join it. On the GDS of run r34 it reports no
item at either level. With the top's 1,148 diodes taken out of a copy of the top's GDS, it reports
120 items from Metal3 to TopMetal2 and fails.

Supply
======

The block has one supply, VDD and VSS, with the SRAMs' array supply tied to VDD inside. Its pins
are the TopMetal2 straps, which run east to west across the whole core.

.. list-table:: TopMetal2 supply pins (run r32)
   :header-rows: 1

   * - net
     - straps
     - width
     - centre lines
     - extent
   * - VSS
     - 44
     - 6.0 um
     - y = 33.78 + 60 k um, k = 0 to 43
     - x 4.8 to 3,018.24 um
   * - VDD
     - 44
     - 6.0 um
     - y = 63.78 + 60 k um, k = 0 to 43
     - x 4.8 to 3,018.24 um

VDD and VSS straps alternate at 30 um. TopMetal2 is the kit's top metal, so the chip's grid cannot
pass over the block. It has to meet each strap on TopMetal2 at the strap's west or east end, across
the 4.8 um between the end and the die edge. Inside, the straps feed TopMetal1 straps down to the
cell rails and the result SRAM, and land directly on the partitions' TopMetal1 supply pins.

The specification allows a static IR drop of 3% per rail, shared as 1.5% inside the partition and
1.5% at the top. Each level was analysed alone with ideal supplies on all shapes of its supply
pins (44 per rail at the top, 19 at the partition). Their sum gives the drop from the top's straps
to the worst cell in a partition, taken as if the two worst points lined up.

.. list-table:: Static IR drop (run r32, 1.20 V, typical corner, ``func``, ``test=workload``)
   :header-rows: 1

   * - rail
     - top alone
     - partition alone
     - block
     - left to the chip (3% less the block)
   * - VDD
     - 0.056% (0.675 mV)
     - 0.055% (0.657 mV)
     - 0.111% (1.33 mV)
     - 2.89% (34.7 mV)
   * - VSS
     - 0.059% (0.705 mV)
     - 0.056% (0.666 mV)
     - 0.114% (1.37 mV)
     - 2.89% (34.6 mV)

The top's own analysis fed the straps along their whole length. A chip that feeds the straps only at
their ends adds the drop along each 3.0 mm strap, which has not been analysed.

The block draws 176.4 mW at the typical corner in ``func`` under ``test=workload`` (run r32), about
147 mA at 1.20 V. Of that, each partition takes 39.39 mW, and the top's own cells and the result
SRAM take the remaining 18.9 mW. The activity comes from a simulation without cell delays, so
glitch power is left out.

Clocks
======

Each functional clock enters at its own pin and passes a clock mux at the top's root. The mux is a
``sg13g2_mux2_2`` with the functional clock on A0, ``scan_clk`` on A1 and ``scan_mode`` on S, and
each tree starts at the mux output. The partitions have no clock mux. They take the muxed
``clk_core`` and ``clk_rx`` at their own pins.

.. list-table:: Clock entry (run r64)
   :header-rows: 1

   * - clock
     - pin position (um)
     - period (ns)
     - mux
     - sinks
   * - ``clk_core``
     - west, Metal3, y 1,170.54
     - 7.1429
     - ``u_clock_mux_core.u_mux``
     - the top's core logic and result SRAM, and ``clk_core`` of the four partitions (22,221
       flops and 29 SRAM clock pins in all)
   * - ``clk_rx``
     - west, Metal3, y 1,171.38
     - 16.276
     - ``u_clock_mux_rx.u_mux``
     - ``clk_rx`` of the four partitions (8,136 flops, the FIFO storage behind 48 row clock gates
       in each partition), no flop of the top
   * - ``clk_apb``
     - south, Metal2, x 1,454.88
     - 20.0
     - ``u_clock_mux_apb.u_mux``
     - the APB slave and the APB side of the bridge (91 flops)
   * - ``scan_clk``
     - west, Metal3, y 1,168.86
     - 40.0
     - A1 of all three
     - all three trees, in ``shift`` only

In ``shift`` the scan clock leaves its pin through a port buffer, which drives the delay cells of
the ``clk_rx`` leg beside its mux, A1 of the ``clk_core`` mux and, through three repeaters, the
1.52 mm leg to the ``clk_apb`` delay cells beside the APB mux at the spine's centre. The delay
cells on the A1 pins bring each tree's centre to that of the latest tree, so the scan clock reaches
the three trees balanced. The functional clocks never pass them, and ``func`` is unchanged. The
flow places delay cells once the tree is built and trims each leg again on the extracted wires of
the routed top.

.. list-table:: Scan clock leg cells in the top's final DEF (run r64)
   :header-rows: 1

   * - cell
     - master
     - placed at (um)
     - delay at the slow corner (ns)
   * - ``scan_leg_port7046``
     - ``sg13g2_buf_8``
     - 4.80, 1,168.02
     -
   * - ``scan_leg_repeater7051``, ``scan_leg_repeater7049``, ``scan_leg_repeater7047``
     - ``sg13g2_buf_8``
     - x 381.12, 763.20 and 1,145.76
     -
   * - ``scan_leg_clk_rx_clock_tree_07052``
     - ``sg13g2_dlygate4sd2_1``
     - 8.16, 1,175.58
     - 0.293, after the tree, on estimated wires
   * - ``scan_leg_clk_rx_detail_route_09583``
     - ``sg13g2_dlygate4sd1_1``
     - 12.00, 1,179.36
     - 0.194, after routing, on extracted wires
   * - ``scan_leg_clk_apb_clock_tree_07053``, ``_17054``
     - ``sg13g2_dlygate4sd3_1``
     - 1,520.64, 1,175.58 and 1,517.28, 1,171.80
     - 0.600 and 0.591, after the tree, on estimated wires
   * - ``scan_leg_clk_apb_detail_route_09584``
     - ``sg13g2_dlygate4sd1_1``
     - 1,517.28, 1,179.36
     - 0.192, after routing, on extracted wires

The delays are the flow's own estimates as each cell went in, and the cells of each leg are
chained in the order of the table towards A1 of their mux. The ``clk_core`` tree is the latest,
at 2.747 ns after the tree and 2.790 ns on the extracted wires of the routed top, so its leg has no
delay cell. After the trim the flow puts the ``clk_rx`` leg 0.057 ns and the ``clk_apb`` leg
0.089 ns past that centre, within the flow's 0.1 ns tolerance.

The muxes are plain multiplexer cells. ``scan_mode`` must therefore change only while the clocks on
both legs are held low, to avoid a clock glitch.

.. list-table:: Case analysis of each mode
   :header-rows: 1

   * - control
     - ``func``, top
     - ``shift``, top
     - ``func``, partition
     - ``shift``, partition
   * - ``scan_mode``
     - 0
     - 1
     - 0
     - 1
   * - ``scan_en``
     - 0
     - 1
     - 0
     - 1
   * - ``scan_clk``
     - 0, held low
     - 25 MHz
     - no port
     - no port
   * - ``clk_core``, ``clk_rx``
     - running
     - 0, held low
     - running
     - carry ``scan_clk``, which the partition's constraints create on both pins
   * - ``clk_apb``
     - running
     - 0, held low
     - no port
     - no port

Insertion is measured flat across both levels, as the late rising arrival at each clock pin from
the chip's clock pin. "Inside a partition" is the latest arrival behind a partition's own clock
pin, less the arrival at that pin. Flop skew is the spread over all flops of the clock at both
levels, the skew with SRAM clock pins the spread over those flops and the SRAM clock pins that
carry no scheduled offset, and path skew the largest launch to capture difference over the worst
path to each flop. Clock gates are left out of the figures. All figures lie within the clock plan
of the specification, section Clocking, which bounds both skews to 0.6 ns.

.. list-table:: Flat clock figures, ``func`` (run r64, ns)
   :header-rows: 1

   * - clock
     - corner
     - insertion to any sink
     - flops, earliest to latest
     - mean flop arrival
     - inside a partition
     - flop skew
     - skew with SRAM clock pins
     - path skew
   * - ``clk_core``
     - slow
     - 2.721
     - 2.443 to 2.721
     - 2.535
     - 1.695
     - 0.279
     - 0.279
     - 0.208
   * - ``clk_core``
     - typical
     - 1.781
     - 1.573 to 1.781
     - 1.636
     - 1.094
     - 0.208
     - 0.208
     - 0.189
   * - ``clk_core``
     - fast
     - 1.232
     - 1.063 to 1.232
     - 1.121
     - 0.748
     - 0.168
     - 0.168
     - 0.162
   * - ``clk_rx``
     - slow
     - 2.402
     - 2.246 to 2.402
     - 2.321
     - 1.117
     - 0.156
     - no SRAM
     - 0.073
   * - ``clk_rx``
     - typical
     - 1.570
     - 1.450 to 1.570
     - 1.515
     - 0.714
     - 0.120
     - no SRAM
     - 0.056
   * - ``clk_rx``
     - fast
     - 1.094
     - 0.992 to 1.094
     - 1.054
     - 0.480
     - 0.102
     - no SRAM
     - 0.043
   * - ``clk_apb``
     - slow
     - 1.216
     - 1.198 to 1.216
     - 1.207
     - not used
     - 0.017
     - no SRAM
     - 0.011
   * - ``clk_apb``
     - typical
     - 0.747
     - 0.740 to 0.747
     - 0.744
     - not used
     - 0.007
     - no SRAM
     - 0.004
   * - ``clk_apb``
     - fast
     - 0.483
     - 0.479 to 0.483
     - 0.481
     - not used
     - 0.004
     - no SRAM
     - 0.003

To balance ``clk_core`` against other blocks, the mean flop arrival is the figure to use, with the
flop skew as the spread around it.

The partition's ``clk_rx`` tree passes the row clock gates of the ingress FIFOs, which adds a stage
inside the partition (1.117 ns at the slow corner). The SRAM clock pins that read are clocked early
by the scheduled offsets of the specification (Clocking, Scheduled offsets), whose offset table
gives each pin's planned value at every corner. ``make flat-clock`` holds every routed offset to
150 ps of that plan. In r64 the largest difference is 0.119 ns, at the read clock of the peak macro
in ``u_pair1`` at the slow corner.

In ``shift`` the same check times the three trees from ``scan_clk``, through the scan legs and the
muxes, and takes the skew over all 30,448 flops of both levels as one clock. It gives path skew
for the three trees together only.

.. list-table:: Flat clock figures, ``shift`` (run r64, ns)
   :header-rows: 1

   * - tree
     - corner
     - insertion to any sink
     - flops, earliest to latest
     - mean flop arrival
     - inside a partition
     - flop skew
     - skew with SRAM clock pins
     - path skew
   * - ``clk_core``
     - slow
     - 2.884
     - 2.606 to 2.884
     - 2.698
     - 1.695
     - 0.279
     - 0.279
     -
   * - ``clk_rx``
     - slow
     - 3.068
     - 2.912 to 3.068
     - 2.987
     - 1.117
     - 0.156
     - no SRAM
     -
   * - ``clk_apb``
     - slow
     - 2.965
     - 2.948 to 2.965
     - 2.956
     - not used
     - 0.017
     - no SRAM
     -
   * - all three
     - slow
     - 3.068
     - 2.606 to 3.068
     - 2.776
     -
     - 0.463
     - 0.463
     - 0.398
   * - ``clk_core``
     - typical
     - 1.878
     - 1.670 to 1.878
     - 1.733
     - 1.094
     - 0.208
     - 0.208
     -
   * - ``clk_rx``
     - typical
     - 1.980
     - 1.860 to 1.980
     - 1.925
     - 0.714
     - 0.120
     - no SRAM
     -
   * - ``clk_apb``
     - typical
     - 1.843
     - 1.836 to 1.843
     - 1.840
     - not used
     - 0.007
     - no SRAM
     -
   * - all three
     - typical
     - 1.980
     - 1.670 to 1.980
     - 1.785
     -
     - 0.310
     - 0.310
     - 0.264
   * - ``clk_core``
     - fast
     - 1.296
     - 1.128 to 1.296
     - 1.185
     - 0.748
     - 0.168
     - 0.168
     -
   * - ``clk_rx``
     - fast
     - 1.368
     - 1.266 to 1.368
     - 1.328
     - 0.480
     - 0.102
     - no SRAM
     -
   * - ``clk_apb``
     - fast
     - 1.232
     - 1.228 to 1.232
     - 1.230
     - not used
     - 0.004
     - no SRAM
     -
   * - all three
     - fast
     - 1.368
     - 1.128 to 1.368
     - 1.223
     -
     - 0.240
     - 0.240
     - 0.187

Both skews are within the 0.6 ns target at every corner. The legs are balanced on the trees'
centres at the slow corner, and the ``clk_rx`` tree's mean lies 0.289, 0.192 and 0.143 ns after
that of the ``clk_core`` tree at the slow, typical and fast corners, which sets the skew over all
flops in ``shift``.

The sign-off command times each level alone and takes the scan clock's mean arrival over the top's
registers as the reference of the port budgets. In r64 the farthest port register lies 0.188 ns
from that mean at the slow corner, and the top's ``clock_skew_ns`` reads 0.267 ns.

.. list-table:: Scan clock in ``shift``, sign-off (run r64, ns)
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - mean arrival over the top's registers
     - 2.636
     - 1.672
     - 1.121
   * - farthest port register from that mean
     - 0.188 late (``u_apb_slave.request_write_data[12]``)
     - 0.084 late (``u_apb_slave.request_write_data[12]``)
     - 0.053 late (``u_apb_slave.prdata[9]``)

Each chain stays in one functional domain, so no shift path crosses between the trees.

Port budgets
============

A port budget is the time given to the chip outside the block. The sign-off configuration checks
that the SDC gives the chip at least that much: 7.3 ns for the ingress, 10.0 ns for APB and 3.4 ns
for ``irq`` as locked limits, and a third of each port's clock period (2.381 ns of ``clk_core``) for all other ports in
``func`` and 10.0 ns in ``shift``. The minimums are all 0.

Port delays count from the clock edge at the block's registers. The SDC names as reference pin the
register whose arrival lies nearest the mean arrival of its clock at each corner. The top has no
``clk_rx`` register of its own, so the ingress delays count from the edge at the ``clk_rx`` pin.

.. list-table:: Top port budgets (ns)
   :header-rows: 1

   * - ports
     - mode
     - clock
     - counted from
     - input max / min
     - output max / min
   * - ``rxN_tdata``, ``rxN_tuser``, ``rxN_tlast``, ``rxN_tvalid``, ``rxN_tready``
     - ``func``
     - ``clk_rx``
     - the ``clk_rx`` pin
     - 7.3 / 0
     - 7.3 / 0
   * - ``apb_*``
     - ``func``
     - ``clk_apb``
     - mean register arrival
     - 10.0 / 0
     - 10.0 / 0
   * - ``irq``
     - ``func``
     - ``clk_core``
     - mean register arrival
     -
     - 3.4 / 0
   * - ``scan_in``, ``scan_out`` of the ``clk_core`` chains
     - ``func``
     - ``clk_core``
     - mean register arrival
     - 2.3810 / 0
     - 2.3810 / 0
   * - ``scan_in``, ``scan_out`` of the ``clk_rx`` chains
     - ``func``
     - ``clk_rx``
     - the ``clk_rx`` pin
     - 5.4253 / 0
     - 5.4253 / 0
   * - ``scan_in[30]``, ``scan_out[30]``
     - ``func``
     - ``clk_apb``
     - mean register arrival
     - 6.6667 / 0
     - 6.6667 / 0
   * - all clocked ports
     - ``shift``
     - ``scan_clk``
     - mean register arrival
     - 10.0 / 0
     - 10.0 / 0

.. list-table:: Mean register arrival behind the reference pins, top timed alone (run r32, ns)
   :header-rows: 1

   * - clock, mode
     - slow
     - typical
     - fast
   * - ``clk_core``, ``func``
     - 2.256
     - 1.412
     - 0.928
   * - ``clk_apb``, ``func``
     - 1.318
     - 0.832
     - 0.552
   * - ``scan_clk``, ``shift``
     - 2.703
     - 1.688
     - 1.115

As an example, an APB input may arrive up to 10.0 ns after the ``clk_apb`` edge reaches the top's
APB registers, which at the slow corner is 1.318 ns after the edge at the pin.

The budgets assume an ``sg13g2_buf_4`` driving each input and 10 fF on each output, with a
2.5074 ns transition limit and a fanout limit of 8. The raw resets carry no budget. In ``func``
each is bounded by 8.5106 ns, the ``clk_core`` period of the 117.5 MHz grade, from its pin to the reset synchronizers of
both levels, and in ``shift`` by half a shift period (20.0 ns) from its pin to each flop. Their
hold checks are cut.

The partition's budgets bind the top's own layout at the ``u_pairN`` pins, and flat timing checks
them there. They are given for reference. Core-side ports and the ingress count from the mean
arrival at the partition's own registers. The ingress budgets are the chip's 7.3 ns plus 1.5 ns of
the top's wires, referred to those registers through the top's ``clk_rx`` trunk and the
partition's tree (the specification, section Partition port budgets).

.. list-table:: Partition port budgets (ns)
   :header-rows: 1

   * - ports
     - mode
     - input max / min
     - output max / min
   * - core side (snapshot, capture, configuration, events, ``scan_*[3:0]``)
     - ``func``
     - 3.8929 / 0
     - 3.8929 / 0
   * - ingress and ``rxN_tready``, slow corner
     - ``func``
     - 6.3 / -2.5
     - 11.3 / 0
   * - ingress and ``rxN_tready``, typical corner
     - ``func``
     - 7.0 / -1.8
     - 10.6 / 0
   * - ingress and ``rxN_tready``, fast corner
     - ``func``
     - 7.5 / -1.3
     - 10.1 / 0
   * - all clocked ports (ingress inputs 29.8)
     - ``shift``
     - 35.8 / 0
     - 35.8 / 0

The sign-off configuration holds each ingress port to one budget at all corners, 6.3 ns for the
inputs and 10.1 ns for ``tready``. The partition bounds its raw resets to 3.0 ns in ``func`` and
10.0 ns in ``shift``.

The budgets are those of release 1.1. They assume that the chip's ``clk_rx`` edge reaches the
partitions' ingress registers 2.5 ns after the pin at the slow corner and 1.3 ns after it at the
fast corner. In r32 the mean arrival there is 2.44 ns at the slow corner and 1.13 ns at the fast
corner, so the longer ``clk_rx`` tree of the clock-gated rows stays inside what the budgets assume.

Timing results
--------------

Flat timing reads both levels' netlists and SPEF from the sign-off runs, with the top's SDC of the
mode, at all three corners. The top alone is the sign-off command's run on the top with the
partition's timing views, and the partition alone is its run on the partition with the
partition's own constraints.

.. list-table:: Worst slack (run r32, ns)
   :header-rows: 1

   * - mode
     - corner
     - setup, flat
     - hold, flat
     - setup, top alone
     - hold, top alone
     - setup, partition alone
     - hold, partition alone
   * - ``func``
     - slow
     - 0.575
     - 0.206
     - 0.996
     - 0.206
     - 0.987
     - 0.385
   * - ``func``
     - typical
     - 2.263
     - 0.129
     - 2.210
     - 0.129
     - 1.708
     - 0.196
   * - ``func``
     - fast
     - 2.968
     - 0.087
     - 2.921
     - 0.087
     - 2.136
     - 0.095
   * - ``shift``
     - slow
     - 8.802
     - 0.206
     - 10.980
     - 0.206
     - 1.239
     - 0.385
   * - ``shift``
     - typical
     - 13.017
     - 0.129
     - 14.427
     - 0.129
     - 1.936
     - 0.196
   * - ``shift``
     - fast
     - 15.451
     - 0.050
     - 16.378
     - 0.048
     - 2.337
     - 0.095

The worst flat ``func`` setup path at the slow corner runs from ``rx2_tvalid`` into the registered
``tready`` of ``u_pair1/u_fifo0`` (``rx_tready``). The top alone is tightest from ``scan_in[9]`` to
``u_pair1/scan_in[3]``, and the partition alone on its 3.0 ns bound of the raw reset, from
``rst_rx_n`` to ``u_fifo1.u_rx_reset_sync.stage1``. Flat hold is tightest in ``shift`` at the fast
corner, on the crossing from the bridge's acknowledge into the first stage of the APB side's
synchronizer (``u_bridge_core.acknowledge`` to ``u_apb_slave.u_acknowledge_sync.stage1``), which
``shift`` times as one clock. In ``func`` it is tightest at the result SRAM's data input
(``u_correlator.u_result_writer.memory_write_data[0]`` to ``u_result.u_macro`` ``A_DIN[0]``). In
the partition alone hold is tightest at the average SRAM's address from the power stage
(``u_power.stage3_address[3]`` to ``u_average``, fast corner).

Resets
======

The three resets are active low, asserted asynchronously and released through a two-flop
synchronizer in each domain that uses them. ``rst_core_n`` and ``rst_rx_n`` reach the partitions
raw, and each partition synchronizes them itself.

.. list-table:: Resets (pins of run r64)
   :header-rows: 1

   * - reset
     - pin
     - clocks that must run while it is held
     - minimum length
     - synchronized in
   * - ``rst_core_n``
     - west, Metal3, y 1,252.86
     - ``clk_core``, ``clk_rx``, ``clk_apb``
     - 80 ns
     - the top (``u_reset_sync_core``) and each partition
   * - ``rst_rx_n``
     - west, Metal3, y 1,253.70
     - ``clk_rx``, ``clk_core``
     - 66 ns
     - each partition
   * - ``rst_apb_n``
     - south, Metal2, x 1,491.36
     - ``clk_apb``, ``clk_core``
     - 80 ns
     - the top (``u_reset_sync_apb``)

The clocks must run during the reset because a domain that keeps running takes another domain's
reset through its own synchronizer, on assertion too. In each ingress FIFO the raw reset of the
other side also clears that synchronizer on assertion, so ``tready`` falls with ``rst_core_n`` and
the core side stops reading soon after ``rst_rx_n`` falls. The minimum lengths are derived in the
specification, section Resets.

The resets may be asserted together and in any order. Neither document fixes an order of release.
Each domain may be reset alone, and no port accepts a transfer until the logic behind it is out of
reset, so any order of release is taken to be allowed. What each port does after its release is in
the interface document, section Ports in reset. In short:

- ``rxN_tready`` falls within 3.0 ns of the fall of ``rst_core_n`` at the partition pin, rises at
  most 8 ``clk_rx`` cycles after the later of the two FIFO sides is released, and beats up to the
  first TLAST are dropped.
- An APB access whose setup phase begins before the sixth rising ``clk_apb`` edge after the release
  of ``rst_core_n`` may end with PSLVERR. An access whose setup phase begins at that edge or later
  completes normally.
- After ``rst_apb_n`` an access waits until the core side has finished any access it had taken.

In ``shift`` the reset synchronizers are bypassed and each reset acts directly on its flops. The
tester must hold all three resets high while it shifts.

Scan
====

All flops except the synchronizer stages and the spare flops are scan flops, and the flow stitches
the chains after global placement. Each chain stays within one functional clock domain, so it
needs no lockup latch. The SRAMs are not in the chains, and their BIST inputs are tied off.

``scan_in[6p+c]`` and ``scan_out[6p+c]`` belong to chain c of partition p, and bits 24 to 30 to
the top's own chains, 31 chains in all.

.. list-table:: Scan chains (run r32)
   :header-rows: 1

   * - bits
     - chains
     - domain
     - length (flops)
   * - 6p to 6p+2
     - partition p, chains 0 to 2
     - ``clk_core``
     - 1,122 each
   * - 6p+3
     - partition p, chain 3
     - ``clk_core``
     - 1,123
   * - 6p+4, 6p+5
     - partition p, chains 4 and 5
     - ``clk_rx``
     - 1,000 each
   * - 24 to 28
     - top
     - ``clk_core``
     - 683 each
   * - 29
     - top
     - ``clk_core``
     - 684
   * - 30
     - top
     - ``clk_apb``
     - 85

That makes 30,140 scan flops, 6,489 in each partition and 4,184 in the top. The shift clock is
25 MHz, so a load of the longest chain (1,123 flops) takes 44.9 us. In r32 the scan shift
simulation of the routed netlists shifted a pattern through all 31 chains and saw each leave its
``scan_out`` after exactly its length.

Clock gates sit in the scan clock's path, and ``scan_en`` opens every one of them through its test
enable, so the gated registers shift with their chains. From release 3.1 each partition has 76
gates (48 on the ingress FIFOs' storage rows, one on each detector lane's window, 16 on the capture
queue's rows, one on each lane's bin list and four on each snapshot channel), and the top has 31
(the flag table's and 30 on its job and access units). The spare flops are in no chain and their
clocks are tied, so they neither shift nor load (section Spare cells).

In capture (``scan_mode`` high, ``scan_en`` low) every gate follows its functional enable, so a
capture pulse reaches a gated register only when its enable, computed from the shifted-in state,
is high. Test generation must model each gate as the kit's latch-based cell
(``sg13g2_slgcp_1``: a latch that is open while the clock is low, on GATE or SCE, and an AND with
the clock) with its enable cone, or count the registers behind a gate as loaded only through it.
The gates' instance names end in ``_gate.u_gate`` (``g_detector[0].u_detector.u_window_gate.u_gate``).

The controls in each mode are those of the case analysis table under Clocks. ``scan_mode`` and
``scan_en`` are static in each mode, and the chip must hold both at 0 in operation.

Spare cells
===========

Both levels hold spare cells for metal-only ECOs, in groups of 18 cells. A group fills two rows of
31.20 um (7.56 um tall) and covers 230.4 um2. The groups sit on a grid over the core, one to each
tile, at the free rows nearest the tile's centre. Tiles that fall on macros, their halos or the
result SRAM hold no group.

.. list-table:: Spare group
   :header-rows: 1

   * - kind in the name
     - master
     - per group
   * - ``nand2``, ``nor2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
   * - ``and2``, ``or2``, ``a21oi``, ``o21ai``
     - ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
   * - ``inv``, ``buf``
     - ``sg13g2_inv_2``, ``sg13g2_buf_2``
     - 1 each
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
   * - ``flop``
     - ``sg13g2_sdfrbpq_1`` (scan flop with reset)
     - 1
   * - ``gate``
     - ``sg13g2_slgcp_1`` (integrated clock gate)
     - 1
   * - ``tielo``, ``tiehi``
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4 and 1

.. list-table:: Spare cells by level (run r32)
   :header-rows: 1

   * - level
     - grid
     - groups
     - cells
     - area
   * - partition
     - 7 x 6 tiles of 200 x 200 um, 9 tiles on macros or halos (x0y0 to x4y0, x0y5, x3y5 to x5y5)
     - 33
     - 594
     - 7,604 um2 (1.16% of the scan netlist's cell area)
   * - top
     - 10 x 2 tiles of 300 x 136 um over the spine, 2 tiles on the result SRAM (x0y1, x1y1)
     - 18
     - 324
     - 4,148 um2 (0.92%)
   * - block
     - four partitions and the top
     - 150
     - 2,700
     - 34,565 um2

A cell is named ``spare_x<column>y<row>_<kind>_<n>`` after its tile, counted from x0y0 in the
south-west corner of the level's core, so that an ECO script finds a cell by name and place. In
the top the partitions' spares carry the instance path, as ``u_pair2/spare_x3y2_mux2_0``. The
flow's ``spare_cells.rpt`` of each level gives the lower left corner of every group, in the
partition's own coordinates for the partition. The groups of the partition lie at y 79.38,
279.72, 480.06, 680.40, 880.74 and 1,081.08 um and those of the top at y 1,254.96 to 1,262.52 um
(south row) and 1,394.82 um (north row).

Every input is tied, to ``spare_x<column>y<row>_tie_lo_<n>`` (n = 0 to 3) or, for the flop's
reset, to ``spare_x<column>y<row>_tie_hi_0``, so data, selects, clocks, scan enable and scan input
are low and the reset is inactive. A tie cell drives at most 8 inputs, the fanout limit of the
constraints, hence four tie-low cells. Outputs are left open. The spares go in right after the
floorplan, before the supply grid and placement, with a FIRM placement status and dont_touch on
the cells and their tie nets, so that placement works around them and no repair sizes, moves or
removes them. They stay out of the scan chains and the clock trees. The spare check of each level
compares the spares of the floorplan with those of the final database. In r32 both levels passed
it, with every group whole, every input on its group's tie, every output open, and no spare moved,
resized, removed or added. The spares are in the hand-off netlists and SPEF.

An ECO takes the cells that it needs from the nearest group, clears the dont_touch marks of each
cell and of the tie nets that it rewires, moves the cell's inputs from the tie net to the new
drivers and connects its output, and routes the changed nets on the metal and via layers alone.
The tie nets get their dont_touch mark back, since they still tie the group's other spares, and
the spare check then names the used cells (``make eco-check-spares``).
The cells stay where they are placed. A spare flop or clock gate taken into use also needs a clock
from a leaf of its tree, and a spare flop a place in a scan chain or a stated reason why it has
none. The other inputs of a used cell stay on their tie.

Release 3.4
===========

Release 3.4 changes the partition's ``shift`` constraints alone. The first stages of its
synchronizers (``*sync*.stage1*/CLK``, 36 pins) carry 1.20 ns of setup uncertainty, the value of
``scan_clk``, beside their 0.45 ns of hold uncertainty; release 3.3 gave them the hold value alone,
which a pin-level uncertainty reads as no setup uncertainty. The layouts, netlists and timing views
of release 3.3 stand unchanged (release run r66 at commit 7c0a2d4 builds the same final DEFs and
views as a rebuild of release 3.3's sources), so the chip takes only the partition's ``shift`` SDC
of the hand-off anew.

Release 3.3
===========

Release 3.3 changes the partition's detector lanes alone and keeps release 3.2's ports, latencies in
cycles, clock gates, 140 MHz and function otherwise. When ``rst_rx_n`` cuts a spectrum, the first
bin of the next spectrum drops only the cut spectrum's own entries ahead of the detector's centre,
which are the newest entries up to and including the newest one with the first-of-spectrum bit.
The last bins of a whole spectrum that still wait ahead of the centre are judged as the following
bins push them to the centre (specification, section Detector). Both levels were synthesized and
laid out again, so every view and every layout figure changes. The top's pins stay on their edges,
but their places along an edge follow the new layout (``clk_apb`` moved 15.36 um west, and
``rst_apb_n`` is now on Metal2), so the chip must take the new LEF. The release run r65 at commit
3e49fe6 passes ``make signoff`` and ``signoff run --release`` at both levels, with the same final
DEFs as r64.

.. list-table:: Release 3.3 against 3.2 (ns, slow corner setup and fast corner hold unless named)
   :header-rows: 1

   * - figure
     - 3.2 (r62)
     - 3.3 (r64)
   * - workload power, partition / top with partitions / top's own (mW)
     - 25.29 / 107.30 / 6.14
     - 25.12 / 106.49 / 6.00
   * - partition setup / hold, sign-off
     - +0.365 / +0.081
     - +0.204 / +0.086
   * - top setup / hold, sign-off
     - +0.157 / +0.069
     - +0.217 / +0.054
   * - flat ``func`` setup / hold
     - +0.155 / +0.066
     - +0.203 / +0.054
   * - flat ``func`` setup with the kit's cell Liberty 0.1.4
     - +0.127
     - +0.064
   * - partition / top die (um)
     - 1,453.9 x 1,145.3 / 2,965.4 x 2,622.5
     - 1,454.4 x 1,145.3 / 2,966.4 x 2,622.5

Release 3.2
===========

Release 3.2 mends four faults of release 3.1 at the ports and keeps 3.1's pins, function otherwise,
latencies in cycles, clock gates and 140 MHz. Both levels were laid out again from the RTL, so
every view changes. For the chip:

- ``rxN_tready`` falls with ``rst_core_n``, 2.26 ns after its fall at the partition pin at the
  slow corner (bounded to 3.0 ns), plus the top's reset wire. No port takes a beat later in the
  reset.
- An APB read cut by ``rst_core_n`` ends with PSLVERR = 1 and PRDATA = 0, or normally with the
  value that the core side read before the reset.
- An ARM written while a capture window is open is held, with STATUS[11], until the job is done.
  A capture requested after a cut by ``rst_rx_n`` starts at the same spectrum on every armed
  remote.
- The partition repairs setup with 0.25 ns in hand, and the sign-off Liberty views remain the
  platform's revision 0.1.3. Flat timing is positive with both revisions.

.. list-table:: Release 3.2 against 3.1 (ns, slow corner setup and fast corner hold unless named)
   :header-rows: 1

   * - figure
     - 3.1 (r59)
     - 3.2 (r62)
   * - workload power, partition / top with partitions / top's own (mW)
     - 24.98 / 105.93 / 6.00
     - 25.29 / 107.30 / 6.14
   * - partition setup / hold, sign-off
     - +0.272 / +0.069
     - +0.365 / +0.081
   * - top setup / hold, sign-off
     - +0.277 / +0.061
     - +0.157 / +0.069
   * - flat ``func`` setup / hold
     - +0.271 / +0.062
     - +0.155 / +0.066
   * - flat ``func`` setup with the kit's cell Liberty 0.1.4
     - +0.161
     - +0.127
   * - partition / top die (um)
     - 1,457.3 x 1,149.1 / 2,972.2 x 2,625.8
     - 1,453.9 x 1,145.3 / 2,965.4 x 2,622.5


Release 3.1
===========

Release 3.1 is the power recovery of release 3.0, with the pins, function, latencies in cycles and
140 MHz of 3.0. Both levels were laid out again, so every view changes. For the chip:

- The workload power at the typical corner is 24.98 mW a partition and 105.93 mW for
  the top with its four partitions (3.0: 44.2 and 199.1 mW), from the bench's ``test=workload`` run
  on the routed netlists with extracted parasitics (run r59). The workload carries bins in 50% of
  core cycles and one capture and one 28-pair job in 61,000 cycles. In service, with every remote
  at 51.2 M bins/s, bins fill 73% of core cycles, so the SRAM, datapath and window power rise with
  the rate; the gates of the capture, channel and job units follow the capture and job rate.
- Clock gates sit in the clock trees of both levels (section Scan). ``scan_en`` opens every one of
  them, and the chip must hold ``scan_en`` and ``scan_mode`` at 0 in operation, as before. Test
  generation must model the gates in capture mode.
- The top's timing repair and routing stages read the kit's cell Liberty revision 0.1.4, and
  sign-off and the hand-off Liberty views the platform's revision 0.1.3. Flat timing is positive
  with both.
- The raw resets are bounded at the 140 MHz period from pin to synchronizers, since repeaters along
  the spine now carry them, and ``scan_mode`` runs on the same kind of repeaters. The chip must
  still hold each reset for the specification's minimum length.
- The offset table's planned values are fixed from the timing plan (specification, Scheduled
  offsets), and the routed offsets lie within 150 ps of them.
- The hand-off views are collected by ``make handoff`` under ``build/handoff`` and read back by
  ``make handoff-readback``, as before.

.. list-table:: Release 3.1 against 3.0 (ns, slow corner setup and fast corner hold unless named)
   :header-rows: 1

   * - figure
     - 3.0 (r50)
     - 3.1 (r59)
   * - workload power, partition / top with partitions / top's own (mW)
     - 44.2 / 199.1 / 22.4
     - 24.98 / 105.93 / 6.00
   * - partition setup / hold, sign-off
     - +0.309 / +0.099
     - +0.272 / +0.069
   * - top setup / hold, sign-off
     - +0.139 / +0.019
     - +0.277 / +0.061
   * - flat ``func`` setup / hold
     - +0.138 / +0.052
     - +0.271 / +0.062
   * - flat ``func`` setup with the kit's cell Liberty 0.1.4
     - -0.062
     - +0.161
   * - partition / top die (um)
     - 1,480.3 x 1,168.0 / 3,018.2 x 2,651.5
     - 1,457.3 x 1,149.1 / 2,972.2 x 2,625.8


Release 3.0
===========

Release 3.0 runs ``clk_core`` at 140 MHz (7.1429 ns) with the pins, function and latencies in
cycles of release 2.1. Both levels were laid out again from the RTL, in which release 2.1's rx
reset clear is now written, so every view changes. For the chip:

- Every SRAM clock pin that reads is clocked early by a scheduled offset, and the partition's tree
  has two buffers of trunk delay behind its root. The specification's offset table gives each
  offset's path and planned value at every corner. The chip's clock needs nothing new: the
  offsets lie inside the block, and the partition's timing views carry them.
- The top's port budgets are unchanged but for its scan ports in ``func``, which keep a third of
  each period. The partition's core-side budgets are 3.8929 ns outside and 3.0 ns inside.
- The raw resets keep their 8.5106 ns bound from pin to synchronizers. The chip must still hold
  each reset for the specification's minimum length.
- At 140 MHz no ingress FIFO can fill from the ports, so ``event_overflow`` comes only at a slower
  core clock. The part also runs at 117.5 MHz.
- The hand-off views are collected by ``make handoff`` under ``build/handoff`` and read back by
  ``make handoff-readback``, as before.

.. list-table:: Release 3.0 against 2.1 (ns, slow corner setup and fast corner hold unless named)
   :header-rows: 1

   * - figure
     - 2.1 (r41)
     - 3.0 (r50)
   * - ``clk_core`` period
     - 8.5106
     - 7.1429
   * - partition setup / hold, sign-off
     - +0.623 / +0.095
     - +0.309 / +0.099
   * - top setup / hold, sign-off
     - +0.996 / +0.048
     - +0.139 / +0.019
   * - flat ``func`` setup / hold
     - +0.575 / +0.087
     - +0.138 / +0.052
   * - flat ``shift`` hold
     - +0.050
     - +0.052
   * - ``clk_core`` insertion, to any sink / inside a partition
     - 2.456 / 1.217
     - 2.844 / 1.502
   * - scan clock skew over every tree, ``shift``
     - 0.286
     - 0.391
   * - resolution time of ``core_active``
     - 3.49 (flow's extraction)
     - 3.951 (flow's extraction), with its paths bounded to 3.8
   * - partition / top die (um)
     - 1,481.8 x 1,168.0 / 3,023.0 x 2,651.5
     - 1,480.3 x 1,168.0 / 3,018.2 x 2,651.5

Release 2.1
===========

Release 2.1 changes the partition alone, by a metal-only ECO on the routed and filled 2.0
partition. In each ingress FIFO ``rst_rx_n`` now also clears the core side's synchronizer of the
rx reset (``u_fifo0.u_rx_reset_sync`` and ``u_fifo1.u_rx_reset_sync``), through a spare AND2 with
the core reset. With ``rst_rx_n`` alone, release 2.0 could let one stale entry out of a FIFO
whose write side was already in reset, and an armed lane could trigger on it. In release 2.1 the
core side stops reading at the first ``clk_core`` edge 4 ns or more after the pin falls, and no
entry leaves twice (interface document, section Ports in reset).

For the chip:

- The pins, their order and shapes, the outline, the LEF, the clock tree, the supply grid's top
  layers and the place and master of every cell are those of 2.0. The top's own layout is 2.0's,
  and only the partition's GDS inside it changes.
- ``core_ready`` falls one ``clk_core`` cycle earlier after ``rst_rx_n``, two where the 2.0 FIFO
  would have resolved late. A capture in waiting or capturing aborts as much earlier. ``tready``
  and the release are unchanged.
- ``rst_rx_n`` must be free of glitches. A runt that clears only the core side would make it read
  old rows again.
- The two spares ``spare_x1y4_and2_0`` and ``spare_x1y5_and2_0`` are used, and 592 of the
  partition's 594 spares stay free.
- The views of 2.1 are collected by ``make eco-handoff`` under ``build/handoff_2.1`` and read
  back by ``make eco-handoff-readback``.

.. list-table:: Release 2.1 against 2.0 (partition, ns)
   :header-rows: 1

   * - figure
     - 2.0 (r39)
     - 2.1 (r41)
   * - worst setup slack, slow / typical / fast
     - +0.987 / +1.708 / +2.136
     - +0.623 / +1.511 / +2.003, the recovery check at the new clears
   * - worst hold slack, fast
     - +0.095
     - +0.095
   * - ``rst_rx_n`` pin to ``core_active``, slow and fast, against 4.0 with the setup time
     - not a path (the clear came from the synchronized reset)
     - 1.29 and 0.55
   * - worst slack of paths from ``core_active``, slow (flow's extraction)
     - 3.39 (specification)
     - 3.49
   * - flat ``func`` setup, slow, and flat ``shift`` hold, fast
     - +0.575 and +0.050
     - +0.575 and +0.050

The ECO added, removed, moved or resized no cell and rerouted 9 nets. The partition's hand-off LEF
and the top's LEF and netlist are those of 2.0. The partition's 2.1 netlist starts with the digest
``496165e48ae3984d``, against ``45831a653ec6225d`` for 2.0.

Known limits and open items
===========================

.. list-table::
   :header-rows: 1
   :widths: 40 30 10 20

   * - item
     - figure
     - run
     - state
   * - The partition's mutant check fails with the locked bench. Release 1.1's four survivors
       remain, and two new ones lie in the reworked detector arithmetic of lane 1 (a constant bit
       of the masked add, and bit 19 of the neighbour sum stuck at 1 in the product with
       ``scale[3:0]``).
       The partition comparison bench, which compares the partition with its release 1.1 RTL at
       every port in every cycle, goes in as an extra bench of the partition's sign-off.
     - 24 of 30 caught by the locked bench against a bar of 26; 26 of 30 (control 19 of 20) with
       the bench of a0c9b28, which adds decisions at the threshold
     - r33, r34, r36, r39
     - closed: the lock holds ``tb/`` of a0c9b28, and the release run r39 passes
   * - Hand-off read-back of the partition's ``shift`` setup at the slow corner, 0.015 ns from
       sign-off in r33. The read-back read the partition's own Liberty view ahead of the first
       timing update, which made the timer drop the port nets' extracted wires; it now reads the
       view after the slacks.
     - 1.239 ns read back and in sign-off
     - r34
     - closed
   * - Ingress bursts are bounded by the interface document, section Ingress streams: a whole
       spectrum at one beat per ``clk_rx`` cycle on each remote of a partition, then at least 32
       ``clk_rx`` cycles without tvalid. Heavier traffic, such as two spectra back to back on both
       remotes, is taken without loss, but ``tready`` falls and holds beats back, and
       ``event_overflow`` reports it.
     - unit testbench: nothing held back with the 32-cycle gap, also at a core period of 8.8 ns;
       with no gap 85 and 80 beats held back in 24 bursts on the two lanes, none lost
     - r32
     - interface limit, stated for the chip
   * - Flat hold in ``shift`` is thin on the crossing from the bridge's acknowledge into the first
       stage of the APB side's synchronizer, which ``shift`` times as one clock
     - +0.050 ns (fast)
     - r32
     - positive, open
   * - The sign-off RTL check is not a full proof. Some compare points rest on random simulation
       only, with no difference found in 64 runs of 20,000 cycles.
     - 100 of 20,697 compare points (partition), 293 of 13,579 (top)
     - r32
     - open
   * - The flow and sign-off use the platform's cell Liberty, revision 0.1.3. The kit's revision
       0.1.4 gives less slack.
     - up to 0.295 ns less, every slack positive
     - r24 views
     - use revision 0.1.3 to reproduce sign-off
   * - Liberty views leave out exceptions with ``-through`` or ``-to`` and use nominal wires
     - none
     - r32
     - open, use the flat set for sign-off
   * - Fast views and the fast sign-off corner use -55 C SRAM models with -40 C cells
     - none
     - r32
     - kit limit
   * - DRC ran the kit's main rules only, with the partitions and SRAMs as black boxes at the top.
       The extra rules and density were not checked.
     - 0 markers at each level
     - r32
     - density and a flat DRC of the chip remain to be run
   * - Drop along the TopMetal2 straps when fed only at their ends not analysed
     - block 0.114% (VSS) with ideal straps
     - r32
     - open
   * - Glitch power left out (activity without cell delays)
     - 176.4 mW
     - r32
     - open
   * - Cell counts above the plan's estimate, so the outlines are larger than planned
     - 30,814 and 22,599 cells without buffers against 14,000 and 17,000
     - r32
     - known limit
   * - Only ``func`` and ``shift`` have constraint files. A capture cycle (``scan_mode`` 1,
       ``scan_en`` 0) is timed flat as the ``shift`` mode with ``scan_en`` low, and gives the
       ``shift`` mode's slacks; it is not simulated, and no test patterns have been generated.
     - capture flat setup +8.802 ns (slow), hold +0.050 ns (fast)
     - r34
     - open: no patterns, no simulation
   * - Path skew counts the worst path to each flop only, not all launch and capture pairs
     - 0.217 ns (``clk_core``, slow)
     - r32
     - open

Release 1.1's item of flat timing not run at the typical corner is closed, since flat timing now
runs at all three corners, and the lock check passed in r32.

Open questions for the chip team:

- The interface document gives no order of release for the resets. The design is read as allowing
  any order, and a sentence there would settle it.
- The abstract obstructs TopMetal2 over the whole outline, pins included. Whether the chip's grid
  tool accepts a connection onto the strap ends inside that obstruction has not been tried.
- The outputs were timed with 10 fF and the inputs with an ``sg13g2_buf_4`` driver. Chip wires
  longer than that need a buffer near the pin, or new budgets.
- A capture-mode constraint set and test patterns depend on the chip's test plan, which is outside
  these notes.
