Sign-off run ``signoff_4``
==========================

``make signoff SIGNOFF_FLAGS=--record`` on the build of ``route_4`` and the
final stage of commit 7a2328a (the ECO with input buffers
and without ``buf_1``, ``buf_2``, ``clkbuf_1`` and ``clkbuf_2``, the
pin-access retry, and a route of the nets left open after the antenna
rounds). Not from an empty build. ``signoff`` 1.6d. Release 1.0 does not
use this database.

The final stage
---------------

The first antenna round stopped again with DRT-1231 on the reset pin of
``u_phase_grid/u_lower_walker/resident_state[0]``; the retry moved the
register one site west, the round ran to no violation, the second round
found no antenna violation, and the route of open nets found five nets
without wire and routed them in a session of its own; fill and the GDS
followed.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL depth_cal (not signed off): 24 passed; failed: routing, lvs, parasitics, slack; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

   FAIL  parasitics   0 of 3 items passed, 124 s
           fail ss_100C_1v60: 1 of 55456 loaded nets have no or partial parasitics (unrouted or open?): net541
   OPEN  electrical   11 of 19 items passed, 124 s
           fail slew/func/ss_100C_1v60: 51 pins over; worst u_delay_grid/_2172_/Y 1.47 ns (at most 0.75), u_delay_grid/_2174_/A2 1.47 ns (at most 0.75)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_coef_interp/u_ram/u_macro/dout1[10] 29.69 fF (at most 27.56)
           fail slew/func/tt_025C_1v80: 3 pins over; worst u_delay_grid/_2174_/A2 0.7603 ns (at most 0.75), u_delay_grid/_2749_/B 0.7603 ns (at most 0.75)
   FAIL  slack        45 of 46 items passed, 125 s
           fail pending/hold/shift/ff_n40C_1v95: nothing fails under the pending row depth_cal:slack:hold/shift/ff_n40C_1v95: remove the row
   FAIL  routing      5 of 6 items passed, 311 s
           fail opens: 1 of 55460 signal nets open: net541 (u_phase_grid/prev_last$_DFF_PN0_/RESET_B on met1 at 1327.930 891.403 um does not reach wire540/A)
   FAIL  lvs          10 of 11 items passed, 643 s
           fail opens: 1 opens: net541 is in 8 pieces, the smallest with u_phase_grid/prev_last$_DFF_PN0_/RESET_B (1323.65, 890.80)
   PASS  drc          3 of 3 items passed, 1241 s

What the ECO change closed, against ``signoff_3``:

.. list-table::
   :header-rows: 1

   * - item
     - ``signoff_3``
     - ``signoff_4``
   * - hold, shift mode at ff
     - -0.0279 ns (``scan_in[4]``)
     - +0.0131 ns (same path, now through its input buffer)
   * - unbuffered input ports
     - 26
     - 0
   * - pins over the slew limit at ss / tt / ff
     - 269 / 86 / 60 (worst 3.438 ns)
     - 51 / 3 / 0 (worst 1.470 ns)
   * - pins over capacitance at ss
     - 16
     - 1 (an SRAM output, ``dout1[10]`` of the coefficient SRAM)
   * - setup at ss
     - +1.212 ns
     - +1.001 ns
   * - clock-pin slew at tt
     - 127.11 ps
     - 127.44 ps

What it broke: ``net541``, the reset net whose pin stopped the round, is
left in eight pieces. The retry took the wires off every net of the moved
register, the reset net among them, and the round routed it only in part
while reporting no violation, so the route of open nets, which looks for
nets without any wire, did not see it. The next fix is to look for open
nets rather than for nets without wire (the command's own routing check
names it), or to keep the reset net's wire where its pin did not move.
The 51 slew misses at ss were not traced in this run.

Own checks on the same database
-------------------------------

.. code-block:: text

   check-scan: pass
   check-xcheck: pass
   check-macro-pins: pass
   check-clock-tree: FAIL     did not run: 1 loaded driver has no parasitics (load_slew541/X, on net541)
   check-gating: pass
   check-idle-power: FAIL     no power for the load window (the open net has no parasitics)
   check-compliance: FAIL     trunks 106 of 365, padding 0, bands 0, signals 0

   views: pass
   check-views: FAIL          3 of the hand-off SDC's slack comparisons differ from sign-off by more than 5 ps:
     func at tt setup +0.0088 ns, shift at tt hold -0.0079 ns, shift at ff hold -0.0058 ns

The views' check passed on ``signoff_3``; why the hand-off SDC on this
database reads up to 9 ps away from sign-off was not traced (the open net
carries partial parasitics in both extractions).
