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
