Sign-off run ``signoff_13``: SIGNOFF FAIL, from an empty build
==============================================================

``make signoff SIGNOFF_FLAGS=--record FLOW_CORES=8`` at commit 264e2b5 in a
new checkout with an empty build folder: every stage from synthesis to GDS,
then the command and the own checks. ``signoff`` 1.6d. The flow took 4 h 14 min
to the GDS (synthesis to global route 18 min, route stage 61 min, final
stage 2 h 55 min), beside builds of the branch ``data-gating`` at seven
threads; the command ended 25 min after the GDS.

What changed since ``signoff_12``
---------------------------------

The ECO's slew pass now finds flop outputs under the database's escaped
names, as the touch-up has since 68ef7bf; the lookup is one procedure for
both steps, and a pin found under neither name stops the step.

What it showed
--------------

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 359 s
         fail rules/Short/met1: 1 in .../routing/violations.txt: inst:u_coef_interp/u_ram/u_macro and u_coef_interp/issue_word[1] at 2511.370 820.590 um
   FAIL  lvs          10 of 11 items passed, 774 s
         fail macro/sky130_sram_1kbyte_1rw1r_32x256_8: 419 faults at the macro's edge: a wire touches its inner met1 at (2521.23, 820.59), ...
   FAIL  drc          3 of 4 items passed, 1459 s
         fail rule/m1.2: 53 of 'm1.2 : min. m1 spacing : 0.14um' at (2670.99, 820.45) in depth_cal, ...
   SIGNOFF FAIL depth_cal (not signed off): 26 passed; failed: routing, drc, lvs; not applicable: frozen, rebuilt, levels, faults, record

The three failures are one wire: ``u_coef_interp/issue_word[1]`` runs
478 um on met1 straight through the coefficient SRAM (x 2272.1 to
2750.6 um, y 820.5 um). Every other check passed, electrical among them
(0 slew pins over at ss, worst 0.631 ns).

Cause
-----

The route stage and the ECO's route left no violation
(``build/final/eco_drc.rpt`` is empty). The first slew touch-up then
buffered the net's driver, the flop ``issue_word[1]`` (sdfrtp_4, no larger
size), which the touch-up could not find before 68ef7bf and which
``signoff_12`` did not buffer. The buffer takes the whole wire, and its
new net was routed by the touch-up's route of open nets on the guides of
the touch-up's global route. Those guides cross the macro on met5 (x 2270
to 2767 um, y 814 to 821 um, between the buffer west of the macro and the
port-1 address flop ``addr1[1]`` east of it), although that global route
is given met1 to met4 for signals; met5 is closed to signals in every
detailed route, so the router, held to the guides, ended with the one short
on met1 after 64 iterations (``faults_open_drc.rpt``), and each later route
of the final stage kept it. A trial on a copy of this run's ECO database,
with the touch-up's global route given no met5 capacity at all (layer
adjustment 1.0), wrote the same met5 guide for the net, so the guide does
not come from met5's capacity there; where it comes from was not found.
The ECO's global route had given the same net, before the buffer, guides
round the macro's north edge on met1 to met3 (y 931 to 938 um). The
touch-up's global route routes only the nets without wire, among the
routed ones, so the way round may have been full by then; its log shows no
output of the global router to tell. The same net shorted through the same macro at the end of the
signal pass of the branch build ``dg15`` (``runs/idle_power.rst``), so the
global route of this net across the coefficient SRAM is not a one-off.
Nothing in the final stage stops a net with a short against a macro.

Not fixed: a net routed again after the route stage needs guides without
met5, and the final stage should fail on a short against a macro.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_12``
     - ``signoff_13``
   * - worst setup slack, ss
     - +0.976 ns
     - +0.967 ns
   * - worst hold slack, ff, shift (``scan_in[4]`` to its chain's first register)
     - +0.0054 ns
     - +0.00095 ns
   * - worst hold slack, ff, func
     - +0.039 ns
     - +0.030 ns
   * - slew at ss, worst pin
     - 0.633 ns, 0 over
     - 0.631 ns, 0 over
   * - clock-pin slew at tt
     - 128.46 ps
     - 124.9 ps
   * - static IR drop
     - 0.277%
     - 0.277%
   * - idle power (own check)
     - 15.7% (5.320 of 33.855 mW)
     - 15.7% (5.300 of 33.812 mW)
   * - trunk nets below met4 (own check)
     - 108 of 365
     - 106 of 365
   * - skew, insertion (own check, worst corner)
     - 0.531 / 3.171 ns
     - 0.524 / 3.174 ns
   * - gated share (own check)
     - 92.6%
     - 92.6%

Scan shift (8 chains, 5,290 flops), four-state simulation, macro pins,
clock tree and gating passed; idle power and compliance (trunks) failed.
``make views`` was stopped before it ended, so ``check-views`` did not
run for this build. The hold margin in shift mode at ff fell to under 1 ps
on the same path.
The ``--record`` figures were written into the run's own checkout and not
taken into ``runs/signoff.csv``, which keeps those of ``signoff_12``.
