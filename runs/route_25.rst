Route 25: clock gates on the always-on registers
================================================

Sign-off 8 left idle power at 19.1% of the workload's, and route 23 at 18.4%,
against the specification's 15% (section Idle power). The record of routes 22
to 24 found 0.77 mW of route 23's idle figure outside the clock network, and
a free-running clock network of 0.85 mW where the limit leaves it 0.56 mW.
Layout changes alone had stopped there, so the registers that take every
edge at idle were gated in the RTL, after the freeze, with this record as the
reason.

Estimate before the RTL
-----------------------

The layout of route 23 was rebuilt from the committed flow (c2a485e,
``CLOCK_ROOT_GATE_DELAY=8``) and measured again by sign-off's power check with
the workload and with the bench's idle run: 9.5606 mW in all at idle, the same
as in the record of routes 22 to 24. From the idle run's per-instance power,
each free-running register and clock gate was charged its own power, and each
cell of the free-running tree (spine, taps' trees, branches) was shared
equally among the sinks below it. In microwatts at idle:

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 10 44

   * - Group
     - Sinks
     - Own
     - Tree
     - Must take an edge at idle
   * - register file: TIME behind its gate
     - 34
     - 147.7
     - (below its gate)
     - TIME counts every cycle (interface, section Registers), but only its bits 3:0
       change in every cycle; bits 7:4 change in one cycle of 16 and the other 26
       registers in two of 256
   * - register file: interrupt, reset flag, gates
     - 8
     - 19.8
     - 87.9
     - ``irq`` follows EV_COUNT within a cycle; gates are sinks of the free clock
   * - event queue: write, SPI and result pointers, word index
     - 17
     - 72.8
     - 90.9
     - only when an event is written, popped or taken, or a disabled consumer's
       pointer is behind the write pointer
   * - event queue: the 16 slot gates
     - 16
     - 23.5
     - 78.8
     - only when an event is written
   * - event queue: reset flag
     - 1
     - 4.4
     - 5.2
     - opens the gates from ``rst_n`` to the first edge
   * - sample receiver, core side: read pointer, seen write pointer, handshake
       state, word and frame strobes, word and frame gates
     - 19
     - 80.2
     - 122.2
     - only while words wait in the FIFO, the handshake runs or a strobe is set
   * - sample receiver, core side: synchronizers (both stages), reset flag
     - 13
     - 51.9
     - 68.3
     - every edge, because a crossing's synchronizer samples an asynchronous input
   * - result port: word sequencer on ``clk_res``
     - 21
     - 45.6
     - 54.4
     - only while a word is sent or an event is available
   * - result port: take handshake on ``clk``
     - 2
     - 8.6
     - 10.4
     - every edge (two registers, not worth a gate)
   * - SPI slave, core side
     - 13
     - 57.4
     - 74.5
     - every edge: synchronizers of ``spi_cs_n`` and the frame toggles, request state
   * - MBIST
     - 13
     - 53.9
     - 101.4
     - every edge: synchronizers of the TAP's start, abort, ``trst_n`` and ready, and
       the start edge
   * - clock and reset unit
     - 12
     - 31.3
     - 123.2
     - every edge: reset synchronizers, result clock divider, core gate reset flag
   * - edge registers of ``mazzano_core``
     - 3
     - 12.9
     - 25.0
     - every edge: they form the core gate's wake terms
   * - Total
     -
     - 613
     - 847
     -

Own power is about 4.3 uW a register on ``clk``. The tree column is an
upper bound of what a group's removal saves, because the cells of a branch
stay as long as another sink hangs below them.

Decision: the event queue's pointers get one gate, with the slot gates below
it; the sample receiver's core side gets one gate for its 17 registers, with
the word and frame gates below it; the result word sequencer gets a gate on
``clk_res`` with a reset flag of its own; TIME is split over three gates by
how often its bits change. The synchronizers (both stages), the reset flags,
the divider, the core gate's enable logic, the SPI slave's and MBIST's core
sides, ``irq`` and the take handshake keep the free clock. The free-running
registers that remain stand in the same units as before, and the gates of
the event queue, the sample receiver and the register file stay where their
units are, so the free-running spine keeps its seven regions; what shrinks
is the number of sinks in each region and with it the trees below the taps.

Estimate: the gated groups' own power is 348 uW (TIME about 126 of its 148),
and the five new gates and the new reset flag add about 10 uW, so about
0.34 mW less at idle from the registers. Of the 346 uW of tree charged to
the gated sinks, half is taken as saved (0.17 mW). Route 23's 1.627 mW would
fall to about 1.12 mW, 12.7% of a workload of 8.8 mW, and within 15% even if
no tree cell were saved (1.29 mW, 14.6%).

The RTL change
--------------

The gates chosen above were added after the freeze (specification, section
Clock gates; doc/design_review.rst, section Clock gates outside the core
gate). Synthesis gave 30,995 cells, 110 fewer than release 1.1, because the
registers behind the new gates lose their hold multiplexers, and 6,315
registers (one more: the sequencer's reset flag on ``clk_res``). The locked
testbench passed all twelve runs on the new RTL (sign-off's ``bench``, 18 of
18 items), and the unit benches of ``tests/units_a`` and ``tests/units_b``
passed in four states. The lockstep benches of ``tests/gating`` compare
each changed module with its release 1.1 copy in every cycle.

Route 25
--------

Route 25 is the committed flow with ``CLOCK_ROOT_GATE_DELAY=8`` (route 23's
setting) on the new RTL, at 6 threads. Sign-off's power check with the
workload and with the idle run, on the same files:

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 23 (release 1.1 RTL)
     - Route 25
   * - idle, standard cells (mW)
     - 1.627
     - 1.111
   * - workload, standard cells (mW)
     - 8.822
     - 8.276
   * - idle power
     - 18.44%
     - 13.43%
   * - sign-off setup / hold (ns)
     - +0.505 / +0.144
     - +0.463 / +0.126
   * - slack / clocks items
     - 63 / 36 passed
     - 63 / 36 passed
   * - clk mean / spread, slow (ns)
     - 4.51 / 1.58
     - 4.53 / 1.55
   * - scan-mode spread of the scan clock, slow (ns)
     - 1.121 (sign-off 8)
     - 0.894
   * - hold cells (before SRAM inputs)
     - 2,541 (1,058)
     - 2,398 (1,109)
   * - global route, tracks over the cut (after the incremental route)
     - 5 (7)
     - 2,060 (2,025)

Idle breakdown of route 25 (mW)::

    part                   cells    workload mW  leak uW        idle mW  leak uW
    above the gates          245         1.9991     0.12         0.5309     0.13
    clock gates              198         0.1737     0.08         0.0282     0.08
    below the gates         1292         0.9115     0.43         0.0053     0.43
    gated registers         6148         2.8787     4.23         0.0385     4.07
    ungated branches          87         0.2042     0.04         0.2041     0.04
    ungated registers        167         0.2249     0.11         0.2325     0.11
    other logic            35686         1.8714     4.66         0.0589     4.69

Idle fell by 0.516 mW, as estimated (0.51 mW). The workload fell by 0.546
mW as well, because the gated registers also stood still for most of the
workload's cycles, so the ratio came out at 13.4% where 12.7% was estimated.
The free-running spine and the cells above the gates (0.53 mW) are now the
largest part at idle.

The new gates meet their clock-gating checks with room (doc/design_review.rst,
finding list of the clock gates outside the core gate). The 17 result port
registers on ``clk_res`` spread by 0.003 ns at the slow corner (sign-off's
port skew, 0.6 ns allowed), because they now hang on one short branch below
the sequencer's gate.

Global routing overflowed on 1,357 gcell edges, most of them in the 80 um gap
between the first and second SRAM columns: the placer, from a slightly
different netlist, strung MBIST and the TAP down that gap (1,670 cells in
the gap's middle strip against 540 in route 23), across the north-south
buses that the gap carries. Detailed routing still ended without a
violation, but the layout was not taken further; routes 26 to 30 follow.
