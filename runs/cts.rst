Clock tree at POLY_DEGREE 3
===========================

The tree for ``clk`` and ``clk_temp`` is built on the placed database of
``place_d3`` by ``flow/cts.tcl``. The builder may choose from clkbuf_4,
clkbuf_8 and clkbuf_16, and chose clkbuf_16 throughout. The clock gates (sdlclkp_4) stay where placement put them and
the tree builder gives each gated net its own subtree. After the tree the SDC
is read again with ``clock_tree_built`` set, so that port budgets count from
the mean register arrival, and timing is repaired with the slow and fast
corners both loaded (setup margin 0.1 ns, hold margin 0.1 ns). Figures below
are from placement parasitics, with wires of the tree estimated on met4.

Root at the clock pin
---------------------

In the first run (``cts_root_centre``) every ``clk`` path began with 1.06 ns
on the port net itself:

.. code-block:: text

     2    0.186    1.407    1.058    1.058 ^ clk (in)
     2    0.120    0.220    0.826    1.884 ^ clkbuf_0_clk/X (sky130_fd_sc_hd__clkbuf_16)

The ``clk`` pin is on the lower die edge at x = 1396 um, and the tree builder
placed its root at y = 1148 um, at the centre of the sinks. The port's
buf_2 driver (as the interface specification sets for every input) charged
0.19 pF of wire with a 1.4 ns slew. In ``cts_root_port`` the buffers on the
port net are moved to the pin and legalized before repair, so that a
clkbuf_16 drives the long wire. Insertion at ss fell by about 1 ns and setup
slack at ss rose by 1.26 ns.

Five further trials started from ``cts_root_port`` and were not kept:

- ``-delay_buffer_derate 0`` (``cts_no_delay_derate``) left the 67 balancing
  buffers in place and gave the same tree.
- Sink clusters of 30 within 100 um (``cts_cluster_30``) saved 76 buffers and
  moved the latest sink by 30 ps.
- Removing the 69 balancing buffers after the tree (``cts_no_balance``)
  lowered the latest sink to 4.14 ns, but the earliest fell to 1.85 ns, so
  skew at ss rose to 2.29 ns.
- Macro clusters of 4 within 150 um (``cts_macro_clusters``) put the SRAM
  clock pins at 5.60 ns (skew 2.81 ns), and a buffer distance of 150 um on
  top of that (``cts_buffer_distance``) raised them to 6.82 ns (skew
  2.84 ns). Both also needed about 500 more hold buffers.

A buffer list of clkbuf_16 alone, or of clkbuf_8 and clkbuf_16, gave the same
tree, since the builder already chose clkbuf_16 throughout.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cts_root_centre``
     - ``cts_root_port``
     - ``cts_cluster_30``
   * - clock buffers (of them, balancing)
     - 1,338 (69)
     - 1,338 (69)
     - 1,262 (69)
   * - hold buffers
     - 757
     - 722
     - 772
   * - ``clk`` latency at ss, min to max
     - 3.50 to 5.45 ns
     - 2.54 to 4.39 ns
     - 2.54 to 4.42 ns
   * - ``clk`` latency at ff, min to max
     - 1.32 to 2.13 ns
     - 0.99 to 1.76 ns
     - 0.99 to 1.78 ns
   * - worst setup slack, ss / ff
     - +0.18 / +4.20 ns
     - +1.44 / +4.18 ns
     - +1.42 / +4.28 ns
   * - worst hold slack, ss / ff
     - +0.42 / +0.09 ns
     - +0.33 / +0.09 ns
     - +0.35 / +0.10 ns
   * - setup TNS at ss
     - 0
     - 0
     - 0
   * - stage runtime (tree, repair, legalization)
     - 69 s
     - 64 s
     - 69 s

``cts_root_port`` is the committed flow and its database is
``build/cts/depth_cal.odb``. Built again by ``make cts`` from the final
script, it gave the same buffer counts, slacks and latencies, with a stage
runtime of 53 s on 8 threads. From its ``report_clock_latency`` at ss:

.. code-block:: text

   2.54         network latency u_delay_grid/u_ram_f1/u_pins/u_capture0/rdata[9]$_DFF_P_/CLK
          4.39 network latency u_gain_grid/s3_value[13]$_SDFF_PN0_/CLK
   2.54    4.39 latency
           1.85 skew

Open points
-----------

The tree misses both of its targets. Skew over the ``clk`` register and
macro pins is 1.85 ns at ss and 0.77 ns at ff against 0.6 ns, and the latest
insertion is 4.39 ns at ss against 3.5 ns (1.76 ns at ff meets it).
``report_clock_skew`` at ss gives 2.43 ns, since it also counts the clock
gates' CLK pins as endpoints of the enable paths.

The late branches are gated nets with few sinks, such as
``u_gain_grid/clk_stage3`` (16 sinks), which the builder raised by three
balancing buffers (1.2 ns at ss) above the gate. The early ones are the SRAM
capture registers behind ``u_capture*/u_cg_second``, with two levels below
the gate. Without the balancing buffers, the upper tree that feeds the gates
and SRAMs is the slow part. One of its buffers drives 13 loads over 0.60 pF
with 1.08 ns of delay:

.. code-block:: text

     2    0.288    0.557    0.676 ^ clkbuf_0_clk/X (sky130_fd_sc_hd__clkbuf_16)
    13    0.604    1.078    1.754 ^ clkbuf_1_0_0_clk/X (sky130_fd_sc_hd__clkbuf_16)
     5    0.171    0.759    2.514 ^ clkbuf_leaf_7_clk/X (sky130_fd_sc_hd__clkbuf_16)
     1    0.009    0.409    2.923 ^ u_iq_former/u_cg_delay/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)

An upper tree of our own to the 106 sinks that the builder puts on its macro
tree (clock gates and SRAM clock pins), with the gate subtrees built below it
by ``-clk_nets`` and balanced by hand, is the next step. It was not tried in this run.

Not checked here: the tree with routed parasitics, the shift mode and the
typical corner.
