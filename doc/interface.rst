Mazzano-CPD interface
=====================

Mazzano-CPD takes interleaved 8-bit I/Q samples of its receive channels on the sample port, west,
and reports preambles as events of four 16-bit words. A host reads the events and the registers
through an SPI slave, north, and the same events leave on the 16-bit result port, east. JTAG and
the test pins are north, the core clock and reset south. CHANNELS is 4 in this design. Where a
rule depends on it, it is written for any value from 3 to 5.

This document describes revision 3, which release 1.4 implements. Revision 2 (release 1.3) differs
only at a steady frame period of 4,096 ``clk`` cycles or more, where it can hold back windows other
than SF12 until they count in MISSED while SF12 is enabled. Its IDCODE is the same. Revision 1
(releases 1.0 to 1.2) differs from revision 2 only where a rule says so: it has no error interrupt,
so CTRL bit 15 and STATUS bit 7 read 0 and ``irq`` has only its event term, and its IDCODE holds
version 1. A host with JTAG access tells revision 1 from the later ones by the IDCODE version. A
host with SPI alone sets CTRL bit 15 by a read-modify-write after ``rst_n``, before it enables
channels and consumers, and reads it back. Note that this write, like any write to CTRL, clears BUSY
and TIME, and that from revision 2 on it raises ``irq`` if DROPPED or MISSED is not 0.

Ports
-----

Every signal has a pad of its own, and every output drives a 10 pF board load. Timing is given as
the external delay against the reference clock, minimum and maximum.

.. list-table::
   :header-rows: 1
   :widths: 18 5 6 22 6 14 29

   * - Port
     - Dir
     - Width
     - Pad cell
     - Side
     - Clock
     - Timing
   * - ``clk``
     - in
     - 1
     - ``sg13g2_IOPadIn``
     - south
     - clock
     - 100 MHz, 10 ns (40 ns in scan mode)
   * - ``rst_n``
     - in
     - 1
     - ``sg13g2_IOPadIn``
     - south
     - none
     - asserted asynchronously, active low
   * - ``smp_clk``
     - in
     - 1
     - ``sg13g2_IOPadIn``
     - west
     - clock
     - 32 MHz, 31.25 ns
   * - ``smp_valid``, ``smp_first``
     - in
     - 1
     - ``sg13g2_IOPadIn``
     - west
     - ``smp_clk`` rise
     - input 2 ns min, 14 ns max
   * - ``smp_i``, ``smp_q``
     - in
     - 8 each
     - ``sg13g2_IOPadIn``
     - west
     - ``smp_clk`` rise
     - input 2 ns min, 14 ns max
   * - ``res_clk``
     - out
     - 1
     - ``sg13g2_IOPadOut30mA``
     - east
     - ``clk_res``
     - 50 MHz, forwarded
   * - ``res_valid``
     - out
     - 1
     - ``sg13g2_IOPadOut16mA``
     - east
     - ``res_clk`` rise
     - output 0 ns min, 9 ns max
   * - ``res_data``
     - out
     - 16
     - ``sg13g2_IOPadOut16mA``
     - east
     - ``res_clk`` rise
     - output 0 ns min, 9 ns max
   * - ``spi_sclk``
     - in
     - 1
     - ``sg13g2_IOPadIn``
     - north
     - clock
     - 10 MHz max, 100 ns
   * - ``spi_cs_n``, ``spi_mosi``
     - in
     - 1
     - ``sg13g2_IOPadIn``
     - north
     - ``spi_sclk`` rise
     - input 0 ns min, 40 ns max
   * - ``spi_miso``
     - out
     - 1
     - ``sg13g2_IOPadOut16mA``
     - north
     - ``spi_sclk`` fall
     - output 0 ns min, 40 ns max
   * - ``irq``
     - out
     - 1
     - ``sg13g2_IOPadOut16mA``
     - north
     - ``clk``
     - registered, valid within one ``clk`` period
   * - ``tck``
     - in
     - 1
     - ``sg13g2_IOPadIn``
     - north
     - clock
     - 20 MHz, 50 ns
   * - ``tms``, ``tdi``
     - in
     - 1
     - ``sg13g2_IOPadIn``
     - north
     - ``tck`` rise
     - input 0 ns min, 10 ns max
   * - ``tdo``
     - out
     - 1
     - ``sg13g2_IOPadOut16mA``
     - north
     - ``tck`` fall
     - output 0 ns min, 10 ns max
   * - ``trst_n``
     - in
     - 1
     - ``sg13g2_IOPadIn``
     - north
     - none
     - asserted asynchronously, active low
   * - ``test_mode``
     - in
     - 1
     - ``sg13g2_IOPadIn``
     - north
     - static
     - 0 in functional and MBIST mode
   * - ``scan_en``
     - in
     - 1
     - ``sg13g2_IOPadIn``
     - north
     - ``clk`` in scan
     - 0 ns min, 10 ns max in scan mode

