Sign-off run ``signoff_14``: SIGNOFF FAIL on one slew net, from an empty build
==============================================================================

``make route``, ``make gds`` and ``make signoff SIGNOFF_FLAGS=--record
FLOW_CORES=12`` in a new checkout with an empty build folder, twelve
threads, ``signoff`` 1.6d. The RTL is that of commit 46bcda3 (coefficient
bank control). The flow scripts moved on between stages, each time before
the stage that reads them, and make reran only the stages whose inputs had
changed:

- synthesis to global route at 46bcda3 (the global-route stage was built
  twice, since stopping make deleted its half-written database);
- the route stage at e6be031, after a first route stage at dc0a106 was
  stopped (below);
- the final stage, the GDS and sign-off at ad40f50, whose flow scripts
  equal e6be031's.

Route stage
-----------

The global route gave five signal nets guides across the coefficient SRAM's
interior, each on met5 (``u_coef_interp/issue_word[1]``, three port-1
address nets and a scan-enable leaf net), the same crossing that shorted
through the macro in ``signoff_13`` and ``dg15``. The new step before every
signal route (commit 101233f) routed them again alone with met1 to met4
blocked over the macros; with met5 in the global router's layers they kept
their met5 guides, since the router derated neither met5's capacity nor
its blockages and gave the signals met5 regardless, so the step now caps
that route at met4 (commit dc0a106), and they went round the macro's north
edge.

The first route stage at dc0a106 left 1,149 violations after the trunk
pass, about 390 of them shorts of clock trunks against the grid SRAMs
(``clk_*_u_cg_addr1_u_cell_middle_net`` among the worst), and its signal
pass stood at 220 after 58 iterations::

   [INFO DRT-0199]   Number of violations = 208.     (56th iteration)
   [INFO DRT-0199]   Number of violations = 249.
   [INFO DRT-0199]   Number of violations = 220.

It was stopped. The trunks' met4 guides now have a hole over each macro that
their box meets, and the box reaches three gcells round it (commit
e6be031). The trunk pass then left 180 violations, none against a macro,
with 108 of 470 trunks below met4 (107 before), and the signal pass ended
with none after 12 iterations in 1,562 s. One antenna round followed.

Final stage
-----------

The ECO routed 7,663 nets again, two of them round a macro by the new step,
with no violation left. The first touch-up buffered the scan inputs' new
delay cells (commit 4e6f582) on two nets, the touch-up's route sent one net
round a macro, and every antenna round ended clean. The final stage took
70 minutes.

Verdict
-------

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 254 s
         fail slew/func/ss_100C_1v60: 12 pins over; worst scan_enable_leaf_1332637/A 0.8884 ns (at most 0.75), ANTENNA_2491/DIODE 0.8884 ns (at most 0.75)
         fail slew/shift/ss_100C_1v60: 12 pins over; worst scan_enable_leaf_1332637/A 0.8884 ns (at most 0.75), ANTENNA_2491/DIODE 0.8884 ns (at most 0.75)
   PASS  routing      6 of 6 items passed, 422 s
   PASS  lvs          11 of 11 items passed, 921 s
   PASS  drc          3 of 3 items passed, 1813 s
   SIGNOFF FAIL depth_cal (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The twelve pins are the loads and the driver of one net,
``scan_enable_branch_net_162776``, which runs from about (1764, 511) um to
three scan-enable leaves below the south-east grid SRAM (y 49 to 54 um).
Its driver, a buf_16, was buffered beside itself in each of the three
touch-ups, each new buffer taking the whole wire, and the last one, a buf_8
added in the third touch-up's third pass, was never judged on a routed
wire. A fourth touch-up on this database would size that buffer up to
buf_16 and read no driver over the margin. The touch-up now splits the far
loads of a buffer of the largest size onto a buf_16 at their centre
(commit 133c63b); run ``signoff_15`` rebuilt the final stage's later steps
with it.

Own checks
----------

Scan shift (8 chains), the four-state simulation and the SRAM-pin flop
check passed, each on the netlist of the final database for the first time.
The clock tree check, now with each corner's own extraction, failed:

.. code-block:: text

   func   ss_100C_1v60  max rules        5275     14     3.722  0.699     0.582      none     0
   func   tt_025C_1v80  nom rules        5275     14     2.074  0.352     0.362      none     0
   func   ff_n40C_1v95  min rules        5275     14     1.402  0.229     0.270      none     0
   clock tree: FAIL, worst skew 0.699 ns (limit 0.6), worst insertion 3.722 ns (limit 3.5), worst clock slew 0.582 ns with 0 pins over the SDC limit, 6 of 6 runs

The latest arrival is at the coefficient SRAM's capture registers, in the
south-east corner. On the route-stage database the single pattern model
read 3.481 / 0.630 ns at ss and the corner's own rules 3.704 / 0.685 ns.
Gating passed (92.6%).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_13``
     - ``signoff_14``
   * - worst setup slack, ss
     - +0.967 ns
     - +0.735 ns
   * - worst hold slack, ff
     - +0.00095 ns (shift, ``scan_in[4]``)
     - +0.0147 ns (func and shift)
   * - slew at ss, pins over 0.75 ns
     - 0
     - 12 (worst 0.888 ns)
   * - routing, DRC, LVS
     - fail (one short through the coefficient SRAM)
     - pass
   * - skew / insertion at ss (own check)
     - 0.524 / 3.174 ns (single pattern model)
     - 0.699 / 3.722 ns (max rules)
   * - synthesized cells
     - 50,777
     - 50,813
