depth_cal interface
===================

``depth_cal`` has a 64-bit AXI4-Stream input on the west edge, which carries
pixels and configuration beats, a 32-bit AXI4-Stream output on the east edge,
and a four-phase temperature handshake, clocks, resets and scan on the south
edge. Every interface is registered at the boundary: ``s_axis_tready``,
``m_axis_tvalid`` and ``temp_ack`` come from flops, and no combinational path
runs from an input port to an output port.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - description
   * - ``clk``
     - in
     - 1
     - S
     -
     - core clock, 80 MHz
   * - ``rst_n``
     - in
     - 1
     - S
     - async
     - core reset, active low
   * - ``clk_temp``
     - in
     - 1
     - S
     -
     - temperature interface clock, 10 MHz, asynchronous to ``clk``
   * - ``rst_temp_n``
     - in
     - 1
     - S
     - async
     - temperature interface reset, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - W
     - ``clk``
     - pixel: sample ``k`` in bits ``16k+11`` to ``16k``, ``k`` = 0 to 3, and
       bits ``16k+15`` to ``16k+12`` are ignored; configuration beat: see below
   * - ``s_axis_tuser``
     - in
     - 3
     - W
     - ``clk``
     - [0] start of subframe, [1] frequency index, [2] configuration beat
   * - ``s_axis_tlast``
     - in
     - 1
     - W
     - ``clk``
     - pixel: last of a line; configuration beat: last of a packet
   * - ``s_axis_tvalid``
     - in
     - 1
     - W
     - ``clk``
     -
   * - ``s_axis_tready``
     - out
     - 1
     - W
     - ``clk``
     - low in reset and while the grid decoders load line-start words
   * - ``m_axis_tdata``
     - out
     - 32
     - E
     - ``clk``
     - [13:0] phase, [25:14] amplitude, [30:26] confidence, [31] frequency
       index
   * - ``m_axis_tuser``
     - out
     - 1
     - E
     - ``clk``
     - start of subframe
   * - ``m_axis_tlast``
     - out
     - 1
     - E
     - ``clk``
     - last pixel of a line
   * - ``m_axis_tvalid``
     - out
     - 1
     - E
     - ``clk``
     - low in reset
   * - ``m_axis_tready``
     - in
     - 1
     - E
     - ``clk``
     -
   * - ``temp_req``
     - in
     - 1
     - S
     - ``clk_temp``
     - reading request
   * - ``temp_data``
     - in
     - 12
     - S
     - ``clk_temp``
     - die temperature, stable while ``temp_req`` is high
   * - ``temp_ack``
     - out
     - 1
     - S
     - ``clk_temp``
     - acknowledge, low in either reset
   * - ``scan_in``
     - in
     - 8
     - S
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - S
     - ``clk``
     - scan chain outputs, tied low in the RTL
   * - ``scan_en``
     - in
     - 1
     - S
     - ``clk``
     - shift enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     - S
     - static
     - test mode: bypasses the reset synchronizers and opens the clock gates

Both streams follow AXI4-Stream: a beat moves at a rising edge of ``clk`` at
which ``TVALID`` and ``TREADY`` are both high, and a source holds its beat
until it moves.

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - budget, against the mean clock arrival at the registers
   * - ``s_axis_*``
     - func
     - input delay 5.0 ns; output delay 5.0 ns on ``s_axis_tready``
   * - ``m_axis_*``
     - func
     - output delay 6.25 ns; input delay 6.25 ns on ``m_axis_tready``
   * - ``temp_*``
     - func
     - 40% of the ``clk_temp`` period (40 ns), both ways
   * - ``scan_*``
     - shift
     - 40% of the shift period (16 ns), both ways

Inputs are driven by sky130_fd_sc_hd__buf_2 and outputs carry 15 fF.

Output beat
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 13:0
     - corrected phase, one LSB = 2^-14 turn
   * - 25:14
     - amplitude, saturated at 4095
   * - 30:26
     - confidence: [30] saturation, [29] uncorrected, [28:26] amplitude bits
       11 to 9
   * - 31
     - frequency index of the subframe

``m_axis_tuser`` marks the first pixel of a subframe and ``m_axis_tlast`` the
last of a line, as they came in. The output carries exactly one beat for each
pixel accepted after the first start of subframe, in order. The latency from
the input handshake to ``m_axis_tvalid`` is ``16 + 2 POLY_DEGREE`` cycles
for every pixel accepted while ``m_axis_tready`` has stayed high since the
pipeline last held no pixel. With ``m_axis_tready`` held high the output
accepts one pixel per clock without a bubble.

