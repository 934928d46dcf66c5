Sign-off run ``signoff_16``: SIGNOFF PASS from a new checkout
=============================================================

``make signoff SIGNOFF_FLAGS=--record FLOW_CORES=12`` in a new clone with
an empty build folder, twelve threads, ``signoff`` 1.6d. The clone was made
at commit d79b5e7 (the tree's new move-up rule). While the route stage ran,
after its trunk pass, the checkout was fast-forwarded to commit 6a20317,
whose only change to the flow is ``flow/eco.tcl`` (the clock balance on the
routed wire); the final stage, which make started afterwards, is the first
to read that file. So every stage was built once, in this checkout, by
this one make, from files equal in content to those of 6a20317. Synthesis
to GDS took 1 h 45 min (14:58 to 16:43), and the command ended 18 minutes
later.

Clock tree stage
----------------

.. code-block:: text

   clk sink groups: 122
   clk gates moved to their taps: 92
   clk advance: latest 4.056 ns with every gate at its tap; after each move: 3.663 3.663 3.663 3.611 3.650 3.712 3.712 3.735 3.525 3.525 3.631 ...; 9 kept, latest 3.525 ns
   clk balancing (target, pads): 3.524821 95
   clock buffers added: 703

``signoff_14`` moved one group up and balanced to 3.663 ns with 182
buffers (790 clock buffers); ``runs/cts_tree.rst`` has the trials behind
the rule. The global route read no overflow on any layer.

Route stage
-----------

The trunk pass left 71 of 383 trunks with wire below met4 beyond pin access
(108 of 470 in ``signoff_14``). Six nets had guides over a macro and were
routed again round it; the signal pass ended with no violation after 13
iterations (1,262 s), and four antenna rounds followed.

Final stage
-----------

The ECO's new first step read the routed tree at ss on the route's
max-rules extraction:

.. code-block:: text

   clock balance: 122 groups, latest 3.590 ns, earliest 2.894 ns, skew 0.696 ns at ss on the route's extraction
   clock balance: clk_u_out_format_u_cg_out_u_cell ends at 3.590 ns, clk_u_out_format_u_cg_out_u_cell_pad_21 (0.463 ns) removed
   clock balance: clk_ungated_5 starts at 2.944 ns, 1 buffers added
   clock balance: clk_ungated_15 starts at 2.894 ns, 1 buffers added
   clock balance: clk_ungated_20 starts at 2.972 ns, 1 buffers added
   clock balance: late goal 3.498 ns, 1 buffers removed, 3 added; predicted latest 3.498 ns, earliest before the added buffers 2.894 ns

The late goal is the latest group without a balancing buffer,
``u_delay_grid``'s stage-2 gate (258 flops, 3.498 ns). The ECO then split
five middle inverters for the clock-pin slew at tt, that gate's among them
(16 leaves in three parts), and routed 7,448 nets again with no violation
(two of them round a macro). The three slew touch-ups changed 201, 29 and
3 drivers and routed 1,105, 179 and 15 nets again; the first split the
far loads of ``scan_enable_branch_162776`` onto a buffer of their own.
Every route and antenna round ended clean. The final stage took 45
minutes.

Verdict
-------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 129 s
   PASS  slack        45 of 45 items passed, 129 s
   PASS  clocks       16 of 16 items passed, 196 s
   PASS  routing      6 of 6 items passed, 304 s
   PASS  ir           2 of 2 items passed, 430 s
   PASS  lvs          11 of 11 items passed, 600 s
   PASS  drc          3 of 3 items passed, 1055 s
   SIGNOFF PASS depth_cal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks
----------

Scan shift (8 chains), the four-state simulation and the SRAM-pin flop
check passed on the final netlist, and gating passed (92.6%, 4,884 of 5,275
flops). Three own checks failed:

.. code-block:: text

   func   ss_100C_1v60  max rules        5275     14     3.564  0.622     0.680      none     0
   func   tt_025C_1v80  nom rules        5275     14     2.008  0.330     0.408      none     0
   func   ff_n40C_1v95  min rules        5275     14     1.369  0.229     0.301      none     0
   func ss_100C_1v60: insertion 3.564 ns over 3.5 at u_delay_grid/u_upper_walker/run_row\[9\]$_DFF_P_/CLK
   clock tree: FAIL, worst skew 0.622 ns (limit 0.6), worst insertion 3.564 ns (limit 3.5), worst clock slew 0.680 ns with 0 pins over the SDC limit, 6 of 6 runs
   idle power: FAIL, idle 5.4343 mW is 15.8% of full load 34.3591 mW (at most 15%)
   compliance: FAIL, violations: trunks 123, padding 0, bands 0, signals 0, report build/checks/compliance.rpt

Shift mode gave the same clock figures as func. ``make views`` and ``make
check-views`` passed (every hand-off SDC's worst slacks equal sign-off's to
0.1 ps). ``make signoff`` exited with an error for the three own checks
that failed; the whole run took 2 h 37 min (14:58 to 17:35).

Why the tree still misses at ss
-------------------------------

Per group, on the route's extraction and on the final one (both max rules
at ss, read by a probe script with the arrivals of every register and
macro clock pin below each group's leaves):

.. list-table::
   :header-rows: 1

   * - group
     - route stage, latest / earliest
     - final, latest / earliest
   * - ``u_delay_grid`` stage-2 gate (no balancing buffer)
     - 3.498 / 3.449 ns
     - 3.564 / 3.399 ns
   * - ``u_cordic_vector`` gate 13 (middle split in two)
     - 3.399 / 3.343 ns
     - 3.458 / 3.164 ns
   * - ungated cluster 14
     - 3.001 / 2.991 ns
     - 2.952 / 2.942 ns
   * - ungated cluster 1 (one SRAM clock pin)
     - 3.013 ns
     - 2.948 ns

The latest group has no balancing buffer to remove, so the balance could
not take insertion below 3.498 ns on the route's wire, and the middle split
that followed it moved that group's latest pin to 3.564 ns (its earliest
fell to 3.399 ns). The earliest groups ended 0.05 to 0.07 ns sooner on the
final wire than on the route's. The balance reads only the route's
extraction, before the split and the touch-ups. Read by the same rule on
the final database's extraction (with the twins' leaves counted, which the
ECO's step does not need since it runs before the split), a balance would
remove no buffer, since the latest group has none, and would add 24, to
groups that start before 3.044 ns, several of them ungated clusters: a
predicted skew of 0.52 ns at 3.564 ns of insertion, bought with more
buffers that toggle in idle. That was a reading only; no layout was
changed. Not tried: a balance on the extraction after the ECO's route,
and moving a group without buffers up the tree on the routed database.