The 51 signal pads, six ``sg13g2_IOPadVdd`` and six ``sg13g2_IOPadVss`` pads (two of each north
and south, one of each east and west) and four pairs of ``sg13g2_IOPadIOVdd`` and
``sg13g2_IOPadIOVss`` (one pair a side) make 71 pads: 18 north, 8 south, 22 east and 23 west.
Pad instances are named ``u_pad_<port>``, with the bit appended for a bus (``u_pad_smp_i_3``).

In scan mode (``test_mode`` high) eight chains shift in on ``smp_i[k]`` and out on
``res_data[k]`` for k = 0 to 7, with ``scan_en`` selecting shift. Every port is then timed at
0 ns min and 10 ns max against ``clk`` at 40 ns. The TAP is not scanned and keeps the timing
above.

Sample port
-----------

The port samples ``smp_valid``, ``smp_first``, ``smp_i`` and ``smp_q`` on every rising edge of
``smp_clk``. A cycle with ``smp_valid`` high carries one sample word, I on ``smp_i`` and Q on
``smp_q``, both 8-bit two's complement. ``smp_first`` is looked at only when ``smp_valid`` is high.

Words are numbered by channel within a frame. The word with ``smp_first`` high belongs to
channel 0, and the valid words that follow belong to channels 1, 2 and so on. The frame is
complete with the word of channel CHANNELS-1, and the frame counter (register FRAME, 16 bits,
wrapping) then advances by one. The following rules cover the other cases:

* Valid words after the word of channel CHANNELS-1 and before the next ``smp_first`` are dropped.
* After any reset of the sample path, words are dropped until the first ``smp_first``.
* A ``smp_first`` that arrives before a frame is complete cuts that frame. The cut frame is not
  counted, and the frame that starts with this ``smp_first`` takes its frame count and replaces
  the words already received.

Idle cycles (``smp_valid`` low) may stand anywhere, and the port accepts a word in every
``smp_clk`` cycle. The nominal rate is 125 kS/s a channel, one frame every 8 us or 800 ``clk``
cycles. Window deadlines are counted in frames, so a faster frame rate can make the engine miss
windows, which register MISSED counts. Example with four channels:

.. list-table::
   :header-rows: 1

   * - ``smp_clk`` cycle
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - ``smp_valid``
     - 1
     - 0
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
   * - ``smp_first``
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1
     - 0
   * - word taken as
     - ch 0
     - none
     - ch 1
     - ch 2
     - ch 3
     - dropped
     - ch 0
     - ch 1

In the example the frame counter advances after cycle 5. Channel c stores the sample of frame F
in ring word (F >> 2) mod 1024, in bits [16k+15:16k] with k = F mod 4, I in the low byte.

Result port
-----------

``res_clk`` is ``clk`` divided by two (``clk_res``) and leaves the chip beside its data. The chip
launches ``res_valid`` and ``res_data`` on a rising edge of ``clk_res``, and the receiver
captures them on the next rising edge of ``res_clk``, 20 ns later. ``res_clk`` is held low while
``rst_n`` is asserted and runs continuously otherwise.

An event is sent as its four words, word 0 first, on four consecutive cycles with ``res_valid``
high. With the port idle, the first word is launched at the first rising edge of ``clk_res``
after the ``clk`` edge that writes the event into the queue, and never at that edge itself. Between two events ``res_valid`` is low for at least one cycle, so events sent back to back
start every five cycles. ``res_data`` is 0 in every cycle with ``res_valid`` low.

