Global route trial after the tree
=================================

``flow/global_route.tcl`` routes the database of ``cts_root_port`` globally
with signals on met1 to met4 and non-leaf clock nets on met4 and met5. Layer
adjustments are 0.45 on met1, 0.35 on met2 and 0.1 above. The met5 bands
carry routing obstructions from the floorplan. No detailed route was run.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            539772         98507           18.25%             0 /  0 /  0
   met2            584697        106445           18.21%             0 /  0 /  0
   met3            604402         66803           11.05%             0 /  0 /  0
   met4            411308         27511            6.69%             0 /  0 /  0
   met5            221796          6443            2.90%             0 /  0 /  0
   Total          2361975        305709           12.94%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2875154 um
   [INFO GRT-0303] Global routing runtime = 00:01:04

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree (placement parasitics)
     - at global route
     - after hold repair at global route
   * - worst setup slack at ss
     - +1.44 ns
     - +0.32 ns
     - +0.28 ns
   * - worst hold slack at ff
     - +0.09 ns
     - -0.05 ns (7 endpoints)
     - +0.07 ns
   * - setup TNS at ss
     - 0
     - 0
     - 0
   * - overflow
     -
     - 0
     - 0 (incremental route, no congestion reported)

Routing has ample room, so detailed routing can start from this database as
far as congestion goes. Setup at ss lost 1.1 ns against the placement
estimate. The hold margin of 0.1 ns after the tree was not enough at the fast
corner, where the worst endpoint was an SRAM address pin
(``u_delay_grid/u_ram_f0/u_macro/addr1[1]``). The script therefore repairs
hold on global-route parasitics with a 0.05 ns margin inside an incremental
route, which added 8 hold buffers and 2 resizes and moved no cell more than
10 um.

.. code-block:: text

   [INFO RSZ-0046] Found 7 endpoints with hold violations.
       final |       2 |       8 |            0 |    +0.0% |   0.063 |   0.000 | m_axis_tdata[8]
   [INFO RSZ-0032] Inserted 8 hold buffers.

The global route itself took 64 to 70 s, and the whole script under
3 minutes. ``make grt`` gave the same figures from the final script.
``report_clock_skew`` on global-route parasitics reads 2.51 ns for setup at
ss (2.43 ns after the tree) and -0.73 ns for hold at ff, so the tree's skew
problem is unchanged by routing.

Not checked here: antenna repair, detailed routing, and whether the met1 to
met3 guides of non-leaf clock nets (about 6,600 of 9,400) are pin access
only.
