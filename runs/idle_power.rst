Idle power and the clock tree's ungated branches
================================================

The idle-power check (``make check-idle-power``, ``scripts/idle_power.sh``)
simulates the routed or placed netlist through a workload with the stream
active and then stalled, clocks running, and reads standard-cell power at
tt_025C_1v80 over each window. The limit is 15% of full load. It read 14.5%
in ``signoff_2`` and 16.0% on the route stage of ``route_3``, after leaf
clusters over 0.12 pF had been split to meet the clock-pin slew at tt.

Where idle power goes
---------------------

Breakdown of the 5.35 mW idle figure of ``route_3`` (route-stage database,
its extracted parasitics and its idle-window activity; instance power summed
by name class in one OpenROAD session):

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - idle power (mW)
   * - upper tree (port inverter and the five inverter levels to the taps,
       32 cells; the class, selected by name, also held the 33 cells of the
       upper grid walkers' gated groups, whose clock stops at idle)
     - 65
     - 1.55
   * - registers (clock pins of the ungated ones; gated ones are stopped)
     - 5,291
     - 1.34
   * - ungated leaves
     - 65
     - 0.90
   * - ungated middle inverters
     - 30
     - 0.83
   * - ungated stand-ins and their balancing buffers
     - 68
     - 0.48
   * - clock gates (their clock pins)
     - 93
     - 0.20
   * - everything else
     - 
     - 0.03

Under the 30 ungated groups (23 of registers, 7 of one SRAM clock pin each)
stand 30 stand-ins, 30 middle inverters, 65 leaves and 38 balancing
buffers for about 400 registers: the ungated registers are scattered over
the die (stream parser 87, the six grid walkers 24 each, the SRAM pin
registers 11 a macro, the coefficient unit 33, a few elsewhere), so their
leaves drive few registers over long wire, and the load split of the leaves
adds more of them.

Attempts at the clock-tree stage
--------------------------------

Each variant is a clock-tree stage run from the same placement, with the
idle check on its placement parasitics (which read about a point above the
routed figure: 16.9% here against 16.0% routed for the same tree), and the
clock-pin slew at tt on the same parasitics.

.. list-table::
   :header-rows: 1

   * - variant
     - idle share
     - clock pins over 135 ps at tt (estimate)
     - balancing buffers
   * - tree of ``route_3`` (leaves of every group split over 0.12 pF)
     - 16.9%
     - 0, worst 134.9 ps
     - 120
   * - ungated leaves not split, registers moved to their macro pins
     - 15.7%
     - 160 (144 under ungated leaves), worst 199 ps
     - 85
   * - as above, ungated groups of 48 registers instead of 30
     - 15.7%
     - not read
     - 163
   * - every leaf split, registers moved to their macro pins (commit cb90cb7)
     - 17.0%
     - 0, worst 134.9 ps
     - 69
   * - as above, ungated leaves as clock buffers (input capacitance a fifth
       of the inverters'), stand-ins as inverters to keep the polarity
     - 16.9%
     - 0, worst 120.7 ps under ungated leaves
     - 90

Not splitting the ungated leaves gains 1.2 points but breaks the clock-pin
slew that sign-off judges; larger groups gain the same and double the
balancing buffers; buffer leaves save their input capacitance and spend it
again in their own second stage. The flow keeps the split (commit cb90cb7);
its route stage ``route_4`` read 16.0% again (5.316 of 33.249 mW, extracted),
and idle power stays open: what would close it is fewer ungated registers,
that is clock enables on the walkers' and SRAM pin registers, which load on
every cycle in the frozen RTL, and no RTL change was made for it here.

Data-driven clock gates (branch ``data-gating``)
------------------------------------------------

The gates that close it without an RTL change are data-driven: the floorplan
gives a group of ungated flops a clock gate on the RTL's own cell, with the
OR of D xor Q over the group as its enable, so that a flop is clocked
exactly when its value changes (``flow/data_gating.tcl`` on the branch). The
flops come from the gating report of ``signoff_8`` and its setup slack at ss
(``scripts/data_gating_list.tcl`` on the branch). Each variant below ran from
synthesis to the clock tree, with the idle check on placement parasitics as
in the table above; the tree of ``signoff_8``'s scripts read 17.0% (5.684 of
33.390 mW) there.

.. list-table::
   :header-rows: 1

   * - variant
     - idle share at the tree stage
     - setup
   * - 221 flops with at least 3.5 ns of slack, the SRAM pin flops without
       their reset in the enable, two levels of or4
     - 12.3% (3.927 of 31.931 mW)
     - -0.18 ns on a walker gate's enable before the tree stage's repair,
       +0.16 ns after
   * - 134 flops with an asynchronous reset and at least 4.0 ns (commit
       741f1e0)
     - 15.3% (5.013 of 32.840 mW)
     - -0.80 ns at global route: the two or4 stages took 1.28 and 1.87 ns
   * - 200 flops: those, and the SRAM pin flops with ``rst_mem_n`` in their
       group's enable; the OR as a NOR and NAND tree (commit 2ccca97)
     - 12.7% (4.069 of 32.026 mW)
     - +0.88 ns after the tree, -0.46 ns at global route on one enable (its
       last inverter drives the wire to the gate, which the tree builder
       moves to its tap)

The SRAM pin flops carry most of the saving, since each macro's pin flops
had a leaf of their own. Without the reset in the enable they would stay
unknown in a four-state simulation of the netlist after reset, which is why
the first variant was not taken further.

The third variant ran on as a whole build, beside ``signoff_9``. Its
detailed route ended after 64 iterations with 116 violations, 110 of them
shorts, mostly between the SRAM pin gates' middle clock nets
(``clk_*_u_cg_addr1_u_cell_middle_net``) and the SRAM macros, where the
same route without the data-driven gates ends clean after 32 iterations.
The gates, their enable trees and their clock groups crowd the macro pin
edges, where the SRAM pin flops are placed. The build was stopped there,
no later build has the gates, so the branch is not on the main line and
idle power stays open. A reading of the change against the statement of work,
by a reader who had no part in it, found nine faults and a latent one in
the list's generator. The branch's design review lists the seven that
concern the design, with their fixes (C2 to C8); the name-order grouping
(C7) is not fixed, and the enables that scan cannot test (C8) are only
stated. The other two were the default thread count of the flow, which the
branch lowered to seven to run beside ``signoff_9``, and the opening
comments of the new files.
