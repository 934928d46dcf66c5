depth_cal specification
=======================

``depth_cal`` is the per-pixel depth calibration pipeline of the iToF depth SoC.
It takes the four correlation samples of each pixel from a 640x480 two-tap
sensor, corrects the tap gain, forms I and Q, finds phase and amplitude with a
CORDIC, removes the fixed-pattern phase offset and the pixel delay, and corrects
the wiggling error with a temperature-dependent polynomial. It accepts one pixel
per clock at 80 MHz in sky130 (sky130_fd_sc_hd) and holds its calibration tables
in six 512x32 and one 256x32 SRAM macros. The block is one flat level.

The ports, the configuration beat and the rules for requests that meet on one
resource are in the interface description. This note fixes the function, the
number formats, the pipeline, the memories, clocking and reset, and the
floorplan.

Function
--------

Each pixel beat carries four 12-bit samples ``s0`` to ``s3`` (unsigned). For
the pixel at column ``x`` and line ``y`` of a subframe of frequency ``f``:

1. Three grid maps are interpolated at ``(x, y)``: the tap-gain ratio ``g``,
   the fixed-pattern phase offset ``o`` and the pixel delay ``d``.
2. Tap B is corrected: ``gs1 = round(g * s1)``, ``gs3 = round(g * s3)``.
3. ``I = s0 - gs1`` and ``Q = s2 - gs3``.
4. A vectoring CORDIC gives the phase ``p = atan2(Q, I)`` and the amplitude.
5. ``pc = p - o - d``, modulo one turn.
6. The wiggling correction ``w = W(pc)`` is a polynomial of degree
   ``POLY_DEGREE`` (legal 3 to 6) with coefficients interpolated between
   temperature bins, and the output phase is ``pc - w``.

The output beat packs the phase, the amplitude, a confidence code and the
frequency index. Configuration beats in the same stream write the grid and
coefficient memories and the control register. They take one stream slot each
and produce no output beat.

Number formats
--------------

All arithmetic is in integers. ``>>>`` is an arithmetic (floor) shift and
``mod`` is taken on the unsigned value.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - format
   * - sample ``s0`` to ``s3``
     - 12
     - unsigned, 0 to 4095
   * - gain ratio ``g``
     - 16
     - unsigned U1.15, 32768 = 1.0, largest 65535 (1.99997)
   * - phase offset ``o``, pixel delay ``d``
     - 16
     - signed, one LSB = 2^-16 turn
   * - phase inside the pipeline (``p``, ``pc``)
     - 16
     - unsigned, one LSB = 2^-16 turn
   * - ``gs1``, ``gs3``
     - 13
     - ``(g * s + 2^14) >> 15``, 0 to 8190
   * - ``I``, ``Q``
     - 14
     - signed, -8190 to 4095
   * - CORDIC ``X``, ``Y``
     - 19
     - signed, two fraction bits
   * - CORDIC angle ``Z``
     - 18
     - unsigned, one LSB = 2^-18 turn
   * - amplitude
     - 12
     - unsigned, saturated at 4095
   * - wiggling coefficient ``c_k``
     - 16
     - signed, one LSB = 2^-16 turn
   * - Horner accumulator
     - 19
     - signed
   * - output phase
     - 14
     - unsigned, one LSB = 2^-14 turn
   * - temperature reading ``T``
     - 12
     - unsigned; bin ``T[11:7]``, fraction ``T[6:0]``

Arithmetic, step by step
------------------------

Grid points and interpolation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A grid has 31 rows of 41 points at a 16-pixel pitch, point ``(i, j)`` at pixel
``(16 i, 16 j)``. Point ``i`` of a row is its anchor plus the deltas 1 to ``i``,
modulo 2^16. The gain grid reads the 16-bit result as unsigned, the offset and
delay grids as signed.

Coordinates clamp to the last point: ``gx = min(x >> 4, 40)`` with ``fx = x & 15``,
or ``fx = 0`` when ``x >= 640``; ``gy = min(y >> 4, 30)`` with ``fy = y & 15``,
or ``fy = 0`` when ``y >= 480``. The right and lower neighbours are
``gx1 = min(gx + 1, 40)`` and ``gy1 = min(gy + 1, 30)``. With ``P(i, j)`` the
point values::

    A = P(gx, gy)  * (16 - fx) + P(gx1, gy)  * fx
    B = P(gx, gy1) * (16 - fx) + P(gx1, gy1) * fx
    V = (A * (16 - fy) + B * fy + 128) >>> 8

