Clock trunks and met5 in detailed routing
=========================================

In ``signoff_2`` the compliance report failed on three routing rules at once:
217 of 377 clock trunk nets had wire on met1 to met3 beyond pin access, 121
signal nets had wire on met5 and 168 shapes lay in the met5 bands. The
antenna miss and the 5.45 ns slew at ``din0[25]`` of the coefficient SRAM
were one of those met5 nets. The detailed router has one layer range for all
nets, and it had met5 open for the trunks, so signals took it too. The ECO
had routed after the band blockages were deleted.

How the installed router treats layers and guides
-------------------------------------------------

Each point below was seen on this design's global-route database of
``signoff_2`` (old clock tree), in runs of the trunks alone (about 2 minutes
each at 6 to 8 threads).

- A block-level routing blockage is a cost, not a wall. With met1 to met3
  blocked outside a window of 1.5 um around every trunk pin, the router
  reported no violation and still ran 123 trunks across the blockages
  (compliance report on that database), for example
  ``u_delay_grid/clk_stage3``: 6.90 um on met1 and 6.80 um on met2 between
  a pad buffer and its clock gate, 10 um apart.
- Giving the trunks met4 and met5 guides over their bounding box, widened by
  six global-route cells up and down so that met5 beyond the nearest band and
  strap lay inside them, left 102 trunks faulty. Routing the faulty ones again
  in passes of their own, with no two trunks' windows meeting and the others
  held as special nets, left 29 of 29 faulty: the blockage was crossed even
  with nothing else in the way.
- Special-net shapes used as a keep-out gave shorts inside the pin windows,
  so the router did not read them as the rectangles that were written.
- The obstruction of a cover cell as large as the die is a real obstruction:
  the router reports a short against it and routes around it. With windows
  of 1 um around whole pins it ended with no violation and 105 of 376 trunks
  faulty, now because a trunk ran through the windows of neighbouring clock
  cells: the gate, the middle inverter and the balancing buffers of a group
  stand together at their tap, and a clkinv_16 pin is 10 um long.
- With a square window of ±1.2 um about the centre of each pin's largest
  shape, 27 trunks stayed faulty and 173 violations were left after 64
  iterations (115 shorts against the keep-out, mostly on met1 at pin access),
  in 991 s.
- The router keeps its view of the design from its first call in a
  session. A second call in the same session, after the signal nets had
  been set aside as special nets and put back, still took them as special
  and stopped with over 1,000 DRT-0218 errors; the repair passes of the
  isolation trial above ran in one session and are void for that reason.
  Each detailed route that follows such a change needs a session of its own.
- Other traps: a port net without its pins crashes the router
  (``processBTermsAboveTopLayer``); a special net that keeps its guides
  stops it with DRT-0218; guides written back in the order read are
  reversed, which also gives DRT-0218, so they are written in reverse; and
  holding routed trunks as special nets (their shapes copied to special
  wires, the wire detached) crashes the router in ``updateDbAccessPoints``
  once it has routed, seen twice, the second time on the trunk pass's
  database of this change after 13 minutes of signal routing.

Fix
---

The route stage (``flow/trunks.tcl``, ``flow/route_trunks.tcl``) routes the
trunks first and alone: the signal nets are set aside as special nets
without guides, met1 to met3 are blocked by the cover cell outside a window
of ±1.6 um about each trunk pin, met5 is blocked in the bands, and the router
stops after 30 iterations, since the signal pass clears what is left.
Further passes that routed faulty trunks again, a set whose windows do not
meet at a time, with only their own windows open beside the other trunks'
lower-layer wire, were tried and dropped: with that wire widened by 0.3 um
the cover cell gave 9,699 spacing violations against the via enclosures,
and with 0.8 um one worker of the sixth iteration ran for over 8 minutes at
40% of the die, twice. Every later detailed route (the signal pass, each antenna
round and the ECO, one session each) blocks met5 by the cover cell everywhere
but over the trunks' own met5 wires and vias, widened by 1.8 um, more than the
met5 spacing, so that no signal can take met5 and no shape can enter a band.
Tree cells are locked whenever a repair legalizes, so that no trunk is routed
again by the signal router. The band blockages stay in the database and are
deleted only where the abstract is written.

On the clock tree of this change, the trunk pass left 69 of 408 trunks with
wire below met4 beyond pin access, with 138 violations left after 30
iterations, in 256 s.

