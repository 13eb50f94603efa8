=============================
Tromso-UIH integration notes
=============================

Tromso-UIH goes into the chip as one hard block, ``tromso_uih``, built in IHP SG13G2 for a
117.5 MHz core clock. The block holds four copies of the hardened ``remote_pair`` partition
(``u_pair0`` to ``u_pair3``) and 17 SRAM macros, 16 in the partitions and the result SRAM in the
top's spine. The chip sees only the top's pins. The function behind them is in the Tromso-UIH
specification and the Tromso-UIH interface document.

Figures come from run r27, ``make signoff`` from a clean checkout of commit 5c38c6f, unless a row
names another run. In r27 both levels were built from RTL to GDS and signed off with SIGNOFF PASS
(partition 28 checks passed, top 29), and all 16 steps of ``make signoff`` passed.
Release 1.0 is commit 2bb94d5, made in run r28 from a clean checkout beside the locked limits. It
changes no design or flow file after r27, and every figure of its sign-off reports and flat checks
equals r27's, so the release rows point to r27's figures. The release run is recorded in the
Tromso-UIH README, section Releases.

Release 1.1 is commit 5b3385a, made in run r31 from a clean checkout beside the locked limits and
first signed off at 6a79cf9 in run r29, with the same layouts and sign-off figures. It
adds the EVENT_SOURCE register at 0x0024 (interface document, Top registers) to the routed 1.0 top
by a functional ECO, and signs off the partition and the ECO top with SIGNOFF PASS. The ECO keeps
the top's ports, pins, pin order, outline, placement and clock tree, as sign-off's frozen check
shows, and the partition's figures of r29 equal r27's. So the outline, pin, supply and partition
figures below hold for release 1.1 as they stand. The timing and scan chain rows of the ECO top
name r29. The clock tables stay at r27's figures, since the ECO moved the flat clock arrivals by at
most 9 ps (the r29 run record gives the figures). The hand-off views of release 1.1 are those of
the ECO top, collected by ``make handoff`` in r29 and again in r31, and read back in both.

Hand-off views
==============

``make handoff`` collects the views of both levels from the final layouts and the sign-off runs,
and rebuilds nothing. It refuses a SPEF older than the level's final DEF and a partition view older
than the partition's final database. Each folder holds a ``SHA256SUMS``.

The SDC files of the hand-off are plain SDC and stand alone. They source no file and call no
procedure, and every port delay is a number. ``make handoff`` writes them with the timer's
``write_sdc``, on the routed database with the sign-off extraction of the corner and the committed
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
  on its netlist. For chip sign-off we recommend timing the block flat, as our flat checks do: the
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
  section Cell Liberty revision). A receiver must use revision 0.1.3 to reproduce the signed-off
  figures.

In r27 the views were read back by readers other than the ones that wrote them, all but the
typical-corner Liberty and SPEF. KLayout read the GDS and LEF, and OpenROAD's timer the netlist,
SPEF, SDC and Liberty, each level from its own hand-off folder. The pins of the GDS and the LEF
equal the netlist's ports bit by bit, the outlines equal the die sizes, every net with a load is
annotated, no endpoint is unconstrained, and the worst slacks of both modes at the slow and fast
corners lie within 0.0022 ns of sign-off's (Hand-off read-back of run r27, sections Layout views
and Timing views).

The hand-off of the release 1.0 databases, rebuilt by ``make handoff`` with the plain SDC files,
was read back the same way, with no file or procedure of ours beside the hand-off folder. All
eight timing sessions pass. Seven lie within 0.00022 ns of sign-off's worst slacks, and the
partition's ``shift`` setup at the fast corner lies 0.0022 ns above it, as in r27 (Hand-off
read-back of run r27, section Plain SDC files).

Outline and pins
================

.. list-table:: Outline (run r27)
   :header-rows: 1

   * - quantity
     - top
     - partition
   * - die
     - 3,224.64 x 2,783.76 um (8.977 mm2, aspect 1.16)
     - 1,582.56 x 1,247.4 um (1.974 mm2, aspect 1.27)
   * - core inset from the die edge
     - 4.8 um west and east, 3.78 um south and north
     - 4.8 um west and east, 3.78 um south and north
   * - utilization, routed
     - 56.61%
     - 56.63%
   * - signal routing
     - Metal2 to TopMetal1
     - Metal2 to Metal5
   * - supply layers
     - TopMetal1 straps, TopMetal2 straps and pins
     - TopMetal1 straps and pins

