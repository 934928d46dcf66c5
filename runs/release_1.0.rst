Release 1.0 run
===============

``signoff run signoff/depth_cal.toml --release`` (``signoff`` 1.6d) at
commit 6405287, on the same build as ``signoff_3``: the database, GDS and
synthesized netlist that ``make signoff`` of ``signoff_3`` judged, built by
the flow scripts of commit 3a76419, which are the release's scripts. The
build was not made from an empty build folder. ``make views`` and
``make check-views`` ran on this database inside ``signoff_3`` and passed.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL depth_cal (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults

   FAIL  electrical   8 of 19 items passed, 133 s
           fail slew/func/ss_100C_1v60: 269 pins over; worst u_coef_interp/u_ram/u_macro/din0[24] 3.438 ns (at most 0.75), ...
           fail capacitance/func/ss_100C_1v60: 16 pins over; worst load_slew3414/X 152.3 fF (at most 81.49), ...
           fail port_buffers: 26 ports meet logic with no buffer or pad between: rst_n, rst_temp_n, ...
   FAIL  slack        44 of 45 items passed, 135 s
           fail hold/shift/ff_n40C_1v95: -0.0279 ns (at least 0), scan_in[4] to u_phase_grid/u_ram_f1/u_pins/csb1$_SDFF_PN1_/SCD; 1 of 10967 endpoints miss, by 0.0279 ns in all
   PASS  lvs, drc, antenna, clocks, ir, power, gatesim, equiv, crossings, mutants, coverage, goals, record, ...

With ``--release`` the two pending rows do not excuse their misses, so both
fail; every other check passed, the figures' record among them (21 of 21
items against ``runs/signoff.csv``).

Release 1.0 is therefore **not signed off**. It ships the best routed
database that the flow has finished: DRC, LVS and antenna clean, clock-pin
slew met, setup +1.212 ns, with the electrical and shift-mode hold misses
above and two own checks missed (idle power 15.8%, 106 clock trunks below
met4; ``runs/signoff_3.rst``). The fixes for the two sign-off misses are in
commit 70c6794 and wait on a router fault (``runs/eco_4.rst``).