The port sends only while CTRL.res_en is 1 and CTRL.res_srst is 0. Clearing res_en or setting
res_srst drives ``res_valid`` and ``res_data`` low from the next ``clk_res`` edge, also in the
middle of an event. The cut event is not sent again, and events that arrive while the port is
disabled or in reset are never sent on it. After res_en is set (with res_srst clear), the port
sends every event that arrives from then on.

Events
------

An event is four 16-bit words. Bits not listed are 0.

.. list-table::
   :header-rows: 1
   :widths: 14 28 20 18 20

   * - Type
     - Word 0
     - Word 1
     - Word 2
     - Word 3
   * - CANDIDATE
     - [15:14] 1, [13:11] channel, [10:8] SF-7, [7:0] level P
     - [11:0] up bin u
     - w_u
     - [8] odd_u, [7:0] mean M
   * - RESULT
     - [15:14] 2, [13:11] channel, [10:8] SF-7, [7:0] down level
     - two_f, signed
     - two_t
     - [12] odd_d, [11:0] down bin d
   * - LOST
     - [15:14] 3, [13:11] channel, [10:8] SF-7, [7:0] reason
     - [11:0] up bin u
     - w_u
     - [15:0] windows counted

The fields mean the following:

* SF-7 is 0 for SF7 up to 5 for SF12. The channel is 0 to CHANNELS-1.
* Level P, mean M and the bins come from the window that raised the event. P of a CANDIDATE is the
  accumulated level (0 to 255) of its peak bin, and the down level of a RESULT is the log magnitude
  (0 to 31) of the down peak.
* u and d are bin numbers 0 to N-1 in the spectrum of their window, and odd_u and odd_d say that the
  window started an odd number of half symbols into its channel's grid.
* w_u is the frame count of the first sample of the window that held u, modulo 2^16. RESULT takes
  d, odd_d and its window start from the second of the two down windows that formed it.
* two_f is twice the carrier offset in bins, from -N/2 to N/2-1. two_t is twice the frame count at
  which an upchirp of the preamble starts, modulo 2^16, and is meaningful modulo 2N. Their
  formulas are in the specification, section Detection.
* Reason 0 is a timeout, and other values are not used. Windows counted is the number of down
  windows that the detector processed before it gave up.

Both consumers see every event once and in the order in which the events were raised. The queue
holds 16 events and is full when an enabled consumer has 16 events that it has not finished. An
event that arrives while the queue is full is dropped for both consumers and counted in DROPPED.

SPI
---

The slave uses SPI mode 0 (clock idle low, data sampled on the rising edge, changed on the
falling edge), most significant bit first, at up to 10 MHz. A frame starts when ``spi_cs_n``
falls and carries 32 bits. Rising edges are numbered 1 to 32 from the start of the frame.

.. list-table::
   :header-rows: 1

   * - Bits
     - Rising edges
     - Content
   * - 31
     - 1
     - 1 for a read, 0 for a write
   * - 30:24
     - 2 to 8
     - register address
   * - 23:16
     - 9 to 16
     - ignored, turnaround
   * - 15:0
     - 17 to 32
     - write data on ``spi_mosi``, or read data on ``spi_miso``

A write is applied when ``spi_cs_n`` returns high after exactly 32 rising edges, within 6 ``clk``
cycles of that. A frame with fewer or more rising edges writes nothing.

A read is carried out in the core clock domain as soon as the address is complete at rising edge
8. The chip drives bit 15 of the data on ``spi_miso`` after the falling edge that follows rising
edge 16 and changes it on each later falling edge, so bits 15 to 0 are valid at rising edges 17
to 32. The read and its side effects (a pop of EV_DATA, the capture of BUSY_HI or TIME_HI) take
place within 5 ``clk`` cycles of rising edge 8, even if the frame is later cut short. ``spi_miso`` is 0 at every other time.

``spi_cs_n`` must stay high for at least 100 ns between frames. A read in a frame that follows a
write returns the written value, because the write is applied before the next address is
complete.

Registers
---------

Registers are 16 bits wide at 7-bit addresses. Reads of unused addresses and of unused bits
return 0, and writes to them are ignored.

.. list-table:: Access types
   :header-rows: 1
   :widths: 10 90

   * - Type
     - Access
   * - RW
     - read and write
   * - RO
     - read only, writes ignored
   * - RC
     - read only, cleared by a write of any value
   * - RP
     - read only, popped by each read
   * - WO
     - write only, reads return 0

