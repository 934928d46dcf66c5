depth_cal integration notes
===========================

``depth_cal`` is handed to the chip as one hard block of 2801.1 x 1867.4 um.
It holds the seven SRAM macros and about 59,000 standard cells, and it is
supplied, clocked and tested through the pins listed below. ``make views``
writes the hand-off views from the routed database: GDS, the LEF abstract,
Liberty timing models at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 (mode
func), the netlist, SPEF, and an SDC for each mode (func, shift) at each of
those corners. The SDCs differ only in the register that the port budgets
are referenced to, which is the one nearest the mean clock arrival at that
corner.

Every figure in these notes comes from run ``signoff_20`` (commit f9eca52),
the database of release 1.2, unless another run is named. That run and the
release run on its database ended in SIGNOFF PASS. Two of the
project's own targets are missed on it, idle power and the clock-trunk
layer rule (see Open items), so the block is not signed off as a whole.

Abstract and met5 bands
-----------------------

The abstract blocks met1 to met4 over the whole block. On met5 it blocks only
the strips between the chip's sensor readout bands, so the bands are open to
the chip. Band ``k`` runs from ``y = 15 + 40 k`` to ``25 + 40 k`` um above the
block's lower edge, for ``k`` = 0 to 46, across the full width. The block's
met5 power straps and its met5 clock trunks lie in the 30 um strips between
the bands.

In the layout of ``signoff_20`` the compliance report finds no block shape
in the bands and no signal wire on met5, and the views' abstract check
(``make check-views``) passed on that database.

Ports
-----

Signal pins sit on met3 on the west and east edges and on met2 on the south
edge. Positions are pin centres along the edge, from the block's origin.

.. list-table::
   :header-rows: 1

   * - ports
     - edge, layer
     - position (um)
     - clock
     - budget
   * - ``s_axis_tdata[63:0]``, ``s_axis_tuser[2:0]``, ``s_axis_tlast``,
       ``s_axis_tvalid``
     - W, met3
     - y = 844.9 to 1029.9
     - ``clk``
     - input delay 5.0 ns
   * - ``s_axis_tready``
     - W, met3
     - y = 1032.6
     - ``clk``
     - output delay 5.0 ns
   * - ``m_axis_tdata[31:0]``, ``m_axis_tuser``, ``m_axis_tlast``,
       ``m_axis_tvalid``
     - E, met3
     - y = 880.3 to 972.7
     - ``clk``
     - output delay 6.25 ns
   * - ``m_axis_tready``
     - E, met3
     - y = 975.5
     - ``clk``
     - input delay 6.25 ns
   * - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``
     - S, met2
     - x = 1201.3 to 1217.8
     - ``clk``, mode shift
     - input delay 16 ns (40% of 40 ns)
   * - ``scan_out[7:0]``
     - S, met2
     - x = 1219.7 to 1232.6
     - ``clk``, mode shift
     - output delay 16 ns
   * - ``rst_n``
     - S, met2
     - x = 1389.0
     - asynchronous
     - none, see Resets
   * - ``clk``
     - S, met2
     - x = 1396.3
     -
     - 12.5 ns, 40 ns in shift
   * - ``clk_temp``
     - S, met2
     - x = 2240.9
     -
     - 100 ns, 40 ns in shift
   * - ``rst_temp_n``
     - S, met2
     - x = 2242.7
     - asynchronous
     - none, see Resets
   * - ``temp_req``, ``temp_data[11:0]``
     - S, met2
     - x = 2244.6 to 2266.6
     - ``clk_temp``
     - input delay 40 ns (40% of 100 ns)
   * - ``temp_ack``
     - S, met2
     - x = 2268.5
     - ``clk_temp``
     - output delay 40 ns
   * - ``VDD``, ``VSS``
     - met5 straps
     - see Power feed
     -
     -

The budgets are maximum delays outside the block, measured from the mean
arrival of the clock at the block's registers, and each has a minimum delay
of 0 ns. The block's sign-off assumes a sky130_fd_sc_hd__buf_2 driving every
input and 15 fF on every output. The timing models leave the driver out and
take every input, the clock pins included, as ideal, so the chip adds the
delay of its own drivers once. Ports are registered at the boundary and each is
buffered. The scan ports carry no budget in mode func, nor the stream and
temperature ports in mode shift. Those paths are held to one period inside
the block. The function behind the ports is given in the
*depth_cal interface*, sections Ports and Port timing.

Clocks
------

``clk`` enters at a clkinv_16 at the pin, which drives an inverter trunk to
the core's centre. The tree keeps the polarity, so registers take the rising
edge of the pin. ``clk_temp`` has a small tree of its own. Pin capacitance in
the timing model at ss is 0.043 pF on ``clk`` and 0.027 pF on ``clk_temp``.

