Sign-off 4
==========

Sign-off 4 is a whole ``make signoff`` at 9e2adbd, on the layout of route 8
(the routes record): repair on the router's extraction with the port nets
left out, slews held to 1.0 ns in repair and 0.3 ns of setup margin after
the clock tree. It was stopped about an hour into the sign-off command, once
its two misses were understood and the next layout was running, so its
DRC decks, gate-level runs, mutants, goals and IR did not end.

Two checks failed::

    FAIL  electrical   25 of 28 items passed
        fail slew/func/slow_1p08V_125C: 10 pins over; worst u_core.g_chan[2].u_chan.u_acc_gate.u_icg/SCE
             2.781 ns (at most 2.507), u_core.g_chan[0].u_chan.u_acc_gate.u_icg/SCE 2.781 ns (at most 2.507)
    FAIL  slack        61 of 63 items passed
        fail setup/func/slow_1p08V_125C: -0.017272 ns (at least 0), u_core.u_mbist.expect_d2$_DFF_PN0_/Q
             to u_core.u_mbist.fail_map[7]$_DFF_PN0_/D; 1 of 14338 endpoints miss, by 0.01727 ns in all

The slew faults lie on the test_mode tree (the clock gates' SCE pins, the
reset and clock muxes' select pins, and ``rebuffer30/Y``), whose nets case
analysis holds constant in both of the flow's modes, so repair never saw
their slew. The MBIST path crosses the die twice on wires of 0.28 to
0.70 pF. The flow had read it with nominal capacitance at +0.4 ns or more;
read back with sign-off's 1.12 times, it stood at +0.09 ns.

lock, design, size, structure, placement, antenna, equiv, crossings, grid,
bench, routing, parasitics, corners, coverage, power, exceptions,
constrained, clocks, sdc and macros passed every item, routing with the
port pins on Metal5 and clocks with the divider and irq registers listed as
offset.

Fixes for sign-off 5 (a216dde): the repair on the routed layout reads the
slow scenes at 1.12 times and the fast ones at 0.88 times the extracted
capacitance, with a 0.2 ns setup margin, and the buffers and inverters of
the test_mode and scan_en trees take size 8 (38 cells). On the global route
of sign-off 4 the stage then began at +0.10 ns and ended at +0.26 ns, with
+0.10 ns of hold.