.. list-table::
   :header-rows: 1
   :widths: 8 14 6 9 63

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4D43
     - [15:0] chip identifier
   * - 0x01
     - CTRL
     - RW
     - 0x0000
     - see the table below
   * - 0x02
     - SF_EN
     - RW
     - 0x003F
     - [5:0] one bit for each SF, bit 0 for SF7 up to bit 5 for SF12
   * - 0x03
     - DET_L
     - RW
     - 0x0003
     - [2:0] accumulator decay shift L
   * - 0x04
     - DET_R
     - RW
     - 0x0004
     - [3:0] repeats R for a candidate (0 acts as 1)
   * - 0x05
     - DET_T
     - RW
     - 0x0018
     - [7:0] up threshold T over the mean
   * - 0x06
     - DET_TD
     - RW
     - 0x000A
     - [4:0] down threshold TD over the mean
   * - 0x07
     - DET_TIMEOUT
     - RW
     - 0x0028
     - [7:0] down windows before LOST (0 acts as 1)
   * - 0x08
     - STATUS
     - RO
     - 0x0000
     - see the table below
   * - 0x09
     - EV_COUNT
     - RO
     - 0x0000
     - [4:0] events waiting for SPI, 0 to 16
   * - 0x0A
     - EV_DATA
     - RP
     - 0x0000
     - [15:0] next event word for SPI
   * - 0x0B
     - DROPPED
     - RC
     - 0x0000
     - [15:0] events dropped, saturating
   * - 0x0C
     - FRAME
     - RO
     - 0x0000
     - [15:0] frame counter
   * - 0x0D
     - MISSED
     - RC
     - 0x0000
     - [15:0] windows missed, saturating
   * - 0x0E
     - DONE
     - RC
     - 0x0000
     - [15:0] windows processed, saturating
   * - 0x0F
     - SF12_CYC
     - RO
     - 0x0000
     - [15:0] cycles of the last SF12 window
   * - 0x10
     - BUSY_LO
     - RO
     - 0x0000
     - [15:0] engine busy cycles, bits 15:0
   * - 0x11
     - BUSY_HI
     - RO
     - 0x0000
     - [15:0] bits 31:16, as captured by the last BUSY_LO read
   * - 0x12
     - TIME_LO
     - RO
     - 0x0000
     - [15:0] elapsed cycles, bits 15:0
   * - 0x13
     - TIME_HI
     - RO
     - 0x0000
     - [15:0] bits 31:16, as captured by the last TIME_LO read
   * - 0x14
     - CNT_CLR
     - WO
     - none
     - a write of any value clears BUSY and TIME

.. list-table:: CTRL fields
   :header-rows: 1
   :widths: 10 14 76

   * - Bits
     - Name
     - Function
   * - [3:0]
     - chan_en
     - bit c enables channel c (bits of absent channels read 0)
   * - [8]
     - core_srst
     - core soft reset while 1
   * - [9]
     - smp_srst
     - sample soft reset while 1
   * - [10]
     - res_srst
     - result soft reset while 1
   * - [12]
     - res_en
     - result port consumer enabled
   * - [13]
     - spi_ev_en
     - SPI consumer enabled
   * - [14]
     - irq_en
     - ``irq`` enabled for waiting events
   * - [15]
     - err_irq_en
     - ``irq`` enabled for dropped events and missed windows (from revision 2)

.. list-table:: STATUS fields
   :header-rows: 1
   :widths: 10 90

   * - Bits
     - Function
   * - [3:0]
     - bit c is 1 while channel c runs, that is with chan_en[c] set, core_srst clear and no MBIST
       test
   * - [4]
     - a MBIST test holds the core
   * - [5]
     - EV_COUNT is not 0
   * - [6]
     - the event queue is full
   * - [7]
     - DROPPED or MISSED is not 0 (from revision 2)

The counters behave as follows:

* EV_COUNT counts the events of which the SPI consumer has not yet read word 3, so a partly read
  event is included. Each read of EV_DATA returns the next word, word 0 of the oldest event first,
  and pops it. With EV_COUNT at 0 a read returns 0 and pops nothing. While spi_ev_en is 0,
  EV_COUNT reads 0 and the SPI consumer holds no events.
