Sign-off 7
==========

Sign-off 7 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of 8a900c9, started at 23:21: the RTL with the core clock gate, the
SRAM columns aligned with 80 um gaps, global routing with 15% of every
layer's capacity held back, the core gate at the root of the clock spine,
and sign-off with every tool's time-out tripled (patience 3). Its layout is
that of route 19 (runs/route_17_21.rst) exactly: the clock tree and routed
DEF files of the two runs compare equal. The flow took about 10 minutes,
the sign-off command 3 hours after it.

.. image:: route_19.png
   :width: 480

A first start of the same command on ce1a6d1, with sign-off 6's layout, was
stopped after 50 minutes for this layout and gave no verdict.

Verdict
-------

::

    SIGNOFF FAIL mazzano (not signed off): 28 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults, record

Passed: lock, design, size, structure (6 of 6), crossings (22 of 22),
antenna, placement, grid (11 of 11), bench (18 of 18), parasitics,
electrical (28 of 28), slack (63 of 63), corners (15 of 15), coverage
(lines 99.1%, branches 96.0%), power, exceptions, constrained (26 of 26),
clocks (36 of 36), sdc (35 of 35), routing (6 of 6), ir, lvs (26 of 26),
macros (11 of 11), gatesim (24 of 24), equiv (6 of 6), mutants (27 of 30
and 17 of 20, the survivors of the bench README), drc (3 of 3, 863 rules
and density, no marker) and goals (6 of 6).

rtl failed, as in sign-off 6::

    FAIL  rtl          4 of 6 items passed, 6360 s
          error registers: 53 of 6308 registers' next states are undecided, with differences elsewhere: ...
          fail macros: 32 of 3552 macro inputs differ from the RTL: u_core.u_eng.g_bank[3].u_bank.u_mem/A_BIST_CLK, ...
          note: 10 registers of the final netlist have no partner: u_core.g_chan[0].u_chan.u_acc_gate.u_icg_region3, ...

The 32 inputs are the SRAM clock pins, and the 10 registers without a
partner are the clock gate copies that feed them. The check read the RTL
twice: its first reading, started at 23:31, was left at 00:35 for a second,
optimised one, and only the second appears in the result. Run alone
(``signoff run signoff/mazzano.toml --only rtl``) on the same files of this
clone at 00:59, the same check used only the first reading and passed in 7
minutes::

    PASS  rtl   ... 3552 of 3552 macro inputs proved equal to the RTL
          note: not a full proof: 5 of 22598 compare points rest on 20000 random cycles (u_core.u_sched.miss_count[0], ...)

Sign-off 6's files behaved the same way (route 14's check alone passed).
Tripling the time-outs did not change it, so the fallback is not a simple
time-out. The item stands in signoff/pending as a tool row. Standing in
for it: sign-off's equiv check, which proves the final netlist equal to the
synthesized one register by register (6,526 registers, 3,552 SRAM inputs),
and ``make equiv`` on this clone's synthesized netlist, whose proof against
the RTL passed (exit 0). The same proof on the routed netlist directly was
tried twice and gave no answer within its 20-minute budget (with and
without the reset named), so it is no stand-in.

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
     - +0.659
     - +4.26
     - +6.17
     - +0.422
     - +0.246
     - +0.144
   * - scan (outputs)
     - +2.12
     - +8.83
     - +10.69
     - +0.422
     - +0.246
     - +0.144