The chip's tree should balance the block's ``clk`` pin against the insertion
below. Insertion is the latest arrival of the rising ``clk`` edge at any of
the 5,275 ``clk`` flops and 14 macro clock pins. Skew and insertion come from
the project's own clock tree check on the routed database, extracted
separately at each corner with that corner's rules and without derates. The mean arrivals, against which the port budgets
are set, come from sign-off's clocks check.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` insertion
     - ``clk`` skew
     - ``clk`` mean arrival
     - ``clk_temp`` mean arrival
   * - ss_100C_1v60
     - 3.410 ns
     - 0.554 ns
     - 3.166 ns
     - 1.495 ns
   * - tt_025C_1v80
     - 1.920 ns
     - 0.314 ns
     - 1.785 ns
     - 0.819 ns
   * - ff_n40C_1v95
     - 1.320 ns
     - 0.233 ns
     - 1.214 ns
     - 0.550 ns

Modes func and shift give the same figures. The
specification's limits are 0.6 ns of skew and 3.5 ns of insertion at every
corner, and all three corners meet both. Builds from the same files differ
from placement on, and the final stage balances each build's tree on its
own routed wire; the chip's tree should take the figures of the database
that it receives.

The hand-off timing models are written from the routed parasitics, one
corner a session, and their clock-tree paths are compared with the routed
timing by the views' own check.

Power feed and IR drop
----------------------

The block's supply pins are its met5 straps: 46 ``VDD`` straps centred at
``y = 48 + 40 k`` um and 46 ``VSS`` straps centred at ``y = 29 + 40 k`` um,
each 3 um wide and running from x = 10.12 um to 2790.82 um (``VSS`` to
2790.92 um). The chip's met5 straps meet them at the west and east edges.
Note that the abstract's met5 blockage
also covers the 10 um between each strap end and the block edge, so the
chip's strap must be drawn onto the pin there rather than routed to it. The
SRAMs' own supply pins are connected inside the block.

Sign-off's static IR analysis feeds every strap at both of its ends (x =
11.6 um and 2789.3 um, 92 points on each net) with ideal supplies. At the
full-load power of 99.1 mW at tt_025C_1v80, in which each SRAM counts 5 mW
on top of its Liberty power, the worst drop is 0.28% on ``VDD`` (4.98 mV at
``u_phase_grid/u_ram_f0``) and 0.27% on ``VSS`` (4.93 mV at
``u_phase_grid/u_ram_f1``). The drops of the chip's grid and the block's add,
so the chip must hold its own drop at the strap ends to about 2.7% to keep
the specification's 3% per rail at the block's worst pin.

Power for the camera module
---------------------------

Three figures are given for the module's thermal budget, with standard cells
and SRAMs apart. All are at tt_025C_1v80 with extracted parasitics, on the
activity of the testbench's workload run simulated on the routed netlist
without cell delays, so glitch power is left out.

- Full load is the workload's sustained stream of 26,417 pixels at one pixel
  per clock (330.2 us).
- Idle is a 50 us window after the pipeline has drained, with no input beats
  and both clocks running.
- The frame average weights full load by 1/4 and idle by 3/4, since the
  stream is active for a quarter of each frame and stalled for the three
  quarters in which the sensor integrates.

.. list-table::
   :header-rows: 1

   * - part
     - full load
     - idle
     - frame average
   * - standard cells
     - 34.43 mW
     - 5.37 mW
     - 12.64 mW
   * - SRAMs, from their Liberty
     - 29.70 mW
     - 29.70 mW
     - 29.70 mW
   * - total
     - 64.13 mW
     - 35.07 mW
     - 42.33 mW
   * - SRAMs at 5 mW each, added as for IR
     - 35.0 mW
     - 35.0 mW
     - 35.0 mW
   * - total with the added SRAM power
     - 99.13 mW
     - 70.07 mW
     - 77.33 mW

The full-load and idle rows come from the project's idle-power check, which
splits standard cells from SRAMs in both windows. Idle standard-cell power is
15.6% of full load, over the specification's 15% (see Open items).
Sign-off's power check reads 99.15 mW for the same full-load window
(standard cells, 29.70 mW SRAM Liberty and 35.0 mW added). The frame averages are computed here from the
check's figures.

Every SRAM figure rests on the macros' Liberty, which exists for the typical
corner only. It charges the same energy at each edge of both macro clocks
whether the port is selected or not, so SRAM power does not change between
full load and idle. The 512x32 macros draw 4.44 mW each and the 256x32 macro
3.08 mW. The 5 mW per SRAM is the specification's IR assumption, and
sign-off adds it to the Liberty power, so the last row is an upper bound. The
standard-cell figures do not depend on the SRAM models.

Resets
------

``rst_n`` and ``rst_temp_n`` are active low, assert asynchronously and are
released inside the block through reset synchronizers. They have no port
budget, and inside the block their paths are bounded at 12.5 ns. Each must be
held low for at least 300 ns (three ``clk_temp`` periods, 24 ``clk`` cycles)
with both clocks running, because the macro pins see ``rst_n`` two ``clk``
edges late and the handshake synchronizers must clear on both sides.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - survives
   * - ``rst_n``
     - the pipeline and all ``clk`` control state, ``CTRL`` (back to 0xF),
       both coefficient banks of each frequency (zero, not loaded), the latest
       temperature reading, and the ``clk_temp`` side of the temperature
       interface
     - the contents of all seven SRAMs (grid tables and coefficients)
   * - ``rst_temp_n`` alone
     - the ``clk_temp`` side of the temperature interface, a transfer in
       flight included
     - everything in the ``clk`` domain, the latest reading included