* DONE counts the windows that the engine completed, also one whose result a disabled or
  restarted channel ignores. MISSED counts the windows that reached their deadline without
  starting or were replaced by a newer window of the same channel and SF. Pending windows
  discarded by a reset, a channel disable or a restart, and a window cut short by the core soft
  reset, count in neither. A window queued before its SF is disabled in SF_EN still runs and
  counts in DONE, and raises no event while the SF is disabled.
* BUSY counts the cycles in which the engine has a window in progress, and TIME every cycle. Both
  are 32 bits, saturate at 2^32 - 1, and are cleared by ``rst_n``, by a write to CNT_CLR and by
  any write to CTRL. A clear leaves BUSY_HI and TIME_HI as the last read of BUSY_LO or TIME_LO
  captured them. The engine load is BUSY / TIME.
* SF12_CYC holds, for the last SF12 window, the cycle count from its start to its last accumulator
  write, a down window to the cycle of that write although it writes nothing.

Interrupt
---------

``irq`` is a registered level with two terms. It is high while CTRL.irq_en is 1 and EV_COUNT is
not 0, or while CTRL.err_irq_en is 1 and STATUS[7] is 1, that is while DROPPED or MISSED is not 0.
It is low while ``rst_n`` is asserted. Only ``rst_n`` and the registers named here change it, so
the soft resets, a MBIST test and disabled channels leave it as it is.

Each cause reaches ``irq`` one ``clk`` cycle after the register that it changes. The table counts
from the rising edge of ``clk`` at which that register takes its new value (edge 0), and ``irq``
takes its new value at edge 1.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Cause
     - Register that changes at edge 0
   * - SPI write of CTRL.irq_en, CTRL.err_irq_en or CTRL.spi_ev_en (EV_COUNT reads 0 from the
       edge at which spi_ev_en is 0)
     - CTRL
   * - An event is queued, or the SPI consumer reads word 3 of the last waiting event
     - EV_COUNT
   * - A dropped event or a missed window is counted
     - DROPPED or MISSED
   * - SPI write that clears DROPPED or MISSED
     - DROPPED or MISSED
   * - ``rst_n`` asserted
     - none: ``irq`` is low at once, without a clock

An event is dropped in the cycle in which it finds the queue full, and DROPPED counts it at the
edge that ends that cycle (edge 0), so ``irq`` rises at the next edge (edge 1). MISSED counts at
most one window at an edge. Windows that miss at the same frame are counted at separate edges, in
the order in which the scheduler finds them, and neither a write that clears MISSED nor a soft
reset discards the windows still to be counted, so ``irq`` can rise again after such a write.
The host clears the error interrupt by writing DROPPED and MISSED, each of which reads 0 after its
write. A write that clears a counter in the cycle of an
increment leaves 0, so that drop or miss is not counted and raises no interrupt (see Requests on
one resource).

TAP and MBIST
-------------

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction register and no
boundary-scan register. ``tms`` and ``tdi`` are sampled on the rising edge of ``tck``, and
``tdo`` changes on the falling edge. Registers shift least significant bit first, so bit 0
appears on ``tdo`` first. ``tdo`` is 0 outside Shift-IR and Shift-DR. Instruction and MBIST
updates take effect on the falling edge of ``tck`` in Update-IR and Update-DR. The instruction
register captures 0b0001 and is set to IDCODE in Test-Logic-Reset.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Capture
     - Update
   * - 0b0001
     - IDCODE (after reset)
     - 32 bits
     - 0x24D43001
     - none
   * - 0b1000
     - MBIST
     - 16 bits
     - MBIST status
     - MBIST control
   * - 0b1111 and all other codes
     - BYPASS
     - 1 bit
     - 0
     - none

IDCODE 0x24D43001 holds version 2 in bits [31:28], part number 0x4D43 in bits [27:12],
manufacturer field 0 in bits [11:1] and 1 in bit 0. The version is the revision of this
document, so revision 1 returns 0x14D43001.