Idle power is 15.8% against 15.9% in ``signoff_15`` and 15.7% in
``signoff_8`` to ``signoff_13``; the balance added three buffers to
ungated clusters, which toggle in idle. 123 of 394 trunk nets have wire on
met1 to met3 beyond pin access, against 155 of 481 in ``signoff_15`` and
106 of 365 in ``signoff_13``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_13``
     - ``signoff_15``
     - ``signoff_16``
   * - worst setup slack, ss
     - +0.967 ns
     - +0.756 ns
     - +0.693 ns
   * - worst hold slack, ff
     - +0.00095 ns (shift, ``scan_in[4]``)
     - +0.0149 ns (func and shift)
     - +0.0295 ns (func and shift)
   * - slew at ss, worst pin
     - 0.631 ns, 0 over
     - 0 over
     - 0.596 ns, 0 over
   * - clock-pin slew at tt
     - 124.9 ps
     -
     - 127.4 ps
   * - static IR drop, VDD
     - 0.277%
     - 0.28% (4.99 mV)
     - 0.28% (4.98 mV)
   * - power, full-load window (the command's)
     -
     - 99.17 mW
     - 99.02 mW
   * - skew / insertion at ss (own check)
     - 0.524 / 3.174 ns (single pattern model)
     - 0.699 / 3.721 ns (max rules)
     - 0.622 / 3.564 ns (max rules)
   * - idle power (own check)
     - 15.7%
     - 15.9%
     - 15.8%
   * - trunk nets below met4 (own check)
     - 106 of 365
     - 155 of 481
     - 123 of 394
   * - clock buffers added by the tree stage
     -
     - 790
     - 703
