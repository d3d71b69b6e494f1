Sign-off 11
===========

Sign-off 11 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
70c72d5, started at 21:47: make rebuilt release 1.2's routed layout, applied the revision 2
ECO to it (ECO 2, runs/eco_2.rst) and ran sign-off with revision 2's configuration
(signoff/mazzano_eco.toml) and then the project's own checks on the ECO'd routed netlist. It
took 2 hours 18 minutes in all: the release's flow 4 minutes, the ECO with its GDS 8, the
sign-off command 2 hours 1 minute (its DRC 7,257 s), and the project's checks 5.

.. image:: signoff_11.png
   :width: 480

Release 1.2's routed DEF that this checkout rebuilt equals sign-off 9's file for file (the
same MD5 sum, b1cabe90...), and the ECO'd routed DEF equals the one that ECO 2 built in
another checkout (5deae13c...).

Verdict
-------

::

    PASS  frozen       7 of 7 items passed, 455 s
            note: clock_tree: frozen.except allows 3 changes
    PASS  drc          3 of 3 items passed, 7257 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS mazzano-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Passed: lock, design, size, structure (6 of 6), crossings (22 of 22), antenna, frozen (7 of
7), grid (11 of 11), placement, bench (18 of 18, the patched testbench's 12 runs), parasitics,
electrical (28 of 28), slack (63 of 63), corners (15 of 15), coverage (lines 99.13%, branches
95.6%), clocks (36 of 36), constrained (26 of 26), exceptions, gatesim (24 of 24), sdc (35 of
35), macros (11 of 11), power, routing (6 of 6), equiv (6 of 6), ir, mutants (27 of 30 and 17
of 20, the six survivors of tb/README.rst, none in the new logic), rtl (7 of 7, against the
patched RTL), lvs (26 of 26), drc (3 of 3) and goals (11 of 11): cells added 35 (at most 70),
removed 0 (at most 30), resized and moved 0, nets rerouted 117 (at most 150), the SF12 window
28,713 cycles and the engine load 36.43%.

Sign-off 10's one open item, the ECO's bound on rerouted nets (218 against 150), is closed by
ECO 2, and its row is gone from signoff/pending. The project's two rows there, the global
routing margin and the clock insertion aim, were measured again on this layout (ECO 2) and
stay open; ``signoff run --release`` was therefore not run.

Before and after
----------------

Sign-off 9 is release 1.2, sign-off 10 ECO 1's chip and sign-off 11 ECO 2's, all whole runs.
Timing is sign-off's, extracted, in every mode at every corner.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Sign-off 9 (25092e5)
     - Sign-off 10 (9dd944e)
     - Sign-off 11 (70c72d5)
   * - Setup, slow corner (func and mbist)
     - +0.663 ns, ``rst_n`` into the result domain's reset bypass
     - +0.661 ns, the same path
     - +0.662 ns, the same path
   * - ``irq`` to its pad, slow corner
     - +0.672 ns
     - +0.672 ns
     - +0.672 ns
   * - Hold, slow, typical, fast
     - +0.416, +0.239, +0.140 ns
     - +0.416, +0.239, +0.140 ns
     - +0.416, +0.239, +0.140 ns
   * - Scan outputs, slow corner
     - +1.24 ns
     - +1.24 ns
     - +1.24 ns
   * - Idle power (own check)
     - 13.66% (1.124 against 8.233 mW)
     - 13.67% (1.126 against 8.235 mW)
     - 13.67% (1.126 against 8.235 mW)
   * - Static IR drop, VDD and VSS
     - 0.138% and 0.184% (1.65 and 2.20 mV)
     - 0.138% and 0.184% (1.65 and 2.21 mV)
     - 0.138% and 0.184% (1.65 and 2.21 mV)
   * - Current density (own check)
     - 30.6% (Metal1 rail of VSS), vias 9.3%
     - 30.7% (Metal1 rail of VSS), vias 9.4%
     - 30.7% (Metal1 rail of VSS), vias 9.4%
   * - DRC, LVS
     - no marker, 26 of 26
     - no marker, 26 of 26
     - no marker, 26 of 26
   * - Hold cells (own count), of them before SRAM inputs
     - 2,385, 1,048
     - 2,395, 1,048
     - 2,393, 1,048
   * - Global route overflow over the 15% cut
     - 6 tracks (4 after the incremental route)
     - 5 tracks in the ECO's global routes
     - 4 tracks in the ECO's global routes
   * - Cells added, removed; nets rerouted
     - 
     - 58, 22; 218
     - 35, 0; 117
   * - Scan chains
     - 784 x 4 and 783 x 4
     - 784 x 7 and 783 x 1
     - 784 x 7 and 783 x 1
   * - Workload power
     - 17.82 mW
     - 17.82 mW
     - 17.82 mW

Own checks
----------

On the ECO'd routed netlist, in the same run (``make signoff``'s second part):

* ``make eco-equiv``: the patched RTL's synthesized netlist is EQUIVALENT to the patched RTL.
  Sign-off's equiv proves the ECO'd layout equal to that netlist.
* Scan shift: PASS, 8 chains, 6,271 of 6,271 scan flops, each chain's length from the ECO's
  chain report.
* Unknown outputs after reset: PASS, ``res_clk``, ``res_valid``, ``res_data``, ``irq``,
  ``spi_miso`` and ``tdo`` known for 2,000 cycles after reset.
* MBIST through the TAP: PASS, 13 tests, IDCODE 0x24d43001.
* Current density: PASS, at most 30.7% of the bound (Metal1 rail of VSS), vias 9.4%.
* IR drop: PASS, VDD 1.654 mV (0.138%) and VSS 2.211 mV (0.184%) at peak power.
* Idle power:

  ::

      run         total mW  macros mW    pads mW   cells mW
      workload     17.8186     1.6574     7.9266     8.2347
      idle          9.0596     0.0089     7.9252     1.1255
      idle power: PASS standard-cell power at idle is 13.67% of the workload's (limit 15%)

  The breakdown puts 0.544 mW of the idle 1.113 mW in the tree above the gates, as in sign-off
  9 and 10.
* Hold cells by kind: 2,393, of them 1,048 before SRAM inputs and 377 on scan data.

``make handoff`` in the same checkout built the views of the ECO'd chip and read them back
(views: PASS). The clock-to-output arcs at 10 pF equal release 1.2's within 1 ps: ``clk`` to
``irq`` 8.316, 5.036 and 3.362 ns, and to ``res_data[0]`` 12.152, 7.389 and 4.876 ns (slow,
typical, fast).

runs/signoff.csv holds the rows that this run recorded.
