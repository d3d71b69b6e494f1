Mazzano-CPD integration notes
=============================

Mazzano-CPD detects chirp spread-spectrum preambles on four receive channels.
It takes 8-bit I/Q samples of every channel on the sample port (west), keeps
them in one ring SRAM per channel, and runs every window of SF7 to SF12 through
one shared transform engine at a 100 MHz core clock. Events of four 16-bit
words are read by a host over SPI (north) and leave on the 16-bit result port
(east). JTAG and the test pins are north, and the core clock and reset south.
The chip is flat on IHP SG13G2, with twelve SRAMs inside a ring of 71 pads on a
die of 3,477.6 um square. Its behaviour is specified in the Mazzano-CPD
specification and, at the ports and registers, in the Mazzano-CPD interface
document. The position of every pad is given in the pad map. Release 1.2 is the
commit 25092e5, whose whole ``make signoff`` is sign-off 9 (SIGNOFF PASS). Release 1.3
is the commit 70c72d5, revision 2 of the interface, made as an ECO on release 1.2's layout
(run record ECO 2):
it adds the error interrupt (CTRL.err_irq_en, STATUS[7]) and returns IDCODE version 2,
and its pins, outline, placement and clock tree are release 1.2's. Figures below are those
of sign-off 9 unless a row names another run. Sign-off 11, the whole sign-off of the ECO'd
chip (SIGNOFF PASS), gave the same timing, port, IR and power figures within 0.01 ns and
0.01 mV. Release 1.4 is the commit 05eccc6, revision 3, made as a second ECO on release
1.3's layout (run record ECO 3): the scheduler counts a gap of 4,096 ``clk`` cycles or more
between frames as a frame period of 4,095, so that windows are no longer held back at slow
frame rates. Its IDCODE stays at version 2, and its pins, outline, placement, scan chains and
clock tree are release 1.3's. Sign-off 12, the whole sign-off of release 1.4 (SIGNOFF PASS),
gave the same port, IR and power figures, with the worst setup slack 0.16 ns lower (+0.50 ns,
into the core clock gate's enable), and ``make handoff`` builds the views of release 1.4, whose
clock-to-output arcs equal release 1.2's.

Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 12 22 16 50

   * - Supply
     - Voltage (slow, typical, fast)
     - Pads
     - Feeds
   * - VDD
     - 1.08, 1.20, 1.32 V
     - 6 ``sg13g2_IOPadVdd``
     - core ring, standard cells, SRAM ``VDD!`` and ``VDDARRAY!``, core side of
       the pad cells
   * - VSS
     - 0 V
     - 6 ``sg13g2_IOPadVss``
     - as VDD
   * - IOVDD
     - 3.0, 3.3, 3.6 V
     - 4 ``sg13g2_IOPadIOVdd``
     - pad drivers and receivers
   * - IOVSS
     - 0 V
     - 4 ``sg13g2_IOPadIOVss``
     - as IOVDD

Two VDD and two VSS pads stand on the north and south sides and one of each on
the east and west sides. Each side holds one IOVDD and IOVSS pair. The voltages
are those of the kit's libraries that the corners use. The SRAM array supply
has no pad of its own. The core grid is described in the specification, section
Power grid. The I/O supply runs around the ring through the abutting pad cells.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 30 36

   * - Port
     - Frequency
     - Source
     - Relation
   * - ``clk``
     - 100 MHz, 25 MHz in scan
     - board
     - core clock
   * - ``smp_clk``
     - 32 MHz
     - forwarded by the front end with the samples
     - asynchronous to every other clock
   * - ``spi_sclk``
     - 10 MHz at most, only inside frames
     - SPI host
     - asynchronous to every other clock
   * - ``tck``
     - 20 MHz at most
     - JTAG host or tester
     - asynchronous to every other clock
   * - ``res_clk`` (output)
     - 50 MHz
     - ``clk`` divided by two inside the chip
     - synchronous to ``clk``, forwarded beside ``res_data``

Every crossing between the asynchronous clocks goes through a two-stage
synchronizer or a Gray-coded pointer. The constraints create every clock with a
50% duty cycle. In test mode ``clk`` replaces ``smp_clk``, ``spi_sclk`` and the
divided result clock, so a scan tester drives ``clk`` alone. The internal
clocks and gates are described in the specification, section Clocks, resets and
modes.

Reset
-----

``rst_n`` clears every register except the TAP asynchronously, so no clock has
to run while it is low. Each clock domain leaves reset on the second rising edge
of its own clock after ``rst_n`` rises. The TAP is reset only by ``trst_n`` or
by five ``tck`` rising edges with ``tms`` high.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Step
     - Host action
     - Chip response
   * - 1
     - Hold ``rst_n`` and ``trst_n`` low, ``test_mode`` and ``scan_en`` low and
       ``spi_cs_n`` high, then start ``clk`` and ``smp_clk``.
     - ``res_clk`` and ``irq`` are low, the queue is empty, and the TAP is in
       Test-Logic-Reset.
   * - 2
     - Release ``rst_n``.
     - The core leaves reset after two ``clk`` edges, the result port after two
       edges of the divided clock, and the sample side after two ``smp_clk``
       edges.
   * - 3
     - Keep ``spi_cs_n`` high for at least 40 ns, then write CTRL.
     - A frame that starts earlier is received whole or ignored whole. CTRL is
       0x0000 after reset, so every channel, both event consumers and ``irq``
       are disabled.
   * - 4
     - Set the channel enables in CTRL.
     - Enabling the first channel resets the sample side. Its handshake ends
       within 12 ``smp_clk`` and 12 ``clk`` cycles, and words are taken from the
       next ``smp_first``.
   * - 5
     - Wait for the first windows.
     - A channel opens no window that ends before 4,096 frames after its start,
       which is 32.8 ms at 125 kS/s.

A board that does not use JTAG should hold ``trst_n`` low. This keeps the TAP
in Test-Logic-Reset, and no MBIST test can start. What each reset alone does is
given in the interface document, section Resets.

Port timing at the board
------------------------

Every budget counts from the clock's edge at its pad, as the board sees it. The
constraints model every input as driven by an ``sg13g2_buf_4`` and load every
output with 10 pF (constraints/board.sdc). An output pad takes about 4.5 ns
into that load at the slow corner. The load is above the output pads'
capacitance limits (0.66 to 2.6 pF) but within their delay tables, and the
sign-off configuration lists those pad pins for that reason.

.. list-table::
   :header-rows: 1
   :widths: 26 26 10 10 28

   * - Ports
     - Reference at the pad
     - Min (ns)
     - Max (ns)
     - Constraints
   * - ``smp_valid``, ``smp_first``, ``smp_i``, ``smp_q``
     - input after ``smp_clk`` rise
     - 2.0
     - 14.0
     - sample_port.sdc
   * - ``res_valid``, ``res_data``
     - output before the next ``res_clk`` rise
     - 0.0
     - 9.0
     - result_port.sdc
   * - ``spi_mosi``
     - input after ``spi_sclk`` rise
     - 0.0
     - 40.0
     - spi.sdc
   * - ``spi_miso``
     - output before ``spi_sclk`` rise, launched on the fall
     - 0.0
     - 40.0
     - spi.sdc
   * - ``irq``
     - output before the next ``clk`` rise
     - 0.0
     - 0.0
     - spi.sdc
   * - ``tms``, ``tdi``
     - input after ``tck`` rise
     - 0.0
     - 10.0
     - jtag.sdc
   * - ``tdo``
     - output before ``tck`` rise, launched on the fall
     - 0.0
     - 10.0
     - jtag.sdc
   * - ``spi_cs_n``, ``rst_n``, ``trst_n``
     - asynchronous, bounded to 10 ns from the pad
     -
     - 10.0
     - spi.sdc, resets.sdc, jtag.sdc
   * - ``test_mode``, ``scan_en``
     - static, held at 0 in func and mbist
     -
     -
     - func.sdc, mbist.sdc

An output budget is the external delay before the receiving edge. ``spi_miso``
must therefore reach its pad 40 ns before the rise that follows its launching
fall, which leaves 10 ns at 10 MHz. In the same way ``tdo`` leaves 15 ns at
20 MHz. The constraints take ``spi_cs_n`` as asynchronous, so the 40 ns SPI budget that the
interface document lists for it is not timed. In scan mode every port except
``clk``, ``res_clk`` and the JTAG pins is timed at 0 ns min and 10 ns max
against ``clk`` at 40 ns (constraints/test.sdc), and the JTAG pins keep the
budgets above.

Sign-off 9 met every budget in every mode at every corner, with setup slack of
+0.66 ns in func and mbist (+0.67 ns from ``irq`` to its pad) and +1.24 ns at
the scan outputs at the slow corner, and hold slack of +0.42, +0.24 and
+0.14 ns at the slow, typical and fast corners.

Test
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - Constraints
   * - func
     - 0
     - 0
     - 100 MHz
     - constraints/func.sdc
   * - scan
     - 1
     - 1 to shift, 0 to capture
     - 25 MHz
     - constraints/scan.sdc
   * - mbist
     - 0
     - 0
     - 100 MHz
     - constraints/mbist.sdc

Scan
~~~~

Eight chains hold 6,267 scan flops. Chain k shifts in on ``smp_i[k]`` and out
on ``res_data[k]``, where a multiplexer in front of the pad selects the chain
while ``scan_en`` is high. The TAP is not scanned.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in
     - Scan out
     - Flops
   * - 0 to 2
     - ``smp_i[0]`` to ``smp_i[2]``
     - ``res_data[0]`` to ``res_data[2]``
     - 784 each
   * - 3 to 7
     - ``smp_i[3]`` to ``smp_i[7]``
     - ``res_data[3]`` to ``res_data[7]``
     - 783 each

During shift and capture ``test_mode`` is high, ``clk`` runs at 40 ns,
``trst_n`` is held low, and ``rst_n`` is held high. In test mode the reset
synchronizers are bypassed, so ``rst_n`` acts directly on every register, and
every clock gate is open. Scan inputs must be stable from 10 ns after a rising
edge of ``clk`` at its pad until the next rising edge, and scan outputs are
valid in the last 10 ns before each rising edge. Shifting 784 cycles loads every
chain, the shorter chains taking one leading bit more. Each chain starts on a
register of the sample clock next to its scan-in pad.

The shift simulation of sign-off 9 passes a pattern through every chain of the
routed netlist and reads it back unchanged. The chain order lives in the routed
netlist only. The project writes no scan definition file and no test patterns.

MBIST
~~~~~

MBIST runs March C- on all twelve SRAMs in parallel at the core clock, started
and read through the TAP. ``test_mode`` and ``scan_en`` are low, ``rst_n`` is
high, ``clk`` runs at 100 MHz and ``tck`` at up to 20 MHz. The instruction is
MBIST (0b1000), which selects a 16-bit data register, shifted least significant
bit first. Its fields are given in the interface document, section TAP and
MBIST.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Step
     - TAP action
     - Result
   * - 1
     - Pulse ``trst_n`` low, or clock five ``tck`` edges with ``tms`` high.
     - IDCODE 0x24D43001 is selected (0x14D43001 in release 1.2 and earlier).
   * - 2
     - Shift-IR 0b1000.
     - MBIST is selected.
   * - 3
     - Shift-DR 0x0000, then 0x0001.
     - The test starts on the change of the start bit from 0 to 1, and STATUS[4]
       shows the core held.
   * - 4
     - Wait at least 10,500 ``clk`` cycles (105 us), then Shift-DR 0x0001 until
       bit 1 (done) is captured.
     - Writing start as 1 again does not restart the test. At the end the core
       is released, and every channel restarts as after a reset with its ring
       and accumulator contents lost.
   * - 5
     - Read bit 2 (fail) and bits 15:4 (fail map) of the last capture, then
       Shift-DR 0x0000.
     - The start bit is 0 again, so a later 0x0001 starts a new test.

An update with abort (0x0003), ``trst_n`` low or Test-Logic-Reset ends a test during
March C-, and busy, done and fail then read 0. The fail map names the SRAM:

.. list-table::
   :header-rows: 1

   * - Bits
     - SRAMs
     - Instance (bit b)
   * - 4 to 7
     - rings 0 to 3
     - ``u_core.g_chan[b-4].u_chan.u_ring.u_mem``
   * - 8 to 11
     - accumulators 0 to 3
     - ``u_core.g_chan[b-8].u_chan.u_acc.u_mem``
   * - 12 to 15
     - banks 0 to 3
     - ``u_core.u_eng.g_bank[b-12].u_bank.u_mem``

On sign-off 9's routed netlist, driven at its pins through the TAP at the core
clock, the IDCODE reads 0x14d43001, a test with no fault passes every SRAM, and a
stuck-at bit planted in each of the twelve SRAMs in turn is reported in its
fail-map bit (``make mbist-netlist``). The test's copy for releases 1.3 and 1.4
expects 0x24d43001. The same test runs on the RTL
(tests/mbist_fault).

Power
-----

Peak power is the bench's workload, with preambles on every channel at every
spreading factor. Idle is every channel disabled with every clock running. Both
come from sign-off's power check on the extracted layout at the typical corner.

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - Figure
     - Value
     - Run
   * - Peak power, whole chip
     - 17.82 mW
     - sign-off 9
   * - of which standard cells, SRAMs, pad cells
     - 8.23, 1.66, 7.93 mW
     - sign-off 9
   * - Idle power, standard cells
     - 1.12 mW, 13.66% of the workload's (limit 15%)
     - sign-off 9
   * - Static IR drop at peak power, fed at the pads
     - VDD 1.65 mV (0.138%), VSS 2.20 mV (0.184%), limit 1.6%
     - sign-off 9
   * - Current density at 1.25 times the current
     - at most 30.6% of the bound of 70% of the DC limit (VSS Metal1 rail), vias at most 9.3%
     - sign-off 9

The power figures are averages over the bench's measurement windows, which are
the workload's counter window and the idle window after the core gate has
closed. The idle run draws 0.01 mW in the SRAMs and 7.92 mW in the pad cells.
The SRAM power comes from the SRAMs' Liberty views and is an estimate, and so is
its share of the drop and of the current density. The IR drop covers VDD and
VSS, and leaves out the current of the pad cells and the I/O supply.

Open items
----------

The chip passes sign-off (sign-off 9). These items stand in the pending list
of the sign-off configuration as the project's own:

* Global routing keeps 6 tracks over a 15% capacity cut on single gcell edges
  in the gap between the first two SRAM columns, with free tracks on each;
  detailed routing is clean.
* Clock insertion 4.53 ns and skew 0.62 ns at the slow corner, against aims of
  about 3.5 and 0.5 ns. Timing is met.

Sign-off 9's DRC counted no marker (the 884 Pad.fR markers where bond pads meet
their I/O cells are not counted by sign-off). The SRAM clock pins lead the
register mean by 0.04 to 0.45 ns at the slow corner, against the
specification's lead of about 0.5 ns for every SRAM. In scan mode the
registers on the scan clock spread by 0.70 ns at the slow corner, against
sign-off's port skew limit of 1.2 ns.

