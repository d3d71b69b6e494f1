Routes 6 to 8
=============

Sign-off 3 (5b31a0a) missed setup on three engine endpoints by up to
0.085 ns, on paths that the flow had put at +0.50 ns after detailed routing::

    fail setup/func/slow_1p08V_125C: -0.084865 ns (at least 0), u_core.u_eng.u_bfly.out_re[15]$_DFF_PN0_/Q
         to u_core.u_eng.u_cmul.sum_im[17]$_DFF_PN0_/D; 3 of 14339 endpoints miss, by 0.1832 ns in all

The path ran through an ``sg13g2_inv_2`` on 0.42 pF (1.31 ns slew), an
``sg13g2_inv_1`` on 53 fF (1.17 ns) and an ``sg13g2_xnor2_1`` on 0.14 pF
(1.81 ns), left by setup rebuffering after the clock tree.

Diagnosis. The router's extraction reaches its timer only through a SPEF
(write_spef, then read_spef). The detailed routing stage had extracted
without reading the result back, so its hold repair and its reports, and the
figures of routes 3 to 5 and sign-off 2 that the records call extracted,
were timed on the global route's estimates.

Route 6 (e381ba9) read the extraction back, in a rerun of the detailed
routing stage alone on the global route of the first fenced layout (an
early clock advance of 3.0 ns). It then counted each pad net's
bond pad as wire, 1.6 to 1.8 pF a net (spi_cs_n 1.62 pF), where sign-off's
extraction has no parasitics on those nets. The flow read -2.54 ns on
res_data[0] and -1.12 ns on spi_cs_n, and its hold repair inserted 2,886
buffers. The run was stopped at detailed routing.

Route 7 (ef8c88e) went back to the estimates and held every slew to 1.0 ns
in repair, with 0.3 ns of setup margin after the clock tree. Repair
inserted 1,750 buffers for 555 slew faults and ended at +0.03 ns, short of
its margin. It was stopped in detailed routing, when route 8 was ready.

Route 8 (9e2adbd) reads a copy of the extraction without the 51 port nets,
which keep their estimates. On the layout of sign-off 3 that copy read
+0.25 ns at nominal capacitance and -0.40 ns at 1.12 times it on the path
that sign-off found at -0.085 ns, so the repair on the routed layout keeps
0.4 ns of setup margin at nominal capacitance.

.. list-table::
   :header-rows: 1

   * - Route
     - Clock tree WNS (ns)
     - Global route WNS (ns)
     - Routed, first (ns)
     - Routed, repaired (ns)
     - Hold, repaired (ns)
     - Hold buffers after routing
   * - sign-off 3 layout (5b31a0a)
     - +0.21
     - +0.06
     - 
     - +0.50 (estimates)
     - +0.10 (estimates)
     - 62
   * - route 6 (e381ba9)
     - +0.02
     - +0.37
     - -2.54 (port nets 1.6 pF)
     - -1.12
     - +0.11
     - 2,886
   * - route 8 (9e2adbd)
     - +0.03
     - +0.43
     - +0.37, hold +0.018
     - +0.47
     - +0.10
     - 1,876

The router's checker found no violation after route 8. Its layout is the one
of sign-off 4.
