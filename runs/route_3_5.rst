Routes 3 to 5
=============

Route 3 added a hold repair on the extracted routes to the detailed routing
stage: after the first route the wires are extracted, hold is repaired
(92 endpoints, 67 buffers), and the touched nets are routed again. The flow
then read +1.16 ns of setup slack and +0.10 ns of hold at both corners, with
no router violations. Sign-off's slack and electrical checks on that layout
(``--only slack,electrical``) passed every functional item (setup +2.24 ns,
hold +0.75, +0.44 and +0.26 ns at the slow, typical and fast corners) and
failed two kinds of item::

    fail hold/scan/slow_1p08V_125C: -0.19884 ns (at least 0), u_core.u_clk_rst.res_div_q$_DFF_PN0_/Q
         to u_core.u_spi.shift_out[15]$_DFF_PP0_/SCD; 3 of 20585 endpoints miss
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_clk_rst.u_rst_mux.u_mux/S 2.542 ns (at most 2.507)

The flow had timed only the functional mode, so the scan shift paths from
the result clock divider into the chains had no hold repair. The slow
test mode net was left by setup repair, which had rebuffered it with an
``sg13g2_inv_1`` driving 2.25 mm of wire to the reset and clock muxes, after
the last design rule repair.

Fixes for route 4: the stages after placement read the functional and the
scan constraints into one session, with a scene for each mode at the slow
and the fast corner, so every repair sees both modes. Design rules are
repaired again after timing repair in the clock tree stage, and before the
hold repairs on global and on extracted routes.

Route 5 is the same flow on the netlist synthesized from the RTL of that
hour (30,722 cells, 6,313 registers). Its figures are the flow's own
(the router's own estimates and extraction, both modes, both corners):

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Hold buffers
   * - clock tree
     - +1.08
     - 0.0
     - +0.06
     - 1,519
   * - global route
     - +0.56
     - 0.0
     - +0.10
     - 1,180
   * - detailed route, first
     - 
     - 
     - -0.79
     - 
   * - detailed route, repaired
     - +0.49
     - 0.0
     - +0.10
     - 124

Global routing had no overflow (0.8% of the die above 100% of what detailed
routing fills, 4.44 m of routes), detailed routing ended with no violation,
and ``check_antennas`` found none after nine diodes. The routed die holds
44,437 instances besides 180,971 filler cells, among them 2,260 clock
buffers and 2,838 hold buffers. The scan-mode hold repair is most of the
hold buffers, since in shift every register takes clk through the test
muxes.

.. image:: route.png
   :width: 600

Not yet seen at route 5: sign-off on the extracted layout (the whole run
follows in its own record) and the scan shift simulation of the routed
netlist, which fails in zero-delay simulation (every chain traces whole,
lengths 787 and 788, but registers shift twice in one clock where their
clock passes more tree buffers than their neighbour's).