Hand-off files
--------------

``make handoff`` builds the routed chip, writes these files to build/handoff
and checks them. The views other than the GDS come from the routed database
(build/flow/8_route.odb) and its extraction. Sizes and figures in this section
are from ``make handoff`` on the routed database of sign-off 9 (25092e5), where
it built and checked every view, with the model arcs at 10 pF of ``clk`` to
``irq`` at 8.32, 5.04 and 3.36 ns and of ``clk`` to ``res_data[0]`` at 12.15,
7.39 and 4.88 ns (slow, typical, fast).

.. list-table::
   :header-rows: 1
   :widths: 24 46 12 18

   * - File
     - Content
     - Size
     - Use
   * - mazzano.gds
     - routed layout with the kit's cells and SRAMs, seal ring and fill (DRC
       clean in sign-off 9)
     - 124 MB
     - mask data, chip-level DRC and LVS
   * - mazzano.lef
     - abstract of the die (3,477.6 um square) with every layer from Metal1 to
       TopMetal2 blocked, and 55 pins on Metal5, each shape the 70 um square of
       one of its net's bond pads (71 shapes: 51 signal pins, and the four
       supplies at every one of their pads)
     - 27 kB
     - placement in a package or a higher level
   * - mazzano_slow.lib, mazzano_typ.lib, mazzano_fast.lib
     - timing models at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C, func mode,
       one cell ``mazzano`` with the 51 signal ports
     - 118 kB each
     - board and system timing
   * - mazzano.v
     - routed netlist without supply pins, the bond pads of the supply pads
       tied to 1'b1 or 1'b0
     - 12 MB
     - gate-level simulation, equivalence
   * - mazzano.spef
     - the router's extraction at nominal capacitance, with the port nets
       reduced to their pins
     - 71 MB
     - timing with parasitics
   * - mazzano_func.sdc, mazzano_scan.sdc, mazzano_mbist.sdc
     - constraints of each mode as the timer writes them from
       constraints/func.sdc, scan.sdc and mbist.sdc, with propagated clocks
     - 16 kB each
     - timing of each mode with the netlist and SPEF

