ECO 2: the changed registers keep their cones
=============================================

ECO 1 rerouted 218 nets against the revision 2 ECO plan's bound of 150. This record is the first
attempt at the cause, and the run that sign-off 11 takes. The patch (eco/rtl.patch), the new
registers, their scan stitching and clock leaves, and the place, repair and route steps are those
of ECO 1. Only the netlist step changed (flow/scripts/eco_cones.py at 70c72d5). The stage ran on
release 1.2's routed database, rebuilt by make, and took 72 s to the routed database and 7
minutes with the GDS.

.. image:: eco_2.png
   :width: 480

The routed ECO'd chip with a ring around each added cell: the OR of DROPPED and MISSED, the
joining gates and ``err_irq_en`` in the register file, the two SPI flops below the SPI pads, and
the IDCODE gates in the gap between the first two SRAM columns.

Cause
-----

ECO 1's 218 nets, counted between release 1.2's routed DEF and the ECO's, were 58 nets of added
cells, 22 of removed cells, 98 whose pins changed and 40 whose wires alone changed. Read net by
net, most of them did not come from the change itself:

* ECO 1 replaced the whole next-state cone of each changed register by the new synthesis'
  cone, keeping only the nets whose function the routed netlist already had. The new synthesis
  decodes the read address differently, so the read mux gates of ``reg_rdata[7]`` and
  ``reg_rdata[15]`` and the IDCODE capture gates were copied anew (about 16 of the 36 logic
  cells) and the old ones swept (17 of the 22 removed cells), and about 40 nets of the address
  decode and register bits lost one load and gained another.
* Repair then added 9 fanout and slew buffers and removed 5 repair buffers of release 1.2 on
  the rewired nets.

The change needs far less: each changed register's new next state is its old one with one term
added or one constant flipped.

Change
------

