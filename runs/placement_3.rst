Placements 3 and 4
==================

Fixes since placement 2:

* Every scan chain starts on a register of the sample clock, the one nearest
  its scan-in pad, so the path from the sample input into the head's scan data
  pin stays within the sample clock. The SPI transmit register takes its
  uninverted clock through a kit mux in test mode, so that every scanned
  register shifts on the rising edge.
* The engine busy and cycle counters count in two 16-bit halves with the carry
  into the upper half registered. A read of the lower half captures the upper
  half with that carry added, so the values read are as before.
* The reset bypass muxes are kit cells, as the clock muxes are.

.. list-table::
   :header-rows: 1

   * - 
     - Placement 2
     - Placement 3
   * - WNS (ns)
     - -9.50
     - +0.61
   * - TNS (ns)
     - -328.2
     - 0.0
   * - Cells (synthesis)
     - 30,641
     - 30,552
   * - Utilization after scan
     - 53.6%
     - 52.4%
   * - Core side (um)
     - 2,661.1
     - 2,691.4
   * - Die side (um)
     - 
     - 3,477.6
   * - Chain lengths
     - 783 x 3, 782 x 5
     - 783 x 7, 782

The core side is chosen by the flow for 53% on the 30.24 um site grid, which
gives 52.4% here. Worst paths of placement 3::

    u_core.g_chan[2].u_chan.u_acc.u_mem -> acc_q[24]                     +0.608
    u_core.u_eng.pins[0][2] -> u_core.u_eng.u_bfly.out_re[5]             +0.755
    u_core.u_eng.pins[0][6] -> u_core.u_eng.u_bfly.out_im[8]             +0.757

The worst path is an accumulator read into its pin register, then the bank
pin registers into the butterfly. The floorplan check passed (macros in four
rows, pads 18 north, 8 south, 22 east, 23 west, eight chains within one flop
of each other, signals on Metal2 to Metal5), and the scan shift simulation of
the placed netlist shifted a pattern through all eight chains.

.. image:: placement.png
   :width: 600

Not run at this placement: clock tree, routing, hold, and the scan and
mbist modes' timing beyond the early sign-off check.

Placement 4 is the CI flow's placement at commit a503c61, after the
scheduler's fixes (reservation, tie order, discarded windows), the
accumulator's byte-lane write and the engine's combinational operand terms.
It has 30,684 cells, WNS +0.59 ns and TNS 0 at global placement,
utilization 52.4% on the same 2,691.4 um core, and chains of 784 and 783
flops. Its placed netlist was proved equal to the RTL in the same run.
