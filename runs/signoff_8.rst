Sign-off 8
==========

Sign-off 8 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of fcb4d22, started at 04:06: the layout of sign-off 7 with
``sg13g2_buf_4`` in place of ``sg13g2_buf_8`` on the free-running clock
spine, and the sign-off command on 8 cores (``-j 8``, 4 before) with every
tool's time-out times eight (patience 8, 3 before). Its layout is that of
route 21 (runs/route_17_21.rst) exactly: the placed, clock tree and routed
DEF files of the two runs compare equal. The flow took 8 minutes, the
sign-off command 2 hours 25 minutes after it (to 06:39), and the project's
own checks 7 minutes.

.. image:: signoff_8.png
   :width: 480

Verdict
-------

::

    SIGNOFF PASS mazzano: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Passed: lock, design, size, structure (6 of 6), crossings (22 of 22),
antenna, placement, grid (11 of 11), bench (18 of 18), parasitics,
electrical (28 of 28), slack (63 of 63), corners (15 of 15), coverage
(lines 99.1%, branches 96.0%), power, exceptions, constrained (26 of 26),
clocks (36 of 36), sdc (35 of 35), routing (6 of 6), ir, lvs (26 of 26),
macros (11 of 11), gatesim (24 of 24), equiv (6 of 6), mutants (27 of 30
and 17 of 20, the survivors of the bench README), rtl (7 of 7), drc (3 of
3, no marker) and goals (6 of 6).

The RTL comparison passed in the whole run for the first time::

    PASS  rtl          7 of 7 items passed, 2613 s
          note: not a full proof: 5 of 22598 compare points rest on 20000 random cycles (u_core.u_sched.miss_count[0], ...)
          note: nothing fails under the pending row mazzano:rtl in signoff 1.6d: remove the row if its fault is mended

In sign-offs 6 and 7 it left its first reading of the RTL after about an
hour for a second, optimised one, which could not pair the clock gate
copies, and failed; alone on the same files it passed in 481 s. The
sign-off command was seen to run its checks as threads of one process
(81 threads at the start of this run), and in the run alone about five of
the RTL comparison's eight minutes were spent in that process rather than
in the tools it starts, so in the whole run that work shares one process
with every other check. With eight times the time-outs and 8 cores, it kept
its first reading and passed in 44 minutes. The tool row is taken out of
signoff/pending. Which of the two changes was needed was not tried apart.

DRC counted no marker; the 884 Pad.fR markers where each bond pad meets its
I/O cell lie inside cells that sign-off reads as black boxes and are not
counted, as in sign-off 7.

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
     - +0.609
     - +4.09
     - +6.02
     - +0.422
     - +0.246
     - +0.145
   * - scan (outputs)
     - +1.52
     - +7.58
     - +8.42
     - +0.422
     - +0.246
     - +0.145

The least slack is the recovery check from the core reset synchronizer
(``u_core.u_clk_rst.u_rst_sync.q``) to the reset of ``u_core.u_regs.irq``;
``irq`` to its pad leaves +0.761 ns. The least hold slack is the TAP's
shift register on ``tck``. In scan mode the registers on the scan clock
spread by 1.121 ns at the slow corner against sign-off's port skew limit of
1.2 ns (``u_core.u_smp_rx.frame_tick`` at 3.718 ns against the mean of
4.839 ns), the closest of the clock items to its limit.

The project's own checks
------------------------

``make signoff``'s own steps after the command, on the routed netlist:

* the equivalence proof of the synthesized netlist against the RTL
  (``make equiv``): equivalent, exit 0.
* scan shift: 8 chains (784 x 3 and 783 x 5), 6,267 of 6,267 scan flops,
  every chain passes.
* unknown outputs: res_clk, res_valid, res_data, irq, spi_miso and tdo known
  for 2,000 cycles after reset.