The partitions are placed 2x2 around the spine, ``u_pair0`` south-west in R0, ``u_pair1``
north-west in MX, ``u_pair2`` south-east in MY and ``u_pair3`` north-east in R180. The abstract
obstructs all layers from Metal1 to TopMetal2 over the whole outline, so no chip wire may cross
the block.

The block has 501 signal pins. Each sits on the die edge as a shape 0.72 um deep and 0.20 um
wide, and each port meets a buffer before any logic.

.. list-table:: Pin sides (run r27)
   :header-rows: 1

   * - edge
     - ports
     - layers
     - span along the edge (um)
   * - west
     - remotes 0 and 1 (``rx0_*``, ``rx1_*``), level with the ingress pins of ``u_pair0``
     - Metal3
     - y 336 to 1,016
   * - west
     - ``clk_core``, ``clk_rx``, ``scan_clk``, ``rst_core_n``, ``rst_rx_n``, ``scan_mode``,
       ``scan_en``, ``scan_in`` and ``scan_out`` bits 0 to 11 and 24 to 27
     - Metal3 and Metal5
     - y 1,261 to 1,318
   * - west
     - remotes 2 and 3, level with the ingress pins of ``u_pair1``
     - Metal3 (one bit of ``rx2_tuser`` on Metal5)
     - y 1,777 to 2,457
   * - east
     - remotes 4 and 5, level with ``u_pair2``
     - Metal5 (one bit of ``rx5_tuser`` on Metal3)
     - y 336 to 1,016
   * - east
     - ``scan_in`` and ``scan_out`` bits 12 to 23 and 28 to 30
     - Metal3 and Metal5
     - y 1,260 to 1,532
   * - east
     - remotes 6 and 7, level with ``u_pair3``
     - Metal5 (one bit of ``rx6_tuser`` on Metal3)
     - y 1,777 to 2,457
   * - south
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``clk_apb``,
       ``rst_apb_n``, ``irq``
     - Metal2 and Metal4
     - x 1,583 to 1,642
   * - south, west end
     - ``apb_pready``, ``apb_prdata[15:0]``
     - Metal2 and Metal4
     - x 37 to 45
   * - south, east end
     - ``apb_prdata[31:16]``, ``apb_pslverr``
     - Metal2 and Metal4
     - x 3,180 to 3,205
   * - north
     - no signal pin
     -
     -

The APB read-back pins sit at the ends of the south edge because the centre channel has too few
tracks for all 88 APB nets (the specification, section Floorplan). Note that ``clk_core`` (Metal3) and
``clk_rx`` (Metal5) share one position on the west edge, at y 1,270.50 um, on different layers.

Supply
======

The block has one supply, VDD and VSS, with the SRAMs' array supply tied to VDD inside. Its pins
are the TopMetal2 straps, which run east to west across the whole core.

.. list-table:: TopMetal2 supply pins (run r27)
   :header-rows: 1

   * - net
     - straps
     - width
     - centre lines
     - extent
   * - VSS
     - 46
     - 6.0 um
     - y = 33.78 + 60 k um, k = 0 to 45
     - x 4.8 to 3,219.84 um
   * - VDD
     - 46
     - 6.0 um
     - y = 63.78 + 60 k um, k = 0 to 45
     - x 4.8 to 3,219.84 um

VDD and VSS straps alternate at 30 um. TopMetal2 is the kit's top metal, so the chip's grid cannot
pass over the block. It has to meet each strap on TopMetal2 at the strap's west or east end, across
the 4.8 um between the end and the die edge. Inside, the straps feed TopMetal1 straps down to the
cell rails and the result SRAM, and land directly on the partitions' TopMetal1 supply pins.

The specification allows a static IR drop of 3% per rail, shared as 1.5% inside the partition and
1.5% at the top. Each level was analysed alone with ideal supplies on all shapes of its supply
pins. Their sum gives the drop from the top's straps to the worst cell in a partition, taken as if
the two worst points lined up.

