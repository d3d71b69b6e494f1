ECO 1: revision 2 on release 1.2's layout
=========================================

The first ECO adds revision 2 (the error interrupt and IDCODE version 2, specification section
Revisions) to release 1.2's routed database, as the revision 2 ECO plan describes. Its patch is
eco/rtl.patch: CTRL bit 15 (``err_irq_en``), STATUS[7] as the OR of DROPPED and MISSED, the
error term of ``irq``, and the IDCODE constant. The stage (flow/eco.tcl, flow/eco.mk) ran twice
on release 1.2's routed database, rebuilt by make and equal to sign-off 9's (the routed DEF
files compare equal), and each run took under 2 minutes to the routed database and 7 minutes
with the GDS. The figures below are those of the second run, with the scripts of ff51899.

.. image:: eco_1.png
   :width: 480

The routed ECO'd chip with a ring around each added cell: the register file's logic and
``err_irq_en`` in the north-east corner of the logic, the two SPI flops below the SPI pads at the
north edge, and the TAP's two cells in the gap between the first two SRAM columns.

Netlist
-------

Simulating release 1.2's routed netlist and the patched RTL's netlist on the same patterns
(``scan_en`` and ``test_mode`` at 0, register bits weighted towards 0) at 16,441 register, port
and macro pins found these registers changed:

.. list-table::
   :header-rows: 1

   * - Register
     - Change
   * - ``u_regs.irq``, ``u_regs.reg_rdata[7]``, ``u_regs.reg_rdata[15]``
     - next state
   * - ``u_tap.dr_shift[28]``, ``u_tap.dr_shift[29]``
     - next state (IDCODE capture)
   * - ``u_regs.err_irq_en``
     - new, clock and reset from ``irq_en``
   * - ``u_spi.hold_data[15]``, ``u_spi.shift_in[14]``
     - new, clock and reset from ``read_toggle`` and ``shift_in[12]``

The two SPI flops were not in the plan's first estimate. Release 1.2's synthesis had left them
out, because nothing read SPI write data bit 15, and revision 2 reads it. The plan and the
specification were corrected before the first sign-off run of the ECO.

The new netlist's cones of those registers hold 471 cells down to registers, ports and macros.
The script copies only the gates whose output function the routed netlist lacks, and connects
the rest to the nets that already compute it: 36 cells and 79 leaves, 34 of them nets of the
routed netlist. A variant that copied whole cones added 509 cells, removed 114 and rerouted 668
nets, with the same timing. After the edit the patched database matched the new netlist at
every compared pin on fresh patterns. The proof is sign-off's equiv check of the ECO'd layout
against the new netlist, and ``make eco-equiv``, which proved that netlist equal to the
patched RTL (EQUIVALENT). The equivalence proof of a routed netlist against RTL gives no answer
here, release 1.2's routed netlist included, so the ECO's netlist was not proved before
placement (design review, finding 30).

Cells and nets
--------------

.. list-table::
   :header-rows: 1

   * - Change
     - Count
     - Cells
   * - added
     - 58
     - 3 scan flops, 36 logic cells of the cones, 9 fanout and slew buffers, 10 hold cells
   * - removed
     - 22
     - gates of release 1.2 that lost every load, with their repair buffers
   * - resized, moved
     - 0, 0
     - every release cell was held in place and untouchable in repair
   * - filler cells
     - 94 removed, 107 added
     - only where the new cells went, and every gap filled again
   * - nets rerouted
     - 218
     - 58 nets of added cells, 22 of removed gates, 98 whose pins changed, 40 moved by the
       detailed router, 4 of them clock leaf nets

Sign-off counts the same 58, 22, 0, 0 and 218. The plan's bounds are 70, 30, 0, 0 and 150, so
nets rerouted is 68 over its bound. The plan counted about 90 nets: it left out the nets of the
two SPI flops, of the 19 buffers, of the removed gates, and the router's neighbours. The bound
is kept, and the miss stands in signoff/pending with the attempts to come.

