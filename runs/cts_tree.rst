Own clock tree for clk
======================

The stock tree (``cts_root_port``, see ``cts.rst``) missed both targets at ss:
skew 1.85 ns and insertion 4.97 ns over the ``clk`` register and macro clock
pins, as ``scripts/clock_tree.tcl`` reads them with placement parasitics. Read
from that tree at ss:

- Each upper clkbuf_16 stage charged 0.25 to 0.3 pF of trunk and took 0.5 to
  1.1 ns (slew 0.4 to 0.47 ns), so the trunk alone used most of 3.5 ns.
- The builder hung the 93 clock gates at uneven depths. A gate over 256 flops
  needs about 1.3 ns below its CLK pin and one over 8 flops about 0.6 ns, and
  the builder evened this out with up to 1.6 ns of delay buffers ahead of the
  small branches. The deepest branch then set insertion for all.
- clkinv_16 drives 0.3 pF in about half the time of a clkbuf_16.

``flow/clock_tree_build.tcl`` now builds the ``clk`` tree, and
``clock_tree_synthesis`` builds only the small ``clk_temp`` tree:

- A clkinv_16 at the pin drives the trunk to the core's centre. Five levels of
  clkinv_16 split the sinks at the median of the longer side and end in 16
  taps at equal depth.
- Each gate gets one middle inverter and leaf inverters of up to 24 sinks,
  sized from a load estimate built from Liberty. A clkbuf_4 stands in for a
  gate over the 389 ungated flops and over each of the 14 SRAM clock pins.
- The 13 heaviest groups hang two inverters higher, which keeps the polarity.
  The other gates move to their tap, so the long wire to their flops lies
  below the gate, where it stops in idle. Groups that end early get clkbuf_4
  buffers below their gate until all end within 0.3 ns of the latest.

Trials on the placed database, each judged by the tree check at three corners
(func and shift gave the same figures). The first five built the tree only,
without timing repair.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - ss insertion / skew (ns)
     - ff insertion / skew (ns)
     - setup ss / hold ff (ns)
     - clock cells
     - hold buffers
   * - ``cts_root_port``
     - stock builder
     - 4.97 / 1.85
     - 1.98 / 0.76
     - +1.44 / +0.09
     - 1,338
     - 722
   * - ``cts_inv_tree``
     - own inverter trunk, clkbuf middles and leaves
     - 3.80 / 0.98
     - 1.61 / 0.46
     -
     - 353
     -
   * - ``cts_inv_leaves``
     - inverter middles and leaves, buffers ahead of gates
     - 3.67 / 0.48
     - 1.57 / 0.28
     -
     - 775
     -
   * - ``cts_sized``
     - stages sized from load, one port inverter
     - 3.59 / 0.45
     - 1.54 / 0.25
     -
     - 736
     -
   * - ``cts_moved_up``
     - heaviest groups two inverters higher
     - 3.26 / 0.32
     - 1.39 / 0.18
     - +1.99 / +0.10
     - 610
     - 96
   * - ``cts_all_at_taps``
     - every gate at its tap
     - 3.48 / 0.44
     - 1.48 / 0.22
     - +1.59 / +0.09
     - 693
     - 115
   * - ``cts_gates_at_taps``
     - moved-up groups kept, other gates at their taps (kept)
     - 3.28 / 0.35
     - 1.39 / 0.18
     - +1.24 / +0.10
     - 621
     - 92

``cts_moved_up`` times better, but its idle power was 16.9% of full load
against 15.6% for ``cts_gates_at_taps`` (19.0% with the stock tree), because
the long wires from each tap to its gate's flops then toggle in idle. The
kept tree reads 1.94 / 0.22 ns at tt. After global route (with the antenna
diodes that the check first took for sinks) it read 2.95 / 0.28 ns at ss and
1.23 / 0.13 ns at ff, with setup +0.75 ns and hold +0.09 ns, against -0.48 and
+0.05 ns for the stock tree.