.. list-table:: Static IR drop (1.20 V, typical corner, ``func``, bench run ``test=workload``)
   :header-rows: 1

   * - run
     - rail
     - top alone
     - partition alone
     - block
     - left to the chip (3% less the block)
   * - r27
     - VDD
     - 0.059% (0.708 mV)
     - 0.050% (0.597 mV)
     - 0.109% (1.31 mV)
     - 2.89% (34.7 mV)
   * - r27
     - VSS
     - 0.063% (0.758 mV)
     - 0.031% (0.377 mV)
     - 0.095% (1.14 mV)
     - 2.91% (34.9 mV)
   * - release 1.0
     - VDD and VSS
     - r27's figures, reproduced exactly by the release run r28 (README, section Release 1.0)
     - as r27
     - as r27
     - as r27

The top's own analysis fed the straps along their whole length. A chip that feeds the straps only at
their ends adds the drop along each 3.2 mm strap, which we have not analysed.

The block draws 215.2 mW at the typical corner in ``func`` under ``test=workload`` (run r27), about
179 mA at 1.20 V. Of that, each partition takes 49.11 mW, and the top's own cells and the result
SRAM take the remaining 18.7 mW. The activity comes from a simulation without cell delays, so
glitch power is left out.

Clocks
======

Each functional clock enters at its own pin and passes a clock mux at the top's root. The mux is a
``sg13g2_mux2_2`` with the functional clock on A0, ``scan_clk`` on A1 and ``scan_mode`` on S, and
each tree starts at the mux output. The partitions have no clock mux. They take the muxed
``clk_core`` and ``clk_rx`` at their own pins.

.. list-table:: Clock entry (run r27)
   :header-rows: 1

   * - clock
     - pin position (um)
     - period (ns)
     - mux
     - sinks
   * - ``clk_core``
     - west, Metal3, y 1,270.50
     - 8.5106
     - ``u_clock_mux_core.u_mux``
     - the top's core logic and result SRAM, and ``clk_core`` of the four partitions (24,165
       flops and 29 SRAM clock pins in all)
   * - ``clk_rx``
     - west, Metal5, y 1,270.50
     - 16.276
     - ``u_clock_mux_rx.u_mux``
     - ``clk_rx`` of the four partitions (10,760 flops), no flop of the top
   * - ``clk_apb``
     - south, Metal2, x 1,590.24
     - 20.0
     - ``u_clock_mux_apb.u_mux``
     - the APB slave and the APB side of the bridge (91 flops)
   * - ``scan_clk``
     - west, Metal3, y 1,267.14
     - 40.0
     - A1 of all three
     - all three trees, in ``shift`` only

In ``shift`` the scan clock leaves its pin through a port buffer, which drives the ``clk_core`` mux
and the ``clk_rx`` leg beside it and, through three repeaters, the 1.5 mm leg to the ``clk_apb``
mux at the spine's centre. Delay cells on the A1 pins of the ``clk_rx`` and ``clk_apb`` muxes bring
those two trees' arrival to that of the ``clk_core`` tree, so the scan clock reaches the three trees
balanced. The functional clocks never pass them, and ``func`` is unchanged. The flow places delay
cells once the tree is built (one in r27) and trims each leg again on the extracted wires of the
routed top.

.. list-table:: Scan clock leg cells in the top's final DEF (run r27)
   :header-rows: 1

   * - cell
     - master
     - placed at (um)
     - drives
     - delay at the slow corner (ns)
   * - ``scan_leg_port7387``
     - ``sg13g2_buf_8``
     - 8.64, 1,266.30
     - A1 of ``u_clock_mux_core.u_mux``, the ``clk_rx`` delay cell and the first repeater
     -
   * - ``scan_leg_repeater7392``, ``scan_leg_repeater7390``, ``scan_leg_repeater7388``
     - ``sg13g2_buf_8``
     - x 441.60, 813.12 and 1,184.64
     - each the next, the last the first ``clk_apb`` delay cell
     -
   * - ``scan_leg_clk_apb_clock_tree_07393``
     - ``sg13g2_dlygate4sd3_1``
     - 1,554.72, 1,277.64
     - the second ``clk_apb`` delay cell
     - 0.601, after the tree, on estimated wires
   * - ``scan_leg_clk_apb_detail_route_09588``
     - ``sg13g2_dlygate4sd2_1``
     - 1,580.64, 1,277.64
     - A1 of ``u_clock_mux_apb.u_mux``
     - 0.246, after routing, on extracted wires
   * - ``scan_leg_clk_rx_detail_route_09587``
     - ``sg13g2_dlygate4sd2_1``
     - 16.80, 1,270.08
     - A1 of ``u_clock_mux_rx.u_mux``
     - 0.227, after routing, on extracted wires

