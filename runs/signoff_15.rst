Sign-off run ``signoff_15``: the touch-up steps of ``signoff_14`` rebuilt
=========================================================================

``make signoff SIGNOFF_FLAGS=--record FLOW_CORES=12`` at commit 133c63b on
a copy of the build of ``signoff_14``, twelve threads, ``signoff`` 1.6d.
The slew touch-up had changed, so make rebuilt the final stage's second and
third steps (routing faults, the three touch-ups, fill), the GDS, the
command and the own checks; synthesis to the ECO are those of
``signoff_14``, built from an empty build folder with the same scripts.

A dry run of ``make signoff`` in the new build folder started the sign-off
recipe for real, since that recipe names ``MAKE``, and its ``signoff run``
read the copied database while the real make rebuilt the touch-up steps. It
was stopped, its outputs were removed, and the make of the touch-up step,
which was stopped with it, was started again from the step's first line
(the routing-fault step had ended before). The recipe now names the checks'
make through a variable of its own (commit 030e9ae), which ``make -n``
leaves alone.

The touch-ups
-------------

The first touch-up split the far loads of two buffers of the largest size
onto a buffer of their own, the scan-enable branch net of ``signoff_14``
among them:

.. code-block:: text

   touch-up: scan_enable_branch_162776 (sky130_fd_sc_hd__buf_16) split on scan_enable_branch_net_162776, 6 of 11 loads to a buffer at (1861.5, 51.7)
   touch-up, pass 1: 186 drivers over 0.6375 ns, 186 changed
   touch-up: scan_enable_leaf_1332637 (sky130_fd_sc_hd__buf_16) split on scan_enable_leaf_net_1332637, 4 of 23 loads to a buffer at (1826.9, 501.8)
   touch-up, pass 2: 24 drivers over 0.6375 ns, 11 changed
   touch-up, pass 1: 23 drivers over 0.6375 ns, 23 changed        (second)
   touch-up, pass 3: 1 drivers over 0.6375 ns, 0 changed
   touch-up, pass 1: 2 drivers over 0.6375 ns, 2 changed          (third)
   touch-up, pass 2: 0 drivers over 0.6375 ns, 0 changed

Every antenna round ended clean, and no guide crossed a macro after the
first touch-up's route (one net was routed round a macro there).

Verdict
-------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 215 s
   PASS  slack        45 of 45 items passed, 216 s
   PASS  routing      6 of 6 items passed, 400 s
   PASS  lvs          11 of 11 items passed, 866 s
   PASS  drc          3 of 3 items passed, 1597 s
   SIGNOFF PASS depth_cal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks: scan shift (8 chains), the four-state simulation and the
SRAM-pin flop check passed on the final netlist, and gating passed (92.6%,
4,884 of 5,275 flops). The clock tree check failed at ss:

.. code-block:: text

   func   ss_100C_1v60  max rules        5275     14     3.721  0.699     0.582      none     0
   func   tt_025C_1v80  nom rules        5275     14     2.072  0.352     0.362      none     0
   func   ff_n40C_1v95  min rules        5275     14     1.402  0.229     0.270      none     0
   clock tree: FAIL, worst skew 0.699 ns (limit 0.6), worst insertion 3.721 ns (limit 3.5), worst clock slew 0.582 ns with 0 pins over the SDC limit, 6 of 6 runs

Idle power read 15.9% of full load (5.479 of 34.502 mW standard-cell
power) and the compliance report 155 of 481 trunk nets below met4 beyond
pin access, both failing as in ``signoff_14`` (15.9%, 154 of 481).
``make views`` and ``make check-views`` passed. ``make signoff`` exited 1
for the three own checks that failed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_12``
     - ``signoff_14``
     - ``signoff_15``
   * - worst setup slack, ss
     - +0.976 ns
     - +0.735 ns
     - +0.756 ns
   * - worst hold slack, ff
     - +0.0054 ns (shift, ``scan_in[4]``)
     - +0.0147 ns (func and shift)
     - +0.0149 ns (func and shift)
   * - slew at ss, pins over 0.75 ns
     - 0
     - 12 (worst 0.888 ns)
     - 0
   * - static IR drop, VDD
     - 0.277%
     - 
     - 0.28% (4.99 mV)
   * - power, full-load window (the command's)
     - 98.57 mW
     - 99.18 mW
     - 99.17 mW
   * - skew / insertion at ss (own check)
     - 0.531 / 3.171 ns (single pattern model)
     - 0.699 / 3.722 ns (max rules)
     - 0.699 / 3.721 ns (max rules)
   * - idle power (own check)
     - 15.7%
     - 15.9%
     - 15.9%
   * - trunk nets below met4 (own check)
     - 108 of 365
     - 154 of 481
     - 155 of 481
