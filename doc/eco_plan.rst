Mazzano-CPD revision 2 ECO plan
===============================

Revision 2 adds an error interrupt and IDCODE version 2 to release 1.2, whose layout is frozen.
The change reaches the chip as a functional ECO on release 1.2's routed database, and the result
is release 1.3. The behaviour is specified in the Mazzano-CPD interface (sections Registers,
Interrupt, TAP and MBIST, Requests on one resource) and the design in the Mazzano-CPD
specification (section Revisions).

Sources and patches
-------------------

rtl/, tb/ and the layout scripts of release 1.2 stay as they are, so that make rebuilds release
1.2's routed database file for file. The change is held as patches in eco/:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Patch
     - Content
   * - ``eco/rtl.patch``
     - ``regs``: the ``err_irq_en`` register, STATUS[7], CTRL bit 15 on read, the error term of
       ``irq``. ``tap``: the IDCODE constant.
   * - ``eco/tests.patch``
     - the testbench copy with IDCODE version 2 and directed cases for the error interrupt, and
       the netlist MBIST test's copy with IDCODE version 2

make copies rtl/, tb/ and the tests into build/eco/ and applies the patches there. The patched
RTL is synthesized with the same script and constraints as release 1.2, and that netlist is the
reference of the ECO's equivalence check.

ECO stage
---------

The stage starts from release 1.2's routed database and saves a database after each step.

1. Netlist. The registers whose next state differs between release 1.2's routed netlist and the
   new synthesized netlist are found by simulating both with the same random patterns, leaves
   named by register, port and macro pin, ``test_mode`` and ``scan_en`` held at 0, and register
   bits weighted towards 0 so that wide ORs and compares take both values. Each net of the new
   netlist whose function already exists in the routed netlist is taken from there, and only the
   gates that compute something new are copied, with new names. Where one gate can join a
   changed register's old next state with one or two nets of the new cone or of the routed
   netlist and give the new next state (an OR, AND or XOR, their forms with one inverted input,
   or an AND-OR), the register keeps its old cone behind that gate, and only the joined nets'
   cones are copied (from ECO 2 on; ECO 1 replaced the whole changed cone). The old gates that
   lose every load are removed. Because a random match is no proof, the netlist of this step is compared
   with the new synthesized netlist at every pin on fresh patterns before anything is placed,
   and the proof of the ECO'd layout against that netlist is sign-off's equiv check.
2. Scan. Each new register is the routed chip's scan flop and joins the nearest chain of 783
   flops that no other new register has joined, between two neighbours of that chain, so that
   every chain holds 783 or 784 flops.
3. Place. Every cell of release 1.2 is locked. The new cells go to free sites beside their loads,
   found by the detailed placer, and only the filler cells on those sites give way. Every site
   left empty, by a filler or by a removed gate, is filled again with filler cells, because a gap
   of two sites breaks the N-well spacing rule (NW.b). The step fails if a cell of release 1.2
   has moved or a row has an empty site.
4. Repair. Slew, capacitance, setup and hold are repaired on the new and touched nets only.
   Every cell of release 1.2, the drivers of touched nets included, is marked as untouchable, so
   no old cell is resized, and the clock, reset and scan enable nets are left out of repair. A
   violation left on them is reported, not repaired. Antennas are repaired after the incremental
   global route.
5. Route. The touched nets lose their wires and are routed again by the incremental global and
   detailed router. Parasitics are extracted as in release 1.2's flow, and the change of clock
   arrival at the old sinks of the clock leaf nets that the new registers join is reported.
6. GDS. The stream, seal ring and fill follow release 1.2's recipe.

Estimate
--------

The counts below are reasoned from the patch and from release 1.2's netlist, before the first
run. Synthesis may spread the same logic over other gates, so they are bounds, not exact figures.

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - Logic
     - Cells added
     - Nets touched
   * - OR of DROPPED and MISSED (32 inputs, three gate levels)
     - 11 to 14
     - 32 counter outputs and the new nets
   * - ``irq`` term, one AND-OR gate behind the existing event term
     - 1 to 2
     - the event term, ``err_irq_en``, the ``irq`` input
   * - ``err_irq_en`` with its load mux, on the CTRL write enable
     - 2
     - write enable, write data bit 15, clock leaf, reset, scan in, scan out, scan enable
   * - ``hold_data[15]`` and ``shift_in[14]`` of the SPI slave, with their load logic
     - 2 to 4
     - ``shift_in[13]``, the hold registers' load enable, two clock leaves, resets, scan nets
   * - STATUS[7] and CTRL bit 15 in the read mux
     - 3 to 10 each
     - the address decode and the two ``reg_rdata`` inputs
   * - IDCODE bits 28 and 29 in the capture mux
     - 1 to 4
     - two ``dr_shift`` inputs
   * - hold buffers on ``err_irq_en``'s input, as on ``irq_en``'s
     - 2 to 3
     - its input net
   * - hold buffers on the scan nets that the new registers join
     - 0 to 6
     - their scan inputs and the next flops'
   * - antenna diodes on rerouted long nets
     - 0 to 3
     - none

