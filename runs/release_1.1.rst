Release 1.1 run
===============

``signoff run signoff/depth_cal.toml --release`` (``signoff`` 1.6d) at
commit dacfbed, on the same build as ``signoff_8``: the database, GDS and
synthesized netlist that ``make signoff`` of ``signoff_8`` judged, built by
the flow scripts of commit 3b3a017, which the release's scripts equal. The
build reused the route stage of ``route_4`` by content and was not made
from an empty build folder. ``make views`` and ``make check-views`` ran on
this database inside ``signoff_8`` and passed (abstract, the three Liberty
models, and the six hand-off SDCs to the last digit of sign-off's worst
slacks).

Verdict
-------

.. code-block:: text

   SIGNOFF PASS depth_cal: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  lvs          11 of 11 items passed, 732 s
   PASS  drc          3 of 3 items passed, 1415 s
   PASS  record       21 of 21 items passed, 0 s

Every check of the command passed, the figures' record against
``runs/signoff.csv`` among them. Setup +0.988 ns at ss, hold +0.0037 ns at
ff (mode shift), no pin over slew or capacitance, no antenna, DRC or LVS
fault.

What the release does not meet
------------------------------

The project's own checks on the same database miss two targets of the
specification, and both stand in ``signoff/pending``:

- idle power, 15.7% of full load (5.308 of 33.850 mW) against 15%;
- the clock-trunk layer rule, 106 of 365 trunk nets with met1 to met3
  wire beyond pin access (padding, bands and signals on met5 are at zero).

Release 1.1 is therefore signed off by the command but does not meet
every target.
