r07: top routed to GDS on the routed partition
==============================================

Commit ee92e16 and the GDS rule after it, ``make views top-final top-clock-report``, 6 threads, on
the r06 partition. From the views to the merged GDS the top took about 3 minutes: floorplan to
global route 1 min 48 s, detailed route 30 s, fill and GDS merge 27 s.

The partition views are now written from the partition's fill database, one corner a session,
with the clock tree built and the wires extracted. They carry the partition's own clock latency as
clock tree paths. At the slow corner and a sharp edge, ``clk_core`` takes 0.75 ns early and
1.05 ns late from the pin to the flops, and ``clk_rx`` 0.70 and 0.74 ns.

Clock trees
-----------

The trees start at the three clock muxes. The flag table's clock gate drives 1,152 flops, and its
net gets a tree only when it is named. Built in the same call as the roots, that branch came
1.3 ns after the other flops, so it is built first and the root trees then count its latency. The
partitions' pins are reached earlier than the top's own flops by about their own latency.

.. list-table::
   :header-rows: 1

   * - figure (``func``, early to late)
     - slow
     - fast
   * - ``clk_core`` at the partitions' pins
     - 1.23 to 1.37 ns
     - 0.53 to 0.59 ns
   * - ``clk_core`` to partition flops (pin and view)
     - 2.04 ns earliest, about 2.45 ns late
     - 0.89 ns earliest
   * - ``clk_core`` at the top's flops, latest / sign-off mean
     - 2.73 / 2.60 ns
     - 1.14 / 1.04 ns
   * - ``clk_rx`` trunk to the partitions' pins
     - 1.14 to 1.27 ns
     - 0.55 to 0.61 ns
   * - ``clk_rx`` to partition flops (pin and view)
     - 1.88 to 2.06 ns
     - 0.88 to 0.96 ns
   * - ``clk_apb`` at the top's flops
     - 1.48 to 1.66 ns
     - 0.64 to 0.72 ns

Every path stays inside its limit (5.1, 4.6 and 2.7 ns). Skew among the top's own flops is 0.48 ns
by sign-off, and the port registers sit at most 0.29 ns from their mean (``scan_clk``, slow). The
``clk_rx`` trunk is much shorter than the 2.6, 1.8 and 1.3 ns that the partition's ingress
constraints assume. The top then pads every ingress input for hold at the partition's pins, which
is most of the 18,632 um2 (3.67%) of hold cells.

Cause and fix
-------------

The routed partition's abstract blocks Metal1 to TopMetal1 over the whole partition, where the
placed one had left Metal2 to Metal4 free. The top's wires then had only the spine, the channel and
the 15 um side margins. Repair also put the ingress port buffers and hold cells in the spine, so
each ingress net ran up the margin and back::

    [WARNING GRT-1285] 201 nets must cross the edge of the area from (0.0, 0.0) to (3238.6, 1281.6) um,
    but at these settings the router counts 150 tracks across it
    Total          916377        297102           32.42%             4 / 18 / 11404

- The side and south margins grow from 15 to 40 um.
- The cells between an ingress port and its partition pin move beside the port and are legalized
  along the margin rows.
- The spine height now allows for the result SRAM's pin field (272.3 um least). The south
  partitions may rise by up to eight rows to bring their spine edge low in a gcell.
- The small port buffers put back after repair left the APB requests driving the centre channel,
  so the design rules are repaired again after timing repair.
- Metal3 keeps back 20% of its tracks for the detailed router, where 30% and 25% left 5 and 2
  tracks over in the partitions' pin row.

Each net that crosses the partition's edge gets a diode beside the partition pin, or beside each
top gate that a partition output drives (1,144 diodes). The layout tool's abstract gives antenna areas
for most pins, but 64 pins have none (``ANT-9312``), so the diodes stay.

.. list-table::
   :header-rows: 1

   * - figure
     - 15 um margins
     - r07
   * - die
     - 3,238.6 x 2,823.7 um
     - 3,288.5 x 2,831.2 um (aspect 1.16)
   * - global-route overflow
     - 11,404 tracks (margins 4,603, partition edges 6,764)
     - 2 tracks on 2 gcell edges of the spine, after the repairs on global routes
   * - setup / hold WNS at global route, worst scene
     - not reached
     - +1.130 / +0.101 ns
   * - router DRC, antenna violations
     - not routed
     - 0, 0
   * - utilization (core less macros and partitions)
     - 49.4% placed
     - 45.5% routed

Sign-off
--------

``signoff run signoff/tromso_uih.toml --only slack,electrical,clocks`` and ``--only
routing,antenna`` on ``build/tromso_uih/final``::

    PASS  electrical   19 of 19 items passed, 114 s
    PASS  slack        45 of 45 items passed, 114 s
            note: timed by the project's Liberty views as given, not flat: remote_pair
    PASS  clocks       13 of 13 items passed, 290 s
    figures: period_ns=8.5106 setup_slack_ns=0.98795 hold_slack_ns=0.098095
    PASS  antenna      1 of 1 items passed, 44 s
    PASS  routing      6 of 6 items passed, 172 s
    figures: wire_length_um=2.0354e+06

The worst setup path is inside a correlator engine (``sum_valid`` to ``result_data[44]``, slow),
and the worst hold is the result SRAM's data input at the fast corner. The other groups were not
run, KLayout's DRC and LVS among them. The slack is read through the partition's views and not
flat, and the stricter antenna deck from the sign-off notes has not been run on this GDS.

.. image:: r07-tromso_uih-routed.png
