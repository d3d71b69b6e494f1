GDS, seal ring and fill
=======================

``flow-final`` streams the routed DEF with the cells' own layouts (standard
cells, pads, bond pads and SRAMs from the kit), adds the kit's seal ring
around the 3,477.6 um die in the top cell, and fills every metal, Activ and
GatPoly in the top cell. Streaming takes 16 s and the seal ring 16 s.

The kit's fill scripts were tried first. Its front-end fill is known not to
finish at this die size, so it was left out (``no_activ``), but its metal
fill had still not finished Metal1 after 18 minutes on one core and was
stopped. The flow's own fill works in tiles of 500 um from the flat shapes
around each tile and takes 4 to 6 minutes.

Three fills were measured with the kit's density deck (``run_drc.py
--density_only``, 29 minutes each) on the route 2 layout:

.. list-table::
   :header-rows: 1

   * - Fill
     - Failing rules
     - Worst figure
   * - squares of 2 um at 3 um, pads, bond pads and SRAMs kept clear
     - M2.j, M1Fil.h (6 windows), M2Fil.h (5), M5Fil.h (26)
     - Metal2 31.6% of the die against 35%; Metal5 18.3% in a window over the accumulators
   * - squares of 2.5 um at 3.2 um, Metal5 across the SRAMs
     - M1Fil.h (7 windows), M2Fil.h (2)
     - Metal1 20.7% in the north strip; Metal2 24.0% over the south pad ring
   * - as above, with 1.2 um squares in what is left on Metal1 and Metal2, and those two across the pad ring
     - not measured alone; sign-off's drc judges it
     - 

Activ and GatPoly passed from the first fill on (global and every window):
the rows are full of filler cells, whose tap strips and poly already bring
the rows near 39% Activ and 36% GatPoly, and the fill adds 7.7% and 8.3% of
the die between the rows, the core and the pads, 1.1 um clear of every
cell. Metal5 may cross the SRAMs, which draw nothing on it.

Estimated global densities of the last fill (drawn shapes of the route 2
stream, routes and fill): Metal1 about 42%, Metal2 47%, Metal3 and Metal4
51%, Metal5 55%, against 35% to 60%. TopMetal1 and TopMetal2 stand at 38%
and 34% from the grid and the pads, over their 25%, and get no fill.
