Mazzano-CPD specification
=========================

Mazzano-CPD detects chirp spread-spectrum preambles on four receive channels at once. Each
channel's baseband samples, 125 kS/s of 8-bit I/Q, are kept in a ring memory of the last 4,096
samples. Every half symbol, for each spreading factor from SF7 to SF12, a window of the last
N = 2^SF samples is dechirped, transformed and folded into a spectrum that is kept for each
channel and SF. A bin that stands out in consecutive windows raises a candidate, and the
downchirps that follow give the packet's timing and carrier offset. Events queue for a host on
SPI and leave on a 16-bit result port. The chip is flat on IHP SG13G2 in a 71-pad ring, with a
100 MHz core clock, twelve SRAMs and about 32,000 cells.

What is seen at the ports and registers, the event format and the reset behaviour are specified
in the Mazzano-CPD interface document. This document specifies the design behind them.

Data flow
---------

Samples enter on the sample port, cross from ``smp_clk`` into the core clock through an
asynchronous FIFO, and are written four at a time into the channel's ring. The scheduler watches
the ring writes and queues each window as it becomes complete. One engine serves all windows.
It reads the window from the ring, multiplies each sample by a generated reference chirp, and
transforms it in place in four banks. In the last pass each output is reduced to a log
magnitude and added into the channel's accumulator while the peak bin is tracked. The channel's
detector compares the peaks of successive windows and raises events.

.. list-table::
   :header-rows: 1
   :widths: 18 16 14 40 12

   * - Unit
     - Module
     - Clock
     - Function
     - Cells (est.)
   * - Chip top
     - ``mazzano``
     - all
     - 71 pad cells and the core
     - pads
   * - Core
     - ``mazzano_core``
     - all
     - the units below
     -
   * - Sample receiver
     - ``smp_rx``
     - ``smp_clk``, ``clk``
     - port capture, 8-word asynchronous FIFO, channel numbering, frame counter
     - 700
   * - Channel (CHANNELS)
     - ``chan``
     - ``clk``
     - write buffer, ring writer, window-ready flags and detectors for six SFs, accumulator port
     - 2,000 each
   * - Scheduler
     - ``sched``
     - ``clk``
     - window slots, deadline order, SF12 reservation
     - 2,000
   * - Engine
     - ``eng_*``
     - ``clk``
     - load, butterfly passes, table and chirp, log magnitude, accumulate, peak search
     - 12,500
   * - Event queue
     - ``evq``
     - ``clk``
     - 16 events of four words, one read pointer for each consumer
     - 4,500
   * - Result port
     - ``res_tx``
     - ``clk_res``
     - sends events on ``res_data`` with ``res_valid``
     - 300
   * - SPI and registers
     - ``spi_slave``, ``regs``
     - ``spi_sclk``, ``clk``
     - mode 0 SPI slave, register file, interrupt
     - 2,000
   * - TAP and MBIST
     - ``tap``, ``mbist``
     - ``tck``, ``clk``
     - IEEE 1149.1 TAP, March C- on all SRAMs through their BIST ports
     - 3,500
   * - Clocks and resets
     - ``clk_rst``
     - all
     - test clock muxes, clock gates, divider, reset synchronizers
     - 200

SRAMs, clock gates, clock muxes and synchronizers are used only through the wrappers
``sram_ring``, ``sram_bank``, ``clk_gate``, ``clk_mux`` and ``sync2``.

Channel count
~~~~~~~~~~~~~

CHANNELS sizes the chip, and the pad map does not depend on it. The estimate above is 33,000
cells with four channels, and each channel adds about 2,000 cells and two SRAMs. After the first
synthesis CHANNELS is set to the value whose cell count comes nearest 32,000, with a tie going to
4. The engine load limits the choice as well. One channel loads the engine by about 9.1% (see
Engine load), so three channels give 27.4%, four give 36.6% and five give 45.7%, above the 45%
goal. CHANNELS is therefore 3 or 4, and 5 only if the load measured with five stays within 45%,
which would need overlapped passes. All units are written for 3 to 5 channels, with 3-bit
channel numbers.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 28 22

   * - Use
     - Macro
     - Count
     - Organisation
     - Access rate
   * - Ring
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - CHANNELS
     - word w holds frames 4w to 4w+3, 16 bits each, I in the low byte
     - one write every 3,200 cycles, one read every 4 cycles in a load pass
   * - Accumulator
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - CHANNELS
     - eight 8-bit bins a word, six spectra in 1,008 words
     - one read and one write every 8 cycles in a last pass
   * - Bank
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - 4
     - one point a word, I in [15:0] and Q in [31:16], port A reads, port B writes
     - one read and one write every 4 cycles per bank

An SRAM read takes 7.4 to 7.6 ns from clock to data at the slow corner, which leaves no room for
logic in a 10 ns cycle. Each DOUT bit therefore goes straight into a register placed at the
macro's pin, and that register is the first stage of the read path. The SRAM clock pins are
taken from the tree about 0.5 ns ahead of the registers that capture their outputs. Address and
data inputs need up to 1.4 ns of hold at the slow corner (1.38 ns on address, 1.22 ns on data),
which is repaired at the pins. A_DLY and B_DLY are tied high.

The accumulator holds the spectra at these word bases, eight bins a word in last-pass output
order (output position p goes to word base + p/8, byte p mod 8):

.. list-table::
   :header-rows: 1

   * - SF
     - 12
     - 11
     - 10
     - 9
     - 8
     - 7
   * - Base word
     - 0
     - 512
     - 768
     - 896
     - 960
     - 992
   * - Words
     - 512
     - 256
     - 128
     - 64
     - 32
     - 16

The last pass emits eight consecutive positions in eight cycles, so one read and one write of a
single word serve them. Packing by bin instead would scatter those eight outputs over eight words
(SF8 emits bins 0, 64, 128, 192, 16, 80, 144 and 208 first), which a single-port macro cannot
serve.

MBIST reaches each SRAM only through its BIST pins. The functional clock and the BIST clock of a
port share one gated net. BIST_EN may change only with no access in the cycle before or after it,
which the MBIST sequence in the interface document respects.

Engine
------

Passes
~~~~~~

A window of N = 2^SF points takes one load pass and ceil(SF/2) butterfly passes of N cycles
each, because the engine delivers one output a cycle. The transform is a decimation in frequency.

* The load pass reads the ring one word (four samples) every 4 cycles, rotates each sample by the
  reference chirp, and writes one product a cycle into the banks.
* An odd SF continues with a radix-2 pass on the top address bit. It reads the two operands of a
  butterfly together every two cycles.
* The radix-4 passes follow. Each reads the four operands of one butterfly in one cycle, one from
  each bank, and writes the four outputs back in place in the following cycles after the twiddle
  multiply.