.. list-table:: MBIST data register
   :header-rows: 1
   :widths: 10 45 45

   * - Bits
     - Capture (status)
     - Update (control)
   * - [0]
     - busy
     - start
   * - [1]
     - done
     - abort
   * - [2]
     - fail, the OR of the fail map
     - ignored
   * - [3]
     - 0
     - ignored
   * - [15:4]
     - fail map: rings 0 to 3 in bits 4 to 7, accumulators 0 to 3 in bits 8 to 11, banks 0 to 3
       in bits 12 to 15
     - ignored

A test starts when an update changes the start bit from 0 to 1 while abort is 0. After ``rst_n``
the start bit must be seen at 0 once before a change counts, so a start bit left at 1 starts
nothing. To run a test again, write start 0 and then start 1.

A test first holds the core in soft reset (STATUS[4] set), waits two idle cycles, raises BIST_EN
of every SRAM, and after two more idle cycles runs March C- on all twelve SRAMs in parallel at the
core clock, with all-zero and all-one words. The banks are written on port B and read on port A.
It then leaves in the reverse order: two idle cycles, BIST_EN low, two idle cycles, release of the
core. A complete test takes at most 10,500 ``clk`` cycles from the start as seen in the core clock
domain to done.

An update with abort 1, ``trst_n`` low, or the TAP entering Test-Logic-Reset through ``tms`` ends
a running test through the same exit sequence. Status is cleared at each start and by ``rst_n``.
Busy is 1 from the start to the end of the exit sequence. Done is set only when March C-
completes, and the fail bits do not change after it, so a capture that shows done also shows the
final fail bits. An aborted test leaves busy, done and fail at 0. An abort in the exit sequence,
after March C- has completed, changes nothing, so done is set and the fail bits stand.

The test destroys the contents of every ring and accumulator. When it ends, every channel restarts
as after a reset (see Resets). Registers, the event queue, the SPI and result ports and the frame
counter are not affected by a test.

Resets
------

``rst_n`` resets the whole chip except the TAP. Every other reset acts on one domain or unit and
leaves the rest running. A channel restart, which several of them cause, does the following for
each channel it reaches:

* The write buffer is emptied, and every detector returns to search with its accumulator valid
  bit clear, so the first window of each SF after the restart treats the old bins as 0.
* The channel writes again from the first frame whose count is a multiple of 4 and whose word for
  the channel arrives after the restart (F0), and opens no window that ends before frame
  F0 + 4,096.
* An engine result for a window that started before the restart is ignored, and no event is
  raised.

.. list-table::
   :header-rows: 1
   :widths: 15 17 36 32

   * - Reset
     - Asserted by
     - Effect while asserted
     - After release
   * - Chip reset
     - ``rst_n`` low
     - Every register of the core clock, ``clk_res``, ``smp_clk`` and ``spi_sclk`` domains at its
       reset value, queue empty, counters 0, running test stopped at once, ``res_clk`` low,
       ``irq`` low. TAP not affected.
     - Released through a synchronizer in each domain. Every channel is disabled (CTRL 0x0000).
       An SPI frame whose ``spi_cs_n`` falls 40 ns or more after ``rst_n`` rises is received.
   * - Core soft reset
     - CTRL.core_srst 1, or a MBIST test
     - Scheduler, engine, every channel's writer and detectors idle. Pending and running windows
       discarded. Registers, queue, frame counter, sample FIFO, SPI and result port keep
       working, and queued events are still delivered. Words for the channels are dropped.
     - Every channel restarts.
   * - Sample soft reset
     - CTRL.smp_srst 1, or for one cycle when a channel is enabled while every channel was
       disabled
     - Both sides of the sample FIFO reset through a handshake, every word dropped. Frame counter
       kept, and no frame is counted. A frame whose last word reaches the port less than 2
       ``smp_clk`` and 4 ``clk`` cycles before the write is applied may be dropped without a
       count.
     - Every channel restarts. Words are taken again from the first ``smp_first`` after the
       handshake, which ends within 12 ``smp_clk`` cycles and 12 ``clk`` cycles of the release.
   * - One FIFO side
     - the ``smp_clk`` or the ``clk`` synchronizer of ``rst_n``
     - The other side is reset too through the handshake, and every word is dropped, as in the
       sample soft reset.
     - As the sample soft reset.
   * - Result soft reset
     - CTRL.res_srst 1, or CTRL.res_en 0
     - Result port sends nothing, ``res_valid`` and ``res_data`` 0, an event in progress is cut.
       The port's queue pointer follows the write pointer, so it holds no events.
     - The port sends the events that arrive after the release.
   * - Channel disable
     - CTRL.chan_en[c] 0
     - Channel c drops its words and opens no window. Its pending windows are discarded, a window
       of it already in the engine runs to its end and its result is ignored.
     - Setting chan_en[c] restarts channel c alone.
   * - SPI frame reset
     - ``spi_cs_n`` high
     - Shift logic of the slave in reset, ``spi_miso`` 0. A frame cut short writes nothing.
     - A frame starts when ``spi_cs_n`` falls.
   * - TAP reset
     - ``trst_n`` low, or five ``tck`` rising edges with ``tms`` high
     - TAP in Test-Logic-Reset, instruction IDCODE, MBIST control bits 0. A running test is
       aborted.
     - The TAP leaves Test-Logic-Reset on the first ``tck`` rising edge with ``tms`` low.
   * - End of MBIST
     - completion or abort of a test
     - Not a held reset.
     - Every channel restarts. STATUS[4] clears.

