Sign-off 3
==========

Sign-off 3 is a whole ``make signoff`` at 5b31a0a, the first with pad port
budgets from the clock's pin edge, port pins on Metal5, the SPI fenced below
its pads and the irq and spi_miso registers clocked early. A whole run at
19acc49 had been started beside it and was stopped after about an hour of
the sign-off command, once its layout was out of date. Neither run reached the end of its DRC decks,
gate-level runs and mutants, which were stopped for the next layout.

Changes against sign-off 2, each from a report:

* sdc: every pad budget now uses ``-clock`` alone. With them the clock tree
  stage read irq at -2.44 ns (6.1 ns of insertion and 4.6 ns of pad into
  10 pF) and spi_miso at -0.84 ns (the SPI clock ran from its north pad to
  muxes near the clock root in the south and back).
* The SPI registers, its reset synchroniser and clock muxes are fenced in
  an 869 x 60 um region below the SPI pads, made before the first
  placement, so the chains are stitched with them in place. The SPI tree's
  insertion fell from 5.5 to 1.4 ns at the slow corner.
* The registers of irq and spi_miso are clocked by a buffer of their own
  from an earlier net of their branch (irq 2.2 ns ahead of the mean), and
  the irq register and the result clock divider are listed under
  ``[[timing.offset]]``.
* Each port pin is the pad pin's Metal5 shape.

Results of the checks that ended::

    FAIL  slack        61 of 63 items passed
        fail setup/func/slow_1p08V_125C: -0.084865 ns (at least 0), u_core.u_eng.u_bfly.out_re[15]$_DFF_PN0_/Q
             to u_core.u_eng.u_cmul.sum_im[17]$_DFF_PN0_/D; 3 of 14339 endpoints miss, by 0.1832 ns in all
    FAIL  rtl          7 of 8 items passed
        fail pending/*: nothing fails under the pending row mazzano:rtl: remove the row
    PASS  sdc          35 of 35 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       36 of 36 items passed
    PASS  lvs          26 of 26 items passed

lock, design, size, structure, equiv, crossings, placement, coverage,
antenna, bench, grid, parasitics, electrical, corners, exceptions,
constrained, power and macros passed every item. The run at 19acc49 passed
ir (0.05% of drop on each rail, with the supplies fed at the pads) and
failed clocks on the divider's port skew in scan mode (1.33 ns against
1.2 ns), which the offset entry now covers.

Of the DRC decks, the extra-rule part 1 ended with no marker, and the
density deck with four Metal1 windows under the minimum::

    M1Fil.h  window (1200, 400) - (2000, 1200) um: 24.725% against 25% (min)
             and the windows at x = 800, 1600 and 2000 um of the same row

The setup miss led to routes 6 to 8 (the routes record), and the density
windows to a denser Metal1 fill (f352fcb).
