Trial synthesis and the channel count
=====================================

The whole chip was synthesized at its first complete RTL with CHANNELS set
to 3, 4 and 5, with the project's synthesis settings at the slow corner and a
10 ns clock. Cells include the 71 pads and the SRAMs (10, 12 and 14).

.. list-table::
   :header-rows: 1

   * - CHANNELS
     - Cells
     - Registers
     - Area (mm2)
     - Distance from 32,000
   * - 3
     - 27,328
     - 5,516
     - 4.14
     - 4,672
   * - 4
     - 30,372
     - 6,290
     - 4.73
     - 1,628
   * - 5
     - 33,265
     - 7,064
     - 5.31
     - 1,265

Five channels come nearest 32,000, but the plan's rule takes 5 only with a
measured engine load within 45%. No five-channel load was measured. The
load of one channel at 125 kS/s is the sum over the six spreading factors of
a window's cycles over 400 N. SF12 takes 28,713 cycles in the engine's unit
testbench, 41 over its seven passes of N cycles. Taking the same 41 cycles
for the other factors gives 681, 1,321, 3,113, 6,185 and 14,377 cycles for
SF7 to SF11, so 9.16% a channel and 45.8% for five, above 45%. Five is
therefore not taken, and of 3 and 4, 4 is nearer 32,000. CHANNELS stays 4.

The whole chip with four channels came to 30,641 cells and 6,306 registers
after the channel and detector fixes, and 30,552 cells at placement 3.