The frame counter is changed only by ``rst_n`` and by complete frames. No port accepts a transfer
while the logic behind it is in reset:

* The sample port drops every word while either side of the FIFO is in reset, and a channel drops
  its words while it is disabled, held by the core soft reset or restarting before F0.
* The result port sends nothing while ``res_tx`` is in reset or disabled.
* An SPI frame that overlaps ``rst_n`` writes nothing. Register writes and reads are accepted
  during every soft reset, because the register file is reset only by ``rst_n``.
* The TAP ignores ``tms`` and ``tdi`` while ``trst_n`` is low.

An access in the first cycle after a reset ends behaves as follows. After ``rst_n`` the host must
keep ``spi_cs_n`` high for at least 40 ns (four ``clk`` periods), because the slave accepts a frame
only after its ``clk`` domain has seen ``spi_cs_n`` high out of reset. A frame whose ``spi_cs_n``
falls earlier is either received whole or ignored whole, and an ignored frame neither writes nor
reads. The TAP runs from its first ``tck`` edge after ``trst_n`` rises. A ``smp_first`` that
arrives after the sample handshake has ended starts frame numbering. An event that arrives in the
first cycle after the result soft reset ends, that is, one queued at the first ``clk`` edge after
the edge at which CTRL.res_srst or CTRL.res_en changes back, is sent. One queued at that edge
itself is not.

Idle
----

The chip is idle while every bit of CTRL.chan_en is 0. The channels, the scheduler and the engine
then finish their work, and their clock is stopped by the core clock gate (specification, section
Clock gates). A window already in the engine runs to its end and counts in DONE. Once it has ended
and 4,096 cycles have passed since the last frame or ``rst_n``, nothing behind the gate is clocked.
The gate changes nothing that is seen at the ports or in the registers in any cycle, so every rule
of this document holds at idle as at any other time.

Outside the core gate, the registers are clock gated in groups as well, the register file's
included, and each gate is open in every cycle in which one of its registers can take a new
value, so they change nothing at the ports or in the registers either. These groups are gated
mostly for idle power:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Registers
     - Gate open on
   * - event queue pointers and word index, and below them the event slots
     - an event written, an EV_DATA pop, an event taken by the result port, or a disabled
       consumer's pointer not yet at the write pointer
   * - sample receiver's core side: read pointer, handshake state, word and frame strobes, and
       below them the sample word and FRAME
     - a word in the sample FIFO not yet read, the sample handshake in progress or asked for
       (CTRL.smp_srst, the first channel enabled, or the sample side after ``rst_n``), or a
       strobe set
   * - result word sequencer (``res_valid``, ``res_data`` and its state, on ``clk_res``)
     - a word being sent, or an event available to the result port
   * - TIME: bits 7:4, and bits 15:8 with TIME_HI's count
     - a carry out of bits 3:0, and of bits 7:0 (with the cycle before it, for saturation),
       the cycle after a carry out of bit 15, in which TIME_HI's count steps, and a write to CTRL
       or CNT_CLR, which clears TIME

TIME counts in every cycle at idle, as at any other time. The cases that meet the gate behave as
follows.