``V`` is the map's value for the pixel. A map that the control register turns
off gives 32768 (gain) or 0 (offset, delay) instead.

Tap gain and I/Q
~~~~~~~~~~~~~~~~

``gs1 = (g * s1 + 16384) >> 15`` and ``gs3`` alike; ``I = s0 - gs1``,
``Q = s2 - gs3``.

CORDIC
~~~~~~

The vector is first folded into the right half plane: if ``I < 0`` then
``X = -4 I``, ``Y = -4 Q``, ``Z = 2^17``; otherwise ``X = 4 I``, ``Y = 4 Q``,
``Z = 0``. Sixteen iterations ``i = 0 .. 15`` follow::

    if Y >= 0:  X, Y, Z = X + (Y >>> i), Y - (X >>> i), Z + A[i]
    else:       X, Y, Z = X - (Y >>> i), Y + (X >>> i), Z - A[i]

with ``Z`` modulo 2^18 and the angle table ``A`` (2^-18 turn)::

    32768 19344 10221 5188 2604 1303 652 326 163 81 41 20 10 5 3 1

The phase is ``p = ((Z + 2) >> 2) mod 2^16``. The amplitude is
``a = (X * 39797 + 2^17) >> 18`` (39797 is 2^16 divided by the CORDIC gain
1.64676, rounded). If ``a > 4095`` the amplitude is 4095 and the saturation flag
is set. ``I = Q = 0`` gives phase 0 and amplitude 0.

Offset and delay
~~~~~~~~~~~~~~~~

``pc = (p - o - d) mod 2^16``.

Wiggling correction
~~~~~~~~~~~~~~~~~~~

With ``D = POLY_DEGREE`` and ``u = pc`` (the phase as a fraction of a turn,
``u / 2^16``), Horner's scheme runs from the top coefficient::

    acc = c_D
    for k = D-1 down to 0:
        acc = (acc * u + c_k * 2^16 + 2^15) >>> 16

``acc`` stays within 19 signed bits for every legal degree. The output phase is
``q = (pc - acc) mod 2^16`` and the output field is ``q >> 2``. A coefficient set
of zeros gives ``acc = 0``, so the phase passes uncorrected.

Confidence
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bit of the field
     - meaning
   * - 4
     - saturation: the amplitude saturated or a sample equals 4095
   * - 3
     - uncorrected: the wiggling correction was off for this pixel, or its
       coefficient set has not been loaded since reset
   * - 2 to 0
     - amplitude bits 11 to 9

Coefficient interpolation
~~~~~~~~~~~~~~~~~~~~~~~~~

For a reading ``T`` with bin ``b = T[11:7]`` and fraction ``t = T[6:0]``, each
coefficient ``k`` of each frequency is::

    c_k = c_k[b] + (((c_k[b+1] - c_k[b]) * t + 64) >>> 7)    for b <= 30
    c_k = c_k[31]                                            for b = 31

so readings from 3968 up use bin 31 alone. The result always lies between the
two bin values.

Stream framing
--------------

A beat with ``s_axis_tuser[2] = 0`` is a pixel. The pixel with
``s_axis_tuser[0] = 1`` starts a subframe at ``x = 0``, ``y = 0``, and its
``s_axis_tuser[1]`` sets the frequency index of the whole subframe; the index
bit of later pixels is ignored. After a pixel with ``s_axis_tlast = 1`` the next
pixel starts the next line (``x = 0``, ``y + 1``); otherwise ``x`` counts up.
``x`` saturates at 2047 and ``y`` at 1023, and the clamp above applies. A start
of subframe may come at any pixel, also inside a line (an early start). Pixels
that arrive after reset before the first start of subframe are accepted and
dropped, and give no output beat.

Lines of any length from one pixel up are accepted. The output keeps the input
order, with ``m_axis_tuser`` and ``m_axis_tlast`` copied from the pixel.