Not checked in these trials: routed and extracted parasitics, and the rule
that trunks above pin access lie on met4 and met5; both are judged on the
final database. Balancing reads the check's met3 wire estimate, since that is
what the check reads before extraction. Idle power still misses 15%.

Which groups move up
--------------------

Until commit d79b5e7 a group moved two inverters up when it ended within
0.25 ns of the latest group, read once with every gate beside its flops.
Trials on the placed databases, each the clock tree stage's tree build and
balancing alone (no timing repair), read on placement parasitics with the
met3 estimate; a probe script printed each group's arrival:

.. list-table::
   :header-rows: 1

   * - trial
     - placement
     - rule
     - groups moved
     - latest before balancing
     - buffers
   * - ``tree_old_13``
     - RTL and scripts of 264e2b5 (as ``signoff_13``)
     - one window on the first arrivals
     - 16
     - 3.466 ns
     - 69
   * - ``tree_old_14``
     - RTL of 46bcda3 (as ``signoff_14``, same at 8 and 12 threads)
     - one window on the first arrivals
     - 1
     - 3.663 ns
     - 182
   * - ``tree_rounds``
     - as ``tree_old_14``
     - the window set again after a lone outlier
     - 17
     - 3.692 ns
     -
   * - ``tree_each_undone``
     - as ``tree_old_14`` / ``tree_old_13``
     - one group at a time, a move that makes the latest arrival later undone at once
     - 6 / 1
     - 3.583 / 3.634 ns
     - 123 / 168
   * - ``tree_rounds_after_taps``
     - as ``tree_old_14`` / ``tree_old_13``
     - gates at their taps first, then rounds by the window, a round undone if it gains under 0.05 ns
     - 1 / 0
     - 3.663 / 3.656 ns
     -
   * - ``tree_prefix``
     - as ``tree_old_14`` / ``tree_old_13``
     - the first 24 groups in order, kept up to the lowest latest arrival (kept)
     - 9 / 20
     - 3.525 / 3.428 ns
     - 95 (in ``signoff_16``) /

On the placement of 46bcda3 one group, ``u_iq_former``'s product gate,
ended 0.34 ns after every other (4.069 ns against 3.733 ns with every gate
beside its flops), so the old rule moved it alone and balanced the rest to
3.663 ns with 182 buffers; on the placement of 264e2b5 the heavy groups
ended together and 16 moved. A moved group adds its long wire to the upper
node two levels above its tap, which slows every group below that node:
in ``tree_rounds`` the grid SRAMs' groups under the nodes of two moved
ungated groups became the latest. The kept rule therefore reads the latest
arrival after each move; stopping at the first move that made it later gave
the figures of ``tree_each_undone``. The blank cells were not read.

Moves and removals on the routed wire
-------------------------------------

