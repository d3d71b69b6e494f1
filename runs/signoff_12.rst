Sign-off 12
===========

Sign-off 12 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 05eccc6,
started at 07:31: make rebuilt release 1.2's routed layout, applied revision 2's ECO to it
(release 1.3) and revision 3's ECO to that (ECO 3, runs/eco_3.rst), and ran sign-off with
revision 3's configuration (signoff/mazzano_eco3.toml) and then the project's own checks on the
routed netlist of revision 3. It took 2 hours 36 minutes in all: the release's flow, both ECOs
and the GDS 12 minutes, the sign-off command 2 hours 17 minutes (its DRC 8,140 s), and the
project's checks 7.

.. image:: signoff_12.png
   :width: 480

The routed chip of revision 3, with a ring around the 19 cells that ECO 3 added.

The routed DEFs that this checkout rebuilt equal those of the working checkout file for file:
release 1.2's (MD5 b1cabe90...) and release 1.3's (5deae13c...), as in sign-off 11, and
revision 3's (c5cc98d6...).

Verdict
-------

::

    PASS  frozen       6 of 6 items passed, 411 s
    PASS  slack        63 of 63 items passed, 493 s
    PASS  lvs          26 of 26 items passed, 2796 s
    PASS  drc          3 of 3 items passed, 8140 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS mazzano-eco3: 30 passed; not applicable: rebuilt, levels, faults, record

Passed: lock, design, size, structure (6 of 6), crossings (22 of 22), antenna, frozen (6 of 6,
against release 1.3's routed layout, with no exception), grid (11 of 11), placement, bench (18 of
18, the patched testbench's 12 runs, the ``deferred`` run with the slow frame period check),
parasitics, electrical (28 of 28), slack (63 of 63), corners (15 of 15), coverage (lines 99.13%,
branches 95.6%), clocks (36 of 36), constrained (26 of 26), exceptions, gatesim (24 of 24), sdc
(35 of 35), macros (11 of 11), power, routing (6 of 6), equiv (6 of 6), ir, mutants (27 of 30
and 17 of 20, as in sign-off 11), rtl (7 of 7, against revision 3's RTL), lvs (26 of 26), drc (3
of 3) and goals (11 of 11): cells added 19 (at most 30), removed, resized and moved 0, nets
rerouted 34 (at most 70), the SF12 window 28,713 cycles and the engine load 36.43%.

The project's two rows of signoff/pending, the global routing margin and the clock insertion
aim, were measured again on this layout (ECO 3) and stay open, so ``signoff run --release``
was not run.

Before and after
----------------

Sign-off 11 is release 1.3 and sign-off 12 revision 3 on its layout, both whole runs. Timing is
sign-off's, extracted, in every mode at every corner.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Sign-off 11 (70c72d5)
     - Sign-off 12 (05eccc6)
   * - Setup, slow corner (func and mbist)
     - +0.662 ns, ``rst_n`` into the result domain's reset bypass
     - +0.498 ns, ``frame_tick`` into the core clock gate's enable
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
     - 13.67% (1.126 against 8.235 mW)
     - 13.68% (1.126 against 8.236 mW)
   * - Static IR drop, VDD and VSS
     - 0.138% and 0.184% (1.65 and 2.21 mV)
     - 0.138% and 0.184% (1.65 and 2.21 mV)
   * - Current density (own check)
     - 30.7% (Metal1 rail of VSS), vias 9.4%
     - 30.7% (Metal1 rail of VSS), vias 9.4%
   * - DRC, LVS
     - no marker, 26 of 26
     - no marker, 26 of 26
   * - Hold cells (own count), of them before SRAM inputs
     - 2,393, 1,048
     - 2,393, 1,048
   * - Global route overflow over the 15% cut
     - 4 tracks in the ECO's global routes
     - 4 tracks in the ECO's global routes
   * - Cells added, removed; nets rerouted
     - 35, 0; 117 (against release 1.2)
     - 19, 0; 34 (against release 1.3)
   * - Scan chains
     - 784 x 7 and 783 x 1
     - 784 x 7 and 783 x 1
   * - Workload power
     - 17.82 mW
     - 17.82 mW
   * - Synthesized cells of the patched RTL (sign-off's synth_cells)
     - 31,073
     - 30,909

The setup figure fell by 0.16 ns because repair rebuffered ``frame_tick`` for its twelve new
loads and put release 1.2's fanout buffer on that net, which feeds the core gate's wake term,
behind a new buffer (runs/eco_3.rst, Timing). The path still meets timing with 0.5 ns to spare.
The synthesized netlist of revision 3's RTL has 164 cells fewer than revision 2's, a cause that
was not traced. It is only the reference of the equivalence proofs. The routed chip is
release 1.3's with 19 cells added.

Own checks
----------

On the routed netlist of revision 3, in the same run (``make signoff``'s second part):

* ``make eco-equiv``: the patched RTL's synthesized netlist is EQUIVALENT to the patched RTL.
  Sign-off's equiv proves the routed layout equal to that netlist.
* Scan shift: PASS, 8 chains, 6,271 of 6,271 scan flops.
* Unknown outputs after reset: PASS, ``res_clk``, ``res_valid``, ``res_data``, ``irq``,
  ``spi_miso`` and ``tdo`` known for 2,000 cycles after reset.
* MBIST through the TAP: PASS, 13 tests, IDCODE 0x24d43001.
* Current density: PASS, at most 30.7% of the bound (Metal1 rail of VSS), vias 9.4%.
* IR drop: PASS, VDD 1.654 mV (0.138%) and VSS 2.211 mV (0.184%) at peak power.
* Idle power:

  ::

      run         total mW  macros mW    pads mW   cells mW
      workload     17.8201     1.6574     7.9266     8.2362
      idle          9.0605     0.0089     7.9252     1.1263
      idle power: PASS standard-cell power at idle is 13.68% of the workload's (limit 15%)

* Hold cells by kind: 2,393, of them 1,048 before SRAM inputs and 377 on scan data.

``make handoff`` in the same checkout built the views of revision 3 and read them back (views:
PASS). The clock-to-output arcs at 10 pF equal release 1.3's: ``clk`` to ``irq`` 8.316, 5.036
and 3.362 ns, and to ``res_data[0]`` 12.152, 7.389 and 4.876 ns (slow, typical, fast).

runs/signoff.csv holds the rows that this run recorded.
