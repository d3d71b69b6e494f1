Sign-off 5
==========

Sign-off 5 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of f352fcb: synthesis, the flow to the GDS with seal ring and
fill, the whole sign-off command (every check, the modes func, scan and
mbist, the slow, typical and fast corners) and the project's own checks on
the routed layout. The flow took 11 minutes on six threads (5 to the
routed database, 6 for the stream, seal ring and fill). It recorded
runs/signoff.csv.

.. image:: signoff_5.png
   :width: 480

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
   * - func
     - +0.22
     - +3.89
     - +5.93
     - +0.40
     - +0.23
     - +0.14
   * - scan
     - +0.81
     - +8.14
     - +9.13
     - +0.40
     - +0.23
     - +0.14
   * - mbist
     - +0.22
     - +3.89
     - +5.93
     - +0.40
     - +0.23
     - +0.14

Scan setup reads +0.81 ns where sign-off 2 read +7.64 ns, because the
scan ports are now timed from the pin edge of ``clk``, 5.3 ns ahead of the
registers. The flow's own figures after routing, on its extraction with
sign-off's capacitance factors: setup +0.26 ns, hold +0.10 ns, no router
violation, 38 buffers of the static test trees enlarged and 2,022 hold
buffers inserted on the routed layout.

The sign-off command's verdicts::

    PASS  lock, design, size, structure, equiv, placement, crossings, antenna, coverage,
          power, bench, grid, parasitics, electrical, slack (63 of 63), corners, routing,
          constrained, clocks (36 of 36), exceptions, sdc (35 of 35), macros, lvs (26 of 26)
    FAIL  ir        2 of 3 items passed
        fail pending/*: nothing fails under the pending row mazzano:ir: remove the row
    FAIL  rtl       7 of 8 items passed
        fail pending/*: nothing fails under the pending row mazzano:rtl: remove the row
    FAIL  gatesim   20 of 21 items passed
        fail pending/*: nothing fails under the pending row mazzano:gatesim: remove the row

    FAIL  goals     2 of 3 items passed
        fail pending/*: nothing fails under the pending row mazzano:goals: remove the row
    FAIL  record    0 of 1 items passed
        fail pending/*: nothing fails under the pending row mazzano:record: remove the row
        note: 19 figures were written to runs/signoff.csv, not compared
    OPEN  drc       3 of 9 items passed
        fail rule/GFil.j: 120531 of 'Min. GatPoly:filler extension over Activ:filler (end cap) = 0.18'
        fail rule/M1Fil.c: 1586 of '5.18. M1Fil.c : Min. Metal1:filler space to Metal1 is 0.42 um'
        fail rule/M1Fil.h: 2 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio ... 25.00'
        fail rule/M2Fil.c: 3825, rule/M3Fil.c: 506, rule/M4Fil.c: 758 (the same on Metal2 to Metal4)
        note: not counted: 884 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)
    SIGNOFF FAIL mazzano (not signed off): 24 passed; failed: gatesim, rtl, ir, goals, record; open: drc

The ir, rtl, gatesim, goals and record rows are removed, since every item
under them passes; figures: setup_slack_ns 0.222, hold_slack_ns 0.137,
power_mw 18.36, synth_cells 30,652, cell_area_um2 799,624, wire_length_um
3.88 million. bench 16 of 16, gatesim 20 of 21 (the stale row), mutants 2 of
2 (26 of 30 and 17 of 20 caught, the survivors as before) and goals
(sf12_window_cycles 28,713, engine_load_pct 36.43). The own checks ran by
``make signoff`` after the command; their figures match the same targets
run by hand on this layout while the DRC decks ran.

Project's own checks on the routed layout of this run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, routed netlist
     - passes: 8 chains, 6,266 scan flops, 784 x 2 and 783 x 6
   * - Unknown control outputs after reset
     - passes: res_clk, res_valid, res_data, irq, spi_miso and tdo known for 2,000 cycles
   * - Current density at 1.25 times the current, against 70% of the DC limit
     - passes: at most 13.0% of that bound (VDD Metal1 rail), vias at most 1.3%
   * - Idle standard-cell power against the workload's
     - fails: 3.43 mW against 9.15 mW, 37.4% (limit 15%)
   * - Utilization at the first placement after scan
     - 52.44% against 53% (core side on the 30.24 um grid)
   * - Clock skew and insertion delay of clk
     - 0.59 ns and 5.28 ns (slow), 0.18 ns and 2.12 ns (fast), the irq register 2.25 ns early on purpose

IR drop at peak power, supplies fed at the six VDD and six VSS pads: VDD
0.88 mV (0.07%), VSS 0.55 mV (0.05%), against 1.6%.

Idle power. The workload's standard-cell power is 9.15 mW (1.28 mW in the
SRAMs and 7.93 mW in the pads on top); the idle run's is 3.43 mW. Of the
idle figure, the core clock's tree from the pad to the 114 clock gates and
the 246 ungated registers takes 2.34 mW and the registers 0.73 mW. The
gates sit at the leaves of a tree of up to 60 levels, balanced to 5.3 ns of
insertion, so the tree that feeds them runs in every cycle. Gating more
registers would not help much. A gate near the root that stops the
channels' and the engine's gates while every channel is disabled is the
likely fix; it is an RTL change and was not tried.

DRC. Every failing item concerns the project's own fill (flow/scripts/fill.py):

* GFil.j (120,531): GatPoly fill squares cross Activ fill squares without
  extending 0.18 um past them. The two patterns overlap freely.
* M1Fil.c to M4Fil.c (6,675): metal fill is cut from the SRAM, pad and bond
  pad outlines and from the seal ring's inside without a space, and the
  shapes of those cells are not read for spacing, so fill stands closer than
  0.42 um to their edge metal (every M1 marker is on an SRAM edge, most M2
  to M4 markers in the pad ring). Cutting those outlines sized by the fill
  spacing would clear them, at some cost in density.
* M1Fil.h: two Metal1 windows short, after the denser Metal1 fill had lifted
  the other two of sign-off 3::

    M1Fil.h  window (1600, 400) - (2400, 1200) um: 24.673% against 25% (min)
    M1Fil.h  window (2000, 400) - (2800, 1200) um: 24.489% against 25% (min)

  In the second window the SRAMs take 39% of the area and the fill only
  19,538 um2. The rows below the last SRAM row hold almost no logic (the
  picture above), and between the rails of filler cells only the small
  squares fit.

The 884 Pad.fR markers (recommended 7 um metal exit length), one on each
metal of each pad, lie where a bond pad meets its I/O cell and are not
counted. The front-end and well parts of the main deck and the extra-rule
parts 1 to 5 found nothing else. Extra part 0, which holds GFil.j, took
111 minutes, the whole command 2 hours 35 minutes.

A flow run with the clock tree's skew limit at 0.6 ns in place of 0.15 ns
built the same tree (2,173 buffers, 59 levels), so the depth of the tree,
and with it most of the idle power, does not come from the skew limit.
