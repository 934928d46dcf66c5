ECO run ``eco_4``: input buffers, no weak buffers, and a router stop
====================================================================

``make final gds`` at commits 70c6794 and fa27820, on the route stage of
``route_4``, eight threads. The run did not finish: no database came out of
it, and the released database stays that of ``signoff_3``.

ECO repair (commit 70c6794)
---------------------------

.. code-block:: text

   [INFO RSZ-0027] Inserted 56 sky130_fd_sc_hd__buf_4 input buffers.
   [INFO RSZ-0028] Inserted 45 sky130_fd_sc_hd__buf_4 output buffers.
   middle split: clk_u_delay_grid_u_cg_stage2_u_cell_middle, 17 leaves in 3 parts
   ...
   [INFO RSZ-0034] Found 1409 slew violations.
   [INFO RSZ-0036] Found 15 capacitance violations.
   [INFO RSZ-0039] Resized 1333 instances.
   [INFO RSZ-0038] Inserted 72 buffers in 646 nets.
   [INFO RSZ-0046] Found 6 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   eco: 6500 nets to route again

The ECO's own route ended with no violation (33 min).

The router's stop
-----------------

The first antenna round (43 nets over the ratio, 75 diodes) stopped at 20%
of its first iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_phase_grid/u_lower_walker/resident_state\[0\]$_DFFE_PN0P_/RESET_B does not have access point

The ECO's route had routed that pin's net (``net541``) in its own session
with the cell at the same place (1342.28, 786.08 um, MX), and the pin-access
counts of the two sessions were the same (4 pins without an access point in
304 instance patterns). The stop repeated at six threads. In a trial that
moved the cell one site west inside the round's session, the round ran past
that point (stopped by hand at 60% of its first iteration, so not known to
finish).

Commit fa27820 makes a round that stops so move the named cell one site west,
legalize, drop the wires of its nets and run again. In this run the retry
moved the cell, the round ran again to no violation, and the second round
found no antenna violation; but the fill stage then stopped:

.. code-block:: text

   Error: finish.tcl, 22 the design has unrouted nets

Five nets were left without wire, all on the moved register: ``_0219_``,
``resident_state[0]``, ``resident_state[3]``, ``clk_ungated_23_leaf_0_net``
and ``scan_enable_leaf_net_602852``, each still with its guides; the reset
net, whose wire was dropped too, was routed. A global route of the moved
cell's nets (incremental, in the retry's session) left their guides as they
were, so that is not the missing piece, and it was not kept. Why the router
left those five nets unrouted was not found. The retry therefore does not
work yet, and the flow at commit fa27820 stops at the fill stage on this
design.

What was not judged
-------------------

The ECO changes of commit 70c6794 (input buffers; ``buf_1``, ``buf_2``,
``clkbuf_1`` and ``clkbuf_2`` kept out of the repair) have no sign-off run:
the electrical miss and the shift-mode hold miss of ``signoff_3`` stay open
with their ``signoff_3`` figures.

For release 1.0 the flow scripts are set back to those of commit 3a76419,
which built the released database of ``signoff_3``, so that the release
builds what it ships; the ECO change of commit 70c6794 and the retry of
commit fa27820 stay in the history as the next step, with the router stop
above still to be solved.

A later trial on the database that the fill stage refused: one more
detailed route in a session of its own (the signal pass's own procedure,
met5 kept to the trunks) routed the five open nets and ended with no
violation, so a route of what is left open after the antenna rounds is the
piece the retry lacked.
