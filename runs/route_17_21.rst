Routes 17 to 21: floorplan, routing margin and the core gate at the root
=========================================================================

These runs start from sign-off 6 (c19c077). Route 17 puts the core gate at
the root of the clock spine on sign-off 6's placement. Routes 18 to 20
change the macro placement so that global routing can run with a cut in
capacity, and route 21 tries smaller buffers on the free-running spine. Each was a whole flow run to the GDS at 6 threads. Figures are the
flow's own, on the router's extraction at the sign-off capacitance factors,
unless a row says sign-off. Hold cells are counted by
``flow/scripts/hold_cells.py``, clock figures by ``flow/scripts/clock_tree.py``
and idle power by ``flow/scripts/idle_power.py`` and
``flow/scripts/idle_breakdown.py`` on sign-off's power runs.

.. image:: route_19.png
   :width: 480

Route 19, the layout that was adopted (8a900c9).

Global routing margin
---------------------

Sign-off 6 was routed with every track of every layer, because the ring
buses overflowed at any cut. Each trial below is a global route alone
(``global_route`` with 50 congestion iterations, no repair) on the clock tree
database, with the same cut on Metal2 to Metal5. Overflow is the final
congestion report's total in tracks.

.. list-table::
   :header-rows: 1

   * - Macro placement
     - Cut
     - Overflow (tracks)
     - Metal2 / Metal4
     - Wire (m)
   * - sign-off 6, 40 um gaps
     - 0.05
     - 117
     - 6 / 111
     - 4.51
   * - sign-off 6, 40 um gaps
     - 0.15
     - 1,932
     - 802 / 1,048
     - 4.50
   * - sign-off 6, 40 um gaps
     - 0.30
     - 6,478
     - 2,365 / 3,608
     - 4.50
   * - 80 um gaps, columns not aligned
     - 0.15 / 0.30
     - 169 / 523
     - 66 / 103, 169 / 350
     - 4.10
   * - 80 um gaps, columns aligned
     - 0.15
     - 0
     - 0 / 0
     - 4.14
   * - 80 um gaps, columns aligned
     - 0.20 / 0.25 / 0.30
     - 3 / 1 / 8
     - 2 / 1, 1 / 0, 2 / 5
     - 4.14 to 4.17
   * - 80 um gaps, columns aligned
     - 0.50
     - 6,514
     - 1,761 / 2,402
     - 4.19
   * - 100 um gaps, columns aligned
     - 0.20 / 0.30
     - 1 / 8
     - 0 / 1, 5 / 0
     - 4.16 / 4.19

The overflow of sign-off 6's placement lay in the 40 um gaps between the
SRAM columns, where the north-south buses need Metal2 and Metal4 and the
macros block both (tightest gcell at x = 1,210 um, where the gap between
the rings and the second column meets the south channel). In sign-off 6 the
second and third columns did not line up between the bank rows and the
accumulator rows, so a bus that passed one row's gap had to jog to reach the
next. Columns are now aligned over all four rows, each as wide as its widest
SRAM (784.48 um), with 80 um gaps. The east corridor is 138 um beside the
accumulator rows and 237 um beside the bank rows. Wider gaps (100 um) gave
nothing more.

The flow now cuts 15% of every layer's capacity. In the flow's own global
route stage, route 19 ended with two tracks over the cut capacity on two
gcell edges of Metal2, the tightest beside the west core edge at
y = 2,070 um, and three after the incremental route that follows repair
(the router reports free tracks on all such edges). This is not yet the
routing without overflow that was aimed at. Routes with 60 um west of the rings (route 20), and with cuts of
0.10 and 0.12 on that placement, each kept one or two such tracks at the
south-east corner of accumulator 0's pin edge, so the remaining overflow is
a local dip in capacity, not the buses. Detailed routing finished with no
violation in every route here.

Core gate at the root of the spine
----------------------------------

Route 15 put the core gate at the spine's root and missed setup by 0.62 ns
at sign-off. Route 17 repeats it on sign-off 6's placement. The router's
first extraction read +0.095 ns, and the design repair that follows it
(slew to 0.8 ns) broke the path: it buffered a long net driven by an
``sg13g2_xor2_1`` in the engine's multiplier with a chain of four buffers
(1.3 ns), and setup repair took back every move it tried (-0.626 ns, from
``u_core.u_eng.u_table.cos_digits[0]`` to ``u_core.u_eng.u_cmul.carry_im[5]``,
-0.942 ns after routing). The launch and capture clocks of that path differ
by 0.49 ns after the common path is removed. With the new floorplan the
engine's nets are shorter and the same repair leaves the layout met
(route 19).

