Sign-off run ``signoff_19``: SIGNOFF FAIL on one SRAM output's capacitance; trunks held through the signal route
================================================================================================================

``make signoff SIGNOFF_FLAGS=--record FLOW_CORES=12`` in a new clone of
commit d8dcba2 with an empty build folder, twelve threads, ``signoff``
1.6d, started at 02:11. No file of the checkout changed during the run.
For its first two hours a trial's route and final stages ran beside it at
four threads, so its stage times are longer than those of ``signoff_18``;
synthesis to GDS took 2 h 8 min, and the command ended 17 minutes later.
The flow differs from that of ``signoff_18`` in the tree stage's middle
split, in the route stage's hold on the trunks during the signal route,
and in the ECO, which no longer splits middles and balances a middle
cell together with its twins.

Placement and clock tree stage
------------------------------

The synthesized netlist is the same as in ``signoff_16`` to
``signoff_18`` (50,813 cells). The placement stage's
``optimize_mirroring`` left 1,762,452.6 um of HPWL (1,762,451.7 um in
``signoff_18``). The tree stage split 13 gated groups' leaves over 30
middle cells, moved 10 groups up, read 3.554 ns as the latest arrival
before balancing and added 100 balancing buffers (724 clock buffers and
inverters; 9, 3.525 ns, 95 and 703 in ``signoff_18``).

Route stage
-----------

The trunk pass left 76 of 404 trunks with wire below met4 beyond pin
access. The 361 trunks that it left without a violation were held while
the signals were routed; the signal pass ended with no violation, five
nets with guides over a macro were routed again round it, and 87 trunks
were faulty after it. The four antenna rounds left one net over the
antenna ratio (``u_wiggle_horner/g_step[1].g_carry.acc_phase[7]``, which
the final stage's rounds cleared) and 94 trunks faulty (117 in
``signoff_18``).

Final stage
-----------

.. code-block:: text

   clock balance: 122 groups, latest 3.507 ns, earliest 2.898 ns, skew 0.609 ns at ss on the route's extraction
   clock advance: clk_u_cordic_vector_u_cg_13_u_cell ends at 3.443 ns; u_cordic_vector/u_cg_13/u_cell moves from clk_upper_1100's net to clk_upper_110's input net, 0.397 ns sooner
   clock advance: 1 groups moved up the tree
   clock balance: clk_u_out_format_u_cg_out_u_cell ends at 3.507 ns, clk_u_out_format_u_cg_out_u_cell_pad_21 (0.413 ns) removed
   clock balance: clk_ungated_13 starts at 3.173 ns, clk_ungated_13_pad_92 (0.246 ns) removed
   clock balance: late goal 3.400 ns, 1 buffers removed from late groups and 1 from ungated groups, 0 added; predicted latest 3.394 ns, earliest before the added buffers 2.740 ns

The ECO buffered three outputs of the coefficient SRAM over its margin
(``dout0[1]``, ``[3]`` and ``[6]``), made 130 slew fixes in its first
pass and routed 7,170 nets again. Its four antenna rounds left one net
over the ratio, which the faults stage's rounds cleared. The three slew
touch-ups changed 21, 3 and 202 drivers and routed 104, 10 and 1,067 nets
again; the fault route, the route of open nets and the antenna buffer
found nothing to do.

