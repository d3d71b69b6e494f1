Mazzano-CPD revision 3 ECO plan
===============================

Revision 3 mends the scheduler's frame period. In revisions 1 and 2 the period counter stops at
4,095 cycles, and a frame tick with the counter full leaves the last period in place. At a steady
frame period of 4,096 cycles or more the period is then never measured again, so the SF12
estimate keeps the period of earlier, faster frames (or 0 after ``rst_n``), and windows other
than SF12 that fit before the next SF12 window are held back until they count in MISSED. In
revision 3 such a tick takes the period as 4,095, the count at which the counter stops. The rule
is in the Mazzano-CPD specification, section Scheduling rule, and the revision in its section
Revisions.

The change reaches the chip as a functional ECO on release 1.3's routed database, which is itself
revision 2's ECO on release 1.2, and the result is release 1.4. The multiplier that forms the
estimate keeps its width, because the period keeps its 12 bits.

Sources and patches
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Patch
     - Content
   * - ``eco/rtl_r3.patch``
     - ``sched``: the frame period takes 4,095 at a frame tick with the period counter full
   * - ``eco/tests_r3.patch``
     - the testbench copy with the slow frame period case

make applies revision 2's patches and then these to copies of rtl/, tb/ and the tests in
build/eco3/, synthesizes the patched RTL with release 1.2's script and constraints, and builds
release 1.3 first with a make of its own (``ECO_REVISION=2``). The ECO stage, its steps and its
checks are those of the revision 2 ECO plan, with release 1.3's routed database as the start.

Estimate
--------

The counts below are reasoned from the patch and from release 1.3's netlist, before the first
run.

The twelve ``period`` registers are the only ones whose next state changes. At a frame tick with
the counter full the old next state is the register itself, and the new one is all ones, so each
bit's new next state is the OR of its old one with ``frame_tick & period_full``. Both terms are
nets of the routed netlist, so the netlist step's search can join each register's old cone with
one AND-OR gate (a21o) and copy no other logic. ``frame_tick`` and ``period_full`` then gain twelve
loads each, which may take a buffer or two in repair. The new gate lies behind the old next state,
so hold on those paths only gains.

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - Logic
     - Cells added
     - Nets touched
   * - joining gates of the twelve ``period`` bits
     - 12 (13 with a shared AND)
     - the twelve old next-state nets, twelve new D nets, ``frame_tick``, ``period_full``
   * - buffers on ``frame_tick`` and ``period_full``
     - 0 to 4
     - their nets
   * - hold and antenna cells
     - 0 to 4
     - their nets

That gives 12 to 21 cells added, none removed and no new register, and about 26 to 34 nets
rerouted, to which the router adds the neighbour nets it moves (25 in ECO 2, for 35 added cells).
The ECO's sign-off configuration bounds them at 30 cells added, none removed, no cell resized or
moved and 70 nets rerouted.

Frozen layout and tests
-----------------------

The frozen table's start is release 1.3's routed layout. It keeps the ports, the pins and their
order, the outline, the placement and the clock tree, with no exception, because revision 3 adds
no register and removes no cell.

The testbench copy adds the run ``slow_period``: channel 1 alone with SF9 and SF12 enabled,
T = 0 and R = 1, frames at the fastest rate from frame 0, and four frame periods of 6,462 cycles
(2,068 ``smp_clk`` cycles) before frame 4,096, where the channel's first SF9 window ends, 256 frames
before its SF12 window. The window must start at once, and its CANDIDATE must arrive 3,072 to
3,600 cycles after the frame, with DONE at 1 and MISSED at 0. The run fails on revision 2's RTL,
where the window is held back, and CI runs it there to show that. The sign-off bench holds at most
12 runs, so the ``deferred`` run repeats the check after its own on channel 3, whose ring is
already full, with SF9 enabled during the slow frames, so that its window is the one that ends at
frame 6,656. This adds 1.7% to the bench's instruction count (callgrind, one run each).
