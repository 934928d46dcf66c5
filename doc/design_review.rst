depth_cal design review
=======================

The plan was reviewed before design work by readers who had no part in it and
were given only the statement of work and the plan. They worked concrete cases
through it and reported the faults they could show. A second reading of the
plan added five cases (R1 to R5), and a reading of the clock-tree change
that splits leaves by load added C1. Every finding below held for the plan
or the change, and the specification carries its fix. The last column names the testbench run
(``test=NAME`` of the top-level testbench) or flow run that shows it fixed.

.. list-table::
   :header-rows: 1
   :widths: 4 22 30 7 22 15

   * - #
     - finding
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Prefetched grid words miss configuration writes
     - A grid is rewritten between subframes after word 0 of the next line was
       fetched. Line 0 then adds new deltas to the old anchor, and every point
       of the line is wrong because a row is a running sum.
     - high
     - Each grid write is compared with the addresses of all held words,
       and a held word at that address takes the written data.
     - ``test=config``
   * - 2
     - Write and read of one address on the two ports in one cycle
     - A mid-subframe write on port 0 meets the port-1 read of the same
       address by the row ``gy1`` walker. The macro returns undefined data.
     - medium
     - That port-1 read waits one cycle. Walkers have 64 pixels of slack per
       word.
     - ``test=config``; sign-off's gate-level runs on the synthesized and the
       routed netlist in ``signoff_1``, with the project's SRAM model, which
       returns unknown data on that collision
   * - 3
     - Walkers not primed after reset or after a short line
     - ``s_axis_tready`` rises at reset release and pixel (0,0) reaches stage 2
       before any grid word is read. After an early TLAST the next line's
       word 0 was never fetched.
     - high
     - ``s_axis_tready`` stays low until the resident words are loaded, and
       drops after a TLAST whose next line is not held. Pixels before the
       first start of subframe are dropped.
     - ``test=lines``, ``test=reset_core``, ``test=reset_both``
   * - 4
     - Temperature bin 31 has no upper neighbour
     - T = 4000 gives bin 31, and bin 32 wraps to bin 0, so hot readings blend
       in the coldest coefficients.
     - medium
     - Readings from 3968 up use bin 31 alone.
     - ``test=temperature`` (0, 3967, 3968, 4095)
   * - 5
     - Coefficients undefined before the first reading, and coefficient
       writes not applied
     - Subframe 0 streams before any temperature handshake through
       coefficient registers without reset. A later coefficient write waits
       for the next reading.
     - medium
     - Coefficient banks reset to zero with the uncorrected bit set. The end
       of a packet that wrote the coefficient memory restarts the
       interpolation from the latest reading.
     - ``test=temperature``
   * - 6
     - A plain ``*`` cannot be pipelined
     - A 16x16 product with its final add in one stage is 0.7 to 1.3 ns short
       at ss_100C_1v60, and a third stage per Horner step breaks the 28-cycle
       latency.
     - high
     - ``mult_carry_save`` registers the partial-product tree as a sum and
       carry pair, and the next stage folds in the addend and does the final
       add.
     - run ``place_d3``: Horner stages +4.6 ns, tap-gain stages above +4.9 ns
       at ss
   * - 7
     - Degree choice for size leaves no latency slack
     - The cell estimate tips the sizing rule to degree 6, where the latency
       is exactly 28.
     - medium
     - The sizing rule stays. Fix 6 makes latency and timing hold at every
       degree from 3 to 6.
     - ``FIGURE latency_cycles`` of ``test=workload`` (22 at degree 3); run
       ``place_d3`` at the chosen degree
   * - 8
     - SRAM address and mask pins have a 0.04 ns slew limit
     - Even sdfxtp_4 gives 0.086 ns at 10 fF at ss. 152 pins fail the
       electrical check and repair stops with RSZ-0090.
     - medium
     - The flow reads a Liberty copy without that limit, the SDC sets the
       transition that the driving flops reach, and sign-off lists the pins
       under ``[[timing.macro_pin]]``.
     - sign-off electrical items in ``signoff_1`` and ``signoff_2``: the 152
       listed pins are held to the SDC's 0.75 ns; address pins of the
       coefficient SRAM reached 0.82 ns and then 0.80 ns, which stays open
       with the other slew misses
   * - 9
     - A stall during a grid read loses the word
     - The stall rises one edge after a read was issued. The capture flop
       holds on the stall while ``dout`` turns unknown 1 ns after the next
       edge, and the rest of the line is wrong.
     - high
     - Reads, capture flops and word buffers run on the read's own timing and
       clock-gate enable, never the pipeline stall.
     - ``test=backpressure`` (a stall at every phase of a 64-pixel word
       period); sign-off's gate-level runs in ``signoff_1``
   * - 10
     - ``temp_ack`` high during a reset of ``clk`` alone
     - The acknowledge synchronizer was reset only by ``rst_temp_n``, so an
       acknowledge in flight reaches ``temp_ack`` while the core is in reset
       and the reading is lost.
     - medium
     - The ``clk_temp`` side is reset by either reset, and ``rst_n`` lasts at
       least three ``clk_temp`` periods.
     - ``test=reset_transfer``
   * - 11
     - Amplitude overflows 12 bits
     - s0 = s2 = 4095 and s1 = s3 = 0 give amplitude 5791, which wraps to 1695
       in the 12-bit field.
     - medium
     - The amplitude saturates at 4095 and sets the saturation bit. The CORDIC
       x path is sized for the largest gain ratio.
     - ``test=fullscale``
   * - R1
     - Asynchronous reset assertion can corrupt SRAM contents
     - ``rst_n`` falls just before an edge while a grid word is written. Chip
       select, write enable and address move inside the macro's setup window,
       so a partial or misplaced write damages stored calibration, and later
       frames read it without a reload. RTL simulation and STA both miss it.
     - high
     - The macro pin flops and the configuration write path have no
       asynchronous reset. A sampled reset reaches them two edges after
       ``rst_n`` falls and deselects the macros at an edge, so a write is
       made whole or not at all. Contents survive a reset, and the minimum
       reset length covers those cycles.
     - ``test=reset_core`` (tables kept across a reset in traffic);
       ``make check-macro-pins`` on the synthesized netlist (397 pins, no
       asynchronous reset)
   * - R2
     - An early start of subframe is accepted before ``s_axis_tready`` can
       drop
     - A subframe is cut off at line 200 and the next beat starts a subframe.
       ``s_axis_tready`` is already high, so the start pixel is accepted while
       the walkers hold line 201. Reading rows 0 and 1 then costs at least
       three cycles, which puts the latency at 29 (degree 5) against the
       fixed 28.
     - high
     - Word 0 of rows 0 and 1 of both frequencies stays resident and follows
       configuration writes. After a short line, the next ``s_axis_tready`` is
       computed from the accepted TLAST itself.
     - ``test=lines``
   * - R3
     - Grid writes during a line give values found in neither table
     - A row is rewritten while the walker has already summed past delta 5.
       It keeps the old sum, adds the new later deltas, and produces 900 where
       both tables give 1000.
     - medium
     - Grid rows are rewritten between lines. A write to a row that the
       running line uses leaves that line's points of the row unspecified,
       and each line sees the memory as at its first pixel. The reference
       model follows the same rule.
     - ``test=config`` (writes between lines and to unused rows)
   * - R4
     - A coefficient set from a half-written table can be used for a
       subframe
     - A reading arrives while a packet rewrites the bins, so its
       interpolation mixes new bin 10 with old bin 11 and completes. The
       packet's end starts a second interpolation, but the next beat starts a
       subframe, so the mixed set is used for the whole subframe.
     - high
     - A coefficient write cancels a running interpolation and marks the
       pending sets incomplete. Only a set completed after the packet's end
       is activated, and the active set is kept until then.
     - ``test=temperature``
   * - R5
     - The stale-word check misses reads still in flight
     - A walker fetches the next line's word 0, and a configuration beat right
       after the line writes that address before the read data reaches the
       word buffer. No held word matches, so the old anchor loads after the
       write and the whole next line is wrong.
     - high
     - Reads in flight are compared with each write too, and a matching read
       returns the written word.
     - ``test=config`` (a write in the beat after a TLAST)
   * - C1
     - Leaves split by load add clock cells that run in idle
     - A leaf cluster of the ``clk`` tree is halved until its estimated load
       is at most 0.12 pF, so that clock pins meet 150 ps at tt. The tree of
       ``route_3`` has 386 leaf inverters and 120 balancing buffers, against
       335 and 88 in ``signoff_2``. Of the added cells, 30 leaves and 7
       buffers drive ungated flops and toggle while the stream is stalled.
       ``signoff_2`` measured idle power at 14.5% of full load (4.73 of
       32.64 mW), so about 0.19 mW more in idle reaches the 15% limit, and
       the input pins of those 30 leaves alone switch 0.6 to 1.1 pF (0.16 to
       0.29 mW at 80 MHz and 1.8 V, from the kit's Liberty).
     - high
     - None yet. If idle power misses, the split is kept to the leaves that
       still miss 150 ps at tt.
     - Measured on the route stage of ``route_3``: skew and insertion
       0.508 / 3.279 ns at ss, 0.272 / 1.933 at tt, 0.193 / 1.357 at ff,
       gated share 92.6%, idle power 16.0% of full load (5.35 of 33.33 mW),
       so the finding holds. Not yet measured on a signed-off database:
       clock pin slew at tt, hold at ff
