Sign-off run ``signoff_7`` (stopped before DRC)
===============================================

``make signoff SIGNOFF_FLAGS=--record`` at commit 6e04b81, on the final
stage of ``signoff_6`` with the slew touch-up added (a copy of that build,
so that only the new step ran). ``signoff`` 1.6d. The run was stopped by
hand while DRC ran, to give its cores to the run on the second touch-up
(``signoff_8``); DRC, the idle-power and compliance checks and the views
were not judged on this database.

The touch-up
------------

.. code-block:: text

   touch-up: 140 drivers over 0.6375 ns, 134 sized up, 6 buffered
   touch-up: 730 nets to route again

Its route ended with no violation in 11 minutes. The antenna rounds then
found 14 nets, and 1, 1 and 1 in the next three rounds, and stopped after
four with one net still over the ratio, though 26 diodes had been added
to it.

Verdict of the checks that ran
------------------------------

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 156 s
           fail nets: 1 nets break an antenna rule: u_phase_grid/u_ram_f0/net1104 on met4 at u_phase_grid/u_ram_f0/u_macro/addr0[6] (ratio 14452.53, at most 8190.08)
   FAIL  electrical   17 of 19 items passed, 173 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst u_delay_grid/u_lower_walker/_4052_/Y 0.8365 ns (at most 0.75), u_delay_grid/u_lower_walker/_4074_/A2 0.8365 ns (at most 0.75)
   PASS  slack        45 of 45 items passed, 173 s
   PASS  routing      6 of 6 items passed, 301 s
   PASS  lvs          11 of 11 items passed, 644 s

Every other check that had run by then passed, and so did the own scan,
four-state, macro-pin, clock-tree and gating checks.

Causes
------

* ``u_delay_grid/u_lower_walker/_4052_`` (a ``nor4_1``) was not over the
  margin when the touch-up read it, but the touch-up sized its load
  ``_4074_`` from ``o21ai_2`` to ``o21ai_4``, and a single pass does not
  judge the driver again.
* ``net1104`` runs from ``wire1104`` (``buf_12``) 376 um north into
  ``addr0[6]`` of the phase SRAM, on met4 at the pin. Neither cell moved
  in the touch-up, so the net was most likely rerouted by the router's own
  repair while it routed the touch-up's nets (not traced). The repair's
  diodes did not bring the met4 piece at the pin under the ratio.

Commit 3b3a017 runs the touch-up a second time after the antenna rounds,
and gives each macro input still over the ratio a buffer beside the pin.
