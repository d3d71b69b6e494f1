Mazzano-CPD design review
=========================

The Mazzano-CPD architecture was reviewed against the Mazzano-CPD requirements before design
work began. Each finding was shown with a concrete case worked through the architecture, which
now carries every fix listed. Findings 1 to 13 come from the first review. Findings 14 to 16 come
from a second review of the corrected architecture, and all three were upheld and fixed. A later
change of the architecture is reviewed in the same way and added here.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Windows start every half symbol, so a repeating chirp peaks N/2 bins apart in consecutive
       windows. At SF7 with the symbol boundary at sample 10 and an offset of +3 bins, windows at
       0, 64, 128 and 192 peak at 121, 57, 121 and 57, and no bin repeats.
     - high
     - A window that starts an odd number of half symbols into the grid is dechirped with the
       reference times (-1)^n (phase + 2,048 at odd n).
     - Odd-offset detection runs at every SF, candidate events checked against the model.
   * - 2
     - Offset and timing as (u + d)/2 and (u - d)/2 modulo N are ambiguous by N/2 and ignore the
       distance between the windows. At SF12 with an offset of -5 bins and the boundary 100
       samples in, u = 3991 and d = 95 give 2043 and 1948 where 4091 and 3996 are true.
     - high
     - 2f = u + d + (w_d - w_u) mod N as a signed value in [-N/2, N/2), halved with one fraction
       bit and valid for abs(f) < N/4, and timing = w_u + f - u.
     - Detection runs with offsets of both signs at both window parities, every event field
       against the model.
   * - 3
     - With the radix-2 pass last, the bank map puts points 4r+1 and 4r+2 in one bank row (SF7
       points 1 and 2 both in bank 1, row 0), and a quarter of every odd-SF window is overwritten.
     - high
     - The radix-2 pass comes first, on the top address bit, and the last pass is radix-4 for
       every SF. The map was enumerated one to one and conflict free for SF7 to SF12.
     - Engine window vectors for every odd SF against the model, and the assertion that no bank
       row is written twice in a load pass.
   * - 4
     - With bins 8w to 8w+7 in accumulator word w, the SF8 last pass emits bins 0, 64, 128, 192,
       16, 80, 144 and 208, that is words 0, 8, 16, 24, 2, 10, 18 and 26, eight reads and eight
       writes in eight cycles on a single-port macro.
     - medium
     - The accumulator is packed in last-pass output order, and the peak search turns a position
       into its bin by digit reversal.
     - ``sf12_window_cycles``, and the assertion of at most two accumulator accesses in any
       eight cycles.
   * - 5
     - Five channels load the engine by 45.0% before overhead and about 45.7% with it, above the
       45% goal, and the cell estimates for three and four channels tie at 1,000 from 32,000.
     - medium
     - CHANNELS is 3 or 4, and 5 only with a measured load within 45%. A tie goes to 4.
     - ``engine_load_pct`` goal in every sign-off run, and the channel count from the first
       synthesis in the runs table.
   * - 6
     - With the window grid taken from per-channel sample counters, channel 1 re-enabled after
       1,792 frames ends its SF12 windows 2,048 frames, or 0 modulo 2,048, from channel 0's. Both
       SF12 windows are ready together, and 36 samples of one are overwritten before it starts,
       every 16.4 ms.
     - high
     - One frame counter in ``smp_rx``, untouched by enables and resets. Channel c ends windows
       at frame counts 256c mod N/2, and a channel opens no window for 4,096 samples after it
       starts.
     - The re-enable run: channel 1 re-enabled after 1,792 frames, both channels' SF12 windows
       processed and MISSED at 0.
   * - 7
     - When every window of channel 0 is ready at once, 75,264 cycles of work are queued. SF7,
       with its ring deadline of 3.18 M cycles, runs last at 72,704, after its next window was
       ready at 51,200, so one SF7 window per channel is lost every 2,048 samples.
     - high
     - The deadline is the earlier of the ring overwrite and the next window of the same channel
       and SF. The order is SF12, SF7, SF8, SF9, SF10, SF11.
     - The bench's workload run counts processed and missed windows per channel and SF (DONE and
       MISSED), and MISSED must be 0.
   * - 8
     - BIST_EN may not change within a cycle of an access, but MBIST was entered while the engine
       reads every bank every 4 cycles. Exit and ``trst_n`` leave the first functional access
       undefined, and the rings still hold March data afterwards.
     - medium
     - A test first holds the core in soft reset and switches BIST_EN with two idle cycles on
       each side, in reverse on exit and on ``trst_n``, and the chip restarts as after a reset.
       The functional and BIST clocks of a port share one gated net.
     - The MBIST-in-mid-window run (enter and leave a test in the middle of a window, then
       detection resumes), and the MBIST run on the final netlist.
   * - 9
     - Resetting one side of the 8-word sample FIFO alone: a sample-side reset at read pointer 5
       shows 11 words to the reader, and 11 stale entries reach the rings. A core reset alone lets
       the write side accept words behind a reset.
     - medium
     - Either reset clears both pointer sets through a handshake, words are dropped while either
       side is in reset, and numbering restarts at the next ``smp_first``.
     - The reset runs: each domain reset alone mid-frame, with a sample in the first cycle after
       the release.
   * - 10
     - Bands of macros west, centre and east with turned banks leave about 50 um for four routing
       gaps after the macro columns (2,117 um), halos and the engine's rows, in a core fixed at
       freeze.
     - high
     - Four rows of three unturned macros facing two horizontal channels, rings in a west
       column, channels sized from their cell counts plus 80 um before freeze.
     - The placement and global-route record: first placement and global route without
       overflow, with the layout picture, and the floorplan check in CI.
   * - 11
     - About 1,800 registers stay clocked with every channel disabled (event queue 1,070,
       scheduler, register file, FIFO, divided and other clocks), which gives idle power of 27 to
       31% of full load against 15%.
     - high
     - Clock gates on every register group with a load enable, the ``smp_clk`` domain gated when
       every channel is off, and a core gate that stops the channels, the scheduler and the
       engine at idle. The registers left clocked at idle are counted in the specification.
     - The idle-power script on the idle run against the workload, on every layout run.
   * - 12
     - A rotation needs cos and sin, two lookups in a quarter-wave table, so one table gives a
       rotation every other cycle. The SF12 window then takes at least 32,768 cycles and the load
       rises to about 54%.
     - high
     - An eighth-wave table of 512 (cos, sin) pairs, one rotation a cycle.
     - ``sf12_window_cycles`` goal, under 29,000.
   * - 13
     - Turned SRAMs would run their Metal4 supply pins east to west, parallel to Metal5, so no
       stripe could cross them.
     - medium
     - No SRAM is turned. Metal5 stripes cross the upright Metal4 pins, and TopMetal1 drops onto
       the stripes.
     - The grid and IR checks of sign-off, and the current-density script.
   * - 14
     - The offset and timing formulas counted the half-symbol shift twice when the up and down
       windows are an odd number of half symbols apart. At SF7, u = 0 held from the odd window at
       w_u = 64 and d = 0 at w_d = 1,024 give f = -32 and timing 32 where both are 0.
     - high
     - N/2 is added back to each bin that comes from a (-1)^n window before the formula is
       applied.
     - The model's injected-offset check, and the bench's odd-offset detection runs.
   * - 15
     - The accumulators were never initialised, so power-up contents or an old packet's peak
       raised false candidates. With L = 3, one bin at 255 stays above the falling mean for four
       windows.
     - medium
     - A valid bit for each channel and SF, cleared by reset, channel enable, restart, MBIST and
       return to search. The first window then treats the old bins as 0.
     - The channel unit testbench, against the model's valid bits, and the re-enable of
       channel 1 in the bench's high-SF detection run. Sign-off's gatesim runs the bench on the
       routed netlist from random register and memory contents, and passed 24 of 24 runs in
       sign-off 6.
   * - 16
     - A sample-side reset spliced the ring, so the detectors continued across the gap and formed
       results with a wrong offset.
     - high
     - Every channel restarts after any sample FIFO reset (write buffer, detectors and the
       4,096-new-sample rule), from a frame count that is a multiple of 4.
     - The model's restart scenario, the restart sequences of the channel and sample receiver
       unit testbenches, and the sample soft reset of the bench's resets run.