The delays are the flow's own estimates as each cell went in. After the tree the ``clk_rx`` leg was
0.044 ns short of the ``clk_core`` tree's centre, within the flow's 0.1 ns tolerance, so it took its
cell only in the trim, where the extracted wires put it 0.271 ns short. After the trim the flow
puts the ``clk_rx`` leg 0.044 ns short of that centre and the ``clk_apb`` leg 0.003 ns past it.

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
pin, less the arrival at that pin. Skew is the spread over all flops of the clock at both levels,
and path skew the largest launch to capture difference over the worst path to each flop. Clock
gates and SRAM clock pins are left out of the flop figures. All r27 figures lie within the
clock plan of the specification, section Clocking.

.. list-table:: Flat clock figures, ``func`` (ns)
   :header-rows: 1

   * - clock
     - corner
     - run
     - insertion to any sink
     - flops, earliest to latest
     - mean flop arrival
     - inside a partition
     - flop skew
     - path skew
   * - ``clk_core``
     - slow
     - r27
     - 2.637
     - 2.294 to 2.637
     - 2.377
     - 1.173
     - 0.343
     - 0.275
   * - ``clk_core``
     - typical
     - r27
     - 1.630
     - 1.441 to 1.630
     - 1.500
     - 0.747
     - 0.189
     - 0.154
   * - ``clk_core``
     - fast
     - r27
     - 1.072
     - 0.950 to 1.072
     - 1.002
     - 0.515
     - 0.122
     - 0.114
   * - ``clk_rx``
     - slow
     - r27
     - 2.194
     - 2.126 to 2.194
     - 2.163
     - 0.864
     - 0.067
     - 0.032
   * - ``clk_rx``
     - typical
     - r27
     - 1.445
     - 1.387 to 1.445
     - 1.418
     - 0.559
     - 0.058
     - 0.025
   * - ``clk_rx``
     - fast
     - r27
     - 1.032
     - 0.969 to 1.032
     - 0.997
     - 0.396
     - 0.063
     - 0.031
   * - ``clk_apb``
     - slow
     - r27
     - 1.349
     - 1.323 to 1.349
     - 1.339
     - not used
     - 0.026
     - 0.024
   * - ``clk_apb``
     - typical
     - r27
     - 0.859
     - 0.819 to 0.859
     - 0.837
     - not used
     - 0.040
     - 0.028
   * - ``clk_apb``
     - fast
     - r27
     - 0.578
     - 0.532 to 0.578
     - 0.548
     - not used
     - 0.046
     - 0.040
   * - all clocks
     - all corners
     - release 1.0
     - r27's figures, reproduced exactly by the release run r28 (README, section Release 1.0)
     - as r27
     - as r27
     - as r27
     - as r27
     - as r27

To balance ``clk_core`` against other blocks, the mean flop arrival is the figure to use, with the
flop skew as the spread around it.

The 29 SRAM clock pins on ``clk_core`` arrive at 2.092 to 2.330 ns at the slow corner, 1.329 to
1.441 ns at the typical corner and 0.897 to 0.929 ns at the fast corner (run r27), ahead of the
mean flop arrival by the tree's own imbalance. No scheduled offset is used, and the offset table of
the specification is empty.

In ``shift`` the same check times the three trees from ``scan_clk``, through the scan legs and the
muxes, and takes the skew over all 35,016 flops of both levels as one clock. It gives path skew
for the three trees together only.

