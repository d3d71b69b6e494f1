Sign-off 1
==========

The first whole ``make signoff`` ran on the route 5 layout and was stopped
after an hour, while the kit's extra DRC decks were still running on the
3.5 mm die, to start again on the layout with the fixes below. Every check
but drc, lvs, routing, sdc and mutants had reported by then. Most failed
only on rows of the pending list under which nothing fails any more
(structure, antenna, bench, placement, crossings, equiv, grid, macros,
parasitics, electrical, slack, corners, coverage, power, exceptions,
constrained, clocks, gatesim and rtl), so their own items passed: setup
and hold in every mode at every corner, slew, capacitance and fanout, the
clock trees, antennas, placement, the grid and the macros.

The checks that found something::

    OPEN  routing      4 of 6 items passed
        error rules: openroad exited with 1: [ERROR DRT-0302] Unsupported multiple pins on bterm clk
        fail top_layer: 51 nets above Metal5: clk on TopMetal2 at 1916.000 105.000 um, irq on TopMetal2 ...
    OPEN  sdc          29 of 35 items passed
        fail input_delay/func: smp_first, smp_i[0], smp_i[1] and 15 more: [4.81, 16.81] ns against the pin
             edge at slow_1p08V_125C (min at most 2, max at least 14)
    OPEN  mutants      0 of 1 items passed
        error run: with no mutant on, run test=workload of mazzano_tb does not pass on the RTL as Yosys reads it

Each pad's port had two pins, one on the pad cell's bond edge and one on the
bond pad, which the router's checker refuses. The detailed routing stage
now keeps the bond pad's pin alone. The top layer item counts those port
pins, which lie on the bond pads' TopMetal2; no signal wire is above Metal5,
since the router is held to Metal2 to Metal5. The sdc items compare the port
budgets with the pin edge, as sign-off does at pads, while the constraints
count them from the mean arrival at the registers. The mutants error comes
from the bench's workload run on the RTL as Yosys reads it.

The fill of this layout was the second one of the fill record; the run
that followed uses the third.
