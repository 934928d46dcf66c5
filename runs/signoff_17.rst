Sign-off run ``signoff_17``: SIGNOFF PASS from a new checkout, nothing changed during the run
=============================================================================================

``make signoff SIGNOFF_FLAGS=--record FLOW_CORES=12`` in a new clone of
commit 0a36123 with an empty build folder, twelve threads, ``signoff``
1.6d, started at 17:15. No file of the checkout changed during the run.
The flow and its inputs equal those of commit 6a20317, which
``signoff_16`` read. Synthesis to GDS took 1 h 14 min, and the command
ended 16 minutes later.

It does not repeat ``signoff_16``
---------------------------------

Both runs built the same synthesized netlist (same checksum), the same
floorplan and the same global placement (same timing report). The
placement stage's last step, ``optimize_mirroring``, then left 1,762,449.4
um of HPWL here against 1,762,450.3 um in ``signoff_16`` from the same
1,784,158.9 um, and the two builds differ from there on: the clock tree
stage mirrored 20,484 cells against 20,486, the global route read
2,968,759 um against 2,968,766 um, and the trunk pass left 80 of 383
trunks below met4 against 71. So runs at a fixed thread count do not
repeat exactly here, and a figure of one build can move by the spread
below in another.

Clock tree stage
----------------

The same as in ``signoff_16``: 9 groups moved up, the latest arrival
before balancing 3.525 ns, 95 balancing buffers, 703 clock buffers.

Route stage
-----------

The trunk pass left 80 of 383 trunks with wire below met4 beyond pin
access. Five nets had guides over a macro and were routed again round it;
the signal pass ended with no violation after 11 iterations (868 s), and
four antenna rounds followed.

Final stage
-----------

.. code-block:: text

   clock balance: 122 groups, latest 3.659 ns, earliest 2.889 ns, skew 0.770 ns at ss on the route's extraction
   clock balance: clk_u_out_format_u_cg_out_u_cell ends at 3.659 ns, clk_u_out_format_u_cg_out_u_cell_pad_21 (0.453 ns) removed
   clock balance: clk_u_coef_interp_g_freq_0_g_bank_0_g_word_0_u_cg_word_u_cell ends at 3.536 ns, clk_u_coef_interp_g_freq_0_g_bank_0_g_word_0_u_cg_word_u_cell_pad_61 (0.423 ns) removed
   clock balance: late goal 3.524 ns, 2 buffers removed, 10 added; predicted latest 3.524 ns, earliest before the added buffers 2.889 ns

The ten added buffers went to nine ungated clusters and to the
coefficient SRAM's port-1 capture gate. The ECO split the same five middle
inverters as in ``signoff_16`` and routed 7,445 nets again with no
violation (three round a macro). The three slew touch-ups changed 186, 23
and 4 drivers and routed 971, 122 and 18 nets again (one round a macro);
the first split the far loads of ``scan_enable_branch_162776`` onto a
buffer of their own, and the second and third each moved one more load of
that net onto a buffer at (1450.8, 786.1) um. The route of faulty nets, the
route of nets left open and the antenna buffer found nothing to do. Every
route and antenna round ended clean.

Verdict
-------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 192 s
   PASS  slack        45 of 45 items passed, 194 s
   PASS  clocks       16 of 16 items passed, 237 s
   PASS  routing      6 of 6 items passed, 250 s
   PASS  ir           2 of 2 items passed, 324 s
   PASS  lvs          11 of 11 items passed, 518 s
   PASS  drc          3 of 3 items passed, 944 s
   SIGNOFF PASS depth_cal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks
----------

Scan shift (8 chains), the four-state simulation and the SRAM-pin flop
check passed on the final netlist, and gating passed (92.6%, 4,884 of 5,275
flops). Three own checks failed:

.. code-block:: text

   func   ss_100C_1v60  max rules        5275     14     3.575  0.598     0.674      none     0
   func   tt_025C_1v80  nom rules        5275     14     2.016  0.342     0.404      none     0
   func   ff_n40C_1v95  min rules        5275     14     1.376  0.237     0.298      none     0
   func ss_100C_1v60: insertion 3.575 ns over 3.5 at u_delay_grid/u_lower_walker/run_row\[15\]$_DFF_P_/CLK
   clock tree: FAIL, worst skew 0.598 ns (limit 0.6), worst insertion 3.575 ns (limit 3.5), worst clock slew 0.674 ns with 0 pins over the SDC limit, 6 of 6 runs
   idle power: FAIL, idle 5.4499 mW is 15.8% of full load 34.3889 mW (at most 15%)
   trunks   clock trunk nets on met4 and met5 beyond pin access   400 nets, 72556 um on met4/met5, 2353 um pin access  134

Shift mode gave the same clock figures as func. Skew at ss is met by
2 ps; insertion at ss is missed by 75 ps, at a register of
``u_delay_grid``'s stage-2 gate, the group that set the late goal in
``signoff_16`` too and whose middle inverter the ECO split.

``make views`` and ``make check-views`` passed (every hand-off SDC's worst
slacks equal sign-off's to 0.1 ps). ``make signoff`` exited with an error
for the three own checks that failed; the whole run took 2 h 13 min (17:15
to 19:28).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_15``
     - ``signoff_16``
     - ``signoff_17``
   * - worst setup slack, ss
     - +0.756 ns
     - +0.693 ns
     - +0.832 ns
   * - worst hold slack, ff
     - +0.0149 ns
     - +0.0295 ns
     - +0.0231 ns (func and shift, into ``u_cordic_vector/s15_amp[4]``)
   * - slew at ss, worst pin
     - 0 over
     - 0.596 ns, 0 over
     - 0.572 ns, 0 over
   * - clock-pin slew at tt
     -
     - 127.4 ps
     - 125.6 ps
   * - static IR drop, VDD
     - 0.28% (4.99 mV)
     - 0.28% (4.98 mV)
     - 0.28% (4.98 mV)
   * - power, full-load window (the command's)
     - 99.17 mW
     - 99.02 mW
     - 99.06 mW
   * - skew / insertion at ss (own check, max rules)
     - 0.699 / 3.721 ns
     - 0.622 / 3.564 ns
     - 0.598 / 3.575 ns
   * - skew / insertion at tt and ff
     - 0.352 / 2.072, 0.229 / 1.402 ns
     - 0.330 / 2.008, 0.229 / 1.369 ns
     - 0.342 / 2.016, 0.237 / 1.376 ns
   * - idle power (own check)
     - 15.9%
     - 15.8%
     - 15.8% (5.450 of 34.389 mW)
   * - trunk nets below met4 (own check)
     - 155 of 481
     - 123 of 394
     - 134 of 400
