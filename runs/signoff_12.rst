Sign-off run ``signoff_12``: SIGNOFF PASS
=========================================

``make signoff SIGNOFF_FLAGS=--record`` at commit 68ef7bf on the build of
``signoff_11``, whose stages up to the ECO came from the empty build of
``signoff_9`` (commit a6760c5; those stages' inputs are unchanged since).
The touch-up's lookup had changed, so make rebuilt the final stage's
second and third steps (routing faults, the three touch-ups, fill), the
GDS, the command, the own checks and the views. Eight threads.
``signoff`` 1.6d. It is not one run from an empty build folder.

The touch-ups
-------------

With flop outputs found by name, the touch-ups changed these drivers:

.. code-block:: text

   touch-up, pass 1: 158 drivers over 0.6375 ns, 158 changed      (first touch-up)
   touch-up, pass 2: 23 drivers over 0.6375 ns, 14 changed
   touch-up, pass 1: 26 drivers over 0.6375 ns, 26 changed        (second)
   touch-up, pass 2: 3 drivers over 0.6375 ns, 1 changed
   touch-up, pass 1: 6 drivers over 0.6375 ns, 6 changed          (third, after the last antenna rounds)
   touch-up, pass 2: 0 drivers over 0.6375 ns, 0 changed

The drivers that a later pass still lists without a change are those
buffered in an earlier pass, whose old net keeps its extracted wire in the
session until it is routed again.

Verdict
-------

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 830 s
   PASS  drc          3 of 3 items passed, 1590 s
   SIGNOFF PASS depth_cal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_8``
     - ``signoff_11``
     - ``signoff_12``
   * - pins over the slew limit at ss (worst)
     - 0 (0.631 ns)
     - 3 (0.813 ns)
     - 0 (0.633 ns, SRAM address pin)
   * - worst load against capacitance
     - 24.69 of 27.56 fF
     - 
     - 25.33 of 27.56 fF (SRAM output)
   * - worst setup slack, ss
     - +0.988 ns
     - +0.984 ns
     - +0.976 ns
   * - worst hold slack, ff
     - +0.0037 ns (shift)
     - +0.0048 ns (shift)
     - +0.0054 ns (shift, ``scan_in[4]``); func +0.039 ns
   * - clock-pin slew at tt
     - 126.2 ps
     - 128.6 ps
     - 128.5 ps
   * - IR drop
     - 0.277%
     - 0.277%
     - 0.277% (4.99 mV)
   * - placed cells
     - 59,265
     - 59,166
     - 59,166
   * - idle power (own check)
     - 15.7%
     - 15.7%
     - 15.7% (5.320 of 33.855 mW), missed
   * - trunk nets below met4 (own check)
     - 106
     - 108
     - 108 of 365, missed
   * - skew, insertion at ss (own check)
     - 0.531 / 3.167 ns
     - 0.532 / 3.169 ns
     - 0.531 / 3.171 ns

Scan shift, four-state simulation, macro-pin flops and the gated share
(92.6%) pass on the same database, and so do `make views` and `make
check-views`. What stays open: idle power and the
trunk rule in the own checks, and one run from an empty build folder on the
final scripts, which this is not.