The review also corrected three figures of the architecture that caused no fault:

* SRAM hold at the slow corner reaches 1.38 ns on address and 1.22 ns on data inputs, so
  1.4 ns is allowed for the repair at the pins.
* 10 pF exceeds the maximum capacitance of every output pad (0.66 to 2.6 pF), so the outside
  pins are listed as macro pins in the sign-off configuration, and the outputs use 16 mA or 30 mA
  pads.
* The cell ceiling of the sign-off limits stays at 64,000, twice the 32,000 estimate, because
  synthesis settings alone move the count by half. The planned size is held to 32,000 by the
  channel count rule and the runs table.

Core clock gate
---------------

The core clock gate, which stops the clock of the channels, the scheduler and the engine at idle,
changed the architecture after sign-off 5 and was reviewed in the same way. Its findings continue
the numbering above.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - The enable-path budget of 10 - 5.28 - 0.3 = 4.4 ns left out the latest launching leaf
       (0.3 ns of skew), 5% on-chip variation on the about 5 ns of launching clock path not shared
       with the gate (about 0.27 ns) and the core gate's clock-to-output in every launching
       leaf's clock (0.2 to 0.3 ns), and did not credit the gate's clock latency L_cg. About
       3.6 ns + L_cg are left. An enable path closed to 4.4 ns can miss the gate's setup, and a
       late enable removes the first edge of a wake.
     - medium
     - The derivation in the specification is corrected and marked as an estimate. The flow's
       static timing analysis of the clock-gating setup check on the core gate in ``func`` and
       ``mbist`` at the slow corner is the measure.
     - Flow STA of the clock-gating check on the core gate.
   * - 18
     - The bench measured idle from 100 cycles after ``rst_n``, while the frame period counter
       keeps the core gate open for 4,096 cycles after ``rst_n``, about a fifth of the 200 us
       window. The idle figure then includes a running core clock.
     - medium
     - The idle window starts after the core gate has closed, and the run fails on any edge of
       ``core_clk`` (``u_core.core_clk``) in the window.
     - The bench's ``idle`` run.
   * - 19
     - A fault in the enable logic is not observable by scan, because ``test_mode`` holds the gate
       open, nor by MBIST, which opens the gate through separate terms. A fault that drops a term
       shows only in operation, for example as a window in the engine that stops when the last
       channel is disabled.
     - medium
     - A bench case disables the last channel with an SF12 window running and checks DONE, BUSY,
       that no event is raised and that ``core_clk`` has no edge after the gate has closed.
     - The bench's ``gate_close`` run.
   * - 20
     - The interface stated that the sample port takes no words at idle. After a sample soft reset
       at idle, or the handshake after ``rst_n``, a frame that starts in the 5 to 6 ``smp_clk``
       edges before the sample gate closes again can be taken whole. FRAME counts it, and the frame
       period term keeps the core gate open for 4,096 more cycles.
     - low
     - The interface document, section Idle, states this case.
     - The interface text.