For each changed register the netlist step now looks for one gate that joins the old next state
(the net at the register's input in the routed netlist) with one or two other nets and gives the
new next state on every pattern: an OR, AND or XOR, their forms with one inverted input, or an
AND-OR. The other nets may be nets of the new synthesized cone, whose cones are then copied with
the sharing of ECO 1, or nets of the routed netlist as they are. The cheapest gate, by cells to
copy, wins. The old cone stays untouched, and nothing is swept.

.. list-table::
   :header-rows: 1

   * - Register
     - Joining gate
     - With
   * - ``u_regs.reg_rdata[7]``
     - AND-OR
     - a net of the routed netlist (``_14460_``) and the OR of DROPPED and MISSED
   * - ``u_regs.reg_rdata[15]``
     - AND-OR
     - a net of the routed netlist (``_03167_``) and ``err_irq_en``
   * - ``u_regs.irq``
     - AND-OR
     - ``err_irq_en`` and the OR of DROPPED and MISSED
   * - ``u_tap.dr_shift[28]``
     - AND with an inverted input
     - a net of the routed netlist (``_02787_``)
   * - ``u_tap.dr_shift[29]``
     - AND-OR
     - two nets of the routed netlist (``_02787_``, ``_24267_``)

The nets are named as in release 1.2's routed netlist; what each selects was not traced by hand,
because the patched netlist's check below and the proofs settle the function. The new
registers' inputs are copied as in ECO 1. After the edit the patched netlist matched the
new synthesized netlist at every compared pin on fresh patterns. The proof of the ECO'd layout
against that netlist is sign-off's equiv check, and ``make eco-equiv`` proves that netlist
against the patched RTL.

The first layout of this change stopped sign-off's netlist reader in the frozen and power
checks: a joining gate and its output net had one name. The output net now has its own name
(the gate's, with ``_out``), and the layout is otherwise the same.

Cells and nets
--------------

.. list-table::
   :header-rows: 1

   * - Change
     - ECO 2
     - ECO 1
     - Cells of ECO 2
   * - added
     - 35
     - 58
     - 3 scan flops, 15 cells of the copied cones (11 of them the OR of DROPPED and MISSED), 5
       joining gates, 4 fanout and slew buffers, 8 hold cells
   * - removed
     - 0
     - 22
     -
   * - resized, moved
     - 0, 0
     - 0, 0
     - every release cell held in place and untouchable in repair
   * - filler cells
     - 64 removed, 56 added
     - 94 removed, 107 added
     - only where the new cells went, and every gap filled again
   * - nets rerouted
     - 117
     - 218
     - 35 nets of added cells, none of removed cells, 57 whose pins changed (32 of them the
       counter bits that the OR reads), 25 whose wires alone the detailed router moved, one of
       them a clock leaf net

The plan's bounds are 70, 30, 0, 0 and 150, and each is met.

Scan and clocks are as in ECO 1: the chains hold 784 x 7 and 783 x 1 (6,271 flops),
``shift_in[14]`` still sits 197 um away between two detector flops of channel 1, and one of the
8 hold cells is on that scan path (ECO 1 had 9 there). At the slow corner the clock of old sinks
moved by at most 0.019 ns (the SPI leaf that the new flops joined) and 0.010 ns (the MBIST
synchronisers' leaf, whose wire the router moved). The clock tree's figures after routing are
release 1.2's: clk insertion 4.53 ns and skew 0.62 ns at the slow corner, 1.84 and 0.24 ns at
the fast corner, with ``irq`` 0.97 ns ahead of the register mean (``flow/scripts/clock_tree.py``
on the route's clock arrivals). The global routes that the route step holds overflow by 4
tracks, as release 1.2's incremental route left them.

Timing
------

The flow's own extracted timing: worst setup +0.271 ns and worst hold +0.127 ns, as release
1.2's and ECO 1's. The rewired pins (slow corner, flow's extraction):

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup (ns)
     - Hold (ns)
   * - ``irq/D``
     - +5.07 (ECO 1: +4.91, release 1.2: +5.37)
     - +0.78 (+0.81, +0.75)
   * - ``reg_rdata[7]/D``, ``reg_rdata[15]/D``
     - +3.54, +2.93 (+3.29, +3.01)
     - +0.32, +0.36 (+0.29, +0.30)
   * - ``dr_shift[28]/D``, ``dr_shift[29]/D``
     - +19.4, +21.2 (+21.4, +21.0)
     - +0.32, +0.26 (+0.35, +0.33)
   * - new registers, D and scan input
     - at least +6.38
     - at least +0.17

The two IDCODE gates stand about 215 um north of the ``dr_shift`` flops, at y = 2,250 um against
2,020 to 2,050 um, because no run of filler sites wide enough lay nearer in the gap between the
first two SRAM columns; the TCK paths keep 19 ns of setup slack, and the long net from the
capture logic took a slew buffer.

Results
-------

Sign-off with the ECO's configuration, in parts. The slack check ran on the first layout of this
change (the same cells and wires, before the output nets were renamed), the others on the
layout of 70c72d5:

::

    PASS  slack        (first layout) worst setup +0.662 ns, worst hold +0.140 ns
    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 3 changes
    PASS  electrical   28 of 28 items passed
    PASS  power        5 of 5 items passed (power_mw 17.819)
          goals        cells_added 35 (at most 70), cells_removed 0 (at most 30),
                       cells_resized 0, cells_moved 0, nets_rerouted 117 (at most 150): pass;
                       the bench and area goals need checks that this part left out

Sign-off counts the same 35, 0, 0, 0 and 117 as the DEF comparison. Not run here: the other
checks, which the whole run (sign-off 11) covers.

Attempts not needed
-------------------

With the bound met, two further attempts that the ECO 1 record named were not made: stitching
the SPI flops beside SPI flops (one hold cell and the 197 um scan detour), and holding the
untouched nets' wires while the changed nets are routed (the 25 nets that the router moved).
