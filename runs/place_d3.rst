Placement at POLY_DEGREE 3
==========================

The same flow and settings as ``place_d5`` at degree 3, the degree whose placed
count comes nearest the plan's 37,000 cells.

.. list-table::
   :header-rows: 1

   * - figure
     - degree 5 (``place_d5``)
     - degree 3 (this run)
   * - synthesized logic cells
     - 57,999
     - 50,777
   * - placed logic cells
     - 60,899
     - 53,568
   * - taps
     - 42,514
     - 41,117
   * - utilization at global placement
     - 45.1%
     - 45.1%
   * - worst setup slack at ss
     - +1.53 ns
     - +2.06 ns
   * - worst hold slack (ideal clocks)
     - +0.18 ns
     - +0.21 ns
   * - latency (testbench)
     - 26
     - 22

Worst setup slack by units at ss, from the run's report:

.. code-block:: text

     2.059  u_cordic_vector -> u_cordic_vector
     2.295  u_iq_former -> u_cordic_vector
     2.400  u_delay_grid -> u_delay_grid
     2.412  u_gain_grid -> u_gain_grid
     2.545  u_phase_grid -> u_phase_grid
     2.711  s_axis_tvalid -> u_stream_parser
     2.732  u_cordic_vector -> u_wiggle_horner
     4.613  u_wiggle_horner -> u_wiggle_horner

The Horner stages keep 4.6 ns. The tap-gain stages inside ``u_iq_former`` are
not among the 20 worst unit pairs, so they keep more than 4.9 ns; the 2.3 ns
of ``u_iq_former -> u_cordic_vector`` is the CORDIC's first stage (fold and two
iterations) from the I and Q register.
The split of every multiply into a carry-save stage and an add stage holds at
ss with margin. The worst path is again the amplitude scaling of stage 15.
The placed count stays 45% above the plan; the cell count is an estimate in the
specification, and the limits' ceiling is 74,000. Not checked here: the
clock tree, routing and every corner but ss. The layout picture is
``place_d3.png``.