The review also worked a channel enable from idle through the gate, in mid-traffic. The write
sets CTRL.chan_en at ``clk`` edge t, and the core gate and the channel's gates both open at edge
t+1. The sample soft reset, the restart of every channel and the first frames then follow as
without the gate, and no fault was found. The enable has no register of its own,
because a registered enable would open the core gate only at t+2 and lose the first cycle of
every wake. The bench's ``wake`` run covers this case.

Clock gates outside the core gate
---------------------------------

The gates on the event queue's pointers, the sample receiver's core side, the result word
sequencer and TIME's upper bits (specification, section Clock gates) changed the clock
structure after sign-off 8. A reviewer who had no part in the change was given the requirements,
the specification, the interface document and the change, and worked the cases below through
the RTL, by hand and with its own side-by-side simulations of the release 1.1 and the gated
modules. Its findings continue the numbering above.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - ``clk_res`` comes from a register of ``clk``, so in a zero-delay simulation it rises after
       the ``clk`` registers of the same edge have taken their new values. Release 1.1's
       sequencer took an event written at a ``clk`` edge where ``clk_res`` rises at that very
       edge, which the chip, with the hold check between the two clocks met, never does. The gate's
       latch closes at that edge, so the gated RTL sends such an event one result cycle later
       than release 1.1 did in simulation, and the claim that nothing changes at the ports does
       not hold in a zero-delay simulation.
     - medium
     - The specification (section Clock gates) states the case and the interface document
       (section Result port) states the latency: the first word is launched at the first rising
       edge of ``clk_res`` after the ``clk`` edge that writes the event, never at that edge. The
       gated RTL now simulates as the chip behaves.
     - The result port's lockstep bench, which changes its inputs 1 ns after an edge for this
       reason; sign-off's timing check of the hold paths from ``clk`` to ``clk_res``; the
       testbench's ``result`` run, which passes unchanged.
   * - 22
     - The specification said that the sequencer's reset flag holds its gate open from
       ``rst_res_n`` to the first edge after it, so that the registers take their reset values.
       ``clk_res`` stands still while ``rst_n`` is asserted, so the flag can open no edge during
       the reset, only the first edge after it.
     - low
     - The sentence now says what the flag does: it opens the first ``clk_res`` edge after the
       reset, at which CTRL.res_en is 0, so the sequencer takes its idle values there also where
       a simulator saw no edge on the reset. The flag is kept, as in every other unit.
     - The testbench's ``result`` and ``resets`` runs; the project's four-state netlist run with
       no unknown control output after reset.
   * - 23
     - The interface document's table of the new gates left out two conditions that the RTL
       handles: the handshake request when the first channel is enabled, for the sample
       receiver's gate, and the cycle after a carry out of bit 15, in which TIME_HI's count
       steps, for TIME's upper gate.
     - low
     - Both rows are completed.
     - The interface text; the sample receiver's and the register file's lockstep benches.

