Sign-off 10
===========

Sign-off 10 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
9dd944e, started at 18:23: make rebuilt release 1.2's routed layout, applied the revision 2
ECO to it (runs/eco_1.rst) and ran sign-off with revision 2's configuration
(signoff/mazzano_eco.toml) and then the project's own checks on the ECO'd routed netlist. It
took 2 hours 30 minutes in all: the release's flow under 4 minutes, the ECO with its GDS 7,
the sign-off command 2 hours 13 (its DRC 7,966 s), and the project's checks 9.

.. image:: signoff_10.png
   :width: 480

Release 1.2's routed DEF that this checkout rebuilt equals sign-off 9's file for file, and
the ECO'd routed DEF equals the one that ECO 1 built in another checkout.

Verdict
-------

::

    OPEN  goals        10 of 11 items passed
            fail nets_rerouted: 218 (at most 150) [open: ...]
    SIGNOFF OPEN mazzano-eco (not signed off): 29 passed; open: goals;
        not applicable: rebuilt, levels, faults, record

Passed: lock, design, size, structure (6 of 6), bench (18 of 18, the patched testbench's 12
runs), crossings (22 of 22), coverage (lines 99.13%, branches 95.6%), parasitics, electrical
(28 of 28), slack (63 of 63), corners (15 of 15), placement, antenna, routing (6 of 6), grid
(11 of 11), gatesim (24 of 24), exceptions, clocks (36 of 36), constrained (26 of 26), macros
(11 of 11), sdc (35 of 35), power, ir, equiv (6 of 6), mutants (27 of 30 and 17 of 20, the six
survivors of tb/README.rst, none in the new logic), rtl (7 of 7, against the patched RTL),
lvs (26 of 26), drc (3 of 3) and frozen (7 of 7):

::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 22 changes
            note: clock_tree: frozen.except allows 3 changes

The only open item is the ECO's own bound on rerouted nets, which stands in signoff/pending
with its cause (runs/eco_1.rst). Every requirement of the specification holds on the ECO'd
chip. The other goals passed: cells added 58 (at most 70), removed 22 (at most 30), resized
and moved 0, the SF12 window 28,713 cycles and the engine load 36.43%.

Before and after
----------------

Sign-off 9 is release 1.2, sign-off 10 the ECO'd chip of revision 2, both whole runs. Timing
is sign-off's, extracted, in every mode at every corner.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Sign-off 9 (25092e5)
     - Sign-off 10 (9dd944e)
   * - Setup, slow corner (func and mbist)
     - +0.663 ns, ``rst_n`` into the result domain's reset bypass
     - +0.661 ns, the same path
   * - ``irq`` to its pad, slow corner
     - +0.672 ns
     - +0.672 ns
   * - Hold, slow, typical, fast
     - +0.416, +0.239, +0.140 ns
     - +0.416, +0.239, +0.140 ns
   * - Scan outputs, slow corner
     - +1.24 ns
     - +1.24 ns
   * - Idle power (own check)
     - 13.66% (1.124 against 8.233 mW)
     - 13.67% (1.126 against 8.235 mW)
   * - Static IR drop, VDD and VSS
     - 0.138% and 0.184% (1.65 and 2.20 mV)
     - 0.138% and 0.184% (1.65 and 2.21 mV)
   * - Current density (own check)
     - 30.6% (Metal1 rail of VSS), vias 9.3%
     - 30.7% (Metal1 rail of VSS), vias 9.4%
   * - DRC, LVS
     - no marker, 26 of 26
     - no marker, 26 of 26
   * - Hold cells (own count), of them before SRAM inputs
     - 2,385, 1,048
     - 2,395, 1,048
   * - Global route overflow over the 15% cut
     - 6 tracks (4 after the incremental route)
     - 5 tracks in the ECO's global routes
   * - Scan chains
     - 784 x 4 and 783 x 4
     - 784 x 7 and 783 x 1
   * - Workload power
     - 17.82 mW
     - 17.82 mW

Own checks
----------

On the ECO'd routed netlist, in the same run:

* ``make eco-equiv``: the patched RTL's synthesized netlist is EQUIVALENT to the patched RTL.
  Sign-off's equiv proves the ECO'd layout equal to that netlist.
* Scan shift: PASS, 8 chains, 6,271 flops, each chain's length from the ECO's chain report.
* Unknown outputs after reset: PASS.
* MBIST through the TAP: PASS, 13 tests, IDCODE 0x24d43001.
* Current density and the IR and current density reports: PASS, as in the table.
* Hold cells by kind: 2,395, of them 1,048 before SRAM inputs and 378 on scan data.
* Idle power: the check failed in the run on a fault of its own. The whole run's report also
  lists the frozen comparison's start (build/flow/8_route.def) among its inputs, and the idle
  run, which checks power alone, does not read it, so the check took the two runs for runs on
  different layouts. The check now takes the power check's own layout by name (89ea45d, with
  a case of its own), and run again on the same two reports of this run it gives:

  ::

      run         total mW  macros mW    pads mW   cells mW
      workload     17.8190     1.6574     7.9266     8.2350
      idle          9.0602     0.0089     7.9252     1.1261
      idle power: PASS standard-cell power at idle is 13.67% of the workload's (limit 15%)

  The breakdown puts 0.545 mW of the idle 1.113 mW in the tree above the gates, as in sign-off
  9.

``make handoff`` in the same checkout built the views of the ECO'd chip and read them back
(views: PASS). The clock-to-output arcs at 10 pF equal release 1.2's: ``clk`` to ``irq`` 8.32,
5.04 and 3.36 ns, and to ``res_data[0]`` 12.15, 7.39 and 4.88 ns (slow, typical, fast).

Not run: ``signoff run --release``, because the nets_rerouted bound and the project's two rows
of signoff/pending are open.