Pipeline
--------

Every stage register loads only when the pipeline advances. The pipeline
advances on one registered signal, ``advance``, which the output formatter
derives from ``m_axis_tready`` through its two-entry skid buffer. ``s_axis_tready``
is ``advance`` and the grid decoders' readiness, both from flops, so a beat is
accepted only in a cycle in which the pipeline moves. A stage that holds no
pixel carries a bubble, and a stage group's clock gate opens only when a pixel
enters it.

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - work
   * - 1
     - ``stream_parser``
     - input register, beat decode, coordinates, configuration decode
   * - 2, 3
     - ``grid_decoder`` x3
     - bilinear interpolation from prefetched points; samples delayed
   * - 4, 5
     - ``iq_former``
     - tap-gain products (partial products and compression, then the final
       add); offset and delay summed
   * - 6
     - ``iq_former``
     - I and Q
   * - 7 to 14
     - ``cordic_vector``
     - fold and two iterations per stage
   * - 15
     - ``cordic_vector``, ``phase_offset``
     - amplitude scaling and saturation; offset and delay subtraction
   * - 16 to 15+2D
     - ``wiggle_horner``
     - one multiply-add per two stages: partial products and compression into
       a sum and carry pair, then the 3:2 row with the coefficient and the
       final add
   * - 16+2D
     - ``out_format``
     - correction subtract, confidence, packing, output register and skid
       buffer

Latency is counted in rising edges of ``clk`` from the edge at which the input
handshake completes to the first edge at which ``m_axis_tvalid`` is sampled high
for that pixel. For every pixel accepted while ``m_axis_tready`` has stayed
high since the pipeline last held no pixel, it is ``16 + 2 D``, so 22 at
degree 3, 26 at degree 5 and 28 at degree 6. The downstream filter takes line
timing from the sensor's line sync at a fixed offset, so the latency is a
constant of the build and never above 28. Throughput is one pixel per clock
over lines and subframes, with no bubble between them.

Every multiplier is written out as ``mult_carry_save``: partial products and a
compression tree, registered as a sum and carry pair. The next stage folds in
the addend with a 3:2 row and does the carry-propagate add. A whole 16x16
product with its final add is about 1 ns too long for one stage at the slow
corner, and a third stage per Horner step would break the latency bound.

Size
----

The planned size is about 59,000 placed standard cells at degree 3, in place
of the plan's 37,000 at degree 5. The block has 50,777 logic cells as
synthesized and 59,123 in the routed design of run ``signoff_2``, without
taps and fill, on 0.432 mm2 of cell area. The plan's figure matches the stock
synthesis script (36,800 cells at degree 5, run ``synth_stock``), which maps
every adder to a ripple chain of the kit's full adders. At ss that mapping
misses setup by 9.2 ns in the CORDIC, whose stages each hold four 19-bit
add/subtracts in series. The flow therefore synthesizes with the area script
and without full-adder extraction, so that every adder is built as a
parallel-prefix adder. These adders use more and smaller cells for about the
same cell area. The setting applies to every adder, so the multipliers' final
adds grow too. The run record *Synthesis script and adder mapping* compares
the scripts.

.. list-table::
   :header-rows: 1

   * - run
     - degree
     - synthesized
     - placed
   * - ``synth_stock``, stock script
     - 5
     - 36,800
     - not recorded (setup -9.2 ns before placement)
   * - ``place_d5``
     - 5
     - 57,999
     - 60,899
   * - ``place_d3``
     - 3
     - 50,777
     - 53,568
   * - ``signoff_2``, routed
     - 3
     - 50,777
     - 59,123

The degree moves the size most, about 3,600 synthesized cells per degree.
The build takes the degree within 3 to 6 whose placed count comes nearest the
plan, and every legal degree lands above 37,000, so it uses degree 3 (latency
22). Throughput and the timing budgets are the same at every degree. The
specification's ceiling is 74,000 cells. The clock tree, timing repair and
the ECO add the cells between placement and the routed design.