The router's extraction counts the metal of each bond pad as wire, 1.62 pF on
every one of the 51 signal port nets, which sign-off's extraction does not
(run record Routes 6 to 8). A port net has no routed wire, since the pad cell's
pad pin abuts the bond pad that carries the port's pin. In mazzano.spef each
port net therefore keeps its three connections (port, pad cell and bond pad)
joined by zero-ohm links, without capacitance, and the pad cell's pin
capacitance comes from its Liberty view. The port nets ``clk`` and
``res_data[0]`` carry 1.620 pF each in the router's extraction and 0 fF in
mazzano.spef.

Each timing model is written in a session with only its corner loaded,
because with several corners loaded the fast model gets the slow corner's
clock-to-output delays. The sessions read mazzano.spef with the capacitance
scaled by 1.12 at the slow corner and 0.88 at the fast corner, as sign-off does,
and the func SDC without its ``set_driving_cell`` lines, so that no arc counts
the board's driver. The models hold no OCV derate, which the user applies. The
model writer leaves out the SDC's clock-to-clock exceptions, which bound paths
inside the chip only. Arcs are taken from ``clk`` for ``irq``, ``res_valid``
and ``res_data`` (the result clock is divided from it), from the falling edge
of ``spi_sclk`` for ``spi_miso`` and from the falling edge of ``tck`` for
``tdo``. The output ``res_clk`` has no arc, so the result port is timed
against it only with the netlist and SPEF. The output pins keep the pad cells'
capacitance limits, which the 10 pF board load exceeds (see Port timing at the
board).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure (ns)
     - Slow
     - Typical
     - Fast
   * - ``clk`` to ``irq``, model at 10 pF
     - 8.28
     - 5.05
     - 3.39
   * - ``clk`` to ``res_data[0]``, model at 10 pF
     - 12.50
     - 7.64
     - 5.06
   * - ``clk`` to ``res_valid``, model at 10 pF
     - 12.41
     - 7.62
     - 5.09
   * - ``res_data`` setup slack against ``res_clk``, netlist and SPEF
     - +6.72
     - +8.23
     - +9.05
   * - ``res_data`` hold slack against ``res_clk``, netlist and SPEF
     - +1.54
     - +0.77
     - +0.37

The model delays are the late arcs at zero clock slew. The slack figures come
from the model sessions (views/ports_CORNER.txt in the flow's results), with
the func constraints and 5% OCV.

``make handoff`` fails unless every view passes these checks:

* The Liberty files read back in the open timer (sta), and every clock-to-output
  arc grows from fast to typical to slow.
* The LEF reads back, and each pin's shapes are exactly the bond pads of its net
  in the routed DEF.
* Each mode's SDC reads back with the netlist and SPEF without a warning or
  error, so every name matches, and creates only propagated clocks.
* Every port net of the SPEF keeps the connections of the router's extraction
  and carries at most 5 fF.

``make flow-views-check-test`` shows that the checks refuse the router's SPEF
with its bond pads, a LEF pin moved by 1 um, models with the fast and slow
corners swapped, and an SDC that names an unknown port. After
``make flow-final``, ``make handoff`` took 29 s in sign-off 9's clone.

The IR, current density and idle power reports come from ``make signoff`` and
are summarized in the run record Sign-off 9 (``make reports``
writes the IR and current density reports with a map picture of each rail).
``make handoff`` does not collect them. The pad map is handed over as a
separate document.
