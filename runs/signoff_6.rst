Sign-off 6
==========

Sign-off 6 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of c19c077, started at 19:12: synthesis of the RTL with the core
clock gate, the flow with the clock spine, scan chains grouped by clock
gate, decoupling cells and the new fill, then the whole sign-off command and
the project's own checks. Its layout is that of route 14 (runs/route_9_16.rst)
exactly: the flow ran at the same thread count on the same inputs, and the
clock tree stage wrote the same database. The flow took about 13 minutes.

.. image:: signoff_6.png
   :width: 480

State at this landing
---------------------

The sign-off command was still in its DRC decks when this record was
written (DRC started 47 minutes into the run; sign-off 5's took 2 hours 35
minutes), so it has not given its verdict and has not renewed
runs/signoff.csv. These checks had ended, each passing::

    PASS  lock, design, size, structure, antenna, placement, grid, bench (18 of 18),
          parasitics, electrical (28 of 28), slack (63 of 63), corners (15 of 15),
          coverage, power, crossings (22 of 22), routing

Not yet ended at this landing: drc, lvs, ir, equiv, rtl, gatesim, mutants,
clocks, sdc, constrained, exceptions, macros, goals and record. On route 14,
the same layout, sign-off's clocks check passed (36 of 36), and on route 12
equiv, rtl and structure passed with the gate copies of the spine.

Extracted timing by sign-off, worst over the paths reported:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow (ns)
     - Setup, typical (ns)
     - Setup, fast (ns)
     - Hold, slow (ns)
     - Hold, typical (ns)
     - Hold, fast (ns)
   * - func, mbist
     - +0.334
     - +3.92
     - +5.96
     - +0.683
     - +0.395
     - +0.241
   * - scan
     - +19.1
     - +23.3
     - +25.7
     - +2.62
     - +1.48
     - +0.86

The least slack over all items is +0.070 ns, the recovery of the reset
synchronizer from ``rst_n`` at the slow corner; it was larger in sign-off 5,
whose tree reached the synchronizer later.

The project's own checks
------------------------

Run by hand on sign-off 6's routed netlist with the commands that
``make signoff`` runs after the sign-off command (``make scan-shift xcheck
mbist-netlist hold-cells``):

* scan shift: 8 chains, 6,267 of 6,267 scan flops, every chain passes.
* unknown outputs: res_clk, res_valid, res_data, irq, spi_miso and tdo known
  for 2,000 cycles after reset.
* MBIST on the routed netlist through the TAP: 13 tests pass (IDCODE, no
  fault, and a fault in each of the twelve SRAMs reported in its own
  fail-map bit).
* hold cells: 3,282, of which 1,868 before SRAM inputs, 565 before scan data
  pins and 506 before register data pins (sign-off 5: 5,586).

Power, from two runs of sign-off's power check alone on sign-off 6's layout
(the workload and the idle run, each over its measured window, the commands
of ``make idle-power``): peak 19.01 mW (standard cells 9.43, SRAMs 1.66, pad
cells 7.93 mW); idle standard cells 2.67 mW, 28.3% of the workload's against
15% (fails). By part at idle: tree above the gates 1.49 mW, ungated
registers 0.42 mW and their branches 0.32 mW, gated registers 0.15 mW, other
logic 0.15 mW, clock gates 0.07 mW.

Clock figures (the script of ``make flow-clocks``), slow corner: clk insertion 3.66 ns
mean, spread 2.46 to 3.95 ns; fast corner 1.53 ns, spread 0.63 ns. SRAM
clock pins lead the register mean by -0.20 to +0.69 ns at the slow corner.

Hand-off
--------

``make handoff`` in the same clone built and checked every view in 51
seconds: GDS, LEF (55 pins on the bond pads), Liberty for the slow, typical
and fast corners, the netlist, the SPEF with the 51 port nets reduced to
their pins (1.620 pF of bond pad each taken off), and the SDC of func, scan
and mbist, each read back without a warning. Clock-to-output at 10 pF,
fast, typical and slow: clk to irq 3.10, 4.52 and 7.33 ns, clk to
res_data[0] 4.59, 6.80 and 11.05 ns.

Not run or not ended
--------------------

The sign-off verdict, DRC, LVS, IR and the record of runs/signoff.csv; the
current density and report steps of ``make signoff``, which need the
sign-off run's own IR folder. The new fill was judged before this run
by the kit's fill tables and density deck on sign-off 5's layout (no
marker), and the decoupling cells by the kit's Metal1 table and full deck
without the extra rules on a layout with every gap filled with them (only
the 884 Pad.fR markers, which sign-off does not count).