The tree stage judges its moves on placement estimates. On the route
stage of ``signoff_17`` the groups ended up to 0.27 ns later than those
estimates (``u_out_format``'s output gate, 3.659 against 3.391 ns at ss
without derates, and the coefficient words' gates in the south-east) and
up to 0.07 ns sooner (ungated clusters). Three gates without balancing
buffers then ended after the ECO's late goal of 3.4 ns, and the balance,
which can only remove buffers, took the latest of them (``u_delay_grid``'s
stage-2 gate, 3.524 ns) as its goal.

Since commit 3b17ed7 the ECO moves such gates two inverters up the tree on
the routed database before it balances, and then takes buffers off
ungated groups where their predicted start stays within 0.52 ns of the
predicted latest arrival. Trial ``eco_move`` reran the final stage on a
copy of the ``signoff_17`` build with the move and without the ungated
removal, and trial ``eco_move_ungated`` with both (commit 3b17ed7's
``flow/eco.tcl``); ``signoff_18`` is the whole run from a new checkout of
that commit. The figures come from ``make check-clock-tree``,
``check-idle-power`` and ``check-compliance`` on each final database.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_17``
     - ``eco_move``
     - ``eco_move_ungated``
     - ``signoff_18``
   * - gates moved on the routed wire
     - 0
     - 3
     - 3
     - 3
   * - balancing buffers removed from late groups / from ungated groups / added
     - 2 / 0 / 10
     - 5 / 0 / 0
     - 5 / 6 / 0
     - 4 / 4 / 0
   * - latest arrival predicted by the balance at ss
     - 3.524 ns
     - 3.354 ns
     - 3.354 ns
     - 3.385 ns
   * - insertion / skew at ss, max rules
     - 3.575 / 0.598 ns
     - 3.363 / 0.504 ns
     - 3.370 / 0.512 ns
     - 3.368 / 0.521 ns
   * - insertion / skew at tt, nominal rules
     - 2.016 / 0.342 ns
     - 1.902 / 0.278 ns
     - 1.910 / 0.283 ns
     - 1.913 / 0.303 ns
   * - insertion / skew at ff, min rules
     - 1.376 / 0.237 ns
     - 1.309 / 0.216 ns
     - 1.306 / 0.213 ns
     - 1.307 / 0.221 ns
   * - idle power
     - 15.8% (5.450 of 34.389 mW)
     - 15.8% (5.421 of 34.407 mW)
     - 15.7% (5.395 of 34.373 mW)
     - 15.7% (5.396 of 34.371 mW)
   * - trunk nets below met4 beyond pin access
     - 134 of 400
     - 131 of 387
     - 130 of 381
     - 129 of 384

The moved gates are ``u_delay_grid``'s stage-2 gate and ``u_cordic_vector``
gates 13 and 11 in all three, 0.420 to 0.453 ns sooner each by the
balance's reading. A reading of the idle window's power per cell on
``eco_move`` gave the 34 balancing buffers of ungated groups 0.248 mW in
all: about 14 uW each on the clusters of 24 flops and 4 to 7 uW on the
SRAM pins' groups. Sign-off's timing was read on ``signoff_18`` only
(``runs/signoff_18.rst``); the two trials were not signed off.

Middle cells split in the tree stage
------------------------------------

Until this change the ECO split the middle inverter of a group with more
than eight leaves when one of its leaves missed the clock-pin slew at tt
(five middles, 9 to 18 leaves, in ``signoff_18``). Its twins and their
nets were routed by the ECO's route, with met1 to met3 open, and 11 of
the 16 trunk nets that the final stage of ``signoff_18`` added below met4
were theirs. The tree stage now splits every group with more than eight
leaves into parts of at most six, cut along the longer side of the
leaves' spread, each part on a middle cell of its own sized for its part
(``tree_middle_leaves``, ``tree_part_leaves``), so the twins are trunks of
the trunk pass. On the placement of ``signoff_18`` 13 gated groups split
(ungated groups have at most six leaves) and the tree stage read:

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_18``
     - this change
   * - latest arrival with every gate at its tap, placement estimates
     - 4.056 ns
     - 4.040 ns
   * - groups moved up, latest arrival after the moves
     - 9, 3.525 ns
     - 10, 3.554 ns
   * - balancing buffers
     - 95
     - 100
   * - clock buffers and inverters added
     - 703
     - 724

The ECO's clock balance reads a group's leaves on its middle cell and its
twins, and adds a buffer ahead of all of them. The ECO's split is kept,
outside the build, in ``retired/eco_middle_split.tcl``.

Laying out each group's gate, buffers and middle cells as a row of
abutting cells beside its tap, so that their short nets stay within their
pins' windows, was tried on the same placement (trial ``tap_chains``) and
dropped: the trunk
pass's violations fell below 100 after 22 iterations, the router turned to
its guide-tile iterations, and one worker of the first of them ran alone
for over 20 minutes on the trunks' large guides; the run was stopped.
