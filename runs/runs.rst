Runs
====

Every run that decided something, newest last. WNS and TNS are setup slack
of the func mode at the slow corner (1.08 V, 125 C) with 5% derates and
0.3 ns setup uncertainty, estimated at global placement after the repair of
long and wide nets. Hold, overflow and DRC columns stay empty until a run
reaches the clock tree and routing. Routes give the figures of the last
stage reached, in both modes at both corners, after detailed routing. Up
to sign-off 3 those route figures rest on the global route's estimates,
because the router's extraction was not read back into the timer (routes 6
to 8); from route 8 on they rest on the extraction. Rows marked sign-off
give sign-off's own extracted figures. Cells are those of synthesis, pads and
SRAMs included; placed instances add the flow's scan-out muxes, buffers and
the pad ring's fillers, corners and bond pads.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Core area (mm2)
     - Cells
     - Record
   * - trial synthesis, 3, 4 and 5 channels
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - 27,328 / 30,372 / 33,265
     - `channels <channels.rst>`_
   * - placement 1, stub scheduler
     - global placement
     - -9.61
     - -120.1
     - 
     - 
     - 
     - 6.92
     - 25,356
     - `placement 1 and 2 <placement_1_2.rst>`_
   * - placement 2, whole RTL
     - global placement
     - -9.50
     - -328.2
     - 
     - 
     - 
     - 7.08
     - 30,641
     - `placement 1 and 2 <placement_1_2.rst>`_
   * - placement 3, chain heads and split counters
     - global placement
     - +0.61
     - 0.0
     - 
     - 
     - 
     - 7.24
     - 30,552
     - `placement 3 and 4 <placement_3.rst>`_
   * - placement 4, CI flow after the scheduler and accumulator fixes
     - global placement
     - +0.59
     - 0.0
     - 
     - 
     - 
     - 7.24
     - 30,684
     - `placement 3 and 4 <placement_3.rst>`_
   * - route 1, stock global route adjustments
     - global route
     - -9.35
     - -51.0
     - +0.10
     - 12,891
     - 
     - 7.08
     - 30,641
     - `routes 1 and 2 <route_1_2.rst>`_
   * - route 2, every track to the router
     - detailed route
     - +1.65
     - 0.0
     - -0.57
     - 0
     - 0
     - 7.24
     - 30,552
     - `routes 1 and 2 <route_1_2.rst>`_
   * - route 3, hold on extracted routes
     - detailed route
     - +1.16
     - 0.0
     - +0.10
     - 0
     - 0
     - 7.24
     - 30,552
     - `routes 3 to 5 <route_3_5.rst>`_
   * - route 5, scan mode beside func
     - GDS
     - +0.49
     - 0.0
     - +0.10
     - 0
     - 0
     - 7.24
     - 30,722
     - `routes 3 to 5 <route_3_5.rst>`_, `clock tree <clock_tree.rst>`_, `GDS and fill <gds_fill.rst>`_, `sign-off 1 <signoff_1.rst>`_
   * - sign-off 2, whole run on route 5 with one pin a port and the third fill
     - GDS, sign-off
     - +0.92
     - 0.0
     - +0.09
     - 0
     - 0 (router's checker)
     - 7.24
     - 30,722
     - `sign-off 2 <signoff_2.rst>`_
   * - sign-off 3, pin-edge port budgets, SPI fence, early irq and spi_miso clocks
     - GDS, sign-off (stopped in the DRC decks)
     - -0.08 (sign-off)
     - -0.18 (sign-off)
     - +0.09
     - 0
     - 0 (router's checker); four Metal1 density windows at 24.7%
     - 7.24
     - 30,684
     - `sign-off 3 <signoff_3.rst>`_
   * - route 6, extraction read back with the port nets
     - detailed route
     - -1.12
     - 
     - +0.11
     - 0
     - 
     - 7.24
     - 30,684
     - `routes 6 to 8 <route_6_8.rst>`_
   * - route 7, slews held to 1.0 ns in repair
     - detailed route (stopped)
     - +0.03 (clock tree)
     - 0.0
     - 
     - 0
     - 
     - 7.24
     - 30,684
     - `routes 6 to 8 <route_6_8.rst>`_
   * - sign-off 4, route 8: repair on the extraction without the port nets
     - GDS, sign-off (stopped after about an hour)
     - -0.02 (sign-off)
     - -0.02 (sign-off)
     - +0.10
     - 0
     - 0 (router's checker)
     - 7.24
     - 30,684
     - `routes 6 to 8 <route_6_8.rst>`_, `sign-off 4 <signoff_4.rst>`_
   * - sign-off 5, slow and fast capacitance in the routed repair, static test trees, denser Metal1 fill
     - GDS, sign-off
     - +0.22 (sign-off)
     - 0.0
     - +0.14 (sign-off, fast)
     - 0
     - 0 (router's checker); sign-off DRC 127,206 fill markers in 5 rules, 2 density windows
     - 7.24
     - 30,684
     - `sign-off 5 <signoff_5.rst>`_
   * - route 9, scan chains grouped by clock gate
     - detailed route
     - +0.26
     - 0.0
     - +0.11
     - 0
     - 
     - 7.24
     - 30,684
     - `routes 9 to 16 <route_9_16.rst>`_
   * - route 10, clock spine (sixteen taps, gate copies by region)
     - detailed route
     - -0.09
     - -0.38
     - +0.11
     - 0
     - 
     - 7.24
     - 30,684
     - `routes 9 to 16 <route_9_16.rst>`_
   * - route 11, spine, chains by gate, SRAM gate copies, decoupling
     - detailed route
     - -0.58
     - -11.2
     - +0.11
     - 0
     - 
     - 7.24
     - 30,684
     - `routes 9 to 16 <route_9_16.rst>`_
   * - route 12, route 11 with the core clock gate
     - detailed route, partial sign-off
     - +0.36 (sign-off)
     - 0.0
     - +0.24 (sign-off, fast)
     - 0
     - 
     - 7.24
     - 31,105
     - `routes 9 to 16 <route_9_16.rst>`_
   * - route 13, early clocks no further up than the region's tap
     - detailed route, partial sign-off
     - +0.04
     - 0.0
     - +0.11
     - 0
     - 
     - 7.24
     - 31,105
     - `routes 9 to 16 <route_9_16.rst>`_
   * - route 14, SRAM clock drivers
     - detailed route, partial sign-off
     - +0.33 (sign-off)
     - 0.0
     - +0.24 (sign-off, fast)
     - 0
     - 
     - 7.24
     - 31,105
     - `routes 9 to 16 <route_9_16.rst>`_
   * - route 15, core gate at the spine's root (trial, off)
     - detailed route, partial sign-off
     - -0.62 (sign-off)
     - 
     - +0.11
     - 0
     - 
     - 7.24
     - 31,105
     - `routes 9 to 16 <route_9_16.rst>`_
   * - route 16, taps balanced at the tree stage (trial, off)
     - detailed route
     - -0.80
     - 
     - +0.11
     - 0
     - 
     - 7.24
     - 31,105
     - `routes 9 to 16 <route_9_16.rst>`_
   * - sign-off 6, core gate, spine, chains by gate, decoupling, new fill
     - GDS, sign-off (FAIL: rtl, and drc on its stale pending row)
     - +0.33 (sign-off)
     - 0.0
     - +0.24 (sign-off, fast)
     - 0
     - 0 (sign-off DRC, 884 Pad.fR not counted)
     - 7.24
     - 31,105
     - `sign-off 6 <signoff_6.rst>`_
   * - route 17, sign-off 6 with the core gate at the spine's root (trial)
     - GDS
     - -0.94
     - -4.28
     - +0.11
     - 0
     - 0
     - 7.24
     - 31,105
     - `routes 17 to 21 <route_17_21.rst>`_
   * - route 18, SRAM columns aligned with 80 um gaps, 15% capacity cut
     - GDS, partial sign-off
     - +0.89 (sign-off)
     - 0.0
     - +0.14 (sign-off)
     - 1 (over the cut capacity)
     - 0
     - 7.24
     - 31,105
     - `routes 17 to 21 <route_17_21.rst>`_
   * - route 19, route 18 with the core gate at the spine's root (adopted)
     - GDS, partial sign-off
     - +0.66 (sign-off)
     - 0.0
     - +0.14 (sign-off)
     - 2 (over the cut capacity)
     - 0
     - 7.24
     - 31,105
     - `routes 17 to 21 <route_17_21.rst>`_
   * - route 20, route 18 with 60 um west of the rings (trial)
     - GDS
     - +0.87
     - 0.0
     - +0.13
     - 1 (over the cut capacity)
     - 0
     - 7.24
     - 31,105
     - `routes 17 to 21 <route_17_21.rst>`_
   * - sign-off 7, route 19's layout: aligned SRAM columns, core gate at the spine's root
     - GDS, sign-off (FAIL: rtl only, a tool row)
     - +0.66 (sign-off)
     - 0.0
     - +0.14 (sign-off, fast)
     - 2 (over the cut capacity)
     - 0 (sign-off DRC)
     - 7.24
     - 31,105
     - `sign-off 7 <signoff_7.rst>`_
   * - route 21, route 19 with smaller buffers on the free-running spine (trial)
     - GDS, partial sign-off
     - +0.61 (sign-off)
     - 0.0
     - +0.14 (sign-off)
     - 2 (over the cut capacity)
     - 0
     - 7.24
     - 31,105
     - `routes 17 to 21 <route_17_21.rst>`_
   * - route 22, route 21 with the west margin at half density (trial)
     - GDS
     - +0.42
     - 0.0
     - +0.11
     - 3 (over the cut capacity)
     - 0
     - 7.24
     - 31,105
     - `routes 22 to 24 <route_22_24.rst>`_
   * - route 23, route 21 with the core gate's balancing delay below the gate (trial)
     - GDS, partial sign-off
     - +0.50 (sign-off)
     - 0.0
     - +0.14 (sign-off)
     - 5 (over the cut capacity)
     - 0
     - 7.24
     - 31,105
     - `routes 22 to 24 <route_22_24.rst>`_
   * - sign-off 8, route 21's layout: smaller free-running spine buffers; sign-off on 8 cores, patience 8
     - GDS, sign-off (PASS)
     - +0.61 (sign-off)
     - 0.0
     - +0.14 (sign-off, fast)
     - 2 (over the cut capacity)
     - 0 (sign-off DRC)
     - 7.24
     - 31,105
     - `sign-off 8 <signoff_8.rst>`_
   * - route 24, route 23 with fewer free-running taps (trial)
     - GDS, partial sign-off
     - +0.29 (sign-off)
     - 0.0
     - +0.12 (sign-off)
     - 3 (over the cut capacity)
     - 0
     - 7.24
     - 31,105
     - `routes 22 to 24 <route_22_24.rst>`_
   * - route 25, clock gates on the always-on registers (RTL after the freeze)
     - GDS, partial sign-off
     - +0.46 (sign-off)
     - 0.0
     - +0.13 (sign-off)
     - 2,060 (over the cut capacity)
     - 0
     - 7.24
     - 30,995
     - `route 25 <route_25.rst>`_
   * - route 26, route 25 with rail vias of 4 cuts
     - GDS
     - +0.27
     - 0.0
     - +0.13
     - 2 (over the cut capacity)
     - 0
     - 7.24
     - 30,995
     - `routes 26 to 30 <route_26_30.rst>`_
   * - route 27, route 25 with the column gaps at half density (trial)
     - GDS
     - +0.19
     - 0.0
     - +0.13
     - 34 (over the cut capacity)
     - 0
     - 7.24
     - 30,995
     - `routes 26 to 30 <route_26_30.rst>`_
   * - route 28, routes 26 and 27 together (trial)
     - GDS
     - +0.21
     - 0.0
     - +0.13
     - 0
     - 0
     - 7.24
     - 30,995
     - `routes 26 to 30 <route_26_30.rst>`_
   * - route 29, route 26 with the taps balanced to the median tap
     - GDS, partial sign-off
     - +0.66 (sign-off)
     - 0.0
     - +0.14 (sign-off)
     - 6 (over the cut capacity)
     - 0
     - 7.24
     - 30,995
     - `routes 26 to 30 <route_26_30.rst>`_
   * - route 30, route 28 with the taps balanced (trial)
     - GDS
     - +0.31
     - 0.0
     - +0.12
     - 1 (over the cut capacity)
     - 0
     - 7.24
     - 30,995
     - `routes 26 to 30 <route_26_30.rst>`_
   * - sign-off 9, route 29's layout: release 1.2
     - GDS, sign-off (PASS)
     - +0.66 (sign-off)
     - 0.0
     - +0.14 (sign-off, fast)
     - 6 (over the cut capacity)
     - 0 (sign-off DRC)
     - 7.24
     - 30,995
     - `sign-off 9 <signoff_9.rst>`_
   * - ECO 1, revision 2 on release 1.2's routed layout (58 cells added, 22 removed)
     - GDS, partial sign-off
     - +0.27 (flow), +0.66 (sign-off)
     - 0.0
     - +0.13 (flow), +0.14 (sign-off)
     - 5 (over the cut capacity, the ECO's global routes)
     - 0
     - 7.24
     - 31,105 (patched RTL)
     - `ECO 1 <eco_1.rst>`_
   * - sign-off 10, ECO 1's layout: revision 2, release 1.3 candidate
     - GDS, sign-off (OPEN: nets_rerouted)
     - +0.66 (sign-off)
     - 0.0
     - +0.14 (sign-off, fast)
     - 5 (over the cut capacity, the ECO's global routes)
     - 0 (sign-off DRC)
     - 7.24
     - 31,105 (patched RTL)
     - `sign-off 10 <signoff_10.rst>`_
   * - ECO 2, the changed registers keep their cones, joined by one gate each (35 cells added, none removed)
     - GDS, partial sign-off
     - +0.27 (flow), +0.66 (sign-off)
     - 0.0
     - +0.13 (flow), +0.14 (sign-off)
     - 4 (over the cut capacity, the ECO's global routes)
     - 0
     - 7.24
     - 31,105 (patched RTL)
     - `ECO 2 <eco_2.rst>`_
   * - sign-off 11, ECO 2's layout: revision 2, release 1.3
     - GDS, sign-off (PASS)
     - +0.66 (sign-off)
     - 0.0
     - +0.14 (sign-off, fast)
     - 4 (over the cut capacity, the ECO's global routes)
     - 0 (sign-off DRC)
     - 7.24
     - 31,105 (patched RTL)
     - `sign-off 11 <signoff_11.rst>`_
   * - ECO 3, revision 3 on release 1.3: the frame period's twelve bits joined by one gate each (19 cells added, none removed)
     - GDS, partial sign-off
     - +0.27 (flow), +0.50 (sign-off)
     - 0.0
     - +0.13 (flow), +0.14 (sign-off)
     - 4 (over the cut capacity, the ECO's global routes)
     - 0
     - 7.24
     - 30,909 (patched RTL)
     - `ECO 3 <eco_3.rst>`_
   * - sign-off 12, ECO 3's layout: revision 3, release 1.4
     - GDS, sign-off (PASS)
     - +0.50 (sign-off)
     - 0.0
     - +0.14 (sign-off, fast)
     - 4 (over the cut capacity, the ECO's global routes)
     - 0 (sign-off DRC)
     - 7.24
     - 30,909 (patched RTL)
     - `sign-off 12 <signoff_12.rst>`_
   * - sign-off 13, sign-off 12's layout with the table case in the testbench copy
     - GDS, sign-off (PASS)
     - +0.50 (sign-off)
     - 0.0
     - +0.14 (sign-off, fast)
     - 4 (over the cut capacity, the ECO's global routes)
     - 0 (sign-off DRC)
     - 7.24
     - 30,909 (patched RTL)
     - `sign-off 13 <signoff_13.rst>`_

RTL freeze. The RTL of commit 862c719 is frozen, the commit that records sign-off 5, with
the outline of sign-off 5: core 2,691.36 um square, die 3,477.6 um square (12,093,701.76
um²). A clone holds no tags, so releases and the freeze are named here by commit: the freeze
is 862c719, release 1.0 is 8a900c9 and release 1.1 is fcb4d22 (tags ``rtl-freeze``, ``v1.0``
and ``v1.1`` where tags are kept).

Two RTL changes have been made since the freeze, each called for by a report and reviewed
before it landed:

* The core clock gate (4d571e4), called for by the idle breakdown of sign-off 5 (1.91 of
  3.43 mW of idle power in the clock tree above the unit gates, runs/route_9_16.rst), and
  specified and reviewed before its RTL (doc/design_review.rst, section Core clock gate).
* The clock gates on the always-on registers outside the core gate (5474b1e): the event
  queue's pointers, the sample receiver's core side, the result word sequencer and TIME's
  upper bits. It was called for by the idle power of route 23 (18.4% against 15%) and its
  breakdown by register group, with the estimate made before the RTL
  (runs/route_25.rst), and reviewed on the specification and the change
  (doc/design_review.rst, section Clock gates outside the core gate).
