Sign-off 2
==========

The second whole ``make signoff`` rebuilt the layout from synthesis to the
GDS (about 10 minutes on six threads: 25 s to global placement, 76 s for
the clock tree with its repairs, 43 s for global routing, 46 s for detailed
routing with the hold repair on extracted routes, and 6 minutes for the
stream, seal ring and fill) and then ran every check. It keeps one pin on
each pad port and the third fill of the fill record.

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
     - +0.92
     - +4.25
     - +6.20
     - +0.27
     - +0.16
     - +0.09
   * - scan
     - +7.64
     - +8.81
     - +9.22
     - +0.27
     - +0.16
     - +0.09
   * - mbist
     - +0.92
     - +4.25
     - +6.20
     - +0.27
     - +0.16
     - +0.09

The router's checker found no violation, the trace found no open, short or
wire outside the die, and LVS matched every instance pin, net and port. The
slack, electrical, clocks, antenna, placement, grid, macros, parasitics,
corners, power, constrained and exceptions checks passed all their items
and failed only on rows of the pending list under which nothing fails any
more. Two checks stay open::

    OPEN  routing      5 of 6 items passed
        fail top_layer: 51 nets above Metal5: clk on TopMetal2 at 1916.000 105.000 um, irq on TopMetal2 ...
    OPEN  sdc          29 of 35 items passed
        fail input_delay/func: smp_first, smp_i[0], smp_i[1] and 15 more: [4.81, 16.81] ns against the pin
             edge at slow_1p08V_125C (min at most 2, max at least 14)

The top layer item counts the ports' pins on the bond pads, which are
TopMetal2 in the kit's pad ring; no signal wire lies above Metal5. The sdc
items are the port budgets of the constraints, counted from the mean
arrival at the registers where sign-off times pads from the pin edge.

The DRC decks (the kit's main deck in tiles, its extra rules in six parts
and the density deck) had not all ended 85 minutes into the run, when this
record was written: extra parts 1, 2 and 3 ended with no marker, parts 0, 4
and 5, the main deck and the density deck were still running. Their
verdict, and those of ir, gatesim, rtl, mutants and goals, are in the run's
report.json.
