Sign-off 9
==========

Sign-off 9 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of 25092e5, the commit of release 1.2, started at 11:52: the RTL
with the clock gates on the always-on registers (runs/route_25.rst), rail
vias of 4 cuts and the taps balanced to the median tap (runs/route_26_30.rst).
Its layout is that of route 29 exactly: the routed DEF files of the two runs
compare equal. The flow took about 10 minutes, the sign-off command 2 hours
36 minutes after it, and the project's own checks 7 minutes (to 14:46).

.. image:: signoff_9.png
   :width: 480

Verdict
-------

::

    SIGNOFF PASS mazzano: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Passed: lock, design, size, structure (6 of 6), bench (18 of 18),
crossings (22 of 22), coverage (lines 99.1%, branches 95.6%), parasitics,
electrical (28 of 28), slack (63 of 63), corners (15 of 15), placement,
antenna, routing (6 of 6), grid (11 of 11), gatesim (24 of 24), exceptions,
clocks (36 of 36), constrained (26 of 26), macros (11 of 11), sdc (35 of
35), power, ir, equiv (6 of 6), mutants (27 of 30 and 17 of 20; the six
survivors are those of the bench README, and the draw held no mutant in the
new enable terms), rtl (7 of 7), lvs (26 of 26), drc (3 of 3) and goals
(6 of 6).

The RTL comparison passed again in the whole run (2,952 s). DRC counted no marker with the rail vias of 4 cuts (the 884 Pad.fR
markers where each bond pad meets its I/O cell lie inside cells that
sign-off reads as black boxes and are not counted, as before). A separate
sign-off DRC and LVS of route 26's layout, with the same grid, had passed
before this run.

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
     - +0.663
     - +4.20
     - +6.01
     - +0.416
     - +0.239
     - +0.140
   * - scan (outputs)
     - +1.24
     - +7.84
     - +8.58
     - +0.416
     - +0.239
     - +0.140

The least setup slack is ``rst_n`` at its pad to the reset bypass mux of the
result clock domain (``u_core.u_clk_rst.u_rst_res_mux``), then ``irq`` to its
pad (+0.672 ns) and the recovery check from the core reset synchronizer to
the event slots (+0.717 ns). The least hold slack is the TAP's shift
register on ``tck``. In scan mode the registers on the scan clock spread by
0.704 ns at the slow corner against sign-off's port skew limit of 1.2 ns
(1.121 ns in sign-off 8). The 17 result port registers on ``clk_res`` spread
by 0.003 ns at the slow corner.

The project's own checks
------------------------

``make signoff``'s own steps after the command, on the routed netlist:

* the equivalence proof of the synthesized netlist against the RTL
  (``make equiv``): equivalent, exit 0.
* scan shift: 8 chains (784 x 4 and 783 x 4), 6,268 of 6,268 scan flops,
  every chain passes.
* unknown outputs: res_clk, res_valid, res_data, irq, spi_miso and tdo known
  for 2,000 cycles after reset.
* MBIST on the routed netlist through the TAP: 13 tests pass.
* current density at 1.25 times the current: at most 30.6% of the bound of
  70% of the DC limit, on the Metal1 rail of VSS where it enters the 4-cut
  stack at (1,268, 1,761) beside the free-running spine; the 4-cut stacks
  themselves carry at most 9.3% (3.0% with 19 cuts in sign-off 8)::

      Metal1     VSS       0.2142    0.7000  30.6%  mA/um, (1267.58, 1761.48) to (1267.84, 1761.48), 0.44 um wide
      Via1       VSS       0.0261    0.2800   9.3%  mA/cut, array at (1268.12, 1761.48), 4 cuts
      TopVia1    VSS       0.0401    0.9800   4.1%  mA/cut, array at (1268.12, 1761.48), 4 cuts
      current density: PASS