Configuration beats
-------------------

A beat with ``s_axis_tuser[2] = 1`` writes one 32-bit word. A packet is a run
of configuration beats, with no pixel between them, whose last one has
``s_axis_tlast = 1``. Bits of ``s_axis_tuser`` other than [2] are ignored in
a configuration beat.

.. list-table::
   :header-rows: 1

   * - bits of ``s_axis_tdata``
     - field
   * - 31:0
     - data
   * - 40:32
     - word address
   * - 59:41
     - reserved, ignored
   * - 63:60
     - target

.. list-table::
   :header-rows: 1

   * - target
     - memory or register
     - address range
   * - 0
     - control registers
     - 0 (others ignored)
   * - 1, 2
     - gain ratio grid, frequency 0, 1
     - 0 to 340 (341 to 511 are written but never read)
   * - 3, 4
     - phase offset grid, frequency 0, 1
     - as above
   * - 5, 6
     - pixel delay grid, frequency 0, 1
     - as above
   * - 7
     - wiggling coefficients
     - 0 to 255 (address bit 8 is ignored), ``{frequency, bin[4:0],
       word[1:0]}``
   * - 8 to 15
     - none, the beat is dropped; its TLAST still ends a packet
     -

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - description
   * - 0
     - ``CTRL``
     - [0] gain map on, [1] offset map on, [2] delay map on, [3] wiggling
       correction on; [31:4] ignored
     - 0xF
     - Each pixel uses the value in force when it is accepted. A map that is
       off gives gain 1.0 (32768) or zero offset or delay, and a correction
       that is off gives zero coefficients and sets the uncorrected bit. This
       serves calibration captures, which need the raw phase.

The block has no read path: the port list carries no register read-back. The
state that would show in a status register shows in the output stream instead:
the uncorrected bit of the confidence field says that no coefficient set is
loaded, and pixels dropped before the first start of subframe have no output
beat.

Memory word formats and the grid and coefficient layouts are in the
specification.

Temperature handshake
---------------------

Four-phase, on ``clk_temp``. The sensor raises ``temp_req`` with ``temp_data``
only while ``temp_ack`` is low and holds both until ``temp_ack`` is high. It
then drops ``temp_req``, and ``temp_ack`` falls after it. ``temp_ack`` rises at
the second rising ``clk_temp`` edge after the one that first samples
``temp_req`` high, and falls at the second after the one that first samples it
low. In the two ``clk_temp`` edges after either reset is released,
``temp_req`` is not sampled.
``temp_ack`` is low while either reset is asserted, so no reading is
acknowledged that the core did not take.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - configuration write to a grid word that a decoder holds (resident,
       line-start or delta word)
     - The held word takes the written data in the same cycle as the memory
       write. The next line uses it.
   * - configuration write to an address whose read is in flight
     - The returning read data is replaced by the written word.
   * - configuration write to row ``gy`` or ``gy1`` of the running line's
       frequency, inside a line
     - That line's points of the row are unspecified from the first pixel
       accepted after the write. The next line is correct. Grid rows are
       rewritten between lines.
   * - write on port 0 and read on port 1 of one address in one cycle
     - Never presented: the port-1 read waits one cycle, then returns the new
       word.
   * - configuration write and a walker's or the interpolator's port-0 read in
       one cycle
     - The write goes first; the read waits.
   * - coefficient write during an interpolation
     - The interpolation is cancelled and both pending sets marked incomplete.
       The end of the packet starts a new one from the latest reading. The
       active sets stay in use until the new set is complete and a start of
       subframe comes.
   * - temperature reading during a subframe
     - An interpolation starts at once; the new set takes effect at the next
       start of subframe of each frequency once complete.
   * - two readings in quick succession
     - The later reading restarts the interpolation; the earlier is not used.
   * - control register write between pixels of a line
     - Pixels accepted after the write use the new value; earlier pixels keep
       the old one.
   * - input beats while the walkers load line-start words
     - ``s_axis_tready`` is low; the source holds the beat until it rises.
   * - start of subframe in any cycle, also inside a line
     - Accepted without a wait, except while ``s_axis_tready`` is low after a
       very short line. The resident words give its first rows. Reads in
       flight for the line it cuts off are discarded.
   * - back-pressure on ``m_axis_tready`` in any cycle
     - The pipeline stops on the registered advance, the skid buffer takes the
       beats already in flight, and no beat is lost or repeated. Grid reads in
       flight complete regardless.