The reviewer found no fault in the other cases it was given:

* An EV_DATA pop in the first cycle after the event queue's pointer gate has closed opens the
  next edge through the pop term, the same edge at which the pointers move without the gate
  (20,063 such pops in its random runs, no mismatch).
* An event pushed while the result sequencer's gate is closed, on the phase where ``clk_res``
  falls, starts at the same edge as without the gate. The other phase is finding 21.
* A channel enabled while the sample receiver's core side is gated, with a frame in flight,
  with soft resets, ``rst_n`` pulses and the sample clock stopping at random: no mismatch in
  500,000 cycles.
* The sample, result and counter soft resets, ``rst_n`` and an MBIST entry while the gates are
  closed: each opens the gates it needs through its own term, and MBIST reaches none of the
  changed units.
* In scan mode ``test_mode`` opens every new gate, the nested ones included, and the new reset
  flag is an ordinary scan register. The new enable logic, like that of every other gate, is
  not observable by scan, because the test enable holds the gates open.
* TIME at every carry boundary, at saturation, and with a TIME_LO read or a clear in a carry
  cycle: no mismatch.

The reviewer also noted two enable terms that are implied by others (the SPI word index term of
the pointer gate, implied by the pointer comparison, and ``frame_tick`` of the sample receiver's
gate, implied by ``word_valid``), so that removing either changes no register.

The clock-gating setup and hold checks of the new gates were read from the flow's timing on the
extracted routes of route 25 (func mode, slow corner for setup and fast for hold), where every
one is met:

.. list-table::
   :header-rows: 1

   * - Gate
     - Setup slack, slow (ns)
     - Hold slack, fast (ns)
   * - event queue pointers (and its copy in region 14)
     - +4.26
     - +0.79
   * - sample receiver core side (and its copy in region 7)
     - +1.17
     - +0.63
   * - result word sequencer, on ``clk_res``
     - +6.82
     - +0.32
   * - TIME, bits 3:0 / 7:4 / upper
     - +6.29 / +6.95 / +5.88
     - +0.39 / +0.40 / +0.39
   * - core gate, for comparison
     - +0.70
     - +1.75

Revision 2
----------