.. list-table:: Flat clock figures, ``shift`` (run r27, ns)
   :header-rows: 1

   * - tree
     - corner
     - insertion to any sink
     - flops, earliest to latest
     - mean flop arrival
     - inside a partition
     - flop skew
     - path skew
   * - ``clk_core``
     - slow
     - 2.809
     - 2.466 to 2.809
     - 2.549
     - 1.173
     - 0.343
     -
   * - ``clk_rx``
     - slow
     - 2.671
     - 2.603 to 2.671
     - 2.640
     - 0.864
     - 0.067
     -
   * - ``clk_apb``
     - slow
     - 2.661
     - 2.635 to 2.661
     - 2.651
     - not used
     - 0.026
     -
   * - all three
     - slow
     - 2.809
     - 2.466 to 2.809
     - 2.577
     -
     - 0.343
     - 0.275
   * - ``clk_core``
     - typical
     - 1.731
     - 1.542 to 1.731
     - 1.601
     - 0.747
     - 0.189
     -
   * - ``clk_rx``
     - typical
     - 1.737
     - 1.679 to 1.737
     - 1.709
     - 0.559
     - 0.058
     -
   * - ``clk_apb``
     - typical
     - 1.678
     - 1.638 to 1.678
     - 1.655
     - not used
     - 0.040
     -
   * - all three
     - typical
     - 1.737
     - 1.542 to 1.737
     - 1.634
     -
     - 0.195
     - 0.169
   * - ``clk_core``
     - fast
     - 1.138
     - 1.016 to 1.138
     - 1.067
     - 0.515
     - 0.122
     -
   * - ``clk_rx``
     - fast
     - 1.226
     - 1.163 to 1.226
     - 1.191
     - 0.396
     - 0.063
     -
   * - ``clk_apb``
     - fast
     - 1.138
     - 1.092 to 1.138
     - 1.107
     - not used
     - 0.046
     -
   * - all three
     - fast
     - 1.226
     - 1.016 to 1.226
     - 1.105
     -
     - 0.211
     - 0.180
   * - all trees
     - all corners
     - r27's figures, reproduced exactly by the release run r28 (README, section Release 1.0)
     - as r27
     - as r27
     - as r27
     - as r27
     - as r27

The skew over all flops is within the 0.6 ns target at every corner. At the slow corner it equals
the ``clk_core`` tree's own spread, so the legs add nothing there. At the fast corner the
``clk_rx`` tree's mean lies 0.124 ns after that of the ``clk_core`` tree. On r24's layouts, before
the delay cells, the same check found 0.663 ns at the slow corner, 0.429 ns typical and 0.332 ns
fast (run record r25, the detector lane's window bits as packed vectors, section Shift-mode clock
balance).

The sign-off command times each level alone and takes the scan clock's mean arrival over the top's
registers as the reference of the port budgets. In r24 the APB port registers came 0.554 ns before
that mean at the slow corner, and the command's ``clock_skew_ns`` read 0.631 ns against the 0.6 ns
target. In r27, with the delay cells, the farthest port register lies 0.061 ns from the mean at the
slow corner, and the top's ``clock_skew_ns`` reads 0.327 ns.

.. list-table:: Scan clock in ``shift``, sign-off (ns)
   :header-rows: 1

   * - figure
     - run
     - slow
     - typical
     - fast
   * - mean arrival over the top's registers
     - r27
     - 2.563
     - 1.586
     - 1.031
   * - farthest port register from that mean
     - r27
     - 0.061 early (``u_correlator.u_flag_table.lists[1134]``)
     - 0.036 early
     - 0.054 late (``u_apb_slave.prdata[1]``)
   * - the figures above
     - release 1.0
     - r27's figures, reproduced exactly by the release run r28 (README, section Release 1.0)
     - as r27
     - as r27

Each chain stays in one functional domain, so no shift path crosses between the trees.

Port budgets
============

