Sign-off run ``signoff_11``: SIGNOFF FAIL, the same three slew pins
===================================================================

``make signoff SIGNOFF_FLAGS=--record`` at commit fd2fc19 on the build of
``signoff_10``. Only the touch-up step's recipe had changed, so make rebuilt
that step (second and third touch-ups, fill), the GDS, the command and the
own checks. Eight threads. ``signoff`` 1.6d.

What it showed
--------------

The third touch-up read the extraction after the last antenna rounds and
sized up six drivers (36 nets routed again), but not the one that failed:

.. code-block:: text

   touch-up, pass 1: 6 drivers over 0.6375 ns, 6 changed
   touch-up, pass 2: 0 drivers over 0.6375 ns, 0 changed
   FAIL  electrical   17 of 19 items passed, 174 s
         fail slew/func/ss_100C_1v60: 3 pins over; worst u_coef_interp/u_ram/u_pins/u_capture0/captured[10]$_DFF_P_/SCD 0.8131 ns (at most 0.75), u_coef_interp/u_ram/u_pins/u_capture0/captured[29]$_DFF_P_/Q 0.8131 ns (at most 0.75)
   SIGNOFF FAIL depth_cal (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Cause
-----

The diagnosis of ``signoff_10`` was wrong. The net was never missed by the
extraction: the touch-up reads the timer's list of pins over the margin and
looks each pin up in the database by name, and the timer prints
``captured[29]`` where the database holds ``captured\[29\]``. The lookup
returned nothing and the touch-up passed over the pin in silence, as it did
over every pin of an instance with a bus bit in its name, most flops among
them. The ECO's slew-margin pass looks pins up the same way.

Fix
---

The touch-up looks a pin up again with the instance's brackets escaped, and
stops on a pin or port that it finds under neither name (commit 68ef7bf).
On a copy of this run's final database it found the flop and sized it up
with three other drivers. The ECO keeps the old lookup for now, since a
change there rebuilds the whole final stage; its touch-ups now catch what
it passes over. ``signoff_12`` rebuilds both touch-up steps on this build.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_10``
     - ``signoff_11``
   * - pins over the slew limit at ss
     - 3 (0.813 ns)
     - 3 (0.813 ns, same net)
   * - worst setup slack, ss
     - +0.984 ns
     - +0.984 ns
   * - worst hold slack, ff
     - +0.0049 ns (shift); func +0.040 ns
     - +0.0048 ns (shift, same path); func +0.039 ns
   * - clock-pin slew at tt
     - 128.6 ps
     - 128.6 ps
   * - idle power (own check)
     - 15.7%
     - 15.7% (5.322 of 33.858 mW)
   * - trunk nets below met4 (own check)
     - 108
     - 108
   * - DRC, LVS, antenna
     - clean
     - clean
