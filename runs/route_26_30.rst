Routes 26 to 30: the rail vias, the column gaps and the tap balance
====================================================================

Routes 26 to 30 start from route 25 (the gated RTL of release 1.2), each a
whole flow run at 6 threads from the floorplan. Global route figures are
tracks over the capacity with 15% of Metal2 to Metal5 held back, after the
first global route and (in brackets) after the incremental route that
follows repair. Clock figures are the flow's routed arrivals at the slow
corner (the second table of ``make flow-clocks``, the irq register left
out).

The two-track gcells
--------------------

Every gcell edge that stayed over the cut in routes 17 to 24 lay in a
column under a TopMetal1 strap, and so did the two-track gcells that the
record of routes 22 to 24 could not explain. The router's capacity of those
gcells was read layer by layer against the shapes inside them (from
``7_global_route.odb`` of route 23, rebuilt at c2a485e): no macro, halo,
blockage or pin lies in them. The grid joined each Metal1 rail to each strap
of its net by a stack as wide as the strap, 19 cuts on each of Via1 to Via4,
whose landing pads are 7.6 um wide on Metal2 to Metal5. Such a stack takes
17 vertical tracks on Metal2 and 17 on Metal4, and with a strap every 25 um
it took 32.8% of those layers' tracks in every cell row. In a strap's
column two tracks a layer were left, and one after the cut::

    gcell (um)          strap above          Metal2 blocked/free/cut   Metal4 blocked/free/cut   report
    (2066.4, 1281.6)    VSS 2064.12-2072.12  13 / 2 / 1                13 / 2 / 1                capacity 2, usage 3
    (2037.6, 1281.6)    VDD 2039.12-2047.12  12 / 3 / 2                12 / 3 / 2                capacity 4, usage 5

The same capacity showed for each of the seven gcells in the congestion
report, so placement changes (routes 20 and 22, the cuts of routes 17 to 21)
could only move the demand from one strap column to another.

Route 26 limits the rail vias to 4 cuts a layer (``RAIL_VIA_COLUMNS``,
``flow/grid.tcl``). Metal2's capacity rose by 19% and Metal4's by 19%, and a
strap column keeps 9 tracks a layer after the cut. A probe on route 23's
tree-stage database, global route alone, went from 5 (7) tracks over to 0
(0). A stack feeds some microamperes, against 0.9 mA for four cuts
(specification, section Power grid).

Route 25's 2,060 tracks over the cut fell to 2 (1) on route 26, with the same
placement. The rest lies in the gap between the first two SRAM columns,
where the placer strung MBIST and the TAP.

The column gaps
---------------

Routes 27 and 28 hold the two 80 um gaps between the SRAM columns to half
density, as the east corridor is held (``MACRO_GAP_DENSITY`` = 50). Route 27,
on route 25's grid, left 34 (125) tracks over the cut; route 28, with the
smaller rail vias, none (0). But MBIST and the TAP then moved to the mouth of
the north channel, and their free-running registers opened an eighth region
of the free-running spine, whose tree the tree builder built 14 buffers deep.
It delayed the rest of the tree to match: after routing, the register mean
rose from 4.49 to 5.26 ns and the spread from 1.56 to 2.14 ns. The limit is left off
(empty).

The tap balance
---------------

In route 25 the registers of most taps arrived within 4.1 to 4.6 ns, but
four MBIST registers on a tap near the root arrived at 3.71 ns and the 50
core-side registers of the sample receiver, on the west free-running tap,
at 5.18 ns, behind six single-fanout buffers that the tree builder had
stacked at one spot below the tap. Those two groups made the 1.55 ns
spread (and the 0.89 ns scan-mode spread, whose earliest register was one
of the four).

Route 29 is route 26 with the taps balanced to the median tap
(``CLOCK_BALANCE_TARGET`` = median, ``CLOCK_BALANCE_BUFFER`` =
``sg13g2_buf_1``, ``flow/cts.tcl``). At the tree stage the median tap's
registers stood at 4.78 ns. The west free-running tap lost its six padding
buffers, and six early taps got 1 to 10 small buffers each (the MBIST tap
10). After routing the spread was 0.62 ns against route 26's 1.56 ns
(0.53 against 1.51 ns at the tree stage), at the same mean of 4.5 ns. Route
30 adds the gap limit of route 28 to it: the tree was 5.3 ns late again,
with 2.08 ns of spread, so the balance alone cannot repair an eighth
free-running region.

.. list-table::
   :header-rows: 1

   * - Route
     - Change
     - Global route over the cut
     - Wire (m)
     - clk mean / spread, slow (ns)
     - Flow setup / hold (ns)
   * - 25
     - gated RTL
     - 2,060 (2,025)
     - 4.38
     - 4.53 / 1.55
     - +0.240 / +0.101
   * - 26
     - rail vias of 4 cuts
     - 2 (1)
     - 4.27
     - 4.49 / 1.56
     - +0.268 / +0.132
   * - 27
     - column gaps at half density
     - 34 (125)
     - 4.60
     - 5.25 / 2.18
     - +0.194 / +0.134
   * - 28
     - 26 and 27
     - 0 (0)
     - 4.44
     - 5.26 / 2.14
     - +0.205 / +0.132
   * - 29
     - 26 and the tap balance
     - 6 (4)
     - 4.26
     - 4.53 / 0.62
     - +0.271 / +0.127
   * - 30
     - 28 and the tap balance
     - 1 (7)
     - 4.43
     - 5.30 / 2.08
     - +0.312 / +0.121

Route 29 is taken for release 1.2: it brings the spread close to the aim of
about 0.5 ns and leaves single tracks over the cut on a few gcell edges, each with
free tracks, in the gap that MBIST and the TAP cross. No run met both aims.
