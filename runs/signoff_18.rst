Sign-off run ``signoff_18``: SIGNOFF PASS from a new checkout; clock tree met at every corner
=============================================================================================

``make signoff SIGNOFF_FLAGS=--record FLOW_CORES=12`` in a new clone of
commit 3b17ed7 with an empty build folder, twelve threads, ``signoff``
1.6d, started at 20:37. No file of the checkout changed during the run.
Synthesis to GDS took 1 h 7 min, and the command ended 16 minutes later.
The flow differs from that of ``signoff_17`` in the final stage's clock
balance only (``flow/eco.tcl``).

Placement and clock tree stage
------------------------------

The synthesized netlist is the same as in ``signoff_16`` and
``signoff_17`` (50,813 cells). The placement stage's
``optimize_mirroring`` left 1,762,451.7 um of HPWL (1,762,449.4 and
1,762,450.3 um in ``signoff_17`` and ``signoff_16``), so this build differs
from both from there on. The clock tree stage moved the same 9 groups up,
read 3.525 ns as the latest arrival before balancing and added 95 balancing
buffers (703 clock buffers).

Route stage
-----------

The trunk pass left 80 of 383 trunks with wire below met4 beyond pin
access; the signal pass ended with no violation, five nets with guides
over a macro were routed again round it, and the antenna rounds ended
clean after three rounds.

Final stage
-----------

.. code-block:: text

   clock balance: 122 groups, latest 3.643 ns, earliest 2.891 ns, skew 0.752 ns at ss on the route's extraction
   clock advance: clk_u_delay_grid_u_cg_stage2_u_cell ends at 3.532 ns; u_delay_grid/u_cg_stage2/u_cell moves from clk_upper_1100's net to clk_upper_110's input net, 0.420 ns sooner
   clock advance: clk_u_cordic_vector_u_cg_13_u_cell ends at 3.415 ns; u_cordic_vector/u_cg_13/u_cell moves from clk_upper_1100's net to clk_upper_110's input net, 0.420 ns sooner
   clock advance: clk_u_cordic_vector_u_cg_11_u_cell ends at 3.464 ns; u_cordic_vector/u_cg_11/u_cell moves from clk_upper_0111's net to clk_upper_011's input net, 0.453 ns sooner
   clock advance: 3 groups moved up the tree
   clock balance: clk_u_out_format_u_cg_out_u_cell ends at 3.643 ns, clk_u_out_format_u_cg_out_u_cell_pad_21 (0.453 ns) removed
   clock balance: clk_u_coef_interp_u_ram_u_pins_u_capture0_u_cg_capture_u_cell ends at 3.403 ns, clk_u_coef_interp_u_ram_u_pins_u_capture0_u_cg_capture_u_cell_pad_53 (0.393 ns) removed
   clock balance: clk_u_coef_interp_g_freq_1_g_bank_1_g_word_0_u_cg_word_u_cell ends at 3.431 ns, clk_u_coef_interp_g_freq_1_g_bank_1_g_word_0_u_cg_word_u_cell_pad_56 (0.402 ns) removed
   clock balance: clk_u_coef_interp_g_freq_0_g_bank_0_g_word_0_u_cg_word_u_cell ends at 3.509 ns, clk_u_coef_interp_g_freq_0_g_bank_0_g_word_0_u_cg_word_u_cell_pad_61 (0.421 ns) removed
   clock balance: clk_ungated_2 starts at 3.139 ns, clk_ungated_2_pad_67 (0.246 ns) removed
   clock balance: clk_ungated_8 starts at 3.121 ns, clk_ungated_8_pad_77 (0.247 ns) removed
   clock balance: clk_ungated_11 starts at 3.113 ns, clk_ungated_11_pad_83 (0.241 ns) removed
   clock balance: clk_ungated_13 starts at 3.216 ns, clk_ungated_13_pad_88 (0.246 ns) removed
   clock balance: late goal 3.400 ns, 4 buffers removed from late groups and 4 from ungated groups, 0 added; predicted latest 3.385 ns, earliest before the added buffers 2.873 ns