Verdict
-------

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 140 s
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_coef_interp/u_ram/u_macro/dout0[24] 28.02 fF (at most 27.56)
           fail capacitance/shift/ss_100C_1v60: 1 pins over; worst u_coef_interp/u_ram/u_macro/dout0[24] 28.02 fF (at most 27.56)
   PASS  slack        45 of 45 items passed, 140 s
   PASS  clocks       16 of 16 items passed, 216 s
   PASS  routing      6 of 6 items passed, 271 s
   PASS  ir           2 of 2 items passed, 346 s
   PASS  lvs          11 of 11 items passed, 538 s
   PASS  drc          3 of 3 items passed, 997 s
   SIGNOFF FAIL depth_cal (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

One output of the coefficient SRAM, ``dout0[24]``, drives 28.02 fF at ss
against the view's 27.56 fF. The ECO's pass on the route's extraction
checks SRAM outputs against the limit less its 15% margin and buffered
three others; ``dout0[24]`` was not over that mark there, and no later
pass of the final stage checks SRAM outputs, so the wire that the later
routes gave it was seen only by sign-off. Which route lengthened it was
not traced.

Own checks
----------

Scan shift (8 chains), the four-state simulation and the SRAM-pin flop
check passed on the final netlist, gating passed (92.6%, 4,884 of 5,275
flops), and the clock tree check passed at every corner in both modes:

.. code-block:: text

   func   ss_100C_1v60  max rules        5275     14     3.419  0.575     0.583      none     0  clk_u_phase_grid_u_cg_stage2_u_cell_middle_twin2/A
   func   tt_025C_1v80  nom rules        5275     14     1.934  0.328     0.363      none     0  clk_u_phase_grid_u_cg_stage2_u_cell_middle/A
   func   ff_n40C_1v95  min rules        5275     14     1.315  0.228     0.270      none     0  clk_u_phase_grid_u_cg_stage2_u_cell_middle_twin2/A
   clock tree: PASS, worst skew 0.575 ns (limit 0.6), worst insertion 3.419 ns (limit 3.5), worst clock slew 0.583 ns with 0 pins over the SDC limit, 6 of 6 runs

Shift mode gave the same clock figures as func. The balance predicted a
latest arrival of 3.394 ns on the route's extraction; the final wire reads
3.419 ns, and skew is 0.575 ns, closer to the limits than ``signoff_18``
(0.521 / 3.368 ns).

Two own checks failed:

.. code-block:: text

   idle power: FAIL, idle 5.4575 mW is 15.8% of full load 34.5192 mW (at most 15%)
   trunks   clock trunk nets on met4 and met5 beyond pin access                403 nets, 79743 um on met4/met5, 2205 um pin access  101

Trunks: 101 of 403 nets (129 of 384 in ``signoff_18``); the trunk pass
left 76, the signal route 87 and the route stage's database 94 (the
trunk rule of ``scripts/compliance.tcl``, read on each database with a
probe that applies the same rule), so the final stage added 7 where
``signoff_18``'s added 12 besides its middle split's 11.

Idle power: 15.81% of full load (15.70% in ``signoff_18``). A reading of
the idle window's power per clock cell on both final databases, with the
same probe as in ``runs/cts_tree.rst``, puts the whole difference (0.062
mW) in the clock tree: the 34 balancing buffers of ungated groups draw
0.256 mW against 0.228 mW for 30 in ``signoff_18`` (the tree stage
balanced to a later arrival, 3.554 against 3.525 ns, and the ECO took one
such buffer off where ``signoff_18``'s took four), and the upper tree
0.031 mW more. The gated groups' middle cells and twins draw nothing in
idle.

``make views`` and ``make check-views`` passed (every hand-off SDC's worst
slacks equal sign-off's to 0.1 ps). ``make signoff`` exited with an error
for the two own checks that failed and for the command's verdict; the
whole run took 3 h 8 min (02:11 to 05:19), slower than ``signoff_18``
for the trial that shared the machine in its first two hours.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_18``
     - ``signoff_19``
   * - worst setup slack, ss
     - +0.568 ns
     - +0.580 ns (into ``u_delay_grid/u_lower_walker/line_word[3]``)
   * - worst hold slack, ff
     - +0.0742 ns
     - +0.0578 ns (func and shift, into ``u_phase_grid/u_ram_f0/u_pins/u_capture0/rdata[8]``, SCD)
   * - slew at ss, worst pin
     - 0.574 ns, 0 over
     - 0.636 ns, 0 over
   * - capacitance at ss
     - 0 over
     - 1 over (``u_coef_interp/u_ram/u_macro/dout0[24]``, 28.02 fF against 27.56 fF)
   * - clock-pin slew at tt
     - 126.8 ps
     - 121.0 ps
   * - static IR drop, VDD
     - 0.28% (4.98 mV)
     - 0.28% (4.99 mV)
   * - power, full-load window (the command's)
     - 99.03 mW
     - 99.22 mW
   * - skew / insertion at ss (own check, max rules)
     - 0.521 / 3.368 ns
     - 0.575 / 3.419 ns
   * - idle power (own check)
     - 15.70%
     - 15.81%
   * - trunk nets below met4 beyond pin access
     - 129 of 384
     - 101 of 403
