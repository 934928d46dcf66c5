Second whole sign-off run (signoff_2)
=====================================

``make signoff SIGNOFF_FLAGS=--record`` at commit e5a6755, from the routed
database of ``signoff_1`` through the reworked ECO stage: 45 output buffers,
``repair_design`` on the extracted parasitics (548 slew and 7 capacitance
violations in its own view; 521 cells resized, 16 buffers), 13 clock drivers
listed at tt, 2,391 nets routed again, four antenna rounds, fill and the GDS.
The shift SDC waives hold on the 13 paths into the reading register.

.. code-block:: text

   PASS  lock, design, size, bench, coverage, structure, equiv, crossings
   PASS  parasitics, corners, placement, grid, macros, constrained, sdc
   PASS  exceptions, gatesim, power, routing, mutants, ir, rtl, goals
   PASS  lvs          11 of 11 items passed, 629 s
   PASS  drc          3 of 3 items passed, 1246 s
   FAIL  antenna      0 of 1 items passed, 142 s
         fail nets: 1 nets break an antenna rule: net3283 on met5 at u_coef_interp/u_ram/u_macro/din0[25] (ratio 18097.60, at most 10560.84)
   OPEN  electrical   6 of 19 items passed, 106 s
         fail slew/func/ss_100C_1v60: 765 pins over; worst u_coef_interp/u_ram/u_macro/din0[25] 5.454 ns (at most 0.75), ANTENNA_4397/DIODE 4.091 ns (at most 0.75)
         fail capacitance/func/ss_100C_1v60: 4 pins over; worst load_slew3283/X 224.6 fF (at most 81.49)
   OPEN  slack        42 of 45 items passed, 107 s
         fail hold/shift/ss_100C_1v60: -0.75369 ns (at least 0), u_temp_if/request$_DFF_PN0_/Q to u_temp_if/u_sync_request/meta$_DFF_PN0_/D; 1 of 10968 endpoints miss
   OPEN  clocks       14 of 16 items passed, 200 s
         fail slew/func/tt_025C_1v80: 221.71 ps (at most 150), u_rst_core/stages[0]$_DFF_PN0_/CLK; 153 of 5291 pins over
   SIGNOFF FAIL depth_cal (not signed off): 25 passed; failed: antenna; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_1``
     - ``signoff_2``
   * - worst setup slack
     - +0.857 ns
     - +1.134 ns
   * - worst hold slack (shift, ss)
     - -0.829 ns, 13 endpoints
     - -0.754 ns, 1 endpoint
   * - slew over 0.75 ns at ss
     - 2,981 pins, worst 1.747 ns
     - 765 pins (median 0.766 ns), worst 5.454 ns on one met5 net
   * - ports without a buffer
     - 61
     - 0
   * - clock pins over 150 ps at tt
     - 135, worst 222 ps
     - 153, worst 222 ps
   * - antenna
     - clean
     - one net on met5
   * - compliance: trunks, padding, bands, signals
     - 215, 0, 0, 76
     - 217, 4, 168, 121
   * - power, IR drop
     - 97.2 mW, 0.28%
     - 97.3 mW, 0.28%
   * - clock skew / insertion at ss (own check)
     - 0.373 / 2.930 ns
     - 0.371 / 2.928 ns
   * - idle power (own check)
     - 14.5%, annotation share misread
     - 14.5% (4.73 of 32.64 mW), activity on 99.97% of pins

Causes
------

- The ECO routed with met5 open and without the band blockages, which the
  antenna stage had already deleted. The router took met5 for 121 signal
  nets and put 168 shapes in the bands. One of those nets,
  ``din0[25]`` of the coefficient SRAM, is long on met5: it breaks the
  antenna rule (ratio 18,098 against 10,561) and reaches 5.45 ns of slew.
  The ECO must put the band blockages back, and keep signals off met5,
  while it routes.
- The 765 remaining slew misses are small (median 0.766 ns): the repair's own
  delay calculation on the flow's extraction reads slightly lower slews than
  sign-off's. A slew margin in that repair is the next step.
- The 13 clock drivers that the typical-corner session listed were already
  clkinv_16, so sizing could not help; their groups of up to 30 sinks must be
  split between two drivers.
- Four diodes of the ECO's antenna rounds sit in padding sites, because
  those rounds do not legalize with padding as the antenna stage does.
- The remaining shift-mode hold path is the request synchronizer's first
  stage, a D pin that captures nothing while the chains shift, like the
  reading register. The shift SDC now waives it too. A slack-only sign-off
  run on this database with that SDC is recorded below.

Slack with the second waiver (``slack_check``)
----------------------------------------------

``signoff run signoff/depth_cal.toml --only slack,exceptions,sdc,constrained``
on the ``signoff_2`` database, with the shift SDC that also waives the
request synchronizer's first stage:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 140 s
   PASS  sdc          21 of 21 items passed, 140 s
   PASS  exceptions   3 of 3 items passed, 140 s
   figures: period_ns=12.5 setup_slack_ns=1.1336 hold_slack_ns=0.014108 timed_endpoints=23285 exceptions=16 excepted_endpoints=1595 max_delays_ns=52.5

and slack passed all 45 of its items once its pending row was removed. The
worst hold slack is +0.014 ns; no other check was run with this SDC.

ECO held to met4 (``eco_met4``, not kept)
-----------------------------------------

One ECO round was tried on the routed database with the router's signal
range at met1 to met4, the bands blocked again while it routed, a 5% slew
margin in ``repair_design`` (740 slew violations in its own view; 708 cells
resized, 20 buffers) and the signal nets with met5 guides marked for the
incremental global route by moving one pin off and back. The detailed router
stopped before routing:

.. code-block:: text

   [ERROR DRT-0155] Guide in net cfg_addr\[1\] uses layer met5 (12) that is outside the allowed routing range [met1 (4), met4 (10)] with via access on [li1 (2)].

The incremental global route had left that net's met5 guide in place, so
moving a pin does not mark a net for it. The change was not kept, and the
flow stays as it produced ``signoff_2``. The next attempt must give those
nets new guides, or keep met5 open in the router's range and block it with
obstructions everywhere outside the clock trunks instead.