The slow setup path runs from ``u_core.u_regs.sf_en[3]`` to the enable of
the core gate, which now stands at the spine's root. The least hold slack
is the TAP's shift register on ``tck``. Sign-off 6 read +0.334 ns of setup
and +0.241 ns of hold at the fast corner, and its least slack of all items
was +0.070 ns (the reset synchronizer's recovery); in sign-off 7 the least
is the setup above.

The project's own checks
------------------------

``make signoff``'s own steps after the command, on the routed netlist:

* scan shift: 8 chains (784 x 3 and 783 x 5), 6,267 of 6,267 scan flops,
  every chain passes.
* unknown outputs: res_clk, res_valid, res_data, irq, spi_miso and tdo known
  for 2,000 cycles after reset.
* current density at 1.25 times the current: at most 24.5% of the bound of
  70% of the DC limit (Metal1 rail of VSS beside the free spine's buffer at
  (1,251, 1,762)), vias at most 3.5%::

      Metal1     VSS       0.1716    0.7000  24.5%  mA/um, (1251.32, 1761.87) to (1251.67, 1761.48), 0.44 um wide
      Via1       VSS       0.0098    0.2800   3.5%  mA/cut, array at (1268.12, 1761.48), 19 cuts
      TopMetal2  VDD       0.0908   11.2000   0.8%  mA/um, (369.12, 1393.12) to (379.12, 1393.12), 8 um wide
      current density: PASS

* static IR drop at peak power (sign-off's ir, and ``make reports``)::

      rail     pins  worst mV % at peak  x1.25 %  limit %  where
      VDD    237377     0.874    0.0728   0.0910        2  FILLER_532_1823 VDD, Metal1, (1270.080, 2407.860)
      VSS    237365     0.848    0.0707   0.0883        2  DECAP_3924 VSS, Metal1, (1250.166, 1761.940)

  Drop maps, 100 x 100 cells of 34.8 um, worst drop of each cell's pins,
  navy 0 to 0.1 mV up to red, grey where no pin is. The worst spots lie
  beside buffers of the free-running clock spine. The drop is the static
  drop at sign-off's peak power fed at the supply pads; it leaves out the
  pads' own current, the I/O supplies, the package and dynamic drop.

  .. image:: signoff_7_ir_vdd.png
     :width: 240

  .. image:: signoff_7_ir_vss.png
     :width: 240

* MBIST on the routed netlist through the TAP: 13 tests pass (IDCODE
  0x14d43001, no fault, and a fault in each of the twelve SRAMs reported in
  its own fail-map bit).
* hold cells: 2,610, of which 1,220 before SRAM inputs, 502 before scan data
  pins and 471 before register data pins (sign-off 6: 3,282).
* idle power fails::

      workload     18.5410     1.6589     7.9260     8.9561
      idle          9.7504     0.0089     7.9247     1.8168
      idle power: FAIL standard-cell power at idle is 20.29% of the workload's (limit 15%)

  By part at idle: tree above the gates (the free-running spine and its
  trees) 0.68 mW, ungated registers 0.42 mW and their branches 0.35 mW,
  gated registers 0.15 mW, other logic 0.10 mW, clock gates 0.04 mW. The
  record of routes 17 to 21 gives the cause and the next steps.

Power, typical corner, sign-off extraction: peak 18.54 mW (standard cells
8.96, SRAMs 1.66, pad cells 7.93 mW). The SRAMs' share comes from their
Liberty views and is an estimate.

Hand-off
--------

``make handoff`` in the same clone built and checked every view in 35
seconds: GDS, LEF (55 pins with 71 shapes on the bond pads), Liberty for the
slow, typical and fast corners, the netlist, the SPEF with the 51 port nets
reduced to their pins (1.620 pF of bond pad each taken off), and the SDC of
func, scan and mbist, each read back without a warning. Clock-to-output at
10 pF, fast, typical and slow: clk to irq 3.12, 4.60 and 7.51 ns, clk to
res_data[0] 4.65, 6.92 and 11.25 ns.

Clock figures (sign-off's figures), slow corner: clk mean arrival 3.86 ns,
skew 1.48 ns, clock slew at most 80.6 ps at the typical corner; the
insertion and skew aims of about 3 ns and 0.3 ns are not met. The tree
builder balances each tap's tree alone, so the taps differ by their trees'
depth (runs/route_9_16.rst).

Not run
-------

``signoff run --release`` was not run, because an item is open.
