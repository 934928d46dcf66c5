Release 1.2 run
===============

``signoff run signoff/depth_cal.toml --release`` (``signoff`` 1.6d) at
commit 46b684e, from 20:22 to 20:43, on the build of ``signoff_20``: the
database, GDS and synthesized netlist that ``make signoff`` of
``signoff_20`` judged, built by the flow scripts of commits f698d5f and
f9eca52, which the release's scripts equal (the first make ran every stage
up to the final stage's fill at f698d5f, the second the last touch-up
stage, the GDS and the checks at f9eca52). The release's RTL includes the
bank-control repair of commit 46bcda3 and the bench the reset-release
check of commit a92b75c. ``make views`` and ``make check-views`` ran on
this database inside ``signoff_20`` and passed (abstract, the three
Liberty models, and the six hand-off SDCs to the last digit of sign-off's
worst slacks).

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  drc          3 of 3 items passed, 1279 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS depth_cal: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check of the command passed, the lock and the figures' record against
``runs/signoff.csv`` among them. Setup +0.820 ns at ss, hold +0.0515 ns at
ff, no pin over slew or capacitance, no antenna, DRC or LVS fault.

What the release does not meet
------------------------------

The project's own checks on the same database miss two targets of the
specification, and both stand in ``signoff/pending``:

- idle power, 15.6% of full load (5.369 of 34.434 mW) against 15%;
- the clock-trunk layer rule, 105 of 400 trunk nets with met1 to met3
  wire beyond pin access (padding, bands and signals on met5 are at zero).

Release 1.2 is therefore signed off by the command but does not meet
every target.
