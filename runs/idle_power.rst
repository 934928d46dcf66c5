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
edges, where the SRAM pin flops are placed. (That diagnosis was incomplete:
those middle nets belong to the RTL's own gates of the port-1 address flops,
see the next section.) The build was stopped there,
no later build has the gates, so the branch is not on the main line and
idle power stays open. A reading of the change against the statement of work,
by a reader who had no part in it, found nine faults and a latent one in
the list's generator. The branch's design review lists the seven that
concern the design, with their fixes (C2 to C8); the name-order grouping
(C7) is not fixed, and the enables that scan cannot test (C8) are only
stated. The other two were the default thread count of the flow, which the
branch lowered to seven to run beside ``signoff_9``, and the opening
comments of the new files.

Second attempt: 134 flops, and trunks kept off the macros
---------------------------------------------------------

The middle nets that shorted belong to the RTL's own gates of the SRAMs'
port-1 address flops (``u_pins/u_cg_addr1``), present in every build. The
2 kB macro has ``addr1[0]`` and ``addr1[1]`` on its north edge, ``addr1[2]``
to ``addr1[6]`` on its east edge and ``addr1[7]`` and ``addr1[8]`` on its
south edge, and the flops stand at their pins, so the gate's middle net
has leaves on both sides of the macro. The trunk pass routed such nets on
met4 straight over the macro, dropped between its straps into its met1 to
met3, and left the shorts to the signal pass, which routes within the
trunk's guides and could clear them only in some builds (``signoff_9`` to
``signoff_13`` did, the branch's builds did not). Runs of the trunk pass
alone, on the same global-route databases:

.. list-table::
   :header-rows: 1

   * - trunk pass
     - violations left (against macros)
     - trunks below met4 beyond pin access
     - time
   * - as on the main line, 200-flop list
     - 818 (189)
     - 150 of 505
     - 737 s
   * - met4 blocked over each macro by the keep-out cell, 200-flop list
     - 933 (206)
     - 137 of 505
     - 757 s
   * - as above, and the met4 and met5 guide box grown round each macro it
       meets, 200-flop list
     - 1,437 (391)
     - 170 of 505
     - 1,192 s
   * - as on the main line, 134-flop list (build ``dg14`` below)
     - 815 (235)
     - 123 of 539
     - 795 s
   * - met4 guide with a hole over each macro, box grown round it, no
       keep-out over macros, 134-flop list (commit eaeb342)
     - 255 (4)
     - 124 of 539
     - 609 s

A blocked area inside a guide is still entered: the router takes the short
over a long detour within its 30 iterations. A guide that leaves the macro
out on met4 keeps the trunk off it. The guide change is on the branch only.

The list was cut to the 134 flops with an asynchronous reset outside the
SRAM pin modules (commit 2af88b8), with the NOR and NAND enable tree. Two
whole builds from an empty build folder at seven threads ran beside
``signoff_13``:

- ``dg14`` (commit 2af88b8): idle power at the clock-tree stage 15.0% of
  full load on placement parasitics (4.947 of 32.926 mW; 17.0% without the
  gates), worst setup slack +1.09 ns after the tree and +0.13 ns at global
  route, no overflow. Its signal pass read 586 violations at the eighth
  iteration (163 on the main line) after a trunk pass with 235 shorts
  against the macros, and it was stopped.
- ``dg15`` (commit eaeb342, the guide change): trunk pass 276 violations, 2
  against macros, 131 of 539 trunks below met4. The signal pass came to 2
  violations at its fifteenth iteration and ended there after 64: two
  signal nets, ``u_coef_interp/issue_word[1]`` and a scan-enable leaf net,
  each 478 um on met1 straight through the coefficient SRAM, where their
  global route had crossed it.

``dg15`` was stopped after its signal pass, since its final stage and
sign-off would not have ended within the session. Own checks on its route
stage's database (``build/route/detailed.odb``, before the antenna rounds
and the ECO; the idle check extracts it itself):

.. code-block:: text

   idle power: PASS, idle 4.6570 mW is 14.2% of full load 32.8959 mW (at most 15%)
   gating: PASS, 5018 of 5273 flops on clk behind a clock gate (95.2%, at least 90%)
   trunks   clock trunk nets on met4 and met5 beyond pin access   540 nets ...   169
   padding  one free site each side of cells with 5 or more signal pins   ...   3

Idle power is met there with 0.8 points in hand; the routed figure of the
main line fell 0.3 points from its route stage to its final database
(16.0% at the route stage of ``route_4``, 15.7% in ``signoff_8``). The three
padding faults are the global route's diodes, which the first antenna round
legalizes. The trunk rule is worse than on the main line (169 of 540
against 108 of 365 at the end of ``signoff_12``): the gates add about
180 trunk nets (539 against 357 in the trunk pass of ``signoff_13``). What is left before the branch can join the main line: the two
signal nets through the coefficient SRAM (the final stage's route of
faulty nets on new guides is meant for such nets, and no run has shown
that it clears them here), and one whole run from an empty build folder to
sign-off.

Ungated balancing chains of clkbuf_1 (commit f698d5f)
-----------------------------------------------------

In ``signoff_19`` the 34 balancing buffers of ungated groups, all clkbuf_4,
drew 0.256 mW of the 5.458 mW idle figure. In the kit's Liberty a clkbuf_1
spends 0.016 pJ of internal energy a rising and falling edge at tt against
a clkbuf_4's 0.044 pJ, and reads 0.19 to 0.28 ns at ss into 3 to 10 fF
against 0.25 to 0.28 ns. Into a clkinv_16's 38 fF it reads 0.62 ns, so the
buffer that drives the middle cells is sized to their inputs (clkbuf_1 up
to one clkinv_4, clkbuf_2 up to a clkinv_8, clkbuf_4 above), and each
ungated group's count is set again from its measured stage delay. A first
trial of the tree stage with clkbuf_1 throughout, on the placement of a
rebuild of commit 911a878, read 0.74 to 0.80 ns for one clkbuf_1 into the
SRAM clock pins' middle inverters and left five such groups without a
buffer, up to 0.53 ns early; the sized last buffer replaced it.

Tree stage on that placement, idle check on placement parasitics:

.. list-table::
   :header-rows: 1

   * - tree
     - balancing buffers
     - idle / full load (mW)
   * - clkbuf_4 (commit 911a878)
     - 100
     - 5.754 / 34.071 (16.9%)
   * - ungated chains of clkbuf_1, last buffer sized (commit f698d5f)
     - 106
     - 5.694 / 34.013 (16.7%)

``signoff_20``, the first whole run with the chains, read 15.59% extracted
(5.369 of 34.434 mW), where ``signoff_19`` read 15.81%; its ECO also took
seven buffers off ungated groups, where that of ``signoff_19`` took one. The
run's idle power was not broken down by cell.