Results
-------

.. list-table::
   :header-rows: 1

   * - Route
     - WNS (ns)
     - Hold (ns)
     - Hold cells
     - Clock mean / spread, slow (ns)
   * - sign-off 6 (route 14 layout)
     - -0.157 (+0.334 sign-off)
     - +0.122
     - 3,282
     - 3.66 / 1.49
   * - 17 (sign-off 6 with the core gate at the root)
     - -0.942
     - +0.112
     - 2,665
     - 3.87 / 1.66
   * - 18 (aligned 80 um gaps, 15% cut)
     - +0.428 (+0.895 sign-off)
     - +0.129 (+0.140 sign-off)
     - 2,598
     - 3.41 / 1.69
   * - 19 (18 with the core gate at the root)
     - +0.434 (+0.659 sign-off)
     - +0.134 (+0.144 sign-off)
     - 2,610
     - 3.78 / 1.50
   * - 20 (18 with 60 um west of the rings)
     - +0.873
     - +0.134
     - 2,817
     -

Sign-off's ``--only slack,clocks,electrical`` passed on routes 18 and 19
(slack 63 of 63, clocks 36 of 36, electrical 28 of 28). Route 19's SRAM
clock pins lead the register mean by -0.034 to +0.652 ns at the slow
corner (sign-off 6: -0.20 to +0.69 ns). Route 20 was not run through
sign-off, and its west margin is not adopted, since it did not clear the
last track of overflow.

Idle power
----------

Sign-off's power check on route 19, with the workload and with the idle run
(standard cells, typical corner, sign-off extraction)::

    workload     18.5410     1.6589     7.9260     8.9561
    idle          9.7504     0.0089     7.9247     1.8168
    idle power: FAIL standard-cell power at idle is 20.29% of the workload's (limit 15%)

.. list-table::
   :header-rows: 1

   * - Part
     - Sign-off 6 idle (mW)
     - Route 19 idle (mW)
     - Route 19 workload (mW)
   * - tree above the gates, spines included
     - 1.49
     - 0.682
     - 2.080
   * - clock gates
     - 
     - 0.043
     - 0.189
   * - tree below the gates
     - 
     - 0.046
     - 0.929
   * - gated registers
     - 
     - 0.154
     - 3.004
   * - tree to ungated registers
     - 0.79 with the next row
     - 0.354
     - 0.354
   * - ungated registers
     - 
     - 0.422
     - 0.404
   * - other logic
     - 
     - 0.103
     - 1.983
   * - standard cells
     - 2.67
     - 1.804
     - 8.943

The gated spine now draws nothing at idle. The free-running loads take
1.30 mW: their spine of 26 ``sg13g2_buf_8`` to 7 of the 16 regions
(0.43 mW), the trees below its taps (0.48 mW) and the 221 ungated registers
(0.42 mW, 107 of them on ``clk``). The workload's figure also fell, from
9.43 to 8.94 mW, with the shorter wires, which raises the ratio. The limit
of 15% needs about 0.46 mW less at idle. The free-running registers sit in
seven regions because their units are spread over the die: the event
queue, the register file and SPI in the north-east, the sample receiver's
read side in the west, MBIST and its synchronizers in the centre. Gathering
them in one or two regions, or giving their enabled registers (result
words, SPI hold registers, event queue pointers, about 70 bits) clock gates
of their own, are the next steps. Neither was tried.

Route 21 (after sign-off 7) repeats route 19 from its placement with
``sg13g2_buf_4`` in place of ``sg13g2_buf_8`` on the free-running spine
(``CLOCK_FREE_SPINE_BUFFER``). Sign-off's power and slack checks alone::

    workload     18.4317     1.6578     7.9259     8.8479
    idle          9.6273     0.0089     7.9246     1.6938
    idle power: FAIL standard-cell power at idle is 19.14% of the workload's (limit 15%)

The tree above the gates fell from 0.68 to 0.56 mW at idle, and setup
stayed met (+0.609 ns, hold +0.145 ns, slack 63 of 63). It is not adopted
yet, since its layout has had no whole sign-off run, and it closes about a
quarter of the gap to 15%.
