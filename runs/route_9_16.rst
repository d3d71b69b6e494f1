Routes 9 to 16: clock tree, hold cells, decoupling and the core gate
======================================================================

These runs start from sign-off 5 (f352fcb) and change the layout's clock
distribution, the scan chain order and the decoupling, and then take the
core clock gate of the RTL. Each was a flow run from placement or from the
clock tree on, to detailed routing. Figures are the flow's own, on the
router's extraction at the sign-off capacitance factors, unless a row says
sign-off. Hold cells are counted by ``flow/scripts/hold_cells.py`` on the
routed netlist, clock figures by ``flow/scripts/clock_tree.py`` on the
arrival report of every register clock pin (mean of early and late).

Clock tree
----------

Sign-off 5's tree had 2,174 buffers in up to 60 levels and 5.28 ns of mean
insertion at the slow corner. A clock path from the pad showed the cause.
The pad enters the core at its south edge, about 1,700 um from the tree's
root, and the builder crossed that distance, and again the distance from
the root to far registers, in chains of small inverters about 100 to 400 um
apart, about 1.9 ps a micron. The gated groups added to it: the engine
gate's 1,214 registers spread over 2.4 x 2.1 mm and each channel's ring
gate's 113 over 1.2 x 1.7 mm, so the tree below each of these gates crossed
the die again (24 levels below the engine gate), and the builder delayed
every other branch to the latest.

Trials of the builder's own options, each a clock tree stage on sign-off
5's placement:

.. list-table::
   :header-rows: 1

   * - Trial
     - Latency, slow (ns)
     - Levels
   * - as sign-off 5
     - 4.27 to 5.76
     - 60
   * - slew aim 0.18 ns / 0.25 ns
     - 5.84 to 7.81 / 8.22 to 10.79
     - 67 / 74
   * - gate cloning by the builder
     - 4.27 to 5.76 (no gate was cloned)
     - 60
   * - no waiting for later trees
     - 5.16 to 6.91
     - 63
   * - skew limit 1.0 ns
     - 4.16 to 5.73
     - 59
   * - insertion delays of gates ignored
     - 4.64 to 9.64
     - 81
   * - large cells only / no inverters
     - 4.64 to 6.69 / similar
     - 57
   * - own trunk of five buffers from the pad to the core centre
     - 4.79 to 6.53
     - 55
   * - every gate copied by region (no spine)
     - 4.71 to 6.62
     - 40

None of these shortened the tree, because the builder's rate over distance
did not change. The fix is the clock spine of section Clock distribution of
the specification: the clock goes from the pad to the core centre and
through an H-tree of ``sg13g2_buf_16`` about 400 um apart to 16 taps, every
register and clock gate hangs on its region's tap, and every clock gate is
copied into each region of its loads, so that no tree below a tap spans
more than one region (162 to 184 copies). The builder then builds the trees
below the taps.

.. list-table::
   :header-rows: 1

   * - Route
     - Insertion mean, slow (ns)
     - Spread min to max, slow (ns)
     - Tree buffers
     - Levels
   * - sign-off 5
     - 5.28
     - 5.03 to 5.62 (0.59)
     - 2,174
     - 60
   * - 13
     - 3.65
     - 2.43 to 4.58 (2.15)
     - 1,549 and 40 spine buffers
     - 32
   * - 14
     - 3.66
     - 2.46 to 3.95 (1.49)
     - about 1,550 and 40 spine buffers
     - 32

The insertion fell by 1.6 ns and the tree by 585 buffers, but the spread
rose, because the builder balances the tree below each tap on its own and
not against the other taps. 5,889 of the 5,983 registers of ``clk`` lie
between 3.3 and 4.0 ns; the outliers are the sample receiver's core side
(13 registers on a small tap, 2.7 ns), the result clock divider (2.46 ns)
and channel 0's ring capture registers (4.6 to 4.7 ns). The aim of about
3 ns of insertion and 0.3 ns of skew is not reached. A balance across taps,
by delay at the early taps, was tried as route 16 on sign-off 6's placement:
the taps' mean arrivals at the tree stage (3.57 to 4.17 ns, one small tap at
2.94 ns) were brought to the latest with chains of ``sg13g2_buf_4``, 0.1 ns a
buffer. After routing the spread rose from 1.49 to 2.02 ns, the SRAM leads
fell to -0.34 to +0.20 ns and the flow's setup from -0.16 to -0.80 ns, so the
balance stays off (``CLOCK_BALANCE_BUFFER`` empty): the tree stage's means
do not hold once repair and routing have changed the trees below the taps.
The builder's own ``repair_clock_tree`` left the tree as it was (worst slack
0.173 to 0.190 ns at the tree stage).

Hold cells
----------

.. list-table::
   :header-rows: 1

   * - Route
     - Hold cells
     - Scan data
     - Register data
     - SRAM inputs
     - Scan enable
     - Other
   * - sign-off 5
     - 5,586
     - 2,889
     - 1,256
     - 683
     - 224
     - 534
   * - 9, chains by clock gate
     - 3,848
     - 595
     - 1,130
     - 1,186
     - 494
     - 443
   * - 13, with the spine
     - 3,328
     - 541
     - 437
     - 2,000
     - 23
     - 327
   * - 14, SRAM clock drivers
     - 3,282
     - 565
     - 506
     - 1,868
     - not split out
     - 343

The largest group of sign-off 5 was scan shift: the chains were stitched by
location alone, so neighbours in a chain hung on different gates, whose
branches shared little of the tree, and the 5% derates on the rest gave
their shift paths hold misses. Route 9 groups each band's flops by clock
gate before the snake; scan data fell from 2,889 to 595 cells. The spine
then took register data from 1,130 to 437. The largest group is now the
SRAM inputs (2,000), because two ring SRAMs' clocks lag their capture
registers (below).

