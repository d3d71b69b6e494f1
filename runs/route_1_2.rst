Routes 1 and 2
==============

Route 1 took the placement 2 netlist through the clock tree stage and into
global routing with the layer adjustments that had served other IHP blocks
(0.65 on Metal2, 0.5 on Metal3, 0.15 on Metal4 and Metal5). The router
stopped short of the adjusted capacity::

    [INFO GRT-9010] 5332 gcell edges exceed the adjusted capacity by 12891 tracks; all have free tracks.
    Metal2          482890         80736           16.72%             0 /  8 / 5396
    Metal3          985140        131880           13.39%             9 /  0 / 4592
    [INFO GRT-9011] Tightest area (2692.8, 1252.8) (2721.6, 1281.6) um: 129% of what detailed routing can fill

Overall use was 10% of the tracks, so the overflow was local. The congestion
map (red, one box per gcell, with the SRAM outlines) shows two places:

* The 40 um gap between the ring column and the accumulator and bank columns,
  from the south channel up to the north channel. Its gcells list the pin
  registers of rings 2 and 3 (``ring_q``) on their way north to the load
  stage, with up to 188 of the 564 congested gcells naming them. Metal2 and
  Metal4 in that gap are the shortest way north, and a cut of 65% on Metal2
  leaves too few tracks for two 64-bit buses.
* The east end of the south channel under accumulator 1, where the register
  file, the SPI registers and the channels' detectors meet the east corridor.

.. image:: global_route_congestion.png
   :width: 500

Fixes tried at global route on the same clock tree database (50 to 150
rounds each):

.. list-table::
   :header-rows: 1

   * - Adjustment, Metal2 / Metal3 / Metal4 / Metal5
     - Over capacity (tracks)
     - Gcell edges
   * - 0.65 / 0.5 / 0.15 / 0.15
     - 12,891
     - 5,332
   * - 0.3 / 0.3 / 0.15 / 0.15
     - 5,605
     - 2,587
   * - 0.15 / 0.15 / 0.1 / 0.1
     - 2,460
     - 1,594
   * - 0.2 / 0.1 / 0 / 0
     - 11
     - 10
   * - 0.1 / 0.1 / 0.05 / 0.05
     - 61
     - 58
   * - 0.1 / 0 / 0 / 0
     - 483
     - 296
   * - 0 / 0 / 0 / 0
     - 0
     - 0

A routability-driven incremental placement did not help: with the first
adjustments it left 11,014 tracks over against 10,180 without it (clock nets
left out of both). Every cut in capacity overflowed somewhere, in no
monotonic order, so the router gets every track (``GRT_LAYER_ADJUSTMENTS``
in the flow settings).

Route 2 ran the placement 3 netlist with that setting. Global routing ended
with no overflow (5.9% of the tracks in use, tightest gcell at 123% of what
detailed routing fills), and detailed routing on Metal2 to Metal5 reached
zero violations in eight rounds and 19 s::

    Total wire length = 3385015 um.
    Total wire length on LAYER Metal2 = 630518 um.
    Total wire length on LAYER Metal3 = 1083797 um.
    Total wire length on LAYER Metal4 = 773454 um.
    Total wire length on LAYER Metal5 = 897244 um.

.. list-table::
   :header-rows: 1

   * - 
     - Route 1 (global route)
     - Route 2 (detailed route, extracted)
   * - Overflow (tracks)
     - 12,891
     - 0
   * - Router violations
     - 
     - 0
   * - Antenna violations
     - 0 after 3 diodes
     - 0
   * - WNS / TNS (ns)
     - -9.35 / -51.0
     - +1.65 / 0.0
   * - Hold (ns)
     - +0.10 (estimated)
     - -0.57

Route 1's setup misses were those of the placement 2 netlist (scan chain
heads and the engine counters), which placement 3 removed. Route 2 missed
hold on extraction: the write data of the accumulators (``acc_wdata``)
leave engine registers 0.2 ns before the channel's gated clock reaches the
accumulator, against the SRAM's 1.02 ns hold at the slow corner, while the
clock tree stage had repaired these paths on estimated wires. Route 3
repairs hold again on the extracted routes.