A port budget is the time given to the chip outside the block. The sign-off configuration checks
that the SDC gives the chip at least that much: 7.3 ns for the ingress, 10.0 ns for APB and 3.4 ns
for ``irq`` as locked limits, and half a ``clk_core`` period (4.255 ns) for all other ports in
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
     - 4.2553 / 0
     - 4.2553 / 0
   * - ``scan_in``, ``scan_out`` of the ``clk_rx`` chains
     - ``func``
     - ``clk_rx``
     - the ``clk_rx`` pin
     - 8.138 / 0
     - 8.138 / 0
   * - ``scan_in[30]``, ``scan_out[30]``
     - ``func``
     - ``clk_apb``
     - mean register arrival
     - 10.0 / 0
     - 10.0 / 0
   * - all clocked ports
     - ``shift``
     - ``scan_clk``
     - mean register arrival
     - 10.0 / 0
     - 10.0 / 0

.. list-table:: Mean register arrival behind the reference pins, top timed alone (ns)
   :header-rows: 1

   * - clock, mode
     - run
     - slow
     - typical
     - fast
   * - ``clk_core``, ``func``
     - r27
     - 2.399
     - 1.491
     - 0.968
   * - ``clk_apb``, ``func``
     - r27
     - 1.281
     - 0.801
     - 0.522
   * - ``scan_clk``, ``shift``
     - r27
     - 2.563
     - 1.586
     - 1.031
   * - all clocks
     - release 1.0
     - r27's figures, reproduced exactly by the release run r28 (README, section Release 1.0)
     - as r27
     - as r27

As an example, an APB input may arrive up to 10.0 ns after the ``clk_apb`` edge reaches the top's
APB registers, which at the slow corner is 1.281 ns after the edge at the pin.

The budgets assume an ``sg13g2_buf_4`` driving each input and 10 fF on each output, with a
2.5074 ns transition limit and a fanout limit of 8. The raw resets carry no budget. In ``func``
each is bounded by one ``clk_core`` period (8.5106 ns) from its pin to the reset synchronizers of
both levels, and in ``shift`` by half a shift period (20.0 ns) from its pin to each flop. Their
hold checks are cut.

The partition's budgets bind the top's own layout at the ``u_pairN`` pins, and flat timing checks
them there. We give them for reference. Core-side ports and the ingress count from the mean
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
     - 5.2606 / 0
     - 5.2606 / 0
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

Timing results
--------------

Flat timing reads both levels' netlists and SPEF from the sign-off runs, with the top's SDC of the
mode. The top alone is the sign-off command's run on the top with the partition's timing views.
Flat timing was not run at the typical corner in r27, because ``make signoff`` times flat at the
slow and fast corners only. At the typical corner each level was timed alone by sign-off.

.. list-table:: Worst slack (ns)
   :header-rows: 1

   * - mode
     - corner
     - run
     - setup, flat
     - hold, flat
     - setup, top alone
     - hold, top alone
   * - ``func``
     - slow
     - r27
     - 0.474
     - 0.223
     - 0.330
     - 0.227
   * - ``func``
     - typical
     - r27
     - not run
     - not run
     - 1.847
     - 0.139
   * - ``func``
     - fast
     - r27
     - 2.700
     - 0.053
     - 2.682
     - 0.091
   * - ``shift``
     - slow
     - r27
     - 8.723
     - 0.223
     - 11.589
     - 0.227
   * - ``shift``
     - typical
     - r27
     - not run
     - not run
     - 14.848
     - 0.139
   * - ``shift``
     - fast
     - r27
     - 15.613
     - 0.024
     - 16.673
     - 0.091
   * - both modes
     - all corners
     - release 1.0
     - r27's figures, reproduced exactly by the release run r28 (README, section Releases)
     - as r27
     - as r27
     - as r27
   * - ``func``
     - slow
     - r29, release 1.1
     - 0.457
     - 0.223
     - 0.311
     - 0.227
   * - ``func``
     - typical
     - r29, release 1.1
     - not run
     - not run
     - 1.835
     - 0.139
   * - ``func``
     - fast
     - r29, release 1.1
     - 2.691
     - 0.053
     - 2.673
     - 0.091
   * - ``shift``
     - slow
     - r29, release 1.1
     - 8.683
     - 0.223
     - 11.498
     - 0.227
   * - ``shift``
     - typical
     - r29, release 1.1
     - not run
     - not run
     - 14.774
     - 0.139
   * - ``shift``
     - fast
     - r29, release 1.1
     - 15.599
     - 0.025
     - 16.629
     - 0.091

