Sign-off run ``signoff_3``
==========================

``make signoff SIGNOFF_FLAGS=--record`` at commit 7bf9e86 (flow scripts of
commit 3a76419), on the build of ``route_4`` and its ECO. The stages up to
placement came from the build cache by content; the run did not start from
an empty build. ``signoff`` 1.6d.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL depth_cal (not signed off): 24 passed; failed: antenna, drc, slack, clocks; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

   FAIL  antenna      1 of 2 items passed, 123 s
           fail pending/nets: nothing fails under the pending row depth_cal:antenna:nets: remove the row
   FAIL  drc          3 of 4 items passed, 1283 s
           fail pending/*: nothing fails under the pending row depth_cal:drc:*: remove the row
   FAIL  clocks       16 of 17 items passed, 252 s
           fail pending/slew/*: nothing fails under the pending row depth_cal:clocks:slew/*: remove the row
   FAIL  slack        44 of 45 items passed, 150 s
           fail hold/shift/ff_n40C_1v95: -0.0279 ns (at least 0), scan_in[4] to u_phase_grid/u_ram_f1/u_pins/csb1$_SDFF_PN1_/SCD; 1 of 10967 endpoints miss, by 0.0279 ns in all
   OPEN  electrical   8 of 19 items passed, 150 s
           fail slew/func/ss_100C_1v60: 269 pins over; worst u_coef_interp/u_ram/u_macro/din0[24] 3.438 ns (at most 0.75), ...
           fail capacitance/func/ss_100C_1v60: 16 pins over; worst load_slew3414/X 152.3 fF (at most 81.49), wire3387/X 141.1 fF (at most 81.49)
           fail port_buffers: 26 ports meet logic with no buffer or pad between: rst_n, rst_temp_n, s_axis_tdata[16], s_axis_tdata[17], s_axis_tdata[19] and 21 more

Antenna, DRC and the clock-pin slew at tt are clean: their three failures
are only the pending rows that nothing fails under any more. The clock-pin
slew reads 127.11 ps at worst (0 of 5,291 pins over 150 ps), after the ECO
split four middle inverters (commit 3a76419).

Causes of what failed
---------------------

- Slew and capacitance: every pin over the limit that was traced lies behind
  a buffer that the ECO's own repair inserted: all 74 of them were
  ``clkbuf_1`` (``wire3387``, ``load_slew3414``, ``wire3409`` to
  ``wire3412``, ``u_coef_interp/u_ram/wire3386`` to ``wire3393``), none of
  them in the route-stage database. The ECO repairs on extracted parasitics,
  but the nets it creates have none until they are routed, so the repair
  sized their drivers for no wire.
- Port buffers: 26 input ports (``rst_n``, ``rst_temp_n``, 20 bits of
  ``s_axis_tdata``, ``s_axis_tuser[2]``, ``s_axis_tvalid``, ``scan_in[2]``,
  ``scan_in[4]``) drive logic directly; the flow buffered only outputs.
- Hold in shift mode: ``scan_in[4]`` drives the first register of its chain
  directly, and the 28 ps miss at ff is that unbuffered port.

Fix (commit of this record): the ECO buffers every input port as well
(clock ports excepted by the command), and keeps ``buf_1``, ``buf_2``,
``clkbuf_1`` and ``clkbuf_2`` out of its repair.

Own checks on the same database
-------------------------------

.. code-block:: text

   check-scan: pass          scan shift: PASS, 8 chains, 5290 flops, 8262 shift cycles
   check-xcheck: pass
   check-macro-pins: pass
   check-clock-tree: pass    worst skew 0.551 ns (limit 0.6), worst insertion 3.175 ns (limit 3.5)
   check-gating: pass        4884 of 5273 flops on clk behind a clock gate (92.6%, at least 90%)
   check-idle-power: FAIL    idle 5.3087 mW is 15.8% of full load 33.6788 mW (at most 15%)
   check-compliance: FAIL    trunks 106 of 365, padding 0, bands 0, signals 0
   views: pass
   check-views: pass

Figures of the command: setup +1.212 ns, hold -0.028 ns, power 98.39 mW
at tt on the workload, IR drop 0.277%, die 5.2308 mm2, 2.29 m of wire.