Synthesized logic cells by unit, from the synthesis statistics of the netlist
that ``signoff_2`` checked (clock gates included, SRAM macros left out):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - of which
   * - ``wiggle_horner``
     - 10,459
     - 505
     - three ``mult_carry_save``, 8,332 cells
   * - ``cordic_vector``
     - 8,532
     - 478
     -
   * - ``grid_decoder`` ``u_delay_grid``
     - 7,657
     - 963
     - two row walkers 5,258, SRAM wrappers 442
   * - ``grid_decoder`` ``u_phase_grid``
     - 7,586
     - 963
     - two row walkers 5,209, SRAM wrappers 442
   * - ``grid_decoder`` ``u_gain_grid``
     - 7,540
     - 963
     - two row walkers 5,176, SRAM wrappers 442
   * - ``iq_former``
     - 4,300
     - 333
     - two ``mult_carry_save``, 3,358 cells
   * - ``coef_interp``
     - 3,003
     - 614
     - SRAM wrapper 219
   * - ``out_format``
     - 603
     - 99
     -
   * - ``stream_parser``
     - 520
     - 132
     -
   * - ``phase_offset``
     - 496
     - 203
     -
   * - ``temp_if``
     - 37
     - 31
     -
   * - three ``reset_sync``
     - 20
     - 6
     -
   * - top level
     - 24
     - 0
     -
   * - total
     - 50,777
     - 5,290
     - 93 clock gates

Memories
--------

All memories are the kit's OpenRAM macros behind the wrappers ``sram_512x32``
(sky130_sram_2kbyte_1rw1r_32x512_8) and ``sram_256x32``
(sky130_sram_1kbyte_1rw1r_32x256_8). Port 0 reads and writes, port 1 reads.
Both macro clocks are ``clk``.

Wrapper timing
~~~~~~~~~~~~~~

A request presented in cycle ``n`` is loaded into the wrapper's pin flops at the
end of cycle ``n``. The macro samples it at the next edge and drives read data
after the following falling edge, 0.4 to 0.6 ns into the low phase. A capture
flop at each ``dout`` pin loads it at the end of cycle ``n + 2``, and a second
register in the wrapper loads it at the end of cycle ``n + 3``. Read data is
therefore valid in cycle ``n + 4``, flagged by the wrapper's read-valid output.
Capture flops load on their own read-valid enable through a clock gate, never on
the pipeline advance, so a read issued just before a stall is never lost.
Chip selects are high (deselected) in every cycle without a request.

A write presented in cycle ``n`` updates the array in cycle ``n + 2``. A read on
either port presented in cycle ``n + 1`` or later returns the new word. A port-1
read of the address that port 0 writes in the same cycle is undefined in the
macro, so the requester never presents one: that read waits one cycle.

Grid memory layout
~~~~~~~~~~~~~~~~~~

One 512x32 macro holds one map of one frequency. Grid row ``j`` is 44 bytes in
11 words at addresses ``11 j`` to ``11 j + 10``; 341 words are used. Byte ``k``
of the row is word ``k >> 2``, bits ``8 (k & 3) + 7`` down to ``8 (k & 3)``.
Bytes 0 (low) and 1 (high) hold the 16-bit anchor (point 0), byte ``i + 1``
holds delta ``i`` (signed 8-bit, point ``i`` minus point ``i - 1``) for
``i = 1 .. 40``, and bytes 42 and 43 are unused.

.. list-table::
   :header-rows: 1

   * - macro instance
     - map and frequency
   * - ``u_gain_grid.u_ram_f0``, ``u_ram_f1``
     - gain ratio, frequency 0 and 1
   * - ``u_phase_grid.u_ram_f0``, ``u_ram_f1``
     - phase offset
   * - ``u_delay_grid.u_ram_f0``, ``u_ram_f1``
     - pixel delay

Row walkers
~~~~~~~~~~~

Each grid decoder has two row walkers. The walker of row ``gy`` reads port 0,
the walker of row ``gy1`` reads port 1, of the macro of the subframe's
frequency. A walker holds the running point value and the word of the next
deltas, and needs one new word every 64 pixels, which it prefetches. While a
line runs, each walker also fetches word 0 of its row for the next line, so the
next line starts without a bubble.

