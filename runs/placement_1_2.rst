Placements 1 and 2
==================

Placement 1 ran the flow's stages on the first netlist, in which the
scheduler was still a stub. Placement 2 ran them on the whole RTL. Both
stopped at global placement, which is timing driven, with the scan chains
stitched and the long and wide nets repaired before timing.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Utilization
     - Core side (um)
     - WNS (ns)
     - TNS (ns)
   * - placement 1
     - 25,356
     - 53.4%
     - 2,630.9
     - -9.61
     - -120.1
   * - placement 2
     - 30,641
     - 53.6%
     - 2,661.1
     - -9.50
     - -328.2

Worst paths of placement 2, from the placement report::

    smp_i[5] port                                  -> chain head SCD     -9.498
    u_core.u_regs.busy_count[1]  -> u_core.u_regs.busy_count[26]         -9.180
    smp_i[4], smp_i[7], smp_i[6], smp_i[0], ...    -> chain head SCD     -5.45 to -5.65
    spi_cs_n port                                                        -1.364
    rst_n port                                                           -0.32

Two causes stood out. First, each chain began wherever its band began, so
the path from the scan-in pad, a sample input with 14 ns of input delay, into
the first flop's scan data pin was timed across a clock crossing, and one
chain began on the SPI transmit register, which shifts on the falling edge.
Second, the engine's busy-cycle counter was one 32-bit ripple carry of 30
gates, stretched by long wires (several stages over 1.5 ns at 0.1 pF).

In placement 1 the worst RTL paths were in the engine's complex multiplier
(-4.4 ns into its first stage) and its log magnitude. The multiplier's first
stage became Booth rows reduced in carry-save form with the final add in the
second stage, and log magnitude took three stages. Placement 2 shows no
engine path among the violations.

Not run at these placements: clock tree, routing and the timing of the scan
and mbist modes.