* The last pass is radix-4 for every SF and has no twiddle. Its outputs go to the log magnitude
  and accumulate stages instead of the banks.

The load pass and the butterfly passes never run together, so they share one table and one
complex multiplier. A pass waits for the previous pass's last write before its first read. The
engine asserts that no bank row is read in a pass before the previous pass wrote it, that no bank
row is written twice in a load pass, and that the accumulator sees at most two accesses in any
eight cycles.

.. list-table::
   :header-rows: 1

   * - SF
     - N
     - Passes with load
     - Cycles without overhead
     - Cycles with 320 overhead
   * - 7
     - 128
     - 5
     - 640
     - 960
   * - 8
     - 256
     - 5
     - 1,280
     - 1,600
   * - 9
     - 512
     - 6
     - 3,072
     - 3,392
   * - 10
     - 1,024
     - 6
     - 6,144
     - 6,464
   * - 11
     - 2,048
     - 7
     - 14,336
     - 14,656
   * - 12
     - 4,096
     - 7
     - 28,672
     - 28,992

The overhead of a window is the fill of the load pipeline at its start (about 6 cycles), about
5 cycles at each of its pass boundaries, and about 9 cycles of log magnitude and accumulator
write-back after the last output. A boundary costs 5 cycles because a pass waits for the previous
pass's last write, which comes 8 cycles after that pass's last read, and that read falls 4 cycles
before the pass's N cycles end. The overhead is thus about 35 cycles at SF7 and 45 at SF12. The
budget is 320 cycles, which keeps a 4,096-point window at 28,992 cycles or less, under the
29,000-cycle requirement. The scheduler uses the right-hand column as the cost of a window. The bench reports the measured figure as
``sf12_window_cycles`` (register SF12_CYC).

Bank map
~~~~~~~~

Point n of a window is written in radix-4 digits, with one binary digit on top for an odd SF.
It is stored in bank (sum of its digits) mod 4, at row n >> 2. For SF7, point
n = 64t + 16a + 4b + c lies in bank (t + a + b + c) mod 4. The map is one to one for every SF,
because the row fixes all digits but the lowest and the bank then fixes the lowest. The operands
of a butterfly differ in exactly one digit, so they always lie in different banks, and the
in-place outputs go back to the same four banks. The address generator changes the digit that it
steps from one pass to the next. This is the conflict-free addressing of Processor architectures
and organisation for efficient application parallelism (K. Manolopoulos, Athens 2013), section
3.2.6, used with the radix-4 engine of its section 3.2.4.

The radix-2 pass comes first. Placed last, it would pair points 4r+1 and 4r+2, which share a bank
and a row (SF7 points 1 and 2 both lie in bank 1, row 0).

Bank loop
~~~~~~~~~

The loop from a bank read to the write-back of the last output of the same butterfly is at most
8 cycles. The stages of one radix-4 butterfly read in cycle E0 are:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Work
   * - E0
     - address and MEN registered at the bank pins, read of all four banks
   * - E1
     - DOUT of the four banks captured in the pin registers
   * - E2 to E5
     - crossbar and butterfly adder, output k in cycle E2 + k, halved and saturated
   * - E3 to E6
     - first twiddle multiply stage (partial products) for output k in cycle E3 + k
   * - E4 to E7
     - second stage (sum, round, saturate) for output k in cycle E4 + k, registered at the write
       pins
   * - E5 to E8
     - bank write of output k in cycle E5 + k

Each bank port A is read once every 4 cycles and each port B written once every 4 cycles, and a
read and a write of one row never fall in one cycle. The 8-cycle limit comes from the short
passes. Every cycle added to the loop is paid at each pass boundary, and the 128-point windows
have four boundaries in 640 cycles, so a deeper loop would have to overlap passes. The twiddle
multiplier therefore has two stages.

Arithmetic
~~~~~~~~~~

The engine and the model are bit exact with each other. ``>>>`` is an arithmetic shift right
(floor), and sat16 saturates to 16-bit two's complement.

Phase and table. A phase is 12 bits, 1/4096 of a rotation. One eighth-wave table of 512 entries
holds C[k] = round(2048 cos(2 pi k/4096)) and S[k] = round(2048 sin(2 pi k/4096)) for
k = 0 to 511, with C[0] = 2048. The octant (phase bits 11:9) and the index (bits 8:0) give the
full (cos, sin) by symmetry, odd octants using 512 - index, where index 512 gives
C = S = 1448. One lookup a cycle thus gives a whole rotation. A quarter-wave table would need two
lookups and raise the SF12 window to at least 32,768 cycles.

Rotation of (a, b) by phase p with table values (c, s):

* re = sat16((a c - b s + 1024) >>> 11)
* im = sat16((a s + b c + 1024) >>> 11)

Reference chirp. A second-order phase accumulator gives the 13-bit value
q[n] = (n^2 2^(12-SF)) mod 8192, starting at q[0] = 0 with a step of 2^(12-SF) that grows by
2^(13-SF) each point. The reference phase is p[n] = -(q[n] >> 1) for the normal downchirp and
+(q[n] >> 1) for a down search (conj), plus 2048 at every odd n of an odd window, all modulo
4096. The load pass writes sample x[n] = (I, Q), sign extended and not shifted, rotated by p[n].

Radix-2 pass, odd SF only. For n = 0 to N/2 - 1, with a = x[n] and b = x[n + N/2]:
a' = sat16(a + b), and b' = a - b (17 bits) rotated by phase -(4096 n / N) mod 4096. This pass
does not scale.

Radix-4 pass. In a sub-transform of size N', the inputs x0 to x3 are spaced N'/4 apart and m is
the index within the sub-transform:

* y0 = x0 + x1 + x2 + x3
* y1 = x0 - j x1 - x2 + j x3
* y2 = x0 - x1 + x2 - x3
* y3 = x0 + j x1 - x2 - j x3