The same three gates as in the trial ``eco_move`` on ``signoff_17``'s
route database (``runs/cts_tree.rst``) moved up; the four ungated groups
that gave up a buffer are SRAM pins' groups. The ECO split the same five
middle inverters as in ``signoff_16`` and ``signoff_17`` and routed 7,581
nets again. The three slew touch-ups changed 200, 24 and 0 drivers (the
first left 11 drivers over its 0.6375 ns mark that it could not change;
sign-off's worst slew at ss is 0.574 ns against 0.75 ns) and routed 1,020
and 132 nets again. The route of faulty nets, the route of nets left open
and the antenna buffer found nothing to do. Every route and antenna round
ended clean.

Verdict
-------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 160 s
   PASS  slack        45 of 45 items passed, 164 s
   PASS  clocks       16 of 16 items passed, 232 s
   PASS  routing      6 of 6 items passed, 248 s
   PASS  ir           2 of 2 items passed, 318 s
   PASS  lvs          11 of 11 items passed, 510 s
   PASS  drc          3 of 3 items passed, 970 s
   SIGNOFF PASS depth_cal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks
----------

Scan shift (8 chains), the four-state simulation and the SRAM-pin flop
check passed on the final netlist, gating passed (92.6%, 4,884 of 5,275
flops), and the clock tree check passed at every corner in both modes.
Two own checks failed:

.. code-block:: text

   func   ss_100C_1v60  max rules        5275     14     3.368  0.521     0.674      none     0
   func   tt_025C_1v80  nom rules        5275     14     1.913  0.303     0.404      none     0
   func   ff_n40C_1v95  min rules        5275     14     1.307  0.221     0.298      none     0
   clock tree: PASS, worst skew 0.521 ns (limit 0.6), worst insertion 3.368 ns (limit 3.5), worst clock slew 0.674 ns with 0 pins over the SDC limit, 6 of 6 runs
   idle power: FAIL, idle 5.3955 mW is 15.7% of full load 34.3705 mW (at most 15%)
   trunks   clock trunk nets on met4 and met5 beyond pin access   384 nets, 70664 um on met4/met5, 2335 um pin access  129

Shift mode gave the same clock figures as func. The balance predicted a
latest arrival of 3.385 ns on the route's extraction; the final wire reads
3.368 ns. Idle power is 15.70% of full load (15.68% in ``signoff_8``, the
best before the repair of the bank control). The trunk count is lower than
in ``signoff_17`` but above the 106 of ``signoff_13``.

``make views`` and ``make check-views`` passed (every hand-off SDC's worst
slacks equal sign-off's to 0.1 ps). ``make signoff`` exited with an error
for the two own checks that failed; the whole run took 2 h 7 min (20:37
to 22:44).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_16``
     - ``signoff_17``
     - ``signoff_18``
   * - worst setup slack, ss
     - +0.693 ns
     - +0.832 ns
     - +0.568 ns (into ``u_delay_grid/u_lower_walker/line_word[3]``)
   * - worst hold slack, ff
     - +0.0295 ns
     - +0.0231 ns
     - +0.0742 ns (func and shift, into ``u_phase_offset/total[0][34]``, SCD)
   * - slew at ss, worst pin
     - 0.596 ns, 0 over
     - 0.572 ns, 0 over
     - 0.574 ns, 0 over
   * - clock-pin slew at tt
     - 127.4 ps
     - 125.6 ps
     - 126.8 ps
   * - static IR drop, VDD
     - 0.28% (4.98 mV)
     - 0.28% (4.98 mV)
     - 0.28% (4.98 mV)
   * - power, full-load window (the command's)
     - 99.02 mW
     - 99.06 mW
     - 99.03 mW
   * - skew / insertion at ss (own check, max rules)
     - 0.622 / 3.564 ns
     - 0.598 / 3.575 ns
     - 0.521 / 3.368 ns
   * - skew / insertion at tt and ff
     - 0.330 / 2.008, 0.229 / 1.369 ns
     - 0.342 / 2.016, 0.237 / 1.376 ns
     - 0.303 / 1.913, 0.221 / 1.307 ns
   * - idle power (own check)
     - 15.8%
     - 15.8% (5.450 of 34.389 mW)
     - 15.7% (5.396 of 34.371 mW)
   * - trunk nets below met4 (own check)
     - 123 of 394
     - 134 of 400
     - 129 of 384
