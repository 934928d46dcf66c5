ECO run ``eco_5``: slew margin on extracted nets, and a short over the coefficient SRAM
=======================================================================================

``make final gds`` at commits 00b0740 to c98597a on the route stage of
``route_4`` (its antenna rounds and fill run again, with the same result,
since the pin-access retry and the route of open nets joined their
inputs), eight threads.

Cause of the slew misses of ``signoff_4``
-----------------------------------------

In a session that reads the route's extraction, ``u_delay_grid/_2172_/Y``
(an ``o21ai_0`` driving 30 fF) reads 1.48 ns before the ECO's repair and
still 1.48 ns after it, with the cell unchanged, although the repair
reported no violation left:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
       final |     +0.2% |    1333 |      72 |           646 |         0
   2172 Y slew 1.479757 master sky130_fd_sc_hd__o21ai_0
   violators: 15

``repair_design`` has no estimate for a net that it has changed, so it
stops short of its 15% margin: wire buffers that it sized read 0.74 ns
here and 0.79 ns at sign-off. The SRAM output ``dout1[10]`` of the
coefficient macro read 29.6 fF here, as at sign-off, and was left as well.
The fix (commit 00b0740) is a pass after the repair that reads the slews on
the extracted nets against 0.6375 ns, sizes each driver up within its
function, buffers the net half way to its loads where the driver is the
largest of its kind, and buffers every SRAM output over 85% of the view's
27.56 fF beside its pin:

.. code-block:: text

   slew margin, pass 1: 119 drivers over 0.6375 ns, 92 sized up, 27 buffered
   slew margin, pass 2: 33 drivers over 0.6375 ns, 7 sized up, 0 buffered
   sram output margin: 12 outputs over 0.023426 pF buffered
   [INFO RSZ-0032] Inserted 6 hold buffers.
   eco: 6667 nets to route again

Global route of the ECO
-----------------------

The first attempt stopped at the incremental global route with
``GRT-0232`` (routing congestion too high). The same session without the
margin pass passes it, and with ``-allow_congestion`` reads about 1,600
gcell overflows on met1 and met3 either way (1,622 without the pass,
1,722 with it), while the route that followed in ``signoff_4`` ended
clean. The ECO now allows the overflow; its route ended with no violation
in 14 minutes.

The short over the SRAM
-----------------------

The first antenna round (40 nets, 75 diodes) left one violation that 50
iterations of the router did not remove, and the second round (3 nets, 7
diodes) kept it:

.. code-block:: text

   violation type: Short
       srcs: inst:u_coef_interp/u_ram/u_macro net:net3470
       bbox = (2272.1000, 820.5200) - (2750.6400, 820.6600) on Layer met1

``net3470`` runs from a repair buffer west of the coefficient SRAM to the
register of ``addr1[1]`` east of it. The round's repair gave it a diode and
rerouted it in its own global route, which put it on met5 straight over
the macro (``met5 2270.1 814.2 2766.9 821.1``); the router keeps met5 to
the clock trunks there and found no way inside that guide. The ECO's own
global route had taken the net round the SRAM's north edge. A full global
route in a trial session, with met5's capacity set to zero, still chose
met5 over the macro, so the guide was not mended by the global router.

The fix (commit c98597a) splits the final stage: ``build/final/eco.odb``
ends after the antenna rounds, and a new step routes every net that the
stage's router reports again, on the guides it had in the ECO's database,
in a session of its own, then runs the antenna rounds and fill. Here it
routed ``net3470`` with no violation in one minute, and the antennas were
clean.

What followed
-------------

``signoff_5`` failed on electrical alone, with 228 of its 263 slew misses
on walker nets that the ECO's route had taken round the overflowed gcells
(``runs/signoff_5.rst``). Commit 1595657 replaces the incremental global
route, and its allowed overflow, with a plain global route of the nets
without wire.

Not judged here
---------------

The route stage's antenna rounds and the ECO's global route can still give
other signal nets met5 guides (197 signal nets carry them at the route
stage); the router keeps them off met5, and only a guide over a macro has
led to a fault so far.