Each y (18 bits) is halved with rounding half to even, h(y) = (y + ((y >>> 1) and 1)) >>> 1,
then becomes sat16(h(y)) and is rotated by phase -(k m 4096 / N') mod 4096,
W^(km) with W = exp(-j 2 pi / N'). Output y_k goes to position m + k N'/4. The last pass
(N' = 4) halves the same way and saturates but has no twiddle. A plain floor shift would bias
every halved output by a quarter of an LSB on average, and the bias adds up in bin 0, where it
raised false candidates on a quiet channel. Rounding half to even removes that bias.

Pass scaling. Samples are 8 bits and bank words 16 bits. A sample has a magnitude of at most 181
(128 times the square root of 2), and a rotation keeps it. The radix-2 pass at most doubles a
magnitude, and a radix-4 pass at most quadruples it before halving, so every pass at most doubles
it. The bound after the last pass is 181 x 2^(SF/2) for an even SF and 181 x 2 x 2^((SF-1)/2)
for an odd SF:

.. list-table::
   :header-rows: 1

   * - SF
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - Largest output magnitude
     - 2,896
     - 2,896
     - 5,792
     - 5,792
     - 11,584
     - 11,584

A tone of amplitude A dechirped into one bin of a 4,096-point window reaches 4,096 A / 2^6 = 64 A,
8,128 for A = 127. The bound of 11,584 is reached only by samples at the corners of the input
range and still leaves a factor of 2.8 (9 dB) to the 16-bit limit. The saturation in the passes
therefore never acts on 8-bit input, and is kept only to define the arithmetic.

Log magnitude. For a last-pass output (re, im), A = max(abs(re), abs(im)) and
B = min(abs(re), abs(im)), each saturating at 32767, and m = A + (B >> 1). The 5-bit log
magnitude is 0 for m = 0, and otherwise 2 floor(log2 m) plus bit floor(log2 m) - 1 of m (0 when
m = 1). One step is about 3 dB. With the bound above, m is at most 12,951 and mag at most 27.

Accumulation. With accumulate set, every bin becomes acc' = min(255, acc - (acc >> L) + mag),
where acc is taken as 0 when the window's acc_valid is 0, and the word is written back. A bin
with a steady mag settles at mag x 2^L. With L = 3 the largest steady level is therefore 216,
below saturation. A down search window (accumulate 0) does not touch the accumulator, and its spectrum
value is mag itself.

Output order and peak search. The last pass runs its butterflies b = 0 to N/4 - 1 in order and
emits y0 to y3 of each on consecutive cycles, so output position p = 4b + k. The bin of a
position is its digit reversal. For an even SF with p = sum of d_i 4^i (i < SF/2), bin = sum of
d_i 4^(SF/2 - 1 - i). For an odd SF with p = t 2^(SF-1) + sum of d_i 4^i (i < (SF-1)/2),
bin = t + 2 x (sum of d_i 4^((SF-1)/2 - 1 - i)). Bin k holds the sum over n of
x[n] exp(-j 2 pi n k / N). The peak search takes the spectrum values v in output order and keeps
the first maximum (a later equal value does not replace it). The mean is the sum of v over the
window shifted right by SF, 8 bits.

At the end of a window the engine reports to the channel's detector: SF, peak bin (12 bits),
peak level and mean (8 bits each), odd, conj and the window's start frame.

Windows and deadlines
---------------------

Frame grid
~~~~~~~~~~

The window grid comes from the single frame counter in ``smp_rx``, which no channel enable,
channel restart, core soft reset or sample-side reset touches. Channel c ends its windows of
size N at frame counts F with F = 256c modulo N/2, and the window covers frames F - N to F - 1.
The window is ready when the ring word holding frame F - 1 has been written. A channel writes a
ring word once the frame with count 4w+3 is complete, so a frame cut short and repeated under
the same count cannot leave a stale sample in the ring. The offset of 256 frames puts the SF12
windows of different channels at least 256 frames (204,800 cycles) apart. A grid of per-channel
counters could not keep that. Channel 1 re-enabled after 1,792 frames would end its SF12 windows
256 + 1,792 = 2,048 frames, or 0 modulo 2,048, from channel 0's, so both would be ready at once.

A window's odd bit is ((F - 256c) >> (SF-1)) and 1, computed modulo 2^16. A channel that
restarts writes again from frame F0 (Mazzano-CPD interface, section Resets) and opens no window
that ends before F0 + 4,096, so that every window it opens holds only new samples.

Deadlines
~~~~~~~~~

The ring holds 4,096 samples, and the writer overwrites the oldest word every 4 frames.
A window of N samples must therefore start before its first word is overwritten,
(4,096 - N)/4 + 1 words or 4,096 - N + 4 frames after it is ready. It must also start before the
next window of the same channel and SF is ready, N/2 frames later, because that window's
descriptor depends on this window's result. The deadline D is the earlier of the two:

.. list-table::
   :header-rows: 1

   * - SF
     - Ring overwrite (frames)
     - Next window (frames)
     - D (frames)
     - D at 800 cycles a frame
   * - 7
     - 3,972
     - 64
     - 64
     - 51,200
   * - 8
     - 3,844
     - 128
     - 128
     - 102,400
   * - 9
     - 3,588
     - 256
     - 256
     - 204,800
   * - 10
     - 3,076
     - 512
     - 512
     - 409,600
   * - 11
     - 2,052
     - 1,024
     - 1,024
     - 819,200
   * - 12
     - 4
     - 2,048
     - 4
     - 3,200

A window still pending in the cycle in which the frame counter reaches its ready frame plus D - 1
is missed, counted in MISSED and dropped, as is a waiting window whose slot receives the next
window of the same channel and SF. The deadline closes one frame early on purpose. The scheduler
decides a start on the frame count of two cycles before it, the engine issues a window's first
ring read within two cycles of its start, and a ring writer issues a write no earlier than the
second cycle after the frame tick that completed the word. With the deadline at the ready frame
plus D, a start decided just before the counter steps to the ready frame plus 4 could read the
SF12 window's first word after it was overwritten. One frame earlier, that word is read at least
a frame before the write, and a read and a write in one cycle go read first in any case.

Scheduling rule
~~~~~~~~~~~~~~~

The scheduler holds one slot for each channel and SF (24 with four channels). Among the pending
windows it starts the one with the earliest deadline, and equal deadlines go in the order SF12,
SF7, SF8, SF9, SF10, SF11, then the lower channel. A window other than SF12 starts only if its
cost (the right-hand column of the pass table) is below the estimated cycles until the next SF12
window becomes ready, and no SF12 window is waiting. Only channels that are enabled count, and
none while SF12 is disabled in SF_EN. The estimate is the remaining frames times the last
measured frame period, which is counted up to 4,095 ``clk`` cycles, so a longer gap between frames
counts as 4,095. It is taken again after every frame, within eight cycles of the frame
count's step, and the SF12 window of the present frame is counted as waiting rather than ahead.
At a steady frame rate an SF12 window therefore finds the engine idle and is never read twice. A
channel that is still within its first 4,096 frames after a restart opens no window, but its SF12
frames still hold the engine for at most one window cost each.

At frame periods above 4,095 cycles the estimate falls short of the real time, so it can hold a
window back but never lets one overrun an SF12 window. Because the largest other cost (SF11,
14,656 cycles) is below 4 x 4,095, a window waits only while an SF12 window is at most three
frames ahead, and it starts when that window ends, within eleven frames and far inside its
deadline.

The heaviest case arises at a frame count that ends channel 0's windows of every SF. Because
256c modulo N/2 is 0 for N/2 of 256 or less, the SF7, SF8 and SF9 windows of every other channel
end there too, and so does channel 2's SF10 window. With four channels and the window costs
above, earliest deadline first runs them as follows:

.. list-table::
   :header-rows: 1

   * - Windows
     - Start (cycles)
     - End (cycles)
     - Deadline (cycles)
   * - SF12 channel 0
     - 0
     - 28,992
     - 3,200
   * - SF7 channels 0 to 3
     - 28,992
     - 32,832
     - 51,200
   * - SF8 channels 0 to 3
     - 32,832
     - 39,232
     - 102,400
   * - SF9 channels 0 to 3
     - 39,232
     - 52,800
     - 204,800
   * - SF10 channel 0
     - 52,800
     - 59,264
     - 409,600
   * - SF10 channel 2
     - 59,264
     - 65,728
     - 409,600
   * - SF11 channel 0
     - 65,728
     - 80,384
     - 819,200

Every window starts well inside its deadline. The next SF7 windows become ready at 51,200 cycles
and run after the SF9 window in progress, ahead of SF10 and SF11, which still start in time. The
next SF12 window (channel 1) is ready only at 204,800 cycles. With the ring overwrite alone as the
deadline, SF7 (3,972 frames) would run last here, after its next window was ready, and one SF7
window per channel would be lost every 2,048 frames.

Engine load
~~~~~~~~~~~

A window of N samples arrives every N/2 frames, that is every 400N cycles, and takes
(1 + ceil(SF/2)) N cycles, so its share of the engine is (1 + ceil(SF/2))/400. One channel thus
loads the engine by 1.25% at SF7 and SF8, 1.5% at SF9 and SF10 and 1.75% at SF11 and SF12,
9.0% in all. The window overheads of 35 to 45 cycles add 0.14%, because an overhead of h cycles
at every SF weighs h/400 x (1/128 + 1/256 + ... + 1/4096) = 0.0038% x h, and the small windows,
which have the smaller overhead, dominate the sum. One channel thus loads the engine by about
9.1% and four by about 36.6%. Down windows replace up windows of the same channel and SF, so
detection adds no load. The bench reports the measured figure as ``engine_load_pct`` (BUSY over TIME), with a goal
of 45%.

Detection
---------

Each channel has a detector for each SF, with two states, search and down. A detector keeps the
repeat count, the last peak bin, the held up bin u with its window start w_u and odd bit odd_u,
the last down bin and whether that window was a hit, the down-window count, and the accumulator
valid bit. The scheduler builds each window's descriptor from the detector's state at the time
the window starts. A result whose conj bit does not match the detector's present state belongs to
a window started before a state change and is ignored. A window takes DET_L when it starts, and
DET_R, DET_T, DET_TD and DET_TIMEOUT apply when its report reaches the detector, so a write while
windows run takes effect at the next report.

Search
~~~~~~

In search every window is dechirped with the downchirp and accumulated. A window with peak bin b,
level P and mean M is a hit when P >= M + T (computed in 9 bits). If it is a hit in the same bin
as the previous window, the repeat count grows by one (saturating at 15), otherwise the count
becomes 1 for a hit and 0 for a miss. When a hit brings the count to R or more (R = 0 counts as
1), the detector raises a CANDIDATE with u = b, w_u and odd_u of this window, clears the
down-window count and the last down hit and enters the down state. A return to search or a
restart clears the repeat count and the last peak bin.

Because windows start every half symbol, a repeating upchirp would peak N/2 bins apart in
consecutive windows. A window that starts an odd number of half symbols into the grid is
therefore dechirped with the reference multiplied by (-1)^n (phase + 2048 at odd n), which moves
its spectrum by N/2 so that every window of a preamble peaks in the same bin. The failing case
without it is SF7 with the symbol boundary at sample 10 and an offset of +3 bins, where windows at
0, 64, 128 and 192 peak at 121, 57, 121 and 57.

Down search
~~~~~~~~~~~

In the down state every window of that channel and SF is dechirped with the upchirp (conj) and not
accumulated, so its spectrum values are the log magnitudes themselves. A window is a hit when
P >= M + TD. A hit in the same bin as the previous down window, which was a hit too, raises a
RESULT with d, odd_d and w_d of this second window, and the detector returns to search. Any other
window increments the down-window count (saturating at 255), and when the count reaches or passes
TIMEOUT (0 counts as 1) the detector raises a LOST event with reason 0 and returns to search.

Offset and timing
~~~~~~~~~~~~~~~~~

The bins of odd windows are first taken back to the unshifted spectrum, then combined with the
distance between the windows:

* u_raw = (u + (N/2) odd_u) mod N, and d_raw = (d + (N/2) odd_d) mod N
* two_f = (u_raw + d_raw + (w_d - w_u)) mod N, taken as a signed value in [-N/2, N/2)
* two_t = (2 w_u + two_f - 2 u_raw) mod 2^16

two_f is twice the carrier offset f in bins, so f carries one fraction bit. The formula holds for
abs(f) < N/4. two_t is twice the frame count at which an upchirp of the preamble starts, in half
samples. Only that start modulo N can be observed, so two_t is meaningful modulo 2N. For an
integer offset both values are exact. For an offset of half a bin the tone lies between two bins,
u and d each round by half a bin, and exactly one of two_f and two_t is off by one. The window
distance w_d - w_u is taken modulo 2^16 before the reduction modulo N, which is exact because N
divides 2^16. Without the correction for odd windows the shift of N/2 would enter twice. In the
SF7 case of u = 0 from an odd window at w_u = 64 and d = 0 at w_d = 1,024, the formula would give
f = -32 and timing 32 where both are 0.

Accumulator valid bit
~~~~~~~~~~~~~~~~~~~~~

Each detector's accumulator valid bit is cleared by ``rst_n``, by every channel restart (core
soft reset, channel enable, sample-side reset, end of MBIST), while its SF is disabled in SF_EN,
and on each return to search. It is set by the first accumulated window. A window that starts
with the bit clear treats all old bins as 0. Without the bit, power-up contents or an old
packet's peak would raise false candidates. With L = 3 a single bin left at 255 stays above the
falling mean for four windows, which with R = 4 is a candidate.

While its SF is disabled in SF_EN, a detector is held in search with its state cleared, as at a
restart.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 13 37 20 30

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk``
     - pad ``clk``, south
     - 10 ns (func, mbist), 40 ns (scan)
     - core
   * - ``clk_res``
     - divider register of ``clk``, defined on the clock buffer ``u_clk_rst.u_res_buf`` after it
     - 20 ns
     - result port registers
   * - ``res_clk``
     - generated clock on port ``res_clk``
     - 20 ns
     - forwarded with the result port
   * - ``smp_clk``
     - pad ``smp_clk``, west
     - 31.25 ns
     - sample capture and FIFO write side
   * - ``spi_sclk``
     - pad ``spi_sclk``, north
     - 100 ns
     - SPI shift registers
   * - ``tck``
     - pad ``tck``, north
     - 50 ns
     - TAP

``smp_clk``, ``spi_sclk`` and ``tck`` are asynchronous to ``clk`` and to each other, and each
crossing goes through ``sync2`` or a Gray-coded pointer. ``clk_res`` is synchronous to ``clk``.
The clock uncertainty is 0.3 ns for setup and 50 ps for hold.

Port budgets count from the clock's edge at its pad, as the board sees it. An output pad takes
about 4.5 ns into the 10 pF board load at the slow corner. The registers of ``irq`` and
``spi_miso`` are therefore clocked from points of their clock trees ahead of the leaves (about 2.5 ns for
``irq``), and the register of ``irq`` is listed as offset for the sign-off's clock check. The
SPI registers and the SPI clock muxes are placed below the SPI pads at the north edge, which
keeps the SPI clock from crossing the die on its way from its pad to them.

The core clock is gated at three levels. A core gate near the clock root stops the clock of the
channels, the scheduler and the engine while every channel is disabled and they have no work
left. Below it, each of these units has a gate for each register group, and below some of those
a gate for each load-enabled group. The other units of the core clock run on ``clk`` itself,
with a gate for each register group that has a load enable. The ``smp_clk`` domain is gated
while every channel is disabled. Enabling the first channel again resets the sample side, so
that channel numbering cannot resume from a position frozen by that gate. The gates are
described in section Clock gates.

``rst_n`` is asserted asynchronously and released through a synchronizer in each domain. The TAP
is reset by ``trst_n`` and by ``tms``. The SPI shift logic is also held in reset while
``spi_cs_n`` is high, and it must leave ``rst_n`` without ``spi_sclk`` edges, because
``spi_sclk`` runs only inside frames. The soft resets are register bits. What each reset alone
does is specified in the interface document, section Resets.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Timed
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0
     - every functional clock
   * - ``scan``
     - ``test_mode`` 1, ``scan_en`` free
     - ``clk`` at 40 ns (shift and capture), ``tck``
   * - ``mbist``
     - ``test_mode`` 0, ``scan_en`` 0, MBIST running
     - ``clk`` at 10 ns, ``tck``, the others as in func

In test mode ``smp_clk``, ``spi_sclk`` and ``clk_res`` are replaced by ``clk`` through
``clk_mux``, the reset synchronizers are bypassed and every clock gate is opened by its test
enable. Eight scan chains, equal in length within one flop, take their inputs from
``smp_i[7:0]`` and drive ``res_data[7:0]``. The TAP is not scanned.

Clock gates
~~~~~~~~~~~

Every gate is a ``clk_gate``, a latch-based kit gate whose test enable is ``test_mode``. The
core gate ``u_clk_rst.u_core_gate`` takes ``clk`` where it enters the core and drives
``core_clk``, which is the only clock of ``chan``, ``chan_det``, ``sched`` and ``eng_*`` and of
the twelve SRAMs. The register counts below are register bits of the RTL with four channels.

.. list-table::
   :header-rows: 1
   :widths: 14 26 8 32 20

   * - Clock in
     - Gate
     - Gates
     - Enable
     - Registers behind each
   * - ``clk``
     - core gate
     - 1
     - see section Core gate
     - 26 directly, 4,619 through the gates below, 12 SRAMs
   * - ``core_clk``
     - channel ring side (``u_ring_gate``)
     - 4
     - ring_active or ring_active_q
     - 117 and the ring
   * - ring side
     - write buffer lane
     - 20
     - the lane's load
     - 16
   * - ``core_clk``
     - channel accumulator side (``u_acc_gate``)
     - 4
     - acc_active or acc_active_q
     - 185 and the accumulator
   * - accumulator side
     - detector entry, one for each SF
     - 24
     - the entry's write
     - 52
   * - ``core_clk``
     - engine (``u_eng.u_gate``)
     - 1
     - busy, start or bist_en
     - 1,281 and the four banks
   * - ``core_clk``
     - scheduler state
     - 1
     - state_active or state_active_q
     - 169
   * - ``core_clk``
     - scheduler slot
     - 24
     - win_ready of the slot
     - 12
   * - ``core_clk``
     - frame period
     - 1
     - frame_tick, or the period counter below 4,095
     - 24
   * - ``core_clk``
     - SF12 estimate
     - 1
     - tick_q or the multiplier busy
     - 81
   * - ``clk``
     - event queue pointers (``u_evq.u_ptr_gate``)
     - 1
     - an event written, a word popped by SPI, an event taken by the result port, or a disabled
       consumer's pointer or word index differing from the write pointer
     - 17 and the slot gates
   * - pointer clock
     - event slot
     - 16
     - an event written to the slot
     - 64
   * - ``clk``
     - register file
     - 4
     - a configuration write (``u_config_gate``); an event count or a write that clears
       DROPPED, MISSED or DONE (``u_event_gate``); BUSY counting, its carry, or a CTRL or CNT_CLR
       write (``u_busy_gate``); a read (``u_read_gate``)
     - 44 (45 in revision 2), 48, 34, 48
   * - ``clk``
     - TIME, bits 3:0 of TIME_LO
     - 1
     - TIME not saturated, or a CTRL or CNT_CLR write
     - 4
   * - ``clk``
     - TIME, bits 7:4
     - 1
     - TIME not saturated and bits 3:0 at 15, or a CTRL or CNT_CLR write
     - 4
   * - ``clk``
     - TIME, bits 15:8, TIME_HI's count, carry and saturation flag
     - 1
     - TIME not saturated and bits 7:1 all 1, the carry set, or a CTRL or CNT_CLR write
     - 26
   * - ``clk``
     - sample receiver core side (``u_smp_rx.u_side_gate``)
     - 1
     - the write pointer seen differing from its synchronizer, the sample handshake in progress
       or asked for, a word popped, or the word, frame or restart strobe set
     - 17 and the two gates below
   * - core side
     - sample word, frame counter
     - 2
     - a word popped, frame_tick
     - 19, 16
   * - ``clk``
     - SPI read data
     - 1
     - a read
     - 16
   * - ``clk``
     - MBIST
     - 1
     - a start, or a test running
     - 54
   * - ``clk_res``
     - result word sequencer (``u_res_tx.u_seq_gate``)
     - 1
     - a word being sent (state not IDLE), or an event available to the result port
     - 21
   * - ``smp_clk``
     - sample clock (``u_clk_rst.u_smp_gate``)
     - 1
     - a channel enabled, or the sample side busy
     - 42
   * - sample clock
     - FIFO entry
     - 8
     - a push into the entry
     - 19

That is 120 gates, 81 of them at or below the core gate. Every gate on ``clk`` and
``core_clk``, the core gate included, is held open from ``rst_n`` to the first ``clk`` edge after
it by a reset flag of its unit, so that the registers behind it take their reset values also
where a simulator sees no edge on the reset. The result word sequencer's gate is held open by a
reset flag on ``clk_res`` from ``rst_res_n`` to the first ``clk_res`` edge after it. Because
``clk_res`` stands still while ``rst_n`` is asserted, that is the first edge after the reset, at
which CTRL.res_en is 0, so the sequencer takes its idle values at that edge also where a
simulator saw no edge on the reset.

The register file, the SPI slave's core side, the event queue, the result port, MBIST, the
sample receiver's core side, the reset synchronizers, the result clock divider and the
edge registers of ``mazzano_core`` stay outside the core gate. They serve the host at idle, deliver the
queued events, run the sample reset handshake and MBIST, and raise the conditions that open the
core gate. Each gate of these units is open in every cycle in which a register behind it can
take a new value, so a gate never changes a register's value in any cycle and nothing at the
ports. Where a register takes a new value only on a condition (the event queue's pointers, the
sample receiver's pointer, handshake and strobes, the result word sequencer and the upper bits of
TIME), it is behind a gate opened by that condition, and the gates of the event slots and of the
sample word and frame counter hang below the gate of their unit.

``clk_res`` is launched by a register of ``clk``, so at a ``clk`` edge where ``clk_res`` rises, the
result word sequencer must not take what the ``clk`` registers launch at that edge. The chip keeps
it from that edge by the hold check between the two clocks, and for the queue's new events the
gate's latch, which closes at the rising edge of ``clk_res``, does so in a zero-delay simulation
too. An event written into the queue at such an edge is therefore sent from the next ``clk_res``
edge, one result cycle later than in a zero-delay simulation of the result port without the gate
(release 1.1), whose sequencer took the new queue state at the same edge. CTRL.res_en and res_srst,
and the queue's res_avail that follows res_en, reach the sequencer without the latch. In a
zero-delay simulation a write of them at such an edge is therefore taken at it, so a cut there sends
one word fewer than the chip. The registers that must see every edge stay on the free clock: the
synchronizers of every crossing (both stages), the reset flags that open the gates, the result clock
divider, the edge registers of ``mazzano_core`` that form the core gate's wake terms, TIME's bits
3:0 (which count in every cycle), the interrupt register, the result port's take handshake on
``clk``, the SPI slave's request state, and MBIST's start edge. The SRAM clock pins are taken from
the tree below the unit gates, about 0.5 ns ahead of the registers that capture them. The core gate
lies above every one of these branch points, so each SRAM and its capture registers are behind the
same gates and the gate's delay is common to both. No SRAM clock and no register of ``chan``,
``sched`` or ``eng_*`` is taken from the tree between ``clk`` and the core gate.

Core gate
~~~~~~~~~

The core gate's enable is formed from register outputs through logic only, and is the OR of the
terms below. Each unit combines its terms into one output (``active`` of each channel, of the
scheduler and of the engine), and the OR of these, CTRL.chan_en and the reset flag is formed
beside the gate.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Term
     - Condition
     - Covers
   * - Reset
     - the core gate's reset flag, set by ``rst_n`` and cleared by the first ``clk`` edge after
       it
     - the reset flags behind the gate, which are set and cleared together with it
   * - Channel enabled
     - any bit of CTRL.chan_en
     - every cycle in which samples can reach a channel
   * - Channel wake, each channel
     - core_srst (CTRL.core_srst or a MBIST test holding the core), restart_all, the end of a
       MBIST test, or chan_en[c] differing from its copy chan_en_q
     - soft resets, restarts, the cycle after an enable or a disable, and chan_en_q
   * - Ring side, each channel
     - ring_active (a word for the enabled channel, a finished word held, a ring write pending,
       an engine ring read, bist_en, or the wake) or ring_active_q
     - the ring gate, and the register ring_active_q
   * - Accumulator side, each channel
     - acc_active (an accumulator request, bist_en, the detector busy, or the wake) or
       acc_active_q. The detector is busy with a report arriving, a detection step in progress,
       or an SF disabled in SF_EN whose entry is not yet clear
     - the accumulator gate, and the register acc_active_q
   * - Scheduler state
     - state_active (a slot pending, a window ready, a flush, the read or candidate stage in
       use, misses left to count, a start) or state_active_q
     - the state and slot gates, and state_active_q
   * - Frame period
     - frame_tick, the period counter below 4,095, tick_q, or the multiplier busy
     - the frame period and SF12 estimate gates, and tick_q
   * - Engine handshake
     - eng_busy, busy_q, done_pulse, or the quiet counter below 15
     - the registers busy_q, done_pulse and quiet
   * - Engine
     - busy, start, or bist_en
     - the engine gate

The enable thus contains the enable of every gate directly below the core gate, and every
condition under which a register directly below it takes a new value (the 26 registers are
chan_en_q, ring_active_q, acc_active_q and the reset flag of each channel, busy_q, quiet,
done_pulse, state_active_q, tick_q and the reset flag of the scheduler, and the engine's reset
flag). An edge that the core gate removes would have reached no register behind a gate below,
and would have left every register directly below it as it was. SRAMs are clocked only through
the gates below. The core gate therefore changes no register and no SRAM access in any cycle,
and nothing at the ports. A term set by ``clk`` edge t opens edge t+1 at the core gate, because
the gate's latch is transparent while ``clk`` is low. This is the same edge that the term opens
at the gate below.

CTRL.chan_en is a separate term, so the gate is closed only while every channel is disabled. With
CTRL.chan_en and CTRL.core_srst at 0 and no MBIST test, the gate closes once the window in the
engine has ended (at most about 29,000 cycles after the last disable), the scheduler has been quiet
for 15 cycles, and the frame period counter has run 4,096 cycles past the last frame or ``rst_n``.
These two counters count cycles without other activity, and both are terms, so that they count
as with the clock running. Holding CTRL.core_srst keeps the gate open, as it keeps the
channel gates open.

A term changes at a leaf of the tree but is captured at the core gate, whose clock arrives
earlier by the tree below it. The enable path has one clock period plus the clock latency of the
core gate itself (L_cg), less the latency of the latest launching leaf, the on-chip variation of
the launching clock path that the gate's clock does not share, the clock uncertainty and the
gate's setup. Estimated at the slow corner from the tree of sign-off 5:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part
     - ns
   * - clock period
     - 10.0
   * - insertion delay to the leaves in sign-off 5
     - -5.28
   * - latest launching leaf against that insertion (skew)
     - -0.3
   * - clock-to-output of the core gate in each launching leaf's clock (0.2 to 0.3)
     - -0.25
   * - 5% on-chip variation on the about 5 ns of launching clock path not shared with the gate
     - -0.27
   * - setup clock uncertainty
     - -0.3
   * - clock latency of the core gate (L_cg)
     - +L_cg
   * - left for the enable path and the gate's setup
     - about 3.6 + L_cg

This is an estimate. The measure is the flow's static timing analysis of the clock-gating setup
check on ``u_clk_rst.u_core_gate`` in the ``func`` and ``mbist`` modes at the slow corner, with
propagated clocks. The unit outputs are formed next to their registers and only the last OR sits
beside the gate. The terms launched by the register file at the north edge cross the die to the
gate near the clock root. In test mode the test enable holds the core gate open. Its latch is a
kit cell and is not scanned, and its reset flag is an ordinary scan register.

Idle power
~~~~~~~~~~

Idle is every channel disabled and CTRL.core_srst at 0, with every clock running and no MBIST
test. Its standard-cell power must be at most 15% of the standard-cell power of the workload.
It is measured with the core gate closed, that is from at least 4,200 cycles after ``rst_n`` or
after the last frame, with no window left in the engine.

At idle the core gate stops the clock of the channels, the scheduler, the engine and the SRAMs,
and the sample gate stops ``smp_clk``. Outside the core gate, every group of registers that
takes a new value only on a condition is behind a gate that opens on that condition (section
Clock gates), and none of those conditions holds at idle. TIME counts in every cycle at idle as
at any other time, so its lowest four bits take every edge, bits 7:4 one edge in 16 cycles and
its other 26 registers two edges in 256 cycles. The clock edges that remain at idle reach the
registers below, the gates on ``clk`` and ``clk_res`` (closed), the free-running spine and the
trees below its taps (section Clock distribution), and the result clock through its pad.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Unit
     - Registers
     - Content
   * - ``clk_rst``
     - 10
     - result clock divider, reset synchronizers of ``clk``, ``clk_res`` and ``smp_clk``, sample
       gate enable synchronizer, core gate reset flag
   * - ``mazzano_core``
     - 3
     - edge registers of the sample clock enable, the channel enables and the MBIST hold
   * - ``smp_rx``
     - 13
     - synchronizers of the write pointer and of the handshake's request and acknowledge, reset
       flag
   * - ``chan`` (4), ``sched``, ``eng_*``
     - 0
     - behind the core gate
   * - ``evq``
     - 1
     - reset flag
   * - ``res_tx``
     - 3
     - take handshake on ``clk``, reset flag of the word sequencer on ``clk_res``
   * - ``spi_slave``
     - 13
     - core-side synchronizers, request state, reset flag
   * - ``regs``
     - 6
     - bits 3:0 of TIME, interrupt register, reset flag
   * - ``mbist``
     - 12
     - start, abort, ``trst_n`` and ready synchronizers, start edge, reset flag
   * - Total
     - 61
     - on ``clk``, ``clk_res`` and the ungated ``smp_clk``
   * - ``tap``
     - 47
     - state, instruction and data registers, only while ``tck`` runs

The registers on ``spi_sclk`` and the SPI output clock take no edge at idle, because those clocks
run only inside SPI frames. The figures measured at idle are given in the run records and the
README, with the run that made each.

Floorplan
---------

Each ring and accumulator macro is 784.48 x 336.46 um and each bank 685.49 x 385.37 um, 3.17 mm²
for the twelve. The core is square and sized so that standard cells and macros fill 53% of it at
the first placement after scan insertion. With about 0.55 mm² of standard cells (32,000 cells at
about 17 um² each, an estimate until the first synthesis) that is 7.0 mm², about 2,650 um a side.
The size is fixed at RTL freeze.

Every SRAM keeps its pin edge horizontal (R0 or MX), and the macros stand in four rows of three,
facing in pairs across two horizontal channels. From north to south the rows are ring 0 with
banks 0 and 1 (pins down), ring 1 with banks 2 and 3 (pins up), ring 2 with accumulators 0 and 1
(pins down), and ring 3 with accumulators 2 and 3 (pins up). The rings form a column at the west
end beside the sample pads. The three columns are aligned over all four rows, each as wide as
its widest macro (784.48 um), with 80 um between columns and 40 um west of the rings. This
leaves an east corridor of 138 um beside the accumulator rows and 237 um beside the bank rows.
The macro heights add up to
1,444 um. With the two channels the rows take about 2,090 um of the height, and the rest holds
the north strip (SPI, registers, TAP and MBIST) and the south strip where the clock root enters.
Each channel is sized from its register and cell count plus 80 um of routing before RTL freeze.

The north channel holds the bank pin registers, crossbar, butterfly, multiplier and load stage
along the four banks' pins, and the write buffers and pin registers of rings 0 and 1. The south
channel holds the pin registers of rings 2 and 3, the accumulate stage, peak search and
detectors along the accumulators, and the event queue at its east end beside the result pads.

All SRAM signal pins are on Metal2 along one long edge, and the macros block Metal1 to Metal4, so
a signal crosses a macro only on Metal5, which runs east to west. North-south buses (ring 2 and 3
data to the load stage, the engine's output stream to the accumulate stage, MBIST) run on Metal2
and Metal4 through the gaps between the columns and the corridors at the row ends. With 40 um
gaps these buses overflowed global routing at any cut in capacity, and with aligned 80 um gaps it
routes with 15% of every layer held back. Ring and accumulator buses are registered at
the SRAM pins and again where they join the engine, so only the bank loop is held to one cycle of
wire. Signals route on Metal1 to Metal5.

Clock distribution
~~~~~~~~~~~~~~~~~~

The core gate is placed where the core clock enters the core from its pad in the south strip.
Its output is carried to the core centre, and from there through an H-tree of large buffers
about 400 um apart to sixteen taps, one in the middle of each region of a 4 x 4 grid of the core
(about 670 um square). The whole spine therefore stops while the core gate is closed. Each
register, clock gate and clock cell behind the core gate hangs on the tap of its region. Each
clock gate is copied, with the same enable and test enable, into each region that holds some of
its loads, so that the tree below a tap or below a gate copy never spans more than one region.
The free-running loads of ``clk`` (the registers and clock gates outside the core gate) hang on a
second H-tree of smaller buffers from the pad, pruned to the regions that hold them. Eight
buffers between the core gate and its spine carry the delay that the slower free-running spine
needs, so that it stops with the gate at idle. The tree builder then builds and balances the
trees below the taps. Because it balances each tap's tree on its own, the taps are then balanced
against each other by their register mean at the slow corner: a tap more than 0.1 ns behind the
median tap loses the delay chains that the tree builder left below it, and a tap ahead of it
gets one small buffer for each 0.1 ns. The copies are the same gate in
logic, so the counts in section Clock gates hold for the RTL, while the layout holds about 160
gate cells more.

Each SRAM clock pin has a separate buffer. It is fed from the point of its gate's branch whose
arrival leads the SRAM's capture registers by about 0.5 ns, or from a separate copy of its gate
beside the SRAM when that point comes closer.

Power grid
~~~~~~~~~~

The grid has Metal1 rails, TopMetal1 straps running north to south, TopMetal2 straps running east
to west, and a core ring on both top metals joined to the six VDD and six VSS pads. Over each
SRAM, Metal5 stripes cross its Metal4 VDD, VDDARRAY and VSS pins with via arrays, and TopMetal1
drops onto the stripes. No SRAM is turned, because a turned macro would run its Metal4 supply pins
east to west, parallel to Metal5, and no stripe could cross them. The stripes are kept to what the
macro's current needs, so that Metal5 tracks remain for signals.

Static drop is judged at peak power. The limit of 2% per rail at 1.25 times peak power is 1.6% of
the supply per rail at peak power (19 mV at 1.2 V), fed from the supply pads alone. The design is
flat, so this one level holds the whole limit.

Current density is checked at 1.25 times the current against 70% of the DC limit of the
technology LEF, so at peak current every strap and via may carry 56% of that limit:

.. list-table::
   :header-rows: 1

   * - Layer
     - DC limit
     - At peak current
   * - Metal1
     - 1 mA/um
     - 0.56 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 1.12 mA/um
   * - TopMetal1
     - 15 mA/um
     - 8.4 mA/um
   * - TopMetal2
     - 16 mA/um
     - 8.96 mA/um
   * - Via1 to Via4
     - 0.4 mA a cut
     - 0.224 mA a cut
   * - TopVia1
     - 1.4 mA a cut
     - 0.78 mA a cut
   * - TopVia2
     - 10 mA a cut
     - 5.6 mA a cut

Each Metal1 rail is joined to each TopMetal1 strap of its net by a stack of four cuts on every
via layer, centred under the strap. A stack feeds the cells along 50 um of one row, some
microamperes at peak, where four cuts may carry 0.9 mA. A stack as wide as the 8 um strap would
take 17 of the 52 Metal2 and Metal4 tracks in every 25 um, a third of the tracks in every cell
row, and leave one track a layer in the strap's gcell column after the capacity cut.

Via1 to Via4 also have 20 ohm a cut, and over the SRAMs the drop, not the current, sets the size
of the Via4 arrays. A bank in a butterfly pass does one read and one write every 4 cycles, about
(48 + 59) pJ x 25 MHz = 2.7 mW or 2.2 mA from the typical SRAM model (an estimate). Current
density needs 10 cuts for that, but holding the drop in the array to 1 mV needs 2.2 mA x 20 ohm /
1 mV = 44 cuts, so each supply net of a macro is joined with at least 48 cuts. Rings and
accumulators draw a similar current while they are read.

Revisions
---------

Revision 1 is the design of releases 1.0 to 1.2. Revision 2 adds an error interrupt and is made
as an ECO on release 1.2's routed layout, which is frozen. Revision 3 mends the frame period of the
SF12 estimate and is made as an ECO on release 1.3's routed layout. Everything else in this
document holds for all three.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Revision
     - Releases
     - Change
   * - 1
     - 1.0 to 1.2
     - the design as specified here, IDCODE version 1
   * - 2
     - 1.3
     - CTRL.err_irq_en, STATUS[7], the error term of ``irq``, IDCODE version 2
   * - 3
     - 1.4
     - a gap of 4,096 cycles or more between frames counts as a frame period of 4,095 cycles

Revision 2 changes ``regs`` and the IDCODE constant of ``tap``, and nothing else:

* ``err_irq_en`` is one register bit beside ``irq_en``. It is written with CTRL, reset by
  ``rst_n``, and clocked by ``u_regs.u_config_gate`` like the other CTRL bits, so the gate's
  enable does not change.
* ``error_pending`` is the OR of the 32 bits of DROPPED and MISSED. It is read as STATUS[7] and
  feeds ``irq``. The counters are clocked by ``u_regs.u_event_gate``, whose enable does not
  change either.
* The ``irq`` register takes ``(irq_en & EV_COUNT != 0) | (err_irq_en & error_pending)``.
* The TAP captures 0x24D43001 for IDCODE.

The RTL of ``spi_slave`` is the same in both revisions, but release 1.2's synthesis left out bit 15
of the SPI write data register and the shift register stage that feeds it, because no register
read CTRL bit 15. In revision 2 these two flops are kept, so the chip gains three registers.

The ``irq`` register is clocked ahead of the other registers (section Clocks, resets and modes),
while DROPPED and MISSED are clocked behind the event gate near the register mean, so the new
path loses that much of the period. In sign-off 9's layout at the slow corner, with 5% OCV
applied as sign-off applies it, the ``irq`` register's clock arrives at 3.36 ns and that of
DROPPED's registers at 4.96 ns, 1.6 ns later. The timer then requires the data at the ``irq``
register by 13.12 ns (period, uncertainty, reconvergence credit on the shared clock path and
setup), and a counter's output is valid at 5.43 ns, which leaves 7.7 ns for the logic. The 32-input
OR takes three gate levels of the kit's four-input gates and the AND-OR one more, about 1.5 ns
there, so the OR is built as plain logic and not registered, and the latencies of the Interrupt
section in the interface document hold. The ECO's timing run gives the figure for the latest of
the 32 counter registers.

The ECO itself, with its patch, cells, scan and clock-tree treatment and targets, is described in
the Mazzano-CPD revision 2 ECO plan.

Revision 3 changes only the frame period register of ``sched``. In revisions 1 and 2 a frame tick
with the period counter full left the last period in place, so at a steady period of 4,096 cycles
or more the estimate kept the period of earlier, faster frames, or 0 after ``rst_n``, and windows
that fit before the next SF12 window were held back until they counted in MISSED. The register
keeps its 12 bits and the multiplier its width. The IDCODE stays at version 2. The ECO is
described in the Mazzano-CPD revision 3 ECO plan.

Verification
------------

The specification and a bit-exact model come first. The model implements the arithmetic, the
bank map, the detection rules and the event words as written here. The self-checking testbench
drives the chip's ports only and checks every event field against the model. Its runs cover:

* a workload at 125 kS/s on every channel with preambles at every SF, which prints
  ``sf12_window_cycles`` and ``engine_load_pct`` and gives the activity for power
* detection at each SF at both window parities and with offsets of both signs
* each reset alone in mid-traffic, with an access in the first cycle after it
* SPI and the register file, queue overflow, the result port, and MBIST through the TAP
* the idle case with the core gate closed
* the core gate closing after the last channel is disabled with an SF12 window running
* a channel enabled from idle

Scan is checked by a shift simulation through every chain of the final netlist. The sign-off
level is ``mazzano`` with the modes ``func``, ``scan`` and ``mbist``.
