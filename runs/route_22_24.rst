Routes 22 to 24: the west margin at half density, the core gate's balancing delay, fewer free-running taps
=========================================================================================================

The three routes are trials on the layout of sign-off 8 (route 21:
free-running spine of ``sg13g2_buf_4``), each a flow run at 6 threads.
Route 22 restarts from the macro placement, routes 23 and 24 from route
21's placement. Idle power is from sign-off's power check (typical corner, sign-off extraction) with the
workload and with the idle run, by ``flow/scripts/idle_power.py`` and
``flow/scripts/idle_breakdown.py``; timing from sign-off's
``--only slack,clocks``; clock figures by ``flow/scripts/clock_tree.py`` and
hold cells by ``flow/scripts/hold_cells.py`` on the flow's routed database.

.. image:: route_23.png
   :width: 480

Route 23, the layout of route 21 with the delay below the core gate.

Route 22: the west margin at half density
-----------------------------------------

Route 21's first global route left two tracks over the cut capacity, the
tightest gcell at (388.8, 2059.2) to (417.6, 2088.0) um: the sample FIFO's
entry registers, their clock gates and the read multiplexer's ``a22oi``
cells stand packed against the west core edge at the west end of the north
channel, beside the sample input pads. After the incremental route that
follows repair, three gcell edges of 7.2 um kept one track each over a
capacity of two, at (2066.4, 1303.2) um below the south-east corner of
accumulator 0's pin edge, at (2066.4, 2016.0) um 83 um east of bank 2, in
the part of its column that bank 2 leaves free (it is narrower than the
accumulators below it), and at (2563.2, 2152.8) um in
the north channel above bank 3's pin edge.

Route 22 holds the strip between the west core edge and the first SRAM
column to half density over the height of the macro rows, as the east
corridor already is (``MACRO_WEST_DENSITY`` = 50, a partial placement
blockage in ``flow/macros.tcl``; the default leaves it out). The first
global route then ended with three tracks over on three gcell edges, the
tightest area moved to (1195.2, 2059.2) to
(1224.0, 2088.0) um, the mouth of the gap between the first and second
columns in the same channel, and the incremental route left four. Wire
rose from 4.13 to 4.37 m. After detailed routing (no violation) the flow
read setup +0.421 ns and hold +0.110 ns. It is not adopted: the FIFO moved
east and took its congestion with it.

.. image:: route_22.png
   :width: 480

Route 22.

Together with route 20 (60 um west margin) and the cuts of 0.10 and 0.12
(routes 17 to 21), this is the third placement change that leaves one to
four tracks over the 15% cut on single gcells beside the SRAM edges and at
the channel ends, with free tracks on each. Why the router gives those
gcells a capacity of only two tracks after the cut was not found: the
first and the third lie beside SRAM pin edges, but the second lies 83 um
east of bank 2, clear of any macro.

Route 23: the core gate's balancing delay below the gate
--------------------------------------------------------