The new registers joined leaf nets that held 5 and 6 sinks, so the tree gained sinks and no
cell. At the slow corner the clock of the old sinks on those leaves moved by at most 0.009 ns
(the configuration gate's leaf) and 0.021 ns (the SPI leaf) against release 1.2's route.

Scan: each new flop joined a chain of 783 flops, so the chains hold 784 x 7 and 783 x 1
(6,271 flops). ``err_irq_en`` sits beside its neighbours of the register file. ``shift_in[14]``
sits between two detector flops of channel 1, 197 um away, because no chain of 783 holds a flop
below the SPI clock.

What failed and was fixed
-------------------------

The first run's layout was checked by sign-off with the ECO's configuration, without DRC, LVS
and the function checks:

::

    FAIL  electrical   19 of 28 items passed
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_4__00827_/X 9 (at most 8)
    ERROR power        0 of 1 items passed
            error run: the parasitics do not fit the layout (net u_core.u_spi.shift_in\[14\]$_DFF_PP0_ not found)

* ``hold_data[15]`` had taken the clock leaf of ``write_toggle``, which already drove 8 sinks.
  A register now takes its clock from a register of the same clock whose leaf has room for two
  more sinks below the library's fanout limit of 8.
* The new flops' output nets had been created with plain brackets, which the netlist writer
  takes as bus bits, so the parasitics named nets that the netlist lacked. The names now keep
  the escaped brackets of the routed database.
* The first detailed route left scan-mode hold at ``shift_in[14]/SCD`` at -0.099 ns, because the
  global route's estimate of its rerouted SPI clock leaf was off. The route step now repairs
  setup and hold again on the extracted routes and routes once more, as release 1.2's route
  does.
* Antenna repair over the whole database bridged 135 untouched release nets. It now runs with
  every other net untouchable.

Results
-------

The second run's layout, checked by sign-off with the ECO's configuration in parts (the whole
run is sign-off 10):

::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 22 changes
            note: clock_tree: frozen.except allows 3 changes
    PASS  electrical   28 of 28 items passed
    PASS  power        5 of 5 items passed
    FAIL  goals        fail nets_rerouted: 218 (at most 150) [open]

The flow's own extracted timing equals release 1.2's: worst setup +0.271 ns and worst hold
+0.127 ns. The rewired pins keep their margins (slow corner, flow's extraction):

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup (ns)
     - Hold (ns)
   * - ``irq/D``
     - +4.91 (release 1.2: +5.37)
     - +0.81 (+0.75)
   * - ``reg_rdata[7]/D``, ``reg_rdata[15]/D``
     - +3.29, +3.01 (+3.62, +3.47)
     - +0.29, +0.30 (+0.29, +0.32)
   * - ``dr_shift[28]/D``, ``dr_shift[29]/D``
     - +21.4, +21.0
     - +0.35, +0.33
   * - new registers, D and scan input
     - at least +6.48
     - at least +0.17

The route left no DRC violation and no antenna fault. The clock tree's figures after routing
are release 1.2's: clk insertion 4.53 ns and skew 0.62 ns at the slow corner, 1.84 and 0.24 ns
at the fast corner (``flow/scripts/clock_tree.py`` on the route's clock arrivals), and the
``irq`` register is 0.97 ns ahead of the register mean, as before. The global routes that the
route step loads and extends overflow their gcell edges by 5 tracks (4 after release 1.2's
incremental route). The workload's power in sign-off's power
check is 17.82 mW, as in sign-off 9 (17.82 mW). The patched testbench passes its 12 sign-off
runs on the patched RTL (49 s in all), with coverage passing and the mutants of the patched RTL
at 27 of 30 and 17 of 20, the six survivors being those listed in tb/README.rst, none in the new
logic.

Not run here: DRC, LVS, gatesim, the RTL comparison and the project's own checks on the ECO'd
netlist apart from scan shift, which the whole run (sign-off 10) covers.
