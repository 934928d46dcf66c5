Sign-off run ``signoff_5``
==========================

``make signoff SIGNOFF_FLAGS=--record`` at commit c98597a, on the route
stage of ``route_4`` and the final stage of ``eco_5`` (the slew-margin
pass, the ECO's incremental global route allowed to overflow, and the
short over the coefficient SRAM routed again on the ECO's guides). Not
from an empty build. ``signoff`` 1.6d.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL depth_cal (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

   FAIL  electrical   11 of 19 items passed, 122 s
           fail slew/func/ss_100C_1v60: 263 pins over; worst u_phase_grid/u_upper_walker/_3983_/B 2.468 ns (at most 0.75), ...
           fail capacitance/func/ss_100C_1v60: 10 pins over; worst u_phase_grid/u_upper_walker/resident_word[0][1]$_DFFE_PP_/Q 170 fF (at most 102.5), ...
           fail slew/func/tt_025C_1v80: 47 pins over; ...
           fail slew/func/ff_n40C_1v95: 15 pins over; ...
   PASS  slack        45 of 45 items passed, 126 s
   PASS  routing      6 of 6 items passed, 291 s
   PASS  lvs          11 of 11 items passed, 647 s
   PASS  drc          3 of 3 items passed, 1180 s

Every other check passed: routing, LVS and parasitics are clean again
(``net541`` was not disturbed, since no pin-access retry was needed), and
the SRAM output capacitance is within its limit (24.46 fF worst at tt).
Worst slacks: setup +0.997 ns at ss, hold +0.0059 ns at ff (an SRAM
capture register of the delay grid).

Cause of the electrical miss
----------------------------

Of the pins over 0.75 ns at ss, 228 of 263 are in the grid walkers, and
the 51 of ``signoff_4`` are gone but for three. The walkers' nets came
back from the ECO's route far longer than at the route stage:

.. list-table::
   :header-rows: 1

   * - net
     - route stage (flow's extraction)
     - ``signoff_5`` (sign-off, ss)
   * - ``u_phase_grid/u_upper_walker/resident_word[0][1]``
     - 28.7 fF
     - 155.9 fF
   * - ``u_gain_grid/u_lower_walker/_0777_``
     - 35.0 fF
     - 148.5 fF
   * - ``u_phase_grid/u_upper_walker/_1431_``
     - 36.1 fF
     - 146.2 fF

The ECO's incremental global route, allowed to overflow in this run, had
left its overflow in the walkers' gcells (the congestion markers of a
trial lay at x = 300 to 600 um and 1000 to 1100 um, the gain and phase
walkers), and the router took those nets round them. Commit 1595657
replaces the incremental global route with a plain one, with the
global-route stage's adjustments, which routes only the nets without wire
and read no overflow in a trial, and puts the margin buffers beside their
drivers.

Own checks
----------

Scan, four-state, macro pins, clock tree (0.570 ns skew and 3.208 ns
insertion at ss, 0 clock pins over the limit) and gating (92.6%) passed.
Idle power read 15.7% (5.310 of 33.879 mW) and the compliance report 105
trunk nets, with padding, bands and signals at zero.
