Placement at POLY_DEGREE 5
==========================

The first clean run of the whole flow through detailed placement on the full
RTL, at the planned degree 5, with scan flops, clock gates, derates and
uncertainty in and ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized logic cells
     - 57,999 (0.370 mm2)
   * - placed logic cells
     - 60,899 (2,900 repair buffers, one lockup latch), 42,514 taps
   * - die
     - 2828.1 x 1885.4 um
   * - utilization at global placement
     - 45.1%
   * - worst setup slack at ss_100C_1v60
     - +1.53 ns, TNS 0
   * - worst hold slack (ideal clocks)
     - +0.18 ns
   * - scan
     - 5,762 flops in 8 chains of 720 or 721
   * - runtime
     - synthesis 97 s, floorplan 16 s, placement 687 s

The worst endpoints are the amplitude scaling of stage 15
(``u_cordic_vector/s15_amp[*]``). Most of the placement time is
``repair_design`` against the design-wide 0.75 ns transition limit.

The placed count decides the degree. The plan expects about 37,000 cells at
degree 5 and about 2,000 per degree, and the legal degrees are 3 to 6. Here a
degree costs about 3,600 synthesized cells, so every legal degree lands above
37,000 and degree 3 comes nearest. The build moved to degree 3 (``place_d3``).

Two faults were found and fixed on the way: channel blockages at 30% density
left 616 taps outside rows for the legalizer (``DPL-0004``), so they turn soft
after global placement; and a repair buffer chosen from the probe cells had no
supply connection (``PSM-0069``), so probe and low-power cells are excluded
from repair. Not checked here: the clock tree, routing and every corner but ss.