The worst ``func`` setup path at the slow corner is the same in every set, from ``scan_in[24]`` to
the scan input of the flag table flop ``u_correlator.u_flag_table.lists[69]``. Flat hold is
tightest in ``shift`` at the fast corner, on the core-to-rx crossings into the partitions'
synchronizer first stages (``u_fifo0.read_gray[5]`` to ``u_fifo0.u_read_pointer_sync.stage1[5]``),
which ``shift`` times as one clock. In ``func`` it is tightest at an SRAM input in each partition
(``u_capture.queue[0][6]`` to ``u_snapshot`` ``A_DIN[6]``).

Resets
======

The three resets are active low, asserted asynchronously and released through a two-flop
synchronizer in each domain that uses them. ``rst_core_n`` and ``rst_rx_n`` reach the partitions
raw, and each partition synchronizes them itself.

.. list-table::
   :header-rows: 1

   * - reset
     - pin
     - clocks that must run while it is held
     - minimum length
     - synchronized in
   * - ``rst_core_n``
     - west, Metal5, y 1,312.50
     - ``clk_core``, ``clk_rx``, ``clk_apb``
     - 80 ns
     - the top (``u_reset_sync_core``) and each partition
   * - ``rst_rx_n``
     - west, Metal3, y 1,313.34
     - ``clk_rx``, ``clk_core``
     - 66 ns
     - each partition
   * - ``rst_apb_n``
     - south, Metal2, x 1,620.00
     - ``clk_apb``, ``clk_core``
     - 80 ns
     - the top (``u_reset_sync_apb``)

The clocks must run during the reset because a domain that keeps running takes another domain's
reset through its own synchronizer, on assertion too. The minimum lengths are derived in the
specification, section Resets.

The resets may be asserted together and in any order. Neither document fixes an order of release.
Each domain may be reset alone, and no port accepts a transfer until the logic behind it is out of
reset, so we take any order of release to be allowed. What each port does after its release is in
the interface document, section Ports in reset. In short:

- ``rxN_tready`` rises at most 8 ``clk_rx`` cycles after the later of the two FIFO sides is
  released, and beats up to the first TLAST are dropped.
- An APB access that starts within 5 APB cycles after the release of ``rst_core_n`` may end with
  PSLVERR. From the sixth cycle on, accesses complete normally.
- After ``rst_apb_n`` an access waits until the core side has finished any access it had taken.

In ``shift`` the reset synchronizers are bypassed and each reset acts directly on its flops. The
tester must hold all three resets high while it shifts.

Scan
====

All flops except the synchronizer stages are scan flops, and the flow stitches the chains after
global placement. Each chain stays within one functional clock domain, so it needs no lockup latch.
The SRAMs are not in the chains, and their BIST inputs are tied off. ``scan_en`` also opens the
clock gate of the top's flag table through its test enable.

``scan_in[6p+c]`` and ``scan_out[6p+c]`` belong to chain c of partition p, and bits 24 to 30 to
the top's own chains, 31 chains in all.

.. list-table:: Scan chains (run r27; release 1.1 as noted, run r29)
   :header-rows: 1

   * - bits
     - chains
     - domain
     - length (flops)
   * - 6p
     - partition p, chain 0
     - ``clk_core``
     - 1,244
   * - 6p+1 to 6p+3
     - partition p, chains 1 to 3
     - ``clk_core``
     - 1,245 each
   * - 6p+4, 6p+5
     - partition p, chains 4 and 5
     - ``clk_rx``
     - 1,328 each
   * - 24
     - top
     - ``clk_core``
     - 681 (release 1.1: 685)
   * - 25
     - top
     - ``clk_core``
     - 682 (release 1.1: 686)
   * - 26 to 29
     - top
     - ``clk_core``
     - 682 each
   * - 30
     - top
     - ``clk_apb``
     - 85