In route 21 the tree builder put ten buffers (one ``sg13g2_buf_16`` and nine
``sg13g2_buf_4``) between the root of the tree and the core gate, because the
free-running spine of ``sg13g2_buf_4`` reaches its taps later than the gated
spine does. Those ten run at idle (0.079 mW with the three cells at the
root).
Route 23 puts eight ``sg13g2_buf_4`` between the core gate and its spine
instead (``CLOCK_ROOT_GATE_DELAY`` = 8, ``flow/cts.tcl``), where they stop
with the gate. The tree builder then left three cells ahead of the gate
(0.012 mW), and built the same trees below the free-running taps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 21 (sign-off 8's layout)
     - Route 23
   * - idle, standard cells (mW)
     - 1.694
     - 1.627
   * - workload, standard cells (mW)
     - 8.848
     - 8.822
   * - idle power
     - 19.14%
     - 18.44%
   * - tree above the gates at idle (mW)
     - 0.559
     - 0.489
   * - sign-off setup, func slow (ns)
     - +0.609
     - +0.505 (recovery, ``u_rst_sync.q`` to an event queue slot)
   * - sign-off hold, fast (ns)
     - +0.145
     - +0.144
   * - slack / clocks items
     - 63 / 36 passed
     - 63 / 36 passed
   * - clk mean / spread, slow (ns)
     - 4.77 / 1.57
     - 4.51 / 1.58
   * - SRAM clock lead, slow (ns)
     - -0.023 to +0.678
     - -0.024 to +0.692
   * - hold cells
     - 2,724
     - 2,541
   * - global route, tracks over the cut capacity (after the incremental route)
     - 2 (3)
     - 5 (7)

Sign-off's power check on route 23::

    workload     18.4063     1.6579     7.9264     8.8221
    idle          9.5606     0.0089     7.9251     1.6267
    idle power: FAIL standard-cell power at idle is 18.44% of the workload's (limit 15%)

Idle breakdown of route 23 (mW)::

    part                   cells    workload mW  leak uW        idle mW  leak uW
    above the gates          230         1.9698     0.11         0.4885     0.12
    clock gates              191         0.1857     0.08         0.0426     0.08
    below the gates         1258         0.9241     0.43         0.0462     0.44
    gated registers         6093         3.0013     4.19         0.1538     4.02
    ungated branches         133         0.3586     0.06         0.3585     0.06
    ungated registers        221         0.4034     0.15         0.4209     0.14
    other logic            36064         1.9662     4.69         0.1031     4.72

The committed flow reproduces route 23 with ``CLOCK_ROOT_GATE_DELAY=8``
(the same routed netlist, compared byte for byte). The default stays 0, so
that main builds sign-off 8's layout; route 23 has had no whole sign-off
run.

What is left at idle
--------------------

Of route 23's 1.61 mW at idle, 0.77 mW does not depend on the clock
network: the 221 ungated registers (0.42 mW), the register file's time
counter behind its own gate (0.15 mW), the gates and the trees below them
(0.09 mW) and the rest of the logic (0.10 mW). That alone is 8.7% of the
workload's figure. The free-running clock network takes the other
0.85 mW: its spine of 28 ``sg13g2_buf_4`` to 7 of the 16 regions
(0.32 mW, mostly the spine's wire: ``sg13g2_buf_8`` in route 19 drew
0.10 mW more on the same wire) and the trees below its taps (0.46 mW, of
which 0.20 mW in the north-east region with 34 registers and 22 gates).
The limit of 15% (1.32 mW) leaves 0.56 mW for that network, a third less
than now. Serving the regions with few free-running sinks from a
neighbour's tap cost more, not less (route 24, below). The rest would have to come
from fewer free-running registers or from gating the enabled ones in the
RTL (event queue pointers, the sample receiver's read pointer, the result
port's words), which is a change after the freeze and was not made.

The free-running spine of ``sg13g2_buf_4`` (route 21) also made the clock
later: the register mean at the slow corner rose from 3.78 ns (route 19)
to 4.77 ns, because the tree builder delays the gated side to the slower
free side. Route 23 takes 0.26 ns of that back.

Route 24: fewer free-running taps
---------------------------------

Route 24 is route 23 with ``CLOCK_FREE_MIN_LOADS`` = 8: a region whose
free-running tap would feed fewer than eight sinks (registers, and one for
each free-running gate or gate copy with loads there) gets no branch of the
free-running spine, and its sinks hang on the tap of the nearest region that
has eight or more. Four regions were so served (6, 7 and 12 from region 3,
13 from region 15), and the free-running spine reached 3 regions with 22
buffers instead of 7 with 28. The estimate before the run was about
0.17 mW less at idle.

It went the other way. The tree builder balances every sink of a tap
against the tap's latest, so the far sinks of the merged regions made the
two taps' trees deep: 115 buffers below the north-east tap (0.79 mW at
idle, 29 before) and 59 below the central one (0.56 mW, 6 before). The
free-running side became later than the gated one again, and the tree
builder put 14 buffers ahead of the core gate once more.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 23
     - Route 24
   * - idle, standard cells (mW)
     - 1.627
     - 2.724
   * - workload, standard cells (mW)
     - 8.822
     - 10.103
   * - idle power
     - 18.44%
     - 26.96%
   * - sign-off setup / hold (ns)
     - +0.505 / +0.144
     - +0.295 / +0.122
   * - clk mean / spread, slow (ns)
     - 4.51 / 1.58
     - 6.29 / 3.09
   * - hold cells
     - 2,541
     - 3,439

Sign-off's slack (63 of 63) and clocks (36 of 36) checks pass on it, but it
is not adopted; the default of ``CLOCK_FREE_MIN_LOADS`` is 0. A region with
few free-running sinks costs less with a short branch of its own than with
a long one from a neighbour, as long as each tap's tree is balanced to its
latest sink.

.. image:: route_24.png
   :width: 480

Route 24.