* current density at 1.25 times the current: at most 23.6% of the bound of
  70% of the DC limit (Metal1 rail of VSS beside the free spine's buffer at
  (1,259, 1,761)), vias at most 3.0%::

      Metal1     VSS       0.1654    0.7000  23.6%  mA/um, (1259.38, 1761.48) to (1259.64, 1761.48), 0.44 um wide
      Via1       VSS       0.0085    0.2800   3.0%  mA/cut, array at (1268.12, 1761.48), 19 cuts
      TopMetal2  VDD       0.0897   11.2000   0.8%  mA/um, (369.12, 1393.12) to (379.12, 1393.12), 8 um wide
      current density: PASS

* static IR drop at peak power (sign-off's ir, and ``make reports``)::

      rail     pins  worst mV % at peak  x1.25 %  limit %  where
      VDD    237483     1.314    0.1095   0.1369        2  DECAP_4291 VDD, Metal1, (2004.729, 1765.858)
      VSS    237471     0.995    0.0829   0.1036        2  clock_free_0_2 VSS, Metal1, (1239.244, 1761.857)

  Drop maps, 100 x 100 cells of 34.8 um, worst drop of each cell's pins
  (VDD navy 0 to 0.15 mV up to dark red 1.35 to 1.5 mV; VSS 0.1 mV steps
  up to 1 mV). The worst spots lie beside buffers of the free-running clock
  spine. The drop is the static drop at sign-off's peak power fed at the
  supply pads; it leaves out the pads' own current, the I/O supplies, the
  package and dynamic drop.

  .. image:: signoff_8_ir_vdd.png
     :width: 240

  .. image:: signoff_8_ir_vss.png
     :width: 240

* MBIST on the routed netlist through the TAP: 13 tests pass (no fault, and
  a fault in each of the twelve SRAMs reported in its own fail-map bit).
* hold cells: 2,724, of which 1,154 before SRAM inputs, 565 before register
  data pins and 490 before scan data pins (sign-off 7: 2,610).
* idle power fails::

      workload     18.4317     1.6578     7.9259     8.8479
      idle          9.6273     0.0089     7.9246     1.6938
      idle power: FAIL standard-cell power at idle is 19.14% of the workload's (limit 15%)

  By part at idle: tree above the gates 0.56 mW, ungated registers
  0.42 mW and their branches 0.35 mW, gated registers 0.15 mW, other logic
  0.11 mW, clock gates and the trees below them 0.09 mW. The records of
  routes 17 to 21 and of routes 22 to 24 give the cause and the trials.

Clock figures (``make flow-clocks`` on this layout), clk at the slow
corner: register mean 4.77 ns, spread 1.57 ns; at the fast corner 1.96 and
0.71 ns (sign-off 7: 3.78 and 1.50 ns slow). The smaller free-running spine
buffers made the clock 1.0 ns later, because the tree builder delays the
gated side to the free-running one. SRAM clock pins lead the register mean
by -0.023 to +0.678 ns at the slow corner. Sign-off's clocks check reads a
mean arrival of 4.83 ns at the slow corner and passes 36 of 36 items.

Power, typical corner, sign-off extraction: peak 18.43 mW (standard cells
8.85, SRAMs 1.66, pad cells 7.93 mW). The SRAMs' share comes from their
Liberty views and is an estimate.

Hand-off
--------

``make handoff`` in the same clone built and checked every view: GDS, LEF
(55 pins with 71 shapes on the bond pads), Liberty for the slow, typical and
fast corners, the netlist, the SPEF with the 51 port nets reduced to their
pins (1.620 pF of bond pad each taken off), and the SDC of func, scan and
mbist, each read back without a warning. Clock-to-output at 10 pF, fast,
typical and slow: clk to irq 3.39, 5.05 and 8.28 ns, clk to res_data[0]
5.06, 7.64 and 12.50 ns (sign-off 7: 7.51 and 11.25 ns slow, 0.8 to 1.3 ns
less, with the earlier clock).

Not run
-------

``signoff run --release`` was not run: the project's own rows for idle
power, the global-route overflow and the clock aims still stand in
signoff/pending.
