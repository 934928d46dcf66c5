First whole sign-off run (signoff_1)
====================================

``make signoff SIGNOFF_FLAGS=--record`` at commit fd16472: the flow from the
placed database through the own clock tree, global route, detailed route
(0 violations after 1,752 s), four antenna rounds (64 nets to 0), fill, the
ECO stage (nothing to repair on the flow's extraction: setup +0.98 ns, hold
+0.07 ns) and the GDS. The command ran in both modes at three corners, and
the own checks ran beside it.

.. code-block:: text

   PASS  lock, design, size, bench, coverage, structure, equiv, crossings
   PASS  grid, placement, antenna, parasitics, corners, macros, gatesim
   PASS  routing, constrained, exceptions, sdc, power, mutants, rtl, ir
   PASS  lvs          11 of 11 items passed, 661 s
   PASS  drc          3 of 3 items passed, 1272 s
   FAIL  electrical   8 of 19 items passed, 162 s
         fail slew/func/ss_100C_1v60: 2981 pins over; worst wire1914/A 1.747 ns (at most 0.75)
         fail capacitance/func/tt_025C_1v80: 2 pins over; worst u_coef_interp/u_ram/u_macro/dout0[7] 35.25 fF (at most 27.56)
         fail port_buffers: 61 ports meet logic with no buffer or pad between: m_axis_tdata[0], ...
   FAIL  slack        42 of 45 items passed, 163 s
         fail hold/shift/ss_100C_1v60: -0.82889 ns (at least 0), u_temp_if/hold[4]$_DFF_P_/Q to u_temp_if/reading[4]$_DFF_P_/D; 13 of 10980 endpoints miss
   FAIL  clocks       14 of 16 items passed, 247 s
         fail slew/func/tt_025C_1v80: 221.79 ps (at most 150), u_rst_core/stages[0]$_DFF_PN0_/CLK; 135 of 5291 pins over
   SIGNOFF FAIL depth_cal (not signed off): 26 passed; failed: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_1
   * - worst setup slack (func, ss)
     - +0.857 ns
   * - worst hold slack
     - -0.829 ns (shift, ss); func holds
   * - placed cells (no taps or fill), utilization
     - 58,949, 46.4%
   * - wire, vias
     - 2.232 m, 380,132
   * - power on the workload (tt)
     - 97.2 mW, of it 64.7 mW in the SRAMs
   * - static IR drop
     - 0.28% (4.98 mV)
   * - ``clk`` skew / insertion at ss, tt, ff (own check, extracted)
     - 0.373 / 2.930, 0.205 / 1.720, 0.144 / 1.210 ns
   * - flops behind clock gates (own check)
     - 92.6%
   * - idle power (own check)
     - 4.72 mW, 14.5% of 32.57 mW
   * - scan shift (own check)
     - 8 chains, 5,290 flops, pass

The own compliance report failed: 215 of 377 trunk nets have wire on met1 to
met3 more than 5 um from a pin, and 76 signal nets have wire on met5.
Padding and the bands are clean.

Causes and fixes
----------------

- Slew and capacitance: the last repair of slew ran on global-route
  estimates. Routed wire on met1 and met2 is longer and more resistive, so
  the repeaters that ``repair_design`` put on long nets see up to 1.75 ns at
  ss. The ECO stage now runs ``repair_design`` on the extracted parasitics.
- Port buffers: only the inputs had buffers; 61 outputs were driven straight
  from their registers. The ECO stage adds ``buffer_ports -outputs``.
- Clock slew at tt: the ungated groups and a few large gated groups end in
  one driver for up to 30 sinks, 222 ps at tt against 150. A session at tt
  (``flow/clock_slew.tcl``) lists the 13 drivers over 135 ps, and the ECO
  sizes each one up.
- Hold in shift mode: the shift SDC times ``clk_temp`` and ``clk`` as one
  tester clock, so the crossing from the temperature hold register to the
  reading register was held to a hold check that the functional SDC waives.
  While the chains shift, ``scan_en`` selects SI, so those D pins capture
  nothing; the shift SDC now waives hold on exactly those paths, with that
  reason.
- Signals on met5: the detailed router runs with met5 open, so that it can
  finish the clock trunks that global routing put there, and it took met5
  for 76 signal nets. An earlier commit message blamed the antenna repair;
  the count stayed at 76 with that repair limited to met4, so the router is
  the cause. Not fixed yet.
- Trunks below met4: short trunk nets, such as a gate's output to its first
  inverter, are routed inside one or two global-route cells on met1 to met3,
  where the guides allow it. Not fixed yet.

Not checked in this run: metal density (the command's default), and the
activity annotation share printed by the idle-power check, which read
867.99% because the script's parse of ``report_activity_annotation`` is
wrong, so its 99% gate judged nothing.