Word 0 of rows 0 and 1 of both frequencies stays resident in each decoder, so a
start of subframe, early or not, of either frequency adds no wait and its
first pixels use the right rows.

``s_axis_tready`` stays low after reset until the resident words are loaded.
When a pixel with TLAST is accepted and the next line's word 0 is not yet held
(after a line of ``n`` < 8 pixels, for up to ``8 - n`` cycles if
``m_axis_tready`` has been high from the ``clk`` edge before the one that
accepted the line's first pixel),
``s_axis_tready`` is low in the next cycle and stays low until it is. The
decision uses the accepted TLAST itself, not a registered copy.

Configuration writes and held words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A configuration write to a grid memory goes through port 0 and is compared with
the address of every word that the decoder holds (resident words, line-start
words, delta words) and of every read in flight that returns before the write
is visible. A matching held word, or the data of a matching read when it
returns, takes the written word. So a write between lines is seen by the next
line in full, also when its word 0 was already fetched. A walker's port-0 read
waits while port 0 writes.

A row is a running sum, so a write to a row that the current line is reading
cannot land at once without mixing old and new deltas in one point. Grid rows
are therefore rewritten between lines: a write to row ``gy`` or ``gy1`` of the
current subframe's frequency, made while a line of that subframe runs, leaves
that line's points unspecified from the first pixel accepted after the write.
Writes to any other row, and to the other frequency's grids, land at once.
Each line sees the memory as it is at its first pixel.

Coefficient memory layout
~~~~~~~~~~~~~~~~~~~~~~~~~

Address ``{f, b[4:0], w[1:0]}`` of ``u_coef_interp.u_ram`` holds coefficient
``2w`` in bits 15 to 0 and ``2w + 1`` in bits 31 to 16, for frequency ``f`` and
bin ``b``. A degree ``D`` uses words 0 to ``D >> 1``.

Coefficient sets
~~~~~~~~~~~~~~~~

``coef_interp`` keeps two register banks for each frequency. A pixel is tagged
at acceptance with the bank in use for its frequency and reads its coefficients
from that bank in every Horner stage. The other bank takes the next set.

- Each new reading starts an interpolation of both frequencies from it. A newer
  reading restarts it.
- A configuration write to the coefficient memory cancels a running
  interpolation and marks both pending sets incomplete. The end of that
  configuration packet (its beat with TLAST) starts an interpolation from the
  latest reading, if there is one.
- The interpolation reads bin ``b`` on port 0 and bin ``b + 1`` on port 1, uses
  port 0 only in cycles without a configuration write, and writes the results
  into the idle bank once no pixel tagged with that bank is left in the
  pipeline.
- At a start of subframe of frequency ``f`` whose pending set is complete, the
  banks of ``f`` swap and the new subframe uses the new set. A set left
  incomplete, also one cut short by a coefficient write, is never used, and the
  active set is kept.

An interpolation never completes sooner than 6 cycles after its start (the
``clk`` edge at which the core takes a reading, which comes before ``temp_ack``
rises, or the packet's last beat). When no configuration write is accepted, it
completes by the later of two edges: ``2 (D >> 1) + 9`` cycles after its start,
and ``2 (D >> 1) + 8`` cycles after the pipeline's ``(2 D + 15)``\ th advance
after the handshake of the last start of subframe that swapped each frequency.
The pipeline advances at every edge at which ``m_axis_tready`` is high and was
high at the two edges before. So with ``m_axis_tready`` high, a reading taken
64 cycles before a start of subframe is in use for that subframe.

Both banks reset to zero and are marked not loaded, so until the first set is
ready the phase passes uncorrected and confidence bit 3 shows it.

Temperature interface
---------------------

``temp_if`` captures the reading on ``clk_temp`` and passes it to ``clk``:

1. The sensor drives ``temp_data`` and raises ``temp_req``, both on
   ``clk_temp``, and holds them until ``temp_ack`` rises.
2. At the ``clk_temp`` edge that first samples ``temp_req`` high, the request
   flop sets and a 12-bit hold register takes ``temp_data``.
3. The request crosses into ``clk`` through a two-flop synchronizer. The
   synchronized request qualifies the hold register, whose word is then taken
   as the latest reading, and sets the acknowledge level.
4. The acknowledge level crosses back through a two-flop synchronizer and
   drives ``temp_ack`` from a ``clk_temp`` flop.
5. The sensor drops ``temp_req``; the request, the acknowledge level and
   ``temp_ack`` fall in turn. The sensor raises ``temp_req`` again only after
   ``temp_ack`` is low.

A reading may arrive at any time, also during a subframe. Its set takes effect at
the next start of subframe once complete.

Clocking, reset and test
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - use
   * - ``clk``
     - 12.5 ns (80 MHz)
     - everything but the capture side of ``temp_if``
   * - ``clk_temp``
     - 100 ns (10 MHz), asynchronous to ``clk``
     - ``temp_if`` capture side, ``temp_ack``. The clock may stop while
       ``temp_req`` and ``temp_ack`` are low, and the ``clk`` domain runs on.
   * - both, mode ``shift``
     - 40 ns (25 MHz)
     - scan shift

Clock gating
~~~~~~~~~~~~

``clk`` has one tree. The ``clock_gate`` wrapper around sky130_fd_sc_hd__sdlclkp
gates each stage group of each unit (about 30 to 60 gates of 50 to 300 flops
each), so the ungated trunk is short. Its test enable is ``scan_en`` or
``scan_mode``. The enables of datapath gates are the pipeline advance with the
stage's incoming valid; capture flops and word buffers use their read's enable.
Synchronizers, reset synchronizers, the advance register, the input register's
data flops, the valid flags and the gate enables themselves stay ungated. At
least 90% of flops sit behind a gate.

Resets
~~~~~~

``rst_n`` and ``rst_temp_n`` are active low and assert asynchronously.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n`` falls
     - ``s_axis_tready``, ``m_axis_tvalid`` and ``temp_ack`` go low at once.
       The pipeline and all control state of the ``clk`` domain are reset.
       The logic that feeds macro pins sees the reset two ``clk`` edges later,
       at an edge, and deselects the macros first, so every configuration
       beat accepted before ``rst_n`` falls is written whole.
   * - ``rst_n`` low
     - The control register returns to its reset value, both coefficient banks
       of each frequency to zero (not loaded), and the latest temperature
       reading is cleared. The ``clk_temp`` side of ``temp_if`` is held in reset
       too, so no reading is acknowledged that the core did not take. Memory
       contents are kept.
   * - ``rst_n`` rises
     - Released through ``reset_sync`` after two ``clk`` edges. The decoders
       load their resident words, then ``s_axis_tready`` rises, at the 11th
       rising ``clk`` edge after ``rst_n`` rises. The first pixel that counts
       is a start of subframe.
   * - ``rst_temp_n`` alone
     - Resets the ``clk_temp`` side of ``temp_if`` only. ``temp_ack`` falls and
       a transfer in flight is abandoned. If ``temp_req`` is still high after
       the release, the reading is taken again (the same value). The pipeline
       runs on and keeps its latest reading.
   * - both together
     - As for ``rst_n``.

Minimum lengths: ``rst_n`` and ``rst_temp_n`` are each held low for at least
three ``clk_temp`` periods (300 ns, 24 ``clk`` cycles). That covers the
two-edge synchronized assertion at the macro pins, both release synchronizers
and the handshake synchronizers on both sides.

Scan
~~~~

Every flop becomes a scan flop after synthesis and is stitched by placement into
eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. A chain that holds
``clk_temp`` flops passes a lockup latch (sky130_fd_sc_hd__dlxtn) where it
changes domain, and no chain ends on a synchronizer's first stage. ``scan_en``
selects shift, and ``scan_mode`` bypasses the reset synchronizers and opens the
clock gates. In the RTL the scan outputs are tied low.

Floorplan
---------

Utilization is counted as standard cells with taps plus macros over the core
area, at global placement of the scan netlist. It starts at 45%. With about
0.5 mm2 of cells and 1.90 mm2 of macros the core is about 5.3 mm2, roughly
2.85 x 1.90 mm at 3:2, and the die outline is exactly 3:2.

.. code-block:: text

   +------------------------------------------------------------------+
   |  port-1 channel (60 um)                                          |
   |  [gain f0 R0]   [phase f0 R0]   [delay f0 R0]      Horner        |
   |  port-0 side: decoders, write path                               |
   W  parser -> gain/IQ -> CORDIC -> offset -> Horner -> out_format   E
   |  port-0 side: decoders, write path           [coef MX] coef_interp|
   |  [gain f1 MX]   [phase f1 MX]   [delay f1 MX]                    |
   |  port-1 channel (60 um)                             temp_if      |
   +------------------------------------------------------------------+
    south edge: clk (middle), scan pins, temperature pins (east)

- The six grid macros stand in a north row (R0) and a south row (MX), the two
  frequencies of one map in one column, the columns in data-flow order west to
  east. Port 0 of every macro faces the central band, port 1 the 60 um channel
  at the die edge. Columns are at least 60 um apart. Each decoder sits between
  its two macros.
- The coefficient macro sits in the south-east of the central band with port 0
  toward the Horner unit, and ``temp_if`` below it at the south edge.
- Stream pins are centred on the central band, west and east. Clock,
  temperature and scan pins are on the south edge, ``clk`` near its middle.
- Keep-out halos of 10 um surround each macro, and partial placement
  blockages in the channels between macros keep all but capture and walker
  logic out.
- Every cell with five or more signal pins (scan flops, full adders, mux4, the
  wide AOI and OAI cells) gets one site of padding on each side, from a list
  built by script from the kit's Liberty and set again before every
  legalization.

Metal use
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - use
   * - met1
     - rails, signals
   * - met2, met3
     - signals, pins
   * - met4
     - signals, vertical power straps, vertical clock trunks
   * - met5
     - horizontal power straps and horizontal clock trunks, outside the bands

met5 keeps 10 um tall horizontal bands at a 40 um pitch from the die's lower
edge, band ``k`` from ``y = 15 + 40 k`` to ``25 + 40 k`` um, free of every
shape of the block. They carry the chip's sensor readout routes. The met5 power
straps (one VDD and one VSS per 40 um) and all met5 clock wire sit in the 30 um
between bands. Routing blockages on met5 cover the bands in every routing
step and stay in the database. They leave it only where the abstract is
written, so that the LEF hands the bands to the chip with nothing in them.
Signal nets route on met1 to met4. Clock nets from the root to the leaf
buffers, clock gates included (the trunks), route on met4 and met5 apart from
pin access, and leaf nets route as signals.

Pin access on a trunk is wire on met1 to met3 that lies wholly within 5 um
of a pin of the same net. That holds the via stack from the pin to met4 and
a jog of up to five met4 pitches (0.92 um each) to the nearest free met4
track, which is what reaching met4 from a cell pin takes among the
neighbouring cells' pin access. A longer run on met1 to met3 is a trunk wire
and breaks the rule. The compliance report applies this allowance, and the
flow holds the trunks to it by routing them first, alone, with met1 to met3
blocked outside a window of 1.6 um about each of their pins.

The power grid has met1 rails, met4 straps at about 60 um pitch outside the
macros and the met5 straps above, which cross the macros to reach their met4
supply pins. The block's supply pins are its met5 straps. The chip's met5
straps meet them at the die's west and east edges, so the static IR analysis
feeds every strap at both of its ends (x = 11.6 um and x = 2789.3 um) and
nowhere else.

Budgets
-------

- Timing: 12.5 ns at ss_100C_1v60, less 375 ps setup uncertainty and a 5%
  derate on cells and nets. At placement the worst setup slack must be no worse
  than -0.6 ns with scan flops, clock gates, derates and uncertainty in. Hold
  uncertainty is 50 ps at every corner.
- SRAM reads have half a cycle from the falling edge to the capture flops, so
  those flops are placed at the pins.
- Clock tree: skew within 0.6 ns and insertion within 3.5 ns at every corner,
  over all ``clk`` register and macro clock pins.
- IR: static drop within 3% of the supply on each rail, with 5 mW per SRAM.
- Power: with the stream stalled and clocks running, standard-cell power is at
  most 15% of full load. The ungated trunk is the idle floor, so gates stay few
  and near the root.
