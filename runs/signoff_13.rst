Sign-off 13
===========

Sign-off 13 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 2193c9c,
started at 12:26: make rebuilt release 1.2's routed layout, applied revision 2's ECO to it
(release 1.3) and revision 3's ECO to that, and ran sign-off with revision 3's configuration
(signoff/mazzano_eco3.toml) and then the project's own checks on the routed netlist of
revision 3. It took 1 hour 13 minutes in all, on another machine than sign-off 12 (its DRC
3,839 s against 8,140 s).

The chip is the same as in sign-off 12: 2193c9c changes no RTL and no layout script against
05eccc6 (release 1.4). It adds the table case to revision 3's testbench copy
(eco/tests_table.patch, tests/cases/table), which the mbist run now runs at its end, and
``make fault-bench-test`` (tb/README.rst, Table case of the testbench copy). The routed DEFs
that this checkout rebuilt equal sign-off 12's file for file: release 1.2's (MD5
b1cabe90...), release 1.3's (5deae13c...) and revision 3's (c5cc98d6...).

.. image:: signoff_13.png
   :width: 480

The routed chip of revision 3, drawn from this run's database, with a ring around the 19 cells
that ECO 3 added.

Verdict
-------

::

    PASS  bench        18 of 18 items passed, 113 s
    PASS  slack        63 of 63 items passed, 173 s
    PASS  frozen       6 of 6 items passed, 186 s
    PASS  gatesim      24 of 24 items passed, 691 s
    PASS  mutants      2 of 2 items passed, 1345 s
    PASS  lvs          26 of 26 items passed, 1350 s
    PASS  drc          3 of 3 items passed, 3839 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS mazzano-eco3: 30 passed; not applicable: rebuilt, levels, faults, record

All 30 checks that apply passed, as in sign-off 12. The mbist run of the bench held 53 checks,
31 of its own and 22 of the table case (``checks 53, errors 0, result port events 4``, then
BENCH PASS), and gatesim ran it with the other runs on the synthesized and the routed netlist
(24 of 24). Coverage (lines 99.13%, branches 95.6%) and mutants (27 of 30 and 17 of 20) are
sign-off 12's. ``--record`` left runs/signoff.csv unchanged: every recorded figure is sign-off
12's, among them setup +0.498 ns (``frame_tick`` into the core clock gate's enable), hold
+0.416, +0.239 and +0.140 ns (slow, typical, fast), 19 cells added and 34 nets rerouted
against release 1.3, the SF12 window 28,713 cycles, the engine load 36.43% and the workload's
power 17.82 mW.

The project's two rows of signoff/pending, the global routing margin and the clock insertion
aim, are unchanged, because the layout is, so ``signoff run --release`` was not run.

Own checks
----------

On the routed netlist of revision 3, in the same run (``make signoff``'s second part), each
with sign-off 12's result:

* ``make eco-equiv``: EQUIVALENT.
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

``make handoff`` was not run in this checkout: the layout and its views are sign-off 12's.

Table case
----------

Run in the working checkout at 2193c9c, outside sign-off:

* ``make eco-bench``: the table run alone passes on revision 3's RTL, 22 checks, 4 events.
* ``make fault-bench-test``: with the sine values of the engine's table at a scale of 2,047, the
  table run fails 4 of 22 checks::

      BENCH FAIL table SPI channel 0 SF7 event 0: seen 010c104000354044, expected 010b104000354044
      BENCH FAIL table SPI channel 0 SF7 event 2: seen 001815800068404d, expected 001715800068404d
      (the same two on the result port)

* With the same fault applied to rtl/eng_table.sv of a clean clone, ``make eco-bench`` stops at
  the table run (4 of 22 checks failed).
* With the diagonal value 1,447 as the patch, ``make fault-bench-test`` stops with
  ``fault-bench-test: FAIL, table passed with diag1447``: the check fails on a fault that its run
  does not show.
