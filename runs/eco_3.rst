ECO 3: revision 3 on release 1.3
================================

Revision 3 mends the frame period of the scheduler's SF12 estimate (the Mazzano-CPD revision 3
ECO plan). ECO 3 applies it to release 1.3's routed database, which make rebuilds first with a
make of its own (``ECO_REVISION=2``): release 1.2's routed DEF (MD5 b1cabe90...) and release
1.3's (5deae13c...) came out as in sign-off 11. The stage took 4.5 minutes with release 1.3's
rebuild to the routed database, and 7 minutes more for the GDS. Everything below was run at
05eccc6 on the machine's 15 cores, except where a line names the earlier commit.

.. image:: eco_3.png
   :width: 480

The routed chip of revision 3 with a ring around the 19 added cells, beside the scheduler's
period registers in the gap between the first two SRAM columns of the top row.

Cause
-----

The period counter of ``sched`` stops at 4,095, and a frame tick with the counter full left the
last period in place. At a steady frame period of 4,096 cycles or more the period was never
measured again, so the estimate kept the period of the last fast frames, or 0 after ``rst_n``,
and a window other than SF12 whose cost was above that estimate was held back until it counted in
MISSED. The testbench's new run shows it on revision 2's RTL:

::

    slow_period: no event within 3600 cycles of frame 4096
    register 0e ... windows done: seen 0, expected 1
    result port events: seen 0, expected 1
    3 of 6 checks failed

Change
------

eco/rtl_r3.patch lets the period take 4,095 at such a tick. The twelve ``period`` registers are
the only changed ones, and each new next state is the old one ORed with ``frame_tick &
period_full``. The netlist step joined each register's old cone with one AND-OR gate (a21o) of
``frame_tick`` and the routed net that carries ``period_full`` (``_02584_``), and copied no other
logic.

The first run of the netlist step, with the script of 12d6e5d, refused its own patch:

::

    eco: the patched netlist differs from the new one at 2 pins: u_core.u_sched.period[4]$_DFFE_PN0P_/D,
    u_core.u_sched.period[7]$_DFFE_PN0P_/D

The search had joined 6 of the 12 bits with routed nets (``_02896_``, ``_02623_``) that equal
``frame_tick`` under the search's patterns wherever ``period_full`` is 1, which those patterns
make rare. This is the step's own check on fresh patterns failing on a bad patch. Since 08a30ab a
joining gate is taken only if it also holds on a third set of patterns, and the next cheapest is
tried where it does not. All twelve bits then took ``frame_tick``, and revision 2's cones were
written unchanged.

Cells and nets
--------------

.. list-table::
   :header-rows: 1

   * - Change
     - ECO 3
     - Cells and nets
   * - added
     - 19
     - 12 joining gates (a21o), 7 slew and fanout buffers: 3 on ``frame_tick``, 2 on
       ``period_full``, and one each on the old next-state nets of ``period[1]`` and
       ``period[4]``
   * - removed, resized, moved
     - 0, 0, 0
     - every cell of release 1.3 held in place and untouchable in repair
   * - filler cells
     - 22 removed, 25 added
     - only where the new cells went, and every gap filled again
   * - nets rerouted
     - 34
     - 19 nets of added cells, 14 whose pins changed (the twelve old next-state nets,
       ``frame_tick`` and ``period_full``), and one whose wires alone the router moved
       (``net11224``, a signal net)

The plan estimated 12 to 21 cells and about 26 to 34 nets plus moved neighbours, and its bounds
are 30 cells added, none removed, resized or moved, and 70 nets rerouted. Each is met. No
register is added, so the scan chains and the clock tree are release 1.3's: clk insertion 4.53
ns and skew 0.62 ns at the slow corner, 1.84 and 0.24 ns at the fast corner
(``flow/scripts/clock_tree.py`` on the route's clock arrivals, the same to 0.004 ns as ECO 2).
The global routes that the route step holds overflow by 4 tracks, as in ECO 2.

Timing
------

The flow's own extracted timing gives worst setup +0.271 ns and hold +0.127 ns, as in ECO 2. At
the rewired ``period`` inputs setup is at least +3.80 ns and hold at least +0.31 ns (slow and
fast corner, flow's extraction).

Sign-off's slack check reads the worst setup path 0.16 ns lower than in sign-off 11: +0.498 ns,
from ``frame_tick`` to the enable of the core clock gate, against +0.662 ns from ``rst_n`` there.
``frame_tick`` drove two loads in release 1.3, release 1.2's fanout buffer and a scan input.
Repair rebuffered the whole net for its twelve new loads, so the old fanout buffer, and with it
the core gate's wake term, now sits behind a new buffer (``load_slew16233``). Timing is met, and
the change was left as it is. Hanging the new loads on a buffer of their own would keep the old
ones where they were.

Results
-------

Sign-off with the ECO's configuration, in parts, on the layout of 05eccc6:

::

    PASS  frozen       6 of 6 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        63 of 63 items passed (setup +0.498 ns, hold +0.140 ns)
    PASS  equiv        6 of 6 items passed
    PASS  power        5 of 5 items passed (power_mw 17.82)
          goals        cells_added 19, cells_removed 0, cells_resized 0, cells_moved 0,
                       nets_rerouted 34: within the bounds; the bench and area goals need
                       checks that this part left out

``make eco-equiv`` proved the synthesized netlist of the patched RTL equivalent to that RTL. The
other checks are in the whole run (sign-off 12).

Testbench
---------

The ``slow_period`` run passes on revision 3's RTL (the event 3,164 cycles after frame 4,096,
12 checks) and fails on revision 2's as above. The ``deferred`` run repeats the check on channel
3 after its own and passes (28 checks). These weaknesses of the case stand:

* It does not pin the value 4,095. Any estimate above about 13.25 cycles a frame starts the
  window, so a design that took another large value would pass.
* It ends once the SF9 window has reported, so MISSED is read long before the frame (4,351) at
  which revision 2 would count the miss, and the SF12 window after it is not checked.
* The event's P, u and M are checked only against bounds in the bench. The reference model gave
  the same event words outside the bench.
* With a ``clk`` period above about 15.6 ns the slow frames are shorter than 4,096 cycles, and
  the case no longer reaches the fault.
* ``slow_period`` runs alone in CI only. Sign-off's 12 runs hold the ``deferred`` repeat, on
  another channel and with SF9 enabled late.
