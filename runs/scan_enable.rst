Scan enable in the flow
=======================

The functional SDC holds ``scan_en`` at 0 by case analysis. The flow timed
with that SDC, so the enable net, with a pin on every one of the 5,290 scan
flops, was left unbuffered, and the shift paths from Q to SI had no hold
repair. Global routing reported the net as it stood after the tree stage:

.. code-block:: text

   [WARNING GRT-0281] Net scan_en has a large fanout of 5292 terminals.

The flow now frees ``scan_en`` (``flow/scan_free.tcl``) and gives it the shift
mode's budget against the functional clock. The shift SDC leaves 24 ns of a
40 ns period to the flops, which within 12.5 ns is an input delay of -11.5 ns
from the mean clock arrival; the early bound is 0 ns, as in shift mode.
``scan_mode`` stays at 0, since it only opens the clock gates and bypasses the
reset synchronizers.

First run (``cts_scan_free``)
-----------------------------

With the enable free, ``repair_design`` buffered it as one chain of about 60
buffers, and the path from ``scan_en`` to the output register's SCE pin took
23 ns at ss. At global route this was the worst setup path of the design:

.. code-block:: text

   -11.500   -7.516 ^ input external delay
     1.182   -6.256 ^ hold3809/X (sky130_fd_sc_hd__dlygate4sd3_1)
     0.274   -5.982 ^ wire3367/X (sky130_fd_sc_hd__buf_6)
   ...
     0.349   15.421 ^ load_slew3095/X (sky130_fd_sc_hd__buf_6)
             15.424   data arrival time
             -0.480   slack (VIOLATED)

Enable tree (``cts_scan_tree``)
-------------------------------

``flow/scan_enable.tcl`` builds the tree before ``repair_design``: the loads
are halved across the wider side of their bounding box until a group has at
most 40 pins, and a buf_8 goes at each group's centroid. The same is done for
the leaf buffers (groups of 8, buf_16) and once more for the branches (groups
of 4). The clock gates' test enable, decoded from ``scan_en``, gets two levels
the same way. On the placed database at ss, after ``repair_design``:

.. list-table::
   :header-rows: 1

   * - figure
     - chain (``cts_scan_free``)
     - tree (``cts_scan_tree``)
   * - buffers on the enable
     - about 60 in series
     - 128 leaf, 16 branch, 4 trunk, 6 at the port
   * - ``scan_en`` to the latest SCE pin
     - 23 ns
     - 4.3 ns
   * - worst slack from ``scan_en`` (flow budget)
     - -0.48 ns at global route
     - +16.8 ns at placement

Not checked here: the tree's skew between scan flops, which matters only for
the shift mode's hold, and is judged by sign-off in mode ``shift``.