That gives 25 to 58 cells added and 5 to 20 cells removed, the old gates of the changed cones that
nothing else reads, and about 90 nets rerouted, new ones included. The ECO's sign-off
configuration bounds them at 70 cells added, 30 removed, no cell resized or moved and 150 nets
rerouted. A run above a bound is a finding to explain, not a bound to raise.

New registers
-------------

Release 1.2's synthesis left out bit 15 of the SPI write data register (``hold_data[15]``) and
the shift register stage that feeds it (``shift_in[14]``), because nothing read CTRL bit 15.
Revision 2 reads the bit, so the ECO adds these two flops of ``spi_slave`` beside
``err_irq_en``. The RTL of ``spi_slave`` does not change.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Clock and reset taken from
   * - ``u_regs.err_irq_en``
     - ``u_regs.irq_en``, on the leaf net below ``u_regs.u_config_gate``
   * - ``u_spi.hold_data[15]``
     - its neighbours of the SPI hold registers, on the ``spi_sclk`` tree
   * - ``u_spi.shift_in[14]``
     - ``u_spi.shift_in[12]``, on the ``spi_sclk`` tree

Each new register takes its clock from the leaf net of the register named, so the tree gains a
sink there and no cell, and its arrival equals that register's within the leaf wire's delay.
They are the only additions that sign-off's frozen clock tree may see, and they are listed there
with this reason. In scan shift each passes its neighbour's bit on like every other flop. The
ECO stage writes the chain report again for the new database, and the scan shift simulation
takes the chain lengths from it, so each chain that gains a register is shifted with 784 flops.

Timing
------

The new path from DROPPED and MISSED to ``irq`` has about 7.7 ns at the slow corner, as the
specification's section Revisions derives, and needs about 1 ns. The read mux paths into
``reg_rdata`` had more than 5 ns of slack in sign-off 9 and gain one or two gate levels. The new
register's input comes from the SPI hold registers through a path bounded like ``irq_en``'s.
Hold on the new nets is repaired with the flow's margin.

Tests
-----

The testbench copy checks IDCODE version 2 in its TAP cases, and the netlist MBIST test's copy
checks it through the TAP on the routed netlist. The sign-off bench holds at most 12 runs, so the
directed cases of revision 2 are added to two existing runs of the copy, and can also be run
alone:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Cases
   * - ``regs`` (alone: ``err_irq``)
     - CTRL bit 15 reset, written and read back; STATUS[7]; ``irq`` for each combination of the
       two terms; each row of the latency table, cycle by cycle at the ``irq`` pin; a write
       clearing DROPPED in the cycle of a drop; ``err_irq_en`` set while a counter is not 0;
       every channel disabled with DROPPED not 0, then a clearing write; a CTRL write with TIME
       at 0x25; IDCODE version 2; a MBIST test with the error interrupt raised
   * - ``resets`` (alone: ``err_resets``)
     - with the error interrupt raised in mid-traffic, ``rst_n``, the core, sample and result
       soft resets each alone, and an access in the first cycle after each ends

A third run of the copy, ``err_saturate``, drives MISSED to 0xFFFF with real misses and sets
``err_irq_en`` there. It takes about 70 ms of simulated time, too long for sign-off's twelve
runs, so it runs alone in CI. DROPPED cannot be saturated in a bench run, because the engine
allows at most one drop per SF7 window, so 65,535 drops take at least 0.44 s of simulated time.
DROPPED's saturation rests on the rule that a saturated counter is not 0, which MISSED's run
shows for the shared logic.

Frozen layout and targets
-------------------------

The ECO's sign-off configuration includes the locked limits and adds a frozen table whose start
is release 1.2's routed layout. It keeps the ports, the pins and their order, the outline, the
placement and the clock tree. Its exceptions are the three new registers and the gates that the ECO
removes, listed by name with the reason, and the filler cells that give way to the new cells if
the check counts them. Since ECO 2 keeps every old cone, no gate is removed and only the three
registers are listed. Every requirement holds on the ECO'd chip at its own figures:
timing in every mode and corner, port budgets, IR drop, current density, idle power within 15%,
DRC and LVS.