Revision 2 (the error interrupt and IDCODE version 2, specification section Revisions) is made
as an ECO on release 1.2's frozen layout. A reviewer who had no part in it was given the
requirements, the changed interface document and specification and the revision 2 ECO plan, and
worked the cases below through the documents, without the RTL. Its findings continue the
numbering above. Each was fixed in the documents or the plan before the RTL patch was written.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - The plan removes the old gates that lose every load, but its frozen table kept the whole
       placement with only the new register and fillers excepted, so each removed gate fails
       sign-off's frozen placement check.
     - high
     - The removed gates are listed by name in the frozen table's exceptions, with the reason.
       ECO 2 keeps the old cones and removes none, so only the new registers stand there.
     - Sign-off's frozen check on the ECO'd layout.
   * - 25
     - A new four-input gate of 6 sites placed on an 8-site filler leaves a gap of 2 sites, in
       which the N-wells of the neighbours stand 0.48 um apart against the 0.62 um of rule NW.b.
       Removed gates leave gaps too.
     - high
     - Every empty site is filled again with filler cells after placement, and the place step
       fails on a row with an empty site.
     - The place step's own check; sign-off's DRC.
   * - 26
     - The specification's table of clock gates gave the register file's and TIME's enables
       without the writes that clear them. Built from the table, a CTRL write with TIME at 0x25
       would leave bits 7:4 at 2, and a write clearing DROPPED at idle would leave DROPPED as it
       was. The RTL opens each gate on those writes.
     - medium
     - The table names the four register file gates and gives every enable with its clearing
       writes. The interface's Idle section no longer says that only four groups are gated.
     - The ``regs`` run of the testbench copy: a CTRL write with TIME at 0x25, and a write
       clearing DROPPED with every channel disabled.
   * - 27
     - The latency table had no row for CTRL.spi_ev_en, whose clearing sets EV_COUNT to 0, and
       the interface gave no bound in ``clk`` cycles for an SPI read, so the fall of ``irq``
       after the pop of the last word could not be checked from the ports.
     - medium
     - The CTRL row names spi_ev_en, and a read and its side effects take place within 5
       ``clk`` cycles of rising edge 8.
     - The ``regs`` run of the testbench copy.
   * - 28
     - Several windows can be found missed in one cycle, and the documents did not say how MISSED
       counts them, nor what a clearing write or a soft reset does to those not yet counted.
       Two implementations differ at ``irq`` after such a write.
     - medium
     - The interface states that MISSED counts at most one window an edge, at separate edges in
       the order the scheduler finds them, and that neither a clearing write nor a soft reset
       discards windows still to be counted. This is release 1.2's behaviour, now written down.
     - The ``regs`` run of the testbench copy: an SF7 and an SF8 window missed at one frame,
       and a write clearing MISSED at the first count.
   * - 29
     - The interface told software to tell the revisions apart by writing CTRL bit 15, but a
       plain write of 0x8000 disables every channel and consumer and clears BUSY and TIME, and
       IDCODE is not readable over SPI.
     - medium
     - The interface describes the probe as a read-modify-write after ``rst_n``, before channels
       and consumers are enabled, notes that it clears BUSY and TIME and can raise ``irq``, and
       names IDCODE as the means of a host with JTAG.
     - The ``regs`` run of the testbench copy.
   * - 30
     - The plan matched nets by random simulation, which cannot tell a 32-input OR from a
       constant 1, and the routed netlist's scan muxes differ from the new netlist unless
       ``scan_en`` and ``test_mode`` are held at 0.
     - medium
     - The patterns hold ``scan_en`` and ``test_mode`` at 0 and weight register bits towards 0,
       and the netlist of the ECO's first step is compared with the new synthesized netlist at
       every register, port and macro pin on fresh patterns before placement. A proof at that
       point was tried and gives no answer, because the equivalence proof does not conclude on a
       routed netlist against RTL, release 1.2's included.
     - The cone script's comparison before placement; sign-off's equiv check, which proves the
       ECO'd layout equal to the new synthesized netlist; ``make eco-equiv``, which proves that
       netlist equal to the patched RTL.
   * - 31
     - Repair on the touched nets could resize the old cells that drive them, or buffer the
       clock leaf net that the new register joins, against the plan's bounds of no resized cell
       and no new clock cell. Rerouting that leaf changes the arrival at its old sinks.
     - medium
     - Every old cell is untouchable in repair, and the clock, reset and scan enable nets are
       left out of it. The route step reports the arrival change at the leaf's old sinks.
     - Sign-off's frozen check and the goal of no resized cell; the ECO run record.
   * - 32
     - The specification's budget of the new ``irq`` path quoted an offset of about 1 ns beside
       a measured 1.6 ns, did not say that its arrivals already carry OCV, and called the
       32-input OR two gate levels, where four-input gates need three.
     - low
     - The budget gives the measured arrivals with OCV as applied, and three gate levels.
     - Sign-off's slack check on the ECO'd layout.
   * - 33
     - "``irq`` rises two edges after the cycle of the drop" could be read as edge 2 of the
       latency table, which gives edge 1.
     - low
     - The sentence counts from the edge at which DROPPED counts the drop.
     - The ``regs`` run of the testbench copy.
   * - 34
     - The plan's cell estimate added up to 23, not 25, and left out hold buffers on the scan
       nets and antenna diodes.
     - low
     - The estimate is corrected to 23 to 50 cells.
     - The ECO run record.
   * - 35
     - Revision 2 made two figures of the specification out of date: the configuration gate's 44
       registers and the scan chains of equal length.
     - low
     - The table gives 45 registers in revision 2, and the chains are equal within one flop.
     - The specification text.
   * - 36
     - The plan did not say that the scan shift simulation needs the new chain length, nor list
       the directed cases.
     - low
     - The plan says that the ECO writes the chain report again, and lists the cases.
     - The project's scan shift simulation on the ECO'd netlist.
   * - 37
     - The interface did not say whether a clear of BUSY and TIME also clears BUSY_HI and
       TIME_HI.
     - low
     - A clear leaves them as last captured, as the RTL of every release does.
     - The ``regs`` run of the testbench copy.

The reviewer found no fault in these cases: a write clearing DROPPED in the cycle of a drop;
``err_irq_en`` set while MISSED is saturated; ``rst_n`` and each soft reset alone with the error
interrupt high; every channel disabled and then a clearing write (once finding 26 was fixed); a
MBIST test and scan shift with the new register; a CTRL write that sets ``err_irq_en`` and clears
``irq_en``; reads of STATUS, CTRL and the IDCODE; the hold of the new path, which gains the whole
clock offset; and idle power, since the new register sits behind the closed configuration gate.
