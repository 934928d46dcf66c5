Sign-off run ``signoff_6``
==========================

``make signoff SIGNOFF_FLAGS=--record`` at commit 1595657, on the route
stage of ``route_4`` and a final stage whose ECO routes its nets on a
plain global route of the nets without wire, with its margin buffers
(``buf_8``) beside their drivers. Not from an empty build. ``signoff``
1.6d.

The final stage
---------------

The ECO's global route read no overflow, its route ended with no
violation in 20 minutes, and the antennas were clean after three rounds
(132 nets and 195 diodes in the first). No net was left with a fault.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL depth_cal (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

   FAIL  electrical   17 of 19 items passed, 244 s
           fail slew/func/ss_100C_1v60: 62 pins over; worst u_phase_grid/u_upper_walker/_4557_/A2 1.093 ns (at most 0.75), ANTENNA_601/DIODE 1.093 ns (at most 0.75)
           fail slew/shift/ss_100C_1v60: 62 pins over; ...
   PASS  drc          3 of 3 items passed, 1282 s

.. list-table::
   :header-rows: 1

   * - item
     - ``signoff_5``
     - ``signoff_6``
   * - pins over the slew limit at ss / tt / ff
     - 263 / 47 / 15 (worst 2.468 ns)
     - 62 / 0 / 0 (worst 1.093 ns)
   * - pins over capacitance at ss
     - 10
     - 0
   * - worst setup slack (ss)
     - +0.997 ns
     - +0.987 ns
   * - worst hold slack (ff)
     - +0.0059 ns
     - +0.0046 ns (shift mode, ``scan_in[4]``)

The 62 pins sit on about twenty drivers, most in the grid walkers, whose
nets the ECO had routed again: the ECO judged them on the route stage's
extraction, before their new wire existed. Commit 6e04b81 adds a slew
touch-up to the final stage, which extracts the routed database again and
sizes up or buffers every driver over the limit less 15%.

Own checks
----------

Scan, four-state, macro pins, clock tree (0.531 ns skew, 3.167 ns
insertion at ss) and gating (92.6%) passed. Idle power read 15.7% (5.311
of 33.852 mW) and the compliance report 106 trunk nets, with padding,
bands and signals at zero.
