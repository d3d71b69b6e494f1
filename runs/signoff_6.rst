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

Verdict
-------

The sign-off command took 2 hours 50 minutes after the flow, its DRC 2
hours 15 minutes. These checks passed::

    PASS  lock, design, size, structure, antenna, placement, grid, bench (18 of 18),
          parasitics, electrical (28 of 28), slack (63 of 63), corners (15 of 15),
          coverage, power, crossings (22 of 22), routing

Ended later, passing: lvs (26 of 26), exceptions, constrained, clocks (36
of 36), sdc (35 of 35), ir, macros (11 of 11), gatesim (24 of 24), equiv (6
of 6) and mutants (27 of 30 and 17 of 20, the same survivors as in the bench
README). goals passed (6 of 6). DRC gave no counted marker in any part, extra part
0 with GFil.j included (the 884 Pad.fR markers where bond pads meet their
I/O cells are not counted by sign-off; the two Metal1 windows of sign-off 5
are gone); it failed only on its pending row, under which nothing failed any
more, and the row is removed. The command then gave its verdict and renewed
runs/signoff.csv::

    SIGNOFF FAIL mazzano (not signed off): 27 passed; failed: rtl, drc; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  drc          3 of 4 items passed, 10194 s
          fail pending/*: nothing fails under the pending row mazzano:drc: remove the row

rtl failed (4 of 6 items)::

    error registers: 57 of 6312 registers' next states are undecided, with differences
          elsewhere: u_core.g_chan[0].u_chan.u_det.hit, u_core.g_chan[0].u_chan.u_det.word1[10], ...
    fail macros: 32 of 3552 macro inputs differ from the RTL: u_core.u_eng.g_bank[3].u_bank.u_mem/A_BIST_CLK,
          u_core.u_eng.g_bank[3].u_bank.u_mem/A_CLK, ...

The 32 macro inputs are every SRAM clock pin, and its list of points names
15 gate copies of the clock spine as only in the final netlist: the copies
of the core gate, the engine gate and the channels' ring and accumulator
gates that feed the SRAM clocks. The SRAM clocks are fed from those copies
through a driver and a buffer. equiv, which proves the final netlist equal
to the synthesized one register by register, passed, and rtl passed on
route 12, whose SRAM clocks came from the same kind of copies through one
buffer; why the check can no longer pair the SRAM clock pins was not found
before landing. Feeding each SRAM clock from its gate's original instance,
or listing the copies where the check allows it, is the next step. On route 14,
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

Static drop and current density
-------------------------------

``make reports`` on sign-off 6's IR folder (run by hand)::

    rail     pins  worst mV % at peak  x1.25 %  limit %  where
    VDD    224760     0.801    0.0668   0.0834        2  DECAP_7906 VDD, Metal1, (2219.531, 2673.056)
    VSS    224748     0.648    0.0540   0.0675        2  clock_spine_1_2 VSS, Metal1, (2694.480, 1761.869)

    worst of each layer over all nets (at 1.25 times the current, share of 70% of the DC limit)
    Metal1     VDD       0.0903    0.7000  12.9%  mA/um
    Via1       VSS       0.0066    0.2800   2.3%  mA/cut
    Metal5     VSS       0.0165    1.4000   1.2%  mA/um
    TopMetal1  VDD       0.0657   10.5000   0.6%  mA/um
    TopVia2    VDD       0.0598    7.0000   0.9%  mA/cut
    TopMetal2  VDD       0.0924   11.2000   0.8%  mA/um
    current density: PASS

Drop maps, 100 x 100 cells of 34.8 um, worst drop of each cell's pins,
navy 0 to 0.1 mV up to red 0.8 to 0.9 mV for VDD, grey where no pin is:

.. image:: signoff_6_ir_vdd.png
   :width: 240

.. image:: signoff_6_ir_vss.png
   :width: 240

The drop covers the static drop at sign-off's peak power fed at the supply
pads; it leaves out the pads' own current, the I/O supplies, the package and
dynamic drop.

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

``make signoff``'s own steps after the command (run by hand above with the
same commands) were still running when this was recorded. The new fill was judged before this run
by the kit's fill tables and density deck on sign-off 5's layout (no
marker), and the decoupling cells by the kit's Metal1 table and full deck
without the extra rules on a layout with every gap filled with them (only
the 884 Pad.fR markers, which sign-off does not count).