Result
------

Route stage of this change (commit 734877b, clock tree with leaves split by
load), compliance report on ``build/route/depth_cal.odb`` after the signal
pass, four antenna rounds and fill:

.. list-table::
   :header-rows: 1

   * - rule
     - ``signoff_2`` (after its ECO)
     - route stage, this change
   * - trunks below met4 beyond pin access
     - 217 of 377 nets
     - 116 of 409 nets (69 after the trunk pass)
   * - signal nets on met5
     - 121
     - 0
   * - shapes in the met5 bands
     - 168
     - 0
   * - cells in padding sites
     - 4
     - 0

The trunk count rose from 69 to 116 in the signal pass, which rips up and
reroutes trunks where it finds violations, with met1 to met3 open to them.
Holding the trunks as special nets through that pass would stop it, but the
router crashes on held nets (above).

Two nets of the coefficient SRAM's port-1 address, ``addr1[2]`` and
``addr1[3]``, end the antenna rounds as shorts against the macro on met1
(478 um each, across the macro): their flops sit west of the macro and the
port-1 pins face the east edge. With met5 now closed to signals they can no
longer hop over the macro, each round added diodes by the pin (eleven on
``addr1[2]``), and one antenna violation and these two shorts were left
after four rounds of 47 to 64 iterations (about 19 minutes each). The
signal pass itself had ended with no violation.

ECO stage of this change
------------------------

On the extracted route stage the ECO read +0.62 ns of setup and +0.04 ns of
hold, added 45 output buffers, found 1,403 slew violations with its 15% in
hand, resized 1,338 cells and inserted 67 buffers, 3 hold buffers, and sized
up the 21 leaf drivers listed at tt; 6,086 nets were routed again. Its route
ended after 64 iterations with the same two shorts against the coefficient
SRAM, and the first antenna round took 33 nets to 2. The run was stopped
after the second round for time, and the fill stage then failed its
placement check (DPL-0033): ten of the sized-up leaf drivers overlapped
taps or neighbours, because the ECO had locked every tree cell, resized ones
too, before it legalized. The ECO now leaves resized tree cells free. No
whole sign-off run has judged this flow yet.

Trunks held through the signal route
------------------------------------

The signal route of ``signoff_18`` raised the trunk count from 80 (after
the trunk pass) to 114, and its four antenna rounds to 117. Of the 37 nets
added, 13 had a violation left by the trunk pass (46 trunks did); the
other 24 were rerouted where the router met violations of signal nets.
Since this change the route stage holds every trunk that the trunk pass
left without a violation while the signals are routed
(``flow/trunks.tcl``, FROZEN TRUNKS): its wire is detached from the net,
the net is parked like the signal nets of the trunk pass, its pins lose
the access points that the trunk pass stored, and the wire's shapes on
met1 to met5 and their cuts become the obstructions of a second cover
cell. After the route the wires go back to their nets.

How it was found, each step on a copy of a build, with the router at 12
threads:

- Marking the trunks with the database's fixed flag for nets
  (``setFixedBump``) changed nothing: the signal route of ``signoff_18``'s
  trunk-pass database ended with the same violations at every iteration
  and the same 114 trunks.
- Parking the trunks with their wire still on them made the router's
  memory grow by about 3 GB every 15 seconds in one thread after pin
  access; it was stopped at 40 GB.
- With the wire detached and its shapes in a cover cell, the router
  routed the signals to no violation and then stopped as it wrote its
  result back (DRT-0300, no preferred access point), also with met1 and
  met2 left out of the cover. On the routed database of ``signoff_18``,
  where a route has nothing to do and takes four minutes, the same hold
  gave a segmentation fault at the same point, and with the pins' stored
  access points cleared it ran clean, with every layer but li1 in the
  cover and no pin left without an access point.

Trial ``trunk_hold`` (the tree stage of this change on the placement of
``signoff_18``, below): the trunk pass left 70 of 404 trunks faulty and
43 with a violation; the other 361 were held, and the signal route ended
with no violation after 10 iterations in 1,149 s and 81 trunks faulty.
The first antenna round's route began with 1,865 violations (1,408 in
``signoff_18``) and the rounds ended clean after three, with 86 trunks
faulty on the route stage's database (117 of 383 in ``signoff_18``).