``s_axis_tready``, ``m_axis_tvalid`` and ``temp_ack`` are low while ``rst_n``
is low, and ``temp_ack`` also while ``rst_temp_n`` is low. After ``rst_n``
rises, ``s_axis_tready`` stays low until the grid decoders have loaded their
resident words. The outcome of every reset case is given in the
*depth_cal specification*, section Resets.

Loading the tables before the first frame
-----------------------------------------

All tables travel as configuration beats on the input stream (the
*depth_cal interface*, section Configuration beats). The host loads them in
this order:

1. Release both resets and wait for ``s_axis_tready``.
2. Write the six grid tables (targets 1 to 6, addresses 0 to 340), in any
   order. No line runs yet, so every write lands at once, also in the words
   that the decoders already hold.
3. Write ``CTRL`` (target 0) if a map or the wiggling correction is to be
   off. Its reset value 0xF turns all of them on.
4. Write the coefficients (target 7) last, as a packet that ends with a beat
   with ``s_axis_tlast`` high. At degree 3 words 0 and 1 of each bin are
   read.
5. Let the temperature sensor complete one handshake.
6. Send the first start of subframe of each frequency at least 64 cycles
   after the later of the rise of ``temp_ack`` and the packet's last beat,
   with no configuration beat in between and ``m_axis_tready`` high. That
   subframe then uses the new coefficients (*depth_cal specification*,
   section Coefficient sets).

A subframe that starts sooner keeps the set in use, which after reset is
zero, so its pixels carry the uncorrected bit (``m_axis_tdata[29]``). Pixels
before the first start of subframe are dropped. A coefficient write cancels a running interpolation, which is why
the coefficients come last. After ``rst_n`` alone the SRAM contents are
kept, so only ``CTRL`` (if it was not 0xF) must be written again, and the
coefficients return with the next temperature reading. In operation, grid
rows are rewritten between lines.

Scan and test mode
------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - functional
     - 0
     - 0
     - ``clk`` 80 MHz, ``clk_temp`` 10 MHz
   * - shift
     - 1
     - 1
     - ``clk`` and ``clk_temp`` both at 25 MHz and in phase
   * - capture
     - 1
     - 0
     - not a timed mode (see below)

``scan_mode`` bypasses the reset synchronizers and opens every clock gate,
and ``scan_en`` is also the gates' test enable. Both must be tied low in
functional operation.

All 5,290 flops are scan flops, stitched into eight chains from
``scan_in[k]`` to ``scan_out[k]``. Chains 1 and 5 hold 662 flops and the
others 661, so a full load takes 662 shift cycles. Chain 7 passes one lockup
latch (sky130_fd_sc_hd__dlxtn) where it goes from the ``clk_temp`` flops to
``clk`` flops, and no chain inverts. The chain order is in the hand-off
netlist. No scan description for a pattern tool (STIL or scan DEF) is
written. The project's scan shift simulation passed all eight chains on the
routed netlist in ``signoff_20``.

Estimates and what was not checked
----------------------------------

- The SRAMs have a typical timing view only. The SDC widens it by 10% at
  every corner, and every path through a macro at ss and ff rests on it,
  including the half-cycle read into the capture flops. The hand-off timing
  models are written without derates, so their paths through the macros
  rest on the typical view alone.
- SRAM power is the typical Liberty's, with no deselected state, and the
  5 mW per SRAM is an assumption. All power figures are at the typical corner
  and leave out glitch power.
- The IR drop assumes ideal supplies at the strap ends.
- The own clock tree check extracts each corner with the kit's own rules
  (max at ss_100C_1v60, nom at tt_025C_1v80, min at ff_n40C_1v95) and the
  kit's nominal via resistance, as the hand-off SPEF does.
- Capture with ``scan_mode`` high is not a timed mode. Mode func times
  capture paths with ``scan_mode`` low, and mode shift times shifting only.
  No test patterns or fault coverage were produced.
- The hand-off timing models are written for mode func only.

Open items
----------

These misses bear on integration. Their causes are in the run record
*Sign-off run signoff_20* and in the open items of the project's notes.

- Idle standard-cell power is 15.6% of full load against 15%.
- 105 of 400 clock trunk nets have wire on met1 to met3 beyond pin access;
  this is inside the abstract's blockage and does not touch the chip.
- The worst hold margin at ff is 51.5 ps, in both modes, into the scan
  input of ``u_phase_offset/total[0][141]``, a path inside the block.
- Release 1.1 (the database of ``signoff_8``) predates the repair of the
  coefficient bank control: in it, a temperature reading taken while the
  output stalls right after a start of subframe replaces the coefficient
  set that the subframe took. Release 1.2 holds the repair.
