Route stage ``route_4``: registers at their macro pins, middles split in the ECO
==================================================================================

Flow from the clock-tree stage at commit cb90cb7 (placement of commit
734877b reused by content), eight threads.

Cause
-----

In ``route_3`` two nets of the coefficient SRAM's port-1 address
(``addr1[2]``, ``addr1[3]``) ended the antenna rounds as met1 shorts across
the macro, and one antenna violation was left after four rounds. The pins
lie on the macro's east edge, the registers that drive them stood about
500 um west of them, near the logic that feeds them, and with met5 closed to
signals the nets ran round the macro's north-east corner and down the strip
between the macro and its halo. The global route had put that last stretch
in a cell of which the macro covered 4.9 of 6.9 um; the signal pass routed
it, and the diodes that the antenna rounds then placed by the pins (eleven
on ``addr1[2]``) left no way in::

   violation type: Short
     srcs: inst:u_coef_interp/u_ram/u_macro net:u_coef_interp/u_ram/addr1\[2\]
     bbox = (2272.1000, 816.1000) - (2750.6400, 816.2400) on Layer met1

Fix
---

Before the clock tree (``flow/macro_pin_flops.tcl``, called from
``flow/cts.tcl``), a register that alone drives a macro input pin, directly
or through buffers that drive nothing else, and stands on the far side of
the macro's centre from the edge that holds the pin, moves out past the
halo in front of its pin; the buffers between go, and later repair buffers
its new nets again. Seventeen registers moved: the coefficient SRAM's
``addr1[0..3]`` and ``csb1``, and ``addr1[0]`` and ``addr1[1]`` of each grid
SRAM, whose pins face the die's north or south edge. Scan inputs of the
chain's next register are not counted as loads, and the installed
``remove_buffers``, given a list of cells, removed all 4,581 buffers of the
design in a trial, so the script takes the 15 buffers out itself.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - ``route_3`` (commit 734877b)
     - ``route_4``
   * - trunk pass
     - 69 of 408 trunks below met4 beyond pin access
     - 66 of 357, 333 s
   * - signal pass
     - no violation
     - no violation, 1,835 s
   * - antenna rounds
     - four, two shorts and one antenna net left
     - two: the first repaired 57 nets and ended with no violation, the
       second found none
   * - DRC left by the router
     - 2 (shorts against the coefficient SRAM)
     - 0
   * - compliance: trunks, padding, bands, signals
     - 116 of 409, 0, 0, 0
     - 92 of 358, 0, 0, 0 (3 padding faults after the signal pass, from
       diodes of the global-route stage, were legalized by the first
       antenna round)
   * - setup, hold at ss/ff, extracted
     - +0.38 / +0.05 ns
     - +0.82 / +0.05 ns
   * - clock tree at ss (own check, extracted)
     - skew 0.508, insertion 3.279 ns
     - skew 0.519, insertion 3.188 ns (tt 0.308 / 1.869, ff 0.228 / 1.318)
   * - idle power (own check, extracted)
     - 16.0%
     - 16.0% (5.316 of 33.249 mW; ``runs/idle_power.rst``)
   * - clock drivers over 135 ps at tt
     - 21, 135 to 175 ps
     - 22, 135 to 178 ps

There are 51 fewer trunk nets because the balancing placed 51 fewer buffers
(69 against 120) on this tree; which change of the groups' arrivals caused
that was not traced.

Clock-pin slew: the listed leaves are fed from a clkinv_16 middle inverter
with 10 to 17 leaves, whose output reads 0.40 to 0.46 ns at tt (0.453 ns on
the delay grid's stage-2 middle), so ``clk_u_delay_grid_u_cg_stage2_u_cell_leaf_14``,
already a clkinv_16, read 178 ps. The ECO (commit 3a76419) now splits such a
middle into parts of at most six leaves, each on a twin of the middle; four
middles split. On placement estimates the delay grid's stage-2 middle went
from 0.376 to 0.150 to 0.194 ns and its leaf 14 from 123 to 90 ps, and the
worst clock pin of the design from 123 to 98 ps.

A weakness found here: the diodes that the global-route stage places are not
legalized with padding in that stage; the route stage relies on the first
antenna round to do it, which would not run if the signal pass ended with no
antenna violation.
