Sign-off run ``signoff_9``: SIGNOFF FAIL, from an empty build
=============================================================

``make signoff SIGNOFF_FLAGS=--record`` at commit a6760c5 (flow scripts of
commit 3b3a017, as in ``signoff_8``) in a new checkout with an empty build
folder, at eight threads. Every stage ran, from synthesis to GDS, and then
the command and the own checks. ``signoff`` 1.6d.

What it showed
--------------

The build does not repeat ``signoff_8`` exactly: that run reused the route
stage of ``route_4`` and built its final stage in three steps on copies of
the build. The stages up to global route gave the same slack figures, the
route and the final stage did not, and the result differs in small ways.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 226 s
         fail slew/func/ss_100C_1v60: 7 pins over; worst u_gain_grid/u_lower_walker/_2441_/X 0.8678 ns (at most 0.75), u_gain_grid/u_lower_walker/_2443_/B 0.8678 ns (at most 0.75)
   SIGNOFF FAIL depth_cal (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, DRC (22 min) and LVS among them.

Cause
-----

The seven pins are the net of one xor2_1 (``_2441_``), which drives an
xnor2_4 at 0.02 pF. The flow's own extraction of the final database reads
the same 0.868 ns, so this is not a gap between the flow's extraction and
sign-off's. The second slew touch-up sized up 27 drivers and buffered 3 on
the first touch-up's route; a driver that is sized up presents a larger
input to its own driver, and the touch-up did not look again. In
``signoff_8`` its second pass changed 17 cells and happened to leave no
such net.

Fix
---

The touch-up now checks again after each change on the same extraction
(the timer reads the new input capacitance), up to four passes (commit
0a1163c). On a copy of this run's final database, with sign-off's
extraction rules, the first pass changed eight drivers (seven sized up, one
buffered) and the second found only the buffered one again and changed
nothing; that trial then stopped at legalization (DPL-0036), since the final
database already holds fill, which the flow adds only after this step. Only the final stage's second and third steps take it, so the
next run rebuilds them on this build (``signoff_10``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_8``
     - ``signoff_9``
   * - pins over the slew limit at ss
     - 0
     - 7 (0.868 ns)
   * - worst setup slack, ss
     - +0.988 ns
     - +0.984 ns
   * - worst hold slack, ff
     - +0.0037 ns (shift)
     - +0.0049 ns (shift, same path)
   * - clock-pin slew at tt
     - 126.2 ps
     - 128.3 ps
   * - placed cells
     - 59,265
     - 59,166
   * - idle power (own check)
     - 15.7% (5.308 of 33.850 mW)
     - 15.7% (5.326 of 33.860 mW)
   * - trunk nets below met4 (own check)
     - 106 of 365
     - 109
   * - skew, insertion at ss (own check)
     - 0.531 / 3.167 ns
     - 0.531 / 3.168 ns
