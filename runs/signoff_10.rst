Sign-off run ``signoff_10``: SIGNOFF FAIL, three slew pins
==========================================================

``make signoff SIGNOFF_FLAGS=--record`` at commit 0a1163c on the build of
``signoff_9``. The touch-up's inputs had changed, so make rebuilt the final
stage's second and third steps (the routing faults, both touch-ups, fill)
on the ECO step of that empty build, and then the GDS, the command and the
own checks. Eight threads. ``signoff`` 1.6d.

What it showed
--------------

The repeated check worked where it reads: the first touch-up changed 155,
then 14 drivers (157 sized up, 12 buffered in all), the second 25, then 1.
Three pins stayed over the limit, all on one net that no touch-up had
flagged.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 136 s
         fail slew/func/ss_100C_1v60: 3 pins over; worst u_coef_interp/u_ram/u_pins/u_capture0/captured[10]$_DFF_P_/SCD 0.8131 ns (at most 0.75), u_coef_interp/u_ram/u_pins/u_capture0/captured[29]$_DFF_P_/Q 0.8131 ns (at most 0.75)
   SIGNOFF FAIL depth_cal (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Cause
-----

The cause given here was wrong (``signoff_11``): the touch-up had passed
over this pin because it could not find it by name. The reading at the
time follows.

``captured[29]`` (sdfxtp_1) drives the D pin of ``rdata[29]`` beside it
and, as the next flop of its scan chain, the SCD pin of ``captured[10]``
(sdfxtp_2) 133 um away. The second touch-up read that net under 0.6375 ns,
and the antenna rounds after it (with the antenna buffer and the route of
open nets) routed it again. Nothing read the extraction after those rounds.

Fix
---

The touch-up stage reads the extraction once more after its last antenna
rounds, and a third touch-up changes any driver over the margin and routes
it with its own rounds before the fill (commit fd2fc19). The recipe lives
in the make file, which now counts among the stage's inputs, so only the
touch-up step runs again on this build (``signoff_11``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_9``
     - ``signoff_10``
   * - pins over the slew limit at ss
     - 7 (0.868 ns)
     - 3 (0.813 ns)
   * - worst setup slack, ss
     - +0.984 ns
     - +0.984 ns
   * - worst hold slack, ff
     - +0.0049 ns (shift)
     - +0.0049 ns (shift, same path); func +0.040 ns
   * - clock-pin slew at tt
     - 128.3 ps
     - 128.6 ps
   * - idle power (own check)
     - 15.7%
     - 15.7% (5.323 of 33.860 mW)
   * - trunk nets below met4 (own check)
     - 109
     - 108
   * - DRC, LVS, antenna
     - clean
     - clean