SRAM clock lead
---------------

Each SRAM clock pin is fed from the point of its gate's branch whose
arrival comes closest to leading the capture registers by 0.5 ns. With the
spine, the earliest point below a gate is the gate copy of the capture
registers' region, and the builder's tree below it takes about 0.4 ns, as
much as the SRAM's own buffer and wire. Route 13 left rings 0 and 1 at
-0.54 and -0.57 ns (a region copy driving about 1 ns of wire to the SRAM);
route 14 adds a strong driver where the branch is tapped, which brought
them to -0.11 and -0.14 ns and the others to +0.07 to +0.37 ns at the tree
stage, and -0.20 to +0.69 ns on the routed layout (slow corner, against the
mean of all registers). The lead of sign-off 5 was +0.38 to +0.72 ns. Two
SRAMs lagging their capture registers break the rule of the specification
that every SRAM clock leads them; the next step is to delay their capture
registers' leaf nets or to give the SRAM clock a tap of its own.

Decoupling
----------

With every gap of a route filled with ``sg13g2_decap_8`` and ``_4``
(178,949 cells) before detailed routing, the kit's Metal1 rules found no
marker on the whole die, and the kit's full deck without its extra rules
and density found only the 884 Pad.fR markers where bond pads meet their
I/O cells. Filling every gap would leak about 0.14 mW at the typical
corner, so the flow places 600 pF where the grid's drop is largest (15,541
cells in a trial), ten times the 64 pF that the workload switches a cycle.

Core gate and idle power
------------------------

The idle breakdown of sign-off 5 (standard cells, typical corner, sign-off
extraction, ``flow/scripts/idle_breakdown.py``) put 1.91 of the 3.43 mW in
the tree above the 114 gates. The RTL change after freeze adds the core gate
of the specification (section Core gate). Route 12 is the first layout with
it, the spine, the chain order and the decoupling:

.. list-table::
   :header-rows: 1

   * - Part
     - Sign-off 5 idle (mW)
     - Route 12 idle (mW)
     - Route 12 workload (mW)
   * - tree above the gates, spine included
     - 1.911
     - 1.482
     - 2.187
   * - clock gates
     - 0.095
     - 0.070
     - 0.281
   * - tree below the gates
     - 0.063
     - 0.043
     - 0.977
   * - gated registers
     - 0.197
     - 0.151
     - 2.978
   * - tree to ungated registers
     - 0.550
     - 0.368
     - 0.368
   * - ungated registers
     - 0.531
     - 0.424
     - 0.407
   * - other logic
     - 0.078
     - 0.150
     - 2.059
   * - standard cells
     - 3.425
     - 2.688
     - 9.256

Idle power is 29.1% of the workload's (2.70 against 9.27 mW) against the
limit of 15%, from 37.4%. Both figures are now averaged over each run's
measured window (the workload's counter window, and the idle window after
the core gate has closed). The 40 spine buffers alone draw 1.04 mW at idle,
because the core gate's copies sit below the taps, so the spine and the
trees down to the copies run in every cycle. The next attempt puts the core
gate at the root of the spine and feeds the free-running registers from a
second, smaller spine of their own.

Sign-off checks on route 12
---------------------------

``signoff run --only equiv,rtl,structure,slack,clocks,electrical`` on route
12 (the gate copies are new cells of the netlist):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow (ns)
     - Hold slow (ns)
     - Hold typical (ns)
     - Hold fast (ns)
   * - func, mbist
     - +0.357
     - +0.675
     - +0.390
     - +0.239
   * - scan
     - +19.11
     - +1.99
     - +1.12
     - +0.65

Sign-off 5 read +0.22 ns setup and +0.40, +0.23, +0.14 ns hold for func.
equiv, rtl, structure, slack and electrical passed. clocks failed on one
pin, the irq register's clock at 575 ps of slew at the typical corner
against 150: its early clock was taken from the root net at the pad and
drove a wire across the core. The early clock now stops at its region's tap
(route 13: the irq register 1.25 ns ahead of the register mean, tapped at
2.55 ns).

.. list-table::
   :header-rows: 1

   * - Route
     - WNS (ns)
     - Hold (ns)
     - Hold cells
   * - 9 (chains by gate, sign-off 5 tree)
     - +0.262
     - +0.108
     - 3,848
   * - 10 (spine, old chain order)
     - -0.089
     - +0.113
     - 3,446
   * - 11 (spine, chains by gate, decaps, old RTL)
     - -0.581
     - +0.106
     - not counted
   * - 12 (11 with the core gate)
     - +0.034
     - +0.106
     - 3,533
   * - 13 (12, early clock at the tap)
     - +0.039
     - +0.113
     - 3,328
   * - 14 (13, SRAM clock drivers)
     - -0.157
     - +0.122
     - 3,282
   * - 15 (14, core gate at the spine's root)
     - -0.942
     - +0.112
     - 2,665
   * - 16 (14, taps balanced at the tree stage)
     - -0.801
     - +0.113
     - 3,039

Route 10 missed on one SRAM's capture registers, whose clock lagged them
(the gate's name in the SRAM walk did not match its bracketed copies);
route 11 on an engine path whose launch and capture registers hung on
different taps 0.67 ns apart. Route 14's miss (-0.157 ns, an engine
multiplier path) is the flow's estimate. Sign-off's own check on route 14
(``--only slack,clocks``) passed both: func setup +0.334 ns at the slow
corner, hold +0.683, +0.395 and +0.241 ns (slow, typical, fast), scan setup
+19.1 ns, and the least slack of all checks +0.070 ns, the recovery of the
reset synchronizer from ``rst_n``. clocks passed on route 13 and 14.