* static IR drop at peak power (sign-off's ir, and ``make reports``)::

      rail     pins  worst mV % at peak  x1.25 %  limit %  where
      VDD    235946     1.654    0.1378   0.1723        2  clock_spine_0_1 VDD, Metal1, (1271.280, 1758.207)
      VSS    235934     2.202    0.1835   0.2294        2  clock_free_0_2 VSS, Metal1, (1239.244, 1761.857)

  Drop maps, 100 x 100 cells of 34.8 um, worst drop of each cell's pins
  (VDD navy 0 to 0.2 mV up to dark red 1.8 to 2 mV; VSS 0.25 mV steps up to
  2.5 mV). The worst spots lie beside the spine buffers at the core centre.
  The drop rose from 1.31 and 1.00 mV, because each rail now reaches a strap
  through 4 cuts in place of 19; it stays at a tenth of the limit. It leaves
  out the pads' own current, the I/O supplies, the package and dynamic drop.

  .. image:: signoff_9_ir_vdd.png
     :width: 240

  .. image:: signoff_9_ir_vss.png
     :width: 240

* idle power passes::

      run         total mW  macros mW    pads mW   cells mW
      workload     17.8172     1.6574     7.9266     8.2333
      idle          9.0585     0.0089     7.9252     1.1244
      idle power: PASS standard-cell power at idle is 13.66% of the workload's (limit 15%)

  By part at idle (mW)::

      part                   cells    workload mW  leak uW        idle mW  leak uW
      above the gates          265         2.0168     0.12         0.5438     0.13
      clock gates              198         0.1734     0.08         0.0280     0.08
      below the gates         1292         0.8997     0.43         0.0051     0.43
      gated registers         6148         2.8742     4.24         0.0382     4.07
      ungated branches          87         0.2049     0.04         0.2048     0.04
      ungated registers        167         0.2248     0.11         0.2325     0.11
      other logic            35662         1.8265     4.65         0.0592     4.68

* hold cells: 2,385, of which 1,048 before SRAM inputs, 551 before register
  data pins and 369 before scan data pins.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 8 (release 1.1)
     - Sign-off 9 (release 1.2)
   * - idle power (standard cells, idle against workload)
     - 19.14% (1.694 against 8.848 mW), fails
     - 13.66% (1.124 against 8.233 mW), passes
   * - idle, tree above the gates / ungated registers and their branches / gated registers (mW)
     - 0.56 / 0.77 / 0.15
     - 0.54 / 0.44 / 0.04
   * - clk register mean / spread, slow (ns)
     - 4.77 / 1.57
     - 4.53 / 0.62
   * - clk register mean / spread, fast (ns)
     - 1.96 / 0.71
     - 1.84 / 0.24
   * - scan-mode spread of the scan clock, slow (ns)
     - 1.121
     - 0.704
   * - hold cells (before SRAM inputs)
     - 2,724 (1,154)
     - 2,385 (1,048)
   * - sign-off setup / hold, func, slow / fast (ns)
     - +0.609 / +0.145
     - +0.663 / +0.140
   * - global route, tracks over the cut (after the incremental route)
     - 2 (3)
     - 6 (4)
   * - wire after global routing (m)
     - 4.13
     - 4.26
   * - cells, synthesis (pads and SRAMs included)
     - 31,105
     - 30,995
   * - peak power (standard cells, SRAMs, pad cells; mW)
     - 18.43 (8.85, 1.66, 7.93)
     - 17.82 (8.23, 1.66, 7.93)
   * - static IR drop at peak power, VDD / VSS
     - 0.110% / 0.083%
     - 0.138% / 0.184%
   * - current density, worst of the bound
     - 23.6% (vias 3.0%)
     - 30.6% (vias 9.3%)

The SRAM inputs take 44% of the hold cells. The SRAMs' Liberty asks up to
about 0.5 ns of hold at the fast corner on their address, data, mask and
control inputs, and the flow repairs to a margin of 0.1 ns on top of the
0.05 ns of hold uncertainty. The pin registers that drive those inputs
stand beside the SRAM on the branch that also feeds its clock, whose pin
leads the registers by only -0.03 to +0.16 ns at the fast corner, and a
register's clock-to-output there is about 0.1 ns. An input thus reaches its
pin well inside the hold window of the SRAM's own edge, and the repair puts
a delay cell before most driven SRAM inputs. The count was 1,154 in
sign-off 8; the cause of the change was not traced.

Hand-off
--------

``make handoff`` in the same clone built and checked every view: GDS, LEF,
Liberty for the slow, typical and fast corners, the netlist, the SPEF with
the 51 port nets reduced to their pins (1.620 pF of bond pad each taken
off), and the SDC of func, scan and mbist, each read back without a warning.
Clock-to-output at 10 pF, fast, typical and slow: clk to irq 3.36, 5.04 and
8.32 ns, clk to res_data[0] 4.88, 7.39 and 12.15 ns (sign-off 8: 8.28 and
12.50 ns slow).

After the run
-------------

Sign-off's clocks check was run again on this layout with each
``[[timing.offset]]`` entry taken out of signoff/mazzano.toml. Without any
entry it failed on the irq register alone, 1.02 ns ahead of the register
mean at the slow corner (port skew limit 0.5 ns in func and mbist), and the
result clock's divider register passed. The divider's entry was then taken
out and the irq entry's reason given this run's figures; with that
configuration the clocks check passes 36 of 36 items on sign-off 9's
layout. It is a change of the sign-off configuration after 25092e5, checked
by that clocks run alone.

Not run
-------

``signoff run --release`` was not run: the project's rows for the global
route overflow and the clock insertion aim stand in signoff/pending.
