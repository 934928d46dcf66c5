Sign-off run ``signoff_8``: SIGNOFF PASS
========================================

``make signoff SIGNOFF_FLAGS=--record`` at commit dacfbed (flow scripts of
commit 3b3a017), on the final stage of ``signoff_7`` with its second
touch-up (a copy of that build, so that only the new step ran). Not from
an empty build. ``signoff`` 1.6d.

The final stage
---------------

The stage that built this database, in order, on the route stage of
``route_4``:

.. list-table::
   :header-rows: 1

   * - step
     - what it did here
   * - ECO (``flow/eco.tcl``)
     - input and output buffers, four clock middles split, repair on the
       route's extraction, the slew-margin pass (99 drivers sized, 27
       buffered, 12 SRAM outputs buffered), 6 hold buffers; 6,727 nets
       routed again on a plain global route (no overflow), no violation
   * - antenna rounds
     - 132, then fewer nets; clean after three rounds
   * - routing faults (``flow/route_faults.tcl``)
     - none reported
   * - first slew touch-up (``flow/slew_touchup.tcl``)
     - 140 drivers over 0.6375 ns on a new extraction, 134 sized up, 6
       buffered, 730 nets routed again; antenna rounds left one SRAM
       address net over the ratio after four rounds
   * - second slew touch-up
     - 17 drivers, 16 sized up (``_4052_`` among them), 1 buffered, 83
       nets routed again
   * - antenna buffer (``flow/antenna_buffer.tcl``)
     - a ``buf_4`` beside ``addr0[6]`` of the phase SRAM on ``net1104``
   * - route of the 85 nets without wire, antenna rounds, fill
     - no violation, antennas clean in the first check

Verdict
-------

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 125 s
   PASS  electrical   19 of 19 items passed, 221 s
   PASS  slack        45 of 45 items passed, 223 s
   PASS  clocks       16 of 16 items passed, 281 s
   PASS  routing      6 of 6 items passed, 287 s
   PASS  ir           2 of 2 items passed, 399 s
   PASS  lvs          11 of 11 items passed, 649 s
   SIGNOFF PASS depth_cal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - ``signoff_6``
     - ``signoff_8``
   * - pins over the slew limit at ss (worst)
     - 62 (1.093 ns)
     - 0 (0.631 ns at an SRAM address pin)
   * - pins over capacitance
     - 0
     - 0 (24.69 fF worst, SRAM output, limit 27.56)
   * - nets over the antenna ratio
     - 0
     - 0
   * - worst setup slack, ss
     - +0.987 ns
     - +0.988 ns
   * - worst hold slack, ff
     - +0.0046 ns (shift, ``scan_in[4]``)
     - +0.0037 ns (same path); func +0.041 ns
   * - clock-pin slew at tt
     - 126.0 ps
     - 126.2 ps
   * - IR drop
     - 0.277%
     - 0.277%

Own checks
----------

.. code-block:: text

   scan shift: PASS, 8 chains, 5290 flops, 8262 shift cycles
   xcheck: PASS, no unknown control output after reset
   macro pins checked: 397 on 7 macros, faults: 0
   clock tree: PASS, worst skew 0.531 ns (limit 0.6), worst insertion 3.167 ns (limit 3.5), worst clock slew 0.571 ns with 0 pins over the SDC limit, 6 of 6 runs
   gating: PASS, 4884 of 5273 flops on clk behind a clock gate (92.6%, at least 90%)
   idle power: FAIL, idle 5.3081 mW is 15.7% of full load 33.8495 mW (at most 15%)
   compliance: FAIL, violations: trunks 106, padding 0, bands 0, signals 0, report build/checks/compliance.rpt

The command signs the design off; the two own checks that miss (idle
power and the clock-trunk layer rule) stand in ``signoff/pending``, so the
targets of the specification are not all met.

Not judged
----------

- The build reused the cache by content from the route stage of
  ``route_4``; no run from an empty build was made.
- The hold margin in shift mode at ff is 3.7 ps.
- The slew touch-up and the ECO share about ten lines (the search for a
  stronger cell of the same function); they are left in both until the
  ECO is next changed, since a change to it rebuilds the whole final
  stage.
