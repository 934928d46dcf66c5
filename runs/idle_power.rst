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
