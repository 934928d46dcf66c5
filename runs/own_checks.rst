Own checks on bad inputs
========================

Each check that the project writes was run once on an input made faulty on
purpose, in a scratch folder under ``build/``, and failed as it should.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - ``make check-macro-pins``
     - the SRAM wrapper synthesized alone, with its chip-select and
       write-enable flops given an asynchronous set
     - ``u_macro/csb0[0]: flop _206_ (sky130_fd_sc_hd__dfstp_1) has an
       asynchronous reset`` (three faults), ``FAIL``; the same wrapper as
       written passes 57 pins
   * - ``make check-scan``
     - a copy of the netlist with two scan connections swapped between
       chains 2 and 5
     - ``chain 2: length 720, FAIL: 591 mismatches``, ``scan shift: FAIL, 2 of
       8 chains``
   * - ``make check-scan``
     - a copy of the database with one scan input cut
     - ``chain 2: u_phase_grid/u_lower_walker/line_word\[10\]$_DFFE_PP_/SCD is
       unconnected``
   * - ``make check-xcheck``
     - the RTL before ``m_axis_tuser`` and ``m_axis_tlast`` had a reset (a real
       fault, fixed since), and a copy of ``out_format`` with the reset of
       ``m_axis_tvalid`` removed
     - ``FAIL m_axis_tuser is x at 311.2 ns (idle after reset)``;
       ``FAIL m_axis_tvalid is x at 311.2 ns``
   * - ``make check-floorplan``
     - a copy of the placed database with the south gain macro turned to R0
       and ``scan_in[3]`` cut
     - ``must stand in the south row in MX``, keep-out intrusions and
       ``chain 3 forks or stops after 0 flops``, exit 1
   * - ``make check-views`` (abstract)
     - a copy of the ``signoff_4`` abstract with the pin of
       ``s_axis_tdata[0]`` moved from the west face to the east face
     - ``abstract: signal pins: FAIL, 1 of 142: s_axis_tdata[0] on met3 E,
       database met3 W``, ``abstract: FAIL``
   * - ``make check-views`` (Liberty)
     - a copy of the ``signoff_4`` Liberty at tt_025C_1v80 with the
       clock-to-output of ``s_axis_tready`` raised by 0.1 ns
     - ``s_axis_tready  clk  clock to output at 0.01675 pF  rise  2.8014
       2.7044  FAIL``, ``Liberty at tt_025C_1v80: FAIL``
   * - ``make check-views`` (hand-off SDC)
     - a copy of the ``signoff_5`` hand-off SDC of mode func at
       tt_025C_1v80 with the setup uncertainty of ``clk`` raised from
       0.375 to 0.475 ns
     - ``setup worst slack 3.3613 ns, sign-off 3.4613 ns, difference
       -0.1000 ns (within 0.0001): FAIL``
   * - ``make check-xcheck XCHECK_NETLIST=...`` (the final netlist, as in
       ``make signoff``)
     - a copy of the route-stage netlist of ``signoff_14`` whose
       ``m_axis_tvalid`` flop has no reset and holds its own output; and a
       netlist name that does not exist
     - ``FAIL m_axis_tvalid is x at 311.2 ns (idle after reset)``,
       ``xcheck: FAIL, 538 unknown samples``; ``xcheck: FAIL, no netlist
       ../nothing.v``
   * - ``make check-macro-pins MACRO_PINS_NETLIST=...``
     - the same netlist with the flop at ``addr0[7]`` of the coefficient
       SRAM changed from sdfxtp_4 to sdfrtp_4
     - ``flop u_coef_interp/u_ram/u_pins/addr0[7]$_DFF_P_
       (sky130_fd_sc_hd__sdfrtp_4) has an asynchronous reset``,
       ``macro pins checked: 397 on 7 macros, faults: 1``, ``FAIL``
   * - ``make check-clock-tree CLOCK_TREE_SPEF_DIR=...``
     - a folder without the SPEF of a corner
     - ``clock tree: FAIL, no SPEF for ss_100C_1v60 at
       ../nospef/depth_cal_ss_100C_1v60.spef``
   * - the signal routes' short check (``check_macro_shorts`` in
       ``flow/trunks.tcl``)
     - a DRC report with the short of ``signoff_13`` against the coefficient
       SRAM; and a report that does not exist
     - ``short against macro u_coef_interp/u_ram/u_macro``, ``1 shorts
       against a macro``, exit 1; ``no DRC report ... from the signal
       route``
   * - the signal routes' guide check (``route_off_macros`` in
       ``flow/trunks.tcl``)
     - the global-route database of ``signoff_14``, whose five crossing nets
       were routed again with met5 still in the global router's layers
     - ``5 nets keep a guide over a macro,
       u_coef_interp/issue_word\[1\] among them``, exit 1
   * - the bench's ``ready_release`` check (``tb/depth_cal_tb.sv``,
       commit a92b75c), twelve runs built with Verilator as sign-off builds
       the bench, in a scratch folder outside ``build/``
     - a copy of the RTL with ``resident_ready`` in ``grid_walker`` as the OR
       of the two resident words' states, not the AND; and a copy whose
       grid decoder registers its ``ready`` once more
     - ``ERROR ready_release at 513 ns: s_axis_tready rose at rising clk
       edge 9 after rst_n rose with scan_mode 0, expected edge 11``;
       ``s_axis_tready still low after rising clk edge 11 after rst_n rose
       with scan_mode 0``; each failed all twelve runs. The RTL as
       committed passed all twelve, with 1 to 97 releases timed per run
       (97 in ``reset_transfer``, 20 in ``reset_core``, 7 in
       ``reset_both``)
   * - the final stage's check of slew and load (``TOUCHUP_PHASE=check``
       in ``flow/slew_touchup.tcl``, commit f698d5f), on its own
       extraction with the kit's max rules, in a scratch folder outside
       ``build/``
     - the ECO's database of ``signoff_20`` (``build/final/eco.odb``, after
       the ECO's route and antenna rounds, before the touch-ups). The
       database of ``signoff_19``, where sign-off failed on ``dout0[24]``
       of the coefficient SRAM, is not on this machine, so the check has
       not run on it
     - ``final check: capacitance u_coef_interp/u_ram/u_macro/dout1[29]
       0.02810 pF (limit 0.02756)`` and ``input3125/X 0.16207 pF (limit
       0.10072)``, ``final check: 108 pins over 0.7125 ns, 2 drivers over
       their capacitance limit less 5%``, exit 1. On the final wire of
       ``signoff_20`` it printed ``0 pins over 0.7125 ns, 0 drivers over``
       and exit 0
   * - the final check's wire test (``flow/wire_check.tcl``, commit
       f9eca52)
     - the third touch-up's database of the first build of commit f698d5f,
       whose 30 changed nets the recipe left without wire
     - ``final check: touchup_s20_open.odb has nets without wire``, exit 1;
       on the final wire of ``signoff_20``, ``every net of touchup.odb has
       its wire``
   * - the flow's own stops
     - a floating scan input, a repair buffer without supply connection, an
       SDC with a name that matches nothing, a macro moved off grid and onto
       another
     - unconstrained endpoints at the floorplan, ``PSM-0069``, the SDC error,
       the macro overlap and grid report; each stopped the run

The scan shift check on the degree-3 placement (commit 8aae311) passed all
eight chains, 5,290 flops in 8,262 shift cycles; the four-state check passed
after the reset fix.
