Clock tree
==========

The clock tree stage builds every tree with leaf clusters of at most eight
sinks (IHP's Liberty fanout limit), buffers at most 200 um apart at the root
and a skew bound of 0.15 ns. The SRAM clock pins are taken off their gated
nets before the tree is built and hung on it afterwards: each SRAM gets a
buffer of its own, fed from the net on the path to its DOUT capture
registers whose arrival leads them by about 0.5 ns. The figures below are
from route 5, measured by ``flow/scripts/clock_tree.py`` on the tool's
arrival report of every register clock pin of the functional mode, as
the mean of early and late arrival. Skew is the spread over the registers,
dividers and clock gates left out; insertion delay is the mean.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Insertion, slow (ns)
     - Skew, slow (ns)
     - Insertion, fast (ns)
     - Skew, fast (ns)
   * - clk
     - 5,981
     - 5.62
     - 0.58
     - 2.34
     - 0.21
   * - clk_res
     - 23
     - 5.99
     - 0.08
     - 2.46
     - 0.03
   * - smp_clk
     - 197
     - 2.68
     - 0.14
     - 1.12
     - 0.08
   * - spi_sclk
     - 47
     - 3.85
     - 0.07
     - 1.63
     - 0.03
   * - tck
     - 40
     - 1.67
     - 0.12
     - 0.72
     - 0.05

These are after routing, on the flow's extraction. At the clock tree
stage, on estimated wires, clk read 5.84 ns and 0.49 ns at the slow corner.
The SRAM clock pins lead their own capture registers by 0.57 to 0.65 ns
(rings and accumulators) and 0.22 to 0.55 ns (banks) at the slow corner::

    lead func_slow u_core.g_chan\[0\].u_chan.u_ring.u_mem 0.647 ns (registers 5.795, SRAM 5.149)
    lead func_slow u_core.u_eng.g_bank\[0\].u_bank.u_mem 0.215 ns (registers 5.846, SRAM 5.631)

The tree of clk holds 2,228 buffers in up to 38 levels. The tree builder
places the clock gates near the root and reaches them about 3 ns before the
last register, then balances the short branches behind the small gates
(each scheduler slot, each event slot) against the engine gate's 1,230
registers with chains of single buffers. The builder counted 0.24 ns of skew in the tree
and up to 0.39 ns more from routing, and reported the 0.15 ns bound as
passed, since it keeps a reserve of 0.69 ns for cells and wires to come.
The divider register of the result clock is reached 1.4 ns early, so that
clk_res lands near clk.

The first build of the tree also showed that the divider's output carried
the scan data of the next register in its chain, so the tree builder took
that load for a clock sink and hold repair left it alone (-0.99 ns at the
slow corner). The stage now moves the data loads of a register that feeds a
clock source behind a buffer of their own before the tree is built.

Not done: the skew bound was not raised to the builder's own reserve, and the
long balancing chains, which cost clock power at idle, were not
traded against a later gate placement.
