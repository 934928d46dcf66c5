Sign-off run ``signoff_20``: SIGNOFF PASS, with every driver's load judged on the final wire
===========================================================================================

``make signoff SIGNOFF_FLAGS=--record FLOW_CORES=12`` in a new clone of
commit f698d5f with an empty build folder, twelve threads, ``signoff``
1.6d, started at 16:37. For its first two hours a rebuild of commit
911a878 ran beside it at eight, then three threads (stopped in its final
stage). The build stopped at 18:56 in the final stage's fill, on nets
without wire (below). The checkout was then brought to commit f9eca52,
which changes only ``mk/flow.mk`` and adds ``flow/wire_check.tcl``, and
``make signoff`` ran again at 19:20 in the same checkout: by the content
stamps it reused every stage up to the faults stage and ran the last
touch-up stage, the GDS, the sign-off command and the own checks. No file
of the checkout changed during either make.

The clone lay outside the folder that holds the specification's lock, so
the command's lock check printed ``N/A lock: there is no ../shared/lock``;
``signoff run signoff/depth_cal.toml --only lock`` in the main checkout of
the same commit printed ``PASS lock 2 of 2 items passed``.

Tree stage
----------

The synthesized netlist is the same as in ``signoff_16`` to
``signoff_19`` (50,813 cells), and the placement stage's
``optimize_mirroring`` left 1,762,442.0 um of HPWL. The tree stage moved
10 groups up and read 3.554 ns as the latest arrival before balancing, as
in ``signoff_19``. The ungated groups' balancing chains are now of
clkbuf_1, with the buffer into the middle cells sized to their inputs
(``flow/clock_tree_build.tcl``): the stage read each ungated group's
stage delay once its buffers stood (0.177 to 0.237 ns a buffer) and added
two buffers where the estimate had left a group early; 106 balancing
buffers in all (100 in ``signoff_19``), 730 clock cells.

Route stage
-----------

The trunk pass left 82 of 410 trunks with wire below met4 beyond pin
access (76 of 404 in ``signoff_19``), and the signal route 88.

Final stage
-----------

.. code-block:: text

   clock balance: 122 groups, latest 3.598 ns, earliest 2.978 ns, skew 0.620 ns at ss on the route's extraction
   clock advance: 3 groups moved up the tree
   clock balance: late goal 3.400 ns, 6 buffers removed from late groups and 7 from ungated groups, 2 added; predicted latest 3.396 ns, earliest before the added buffers 2.769 ns
   sram output margin: 16 outputs over 0.023426 pF buffered

The ECO moved three cordic gates up the tree and took seven balancing
buffers off ungated groups. On the extraction after its route, the first
touch-up found ``u_coef_interp/u_ram/u_macro/dout1[29]`` at 28.10 fF,
over the view's 27.56 fF, and three more SRAM outputs over the limit less
15%, and buffered them beside their pins; the second buffered two more
(24.07 and 23.92 fF). The three touch-ups changed 163, 31 and 3 drivers
and routed 852, 158 and 30 nets again.

In the first make, the third touch-up's size log held the load pass's line
``touch-up: 0 drivers over their capacitance limit less 15% changed``,
which the recipe's test for an empty touch-up matched, so its 30 nets
were not routed again; the final check judged the rest (clean), and the
fill stage stopped with ``the design has unrouted nets``. Commit f9eca52
matches the summary line only and has each round of the final check test
the wire first. In the second make:

.. code-block:: text

   final check: every net of touchup.odb has its wire
   final check: 0 pins over 0.7125 ns, 0 drivers over their capacitance limit less 5%, on touchup_touchup.spef