That makes 34,716 scan flops, 7,635 in each partition and 4,176 in the top, and 34,724 in release
1.1, whose ECO stitches its 8 new flops into chains 24 and 25. The shift clock is
25 MHz, so a load of the longest chain (1,328 flops) takes 53.1 us. In r27 the scan shift
simulation of the routed netlists shifted a pattern through all 31 chains and saw each leave its
``scan_out`` after exactly its length, and in r29 it did so on the ECO top.

The controls in each mode are those of the case analysis table under Clocks. ``scan_mode`` and
``scan_en`` are static in each mode, and the chip must hold both at 0 in operation.

Known limits and open items
===========================

.. list-table::
   :header-rows: 1
   :widths: 40 30 10 20

   * - item
     - figure
     - run
     - state
   * - Flat hold in ``shift`` is thin on the core-to-rx crossings into the partitions'
       synchronizer first stages, which ``shift`` times as one clock
     - +0.024 ns (fast)
     - r27
     - positive, open
   * - The sign-off RTL check is not a full proof. Some compare points rest on random simulation
       only, with no difference found in 64 runs of 20,000 cycles.
     - 74 of 24,135 compare points (partition), 293 of 13,555 (top)
     - r27
     - open
   * - Flat timing at the typical corner not run
     - none
     - r27
     - open, the top alone is timed there
   * - The flow and sign-off use the platform's cell Liberty, revision 0.1.3. The kit's revision
       0.1.4 gives less slack.
     - up to 0.295 ns less, every slack positive
     - r24 views
     - use revision 0.1.3 to reproduce sign-off
   * - The SDC files sourced the sign-off command's SDC procedure file, which the hand-off does not
       contain. The hand-off SDC files are now plain SDC, one for each mode and corner.
     - read back within 0.0022 ns of sign-off's worst slacks
     - release 1.0 databases, rebuilt by ``make handoff``
     - closed
   * - Liberty views leave out exceptions with ``-through`` or ``-to`` and use nominal wires
     - none
     - r27
     - open, use the flat set for sign-off
   * - Fast views and the fast sign-off corner use -55 C SRAM models with -40 C cells
     - none
     - r27
     - kit limit
   * - DRC ran the kit's main rules only, with the partitions and SRAMs as black boxes at the top.
       The extra rules and density were not checked.
     - 0 markers at each level
     - r27
     - density and a flat DRC of the chip remain to be run
   * - Drop along the TopMetal2 straps when fed only at their ends not analysed
     - block 0.109% (VDD) with ideal straps
     - r27
     - open
   * - Glitch power left out (activity without cell delays)
     - 215.2 mW
     - r27
     - open
   * - Cell counts above the plan's estimate, so the outlines are larger than planned
     - 39,282 and 22,547 cells without buffers against 14,000 and 17,000
     - r27
     - known limit
   * - Only ``func`` and ``shift`` are constrained. A capture cycle (``scan_mode`` 1, ``scan_en`` 0)
       has no constraints of its own, and no test patterns have been generated.
     - none
     -
     - open
   * - Path skew counts the worst path to each flop only, not all launch and capture pairs
     - 0.275 ns (``clk_core``, slow)
     - r27
     - open
   * - The lock check is not applicable in a clean checkout with no lock beside it
     - none
     - r27
     - passed in the release run r28, made beside the lock
   * - Release 1.0 run
     - reproduced r27's figures exactly, both levels SIGNOFF PASS with ``--release``
     - r28
     - closed, recorded in the README, section Release 1.0

Run r27 closed four items of r24. The partition's RTL register check passes on the recoded
detector windows, the scan clock's skew in ``shift`` is within the 0.6 ns target, the top's global
route ends with no gcell edge over capacity, and the hand-off views were read back.

Open questions for the chip team:

- The interface document gives no order of release for the resets. We read the design as allowing
  any order, and a sentence there would settle it.
- The abstract obstructs TopMetal2 over the whole outline, pins included. Whether the chip's grid
  tool accepts a connection onto the strap ends inside that obstruction has not been tried.
- The outputs were timed with 10 fF and the inputs with an ``sg13g2_buf_4`` driver. Chip wires
  longer than that need a buffer near the pin, or new budgets.
- A capture-mode constraint set and test patterns depend on the chip's test plan, which is outside
  these notes.