* Register access at idle. Reads and writes are served as at any other time, because the
  register file, the SPI slave and the event queue are not behind the gate. SF12_CYC keeps its
  value and BUSY does not count, as without the gate. Queued events are still read from EV_DATA
  and sent on the result port.
* Sample port at idle. The sample clock is stopped, so the port takes no words, except around a
  sample soft reset (CTRL.smp_srst) at idle and the handshake after ``rst_n``. The sample clock
  then runs for the handshake and for 5 to 6 ``smp_clk`` edges after it, and a frame that starts
  in those edges can be taken whole. FRAME then counts it, and because the frame restarts the
  frame period counter, the core gate stays open for 4,096 more cycles. Its words are dropped,
  because no channel is enabled.
* Channel enable from idle. The write that sets a bit of chan_en opens the gate from the next
  cycle, in which the channel leaves its disabled state. Because every channel was disabled, the
  same write starts the sample soft reset (see Resets), and the port takes words again from the
  first ``smp_first`` after the handshake. FRAME does not change in between. The channel then
  restarts as described in section Resets. Any register may be accessed in the first cycle after
  the write.
* Core soft reset or MBIST at idle. Setting CTRL.core_srst, or a MBIST start through the TAP,
  opens the gate from the cycle after the core is held, and the gate stays open while it is
  held. The soft reset and the test then behave as in sections Resets and TAP and MBIST, and a
  test takes the same number of cycles as at any other time. When the hold ends every channel
  restarts, and the gate closes again if no channel is enabled.
* Chip reset. The gate is open while ``rst_n`` is asserted and in the first ``clk`` cycle after
  it, so every register behind it takes its reset value.
* Scan mode. ``test_mode`` holds the gate open.

Idle power is specified with CTRL.core_srst at 0, because a held core soft reset keeps the gate
open.

Requests on one resource
------------------------

Where two requests can meet on one address or resource, the outcome is fixed as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Resource
     - Requests
     - Outcome
   * - Ring of a channel
     - engine load read and ring write in one cycle
     - The read goes first and the write waits one cycle. They cannot address one word, because a
       window starts before the write that would overwrite its first word (specification,
       section Windows and deadlines).
   * - Accumulator of a channel
     - engine read and engine write
     - The engine is the only functional user. It reads a word and writes it back within eight
       cycles, never two accesses in one cycle, at most two in any eight cycles.
   * - Bank port A and port B
     - read of one row and write of another in one cycle
     - Allowed. A read and a write of one row in one cycle never happen, because a pass starts
       only after the previous pass's last write and a butterfly's rows are read once before
       they are written.
   * - Engine
     - windows of several channels or SFs ready together
     - One window at a time, earliest deadline first. Equal deadlines go in the order SF12, SF7,
       SF8, SF9, SF10, SF11, then the lower channel.
   * - Scheduler slot
     - a new window of a channel and SF while the last one waits
     - The waiting window is counted in MISSED and replaced.
   * - Event queue
     - a new event, an EV_DATA pop and a result port take in one cycle
     - All three act. Each consumer has its own read pointer, and the order in which the two
       consumers read an event is free. A new event becomes readable in the next cycle. If the
       queue was full at the start of the cycle, the new event is dropped even when a consumer
       frees a slot in that cycle.
   * - Register
     - SPI write and hardware update in one cycle
     - The SPI write wins. A write that clears DROPPED, MISSED, DONE, BUSY or TIME in the cycle of
       an increment leaves 0.
   * - ``irq``
     - SPI write clearing DROPPED, and a drop counted in the same cycle, with CTRL.err_irq_en 1
     - DROPPED is 0 after the write, and the drop is not counted. ``irq`` falls one cycle later
       unless MISSED is not 0 or the event term holds. MISSED behaves the same.
   * - ``irq``
     - SPI write of CTRL.err_irq_en 1 while DROPPED or MISSED is already not 0, saturated
       included
     - ``irq`` rises one cycle after the write. A counter held at 0xFFFF keeps STATUS[7] and the
       error term high until it is cleared.
   * - Register
     - SPI read and hardware update in one cycle
     - The read returns the value from before the update.
   * - SRAM test port
     - MBIST and functional access
     - They cannot meet. MBIST holds the core in soft reset around every change of BIST_EN (see
       TAP and MBIST).