Verdict
-------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 263 s
           capacitance/func/ss_100C_1v60: 0 pins over; worst u_coef_interp/u_ram/u_macro/dout1[30] 23.42 fF (at most 27.56)
           slew/func/ss_100C_1v60: 0 pins over; worst u_gain_grid/u_ram_f0/u_macro/addr1[6] 0.6134 ns (at most 0.75)
   PASS  slack        45 of 45 items passed, 265 s
   PASS  gatesim      24 of 24 items passed, 365 s
   PASS  clocks       16 of 16 items passed, 367 s
   PASS  ir           2 of 2 items passed, 614 s
   PASS  lvs          11 of 11 items passed, 890 s
   PASS  drc          3 of 3 items passed, 1736 s
   SIGNOFF PASS depth_cal: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check of the command passed; ``signoff/pending`` holds no row of
the command's. gatesim ran the bench of commit a92b75c, with the
reset-release check, on the synthesized and on the routed netlist.

Own checks
----------

Scan shift (8 chains), the four-state simulation and the SRAM-pin flop
check passed on the final netlist, gating passed (92.6%, 4,884 of 5,275
flops), and the clock tree check passed at every corner in both modes:

.. code-block:: text

   func   ss_100C_1v60  max rules        5275     14     3.410  0.554     0.581      none     0  clk_u_phase_grid_u_cg_stage2_u_cell_middle/A
   func   tt_025C_1v80  nom rules        5275     14     1.920  0.314     0.361      none     0  clk_u_phase_grid_u_cg_stage2_u_cell_middle_twin2/A
   func   ff_n40C_1v95  min rules        5275     14     1.320  0.233     0.268      none     0  clk_u_phase_grid_u_cg_stage2_u_cell_middle/A
   clock tree: PASS, worst skew 0.554 ns (limit 0.6), worst insertion 3.410 ns (limit 3.5), worst clock slew 0.581 ns with 0 pins over the SDC limit, 6 of 6 runs

Two own checks failed, each on a target that stays in ``signoff/pending``:

.. code-block:: text

   idle power: FAIL, idle 5.3691 mW is 15.6% of full load 34.4339 mW (at most 15%)
   trunks   clock trunk nets on met4 and met5 beyond pin access                400 nets, 76687 um on met4/met5, 2232 um pin access  105

Idle power is 15.59% of full load (15.81% in ``signoff_19``, 15.68% in
``signoff_8``), and 105 of 400 trunk nets have wire below met4 beyond pin
access (101 of 403 in ``signoff_19``, 106 of 365 in ``signoff_13``). The
idle power was not broken down by cell in this run, so how much of the
0.089 mW less idle power comes from the clkbuf_1 chains and how much from
the ECO's seven removed buffers is not measured; at the tree stage, on
placement parasitics, the chains alone read 5.694 against 5.754 mW.

``make views`` and ``make check-views`` passed (every hand-off SDC's worst
slacks equal sign-off's to 0.1 ps). ``make signoff`` exited with an error
for the two own checks that failed. The first make ran from 16:37 to
18:56; the second from 19:20 to 20:51, the command's run ending at 20:10.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_19``
     - ``signoff_20``
   * - worst setup slack, ss
     - +0.580 ns
     - +0.820 ns (``m_axis_tready`` to ``u_out_format/held[1]``)
   * - worst hold slack, ff
     - +0.0578 ns
     - +0.0515 ns (func and shift, into the scan input of ``u_phase_offset/total[0][141]``)
   * - slew at ss, worst pin
     - 0.636 ns, 0 over
     - 0.613 ns, 0 over
   * - capacitance at ss
     - 1 over (``dout0[24]``, 28.02 fF)
     - 0 over, worst 23.42 fF
   * - clock-pin slew at tt
     - 121.0 ps
     - 119.4 ps
   * - static IR drop, VDD
     - 0.28% (4.99 mV)
     - 0.28% (4.98 mV)
   * - power, full-load window (the command's)
     - 99.22 mW
     - 99.15 mW
   * - skew / insertion at ss (own check, max rules)
     - 0.575 / 3.419 ns
     - 0.554 / 3.410 ns
   * - idle power (own check)
     - 15.81%
     - 15.59%
   * - trunk nets below met4 beyond pin access
     - 101 of 403
     - 105 of 400
