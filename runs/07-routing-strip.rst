Run 07: routing strip without rows, macro edges on the routing grid
===================================================================

The fix of run 06 was run from the same synthesised netlist (run 05's),
with 8 threads: floorplan, placement, clock tree and global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 07
   * - Die (um), utilisation at the floorplan
     - 2,481.7 x 1,550.4, 46.2%
     - 2,493.7 x 1,558.6, 46.4%
   * - Placed WNS (1.375 ns uncertainty)
     - +0.116
     - +0.325
   * - Clock-tree WNS (0.975 ns), hold
     - +0.341, +0.10
     - +0.570, +0.09
   * - Hold buffers
     - 2,379
     - 2,820
   * - Global-route overflow
     - 15,010
     - 1,708
   * - Global-route time
     - 98 min
     - 4 h 6 min

.. code-block:: text

   met1            347945        230045           66.12%             2 /  1 / 134
   met2            405984        255094           62.83%             1 /  2 / 1011
   met3            421055        231061           54.88%             3 /  1 / 301
   met4            282604         73758           26.10%             1 /  3 / 262
   Total          1457588        789958           54.20%             7 /  7 / 1708
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow over the candidate store is gone. What is left lies over
and beside the track store row (y from 200 to 600 um): 1,230 of the 1,708
units are in routing cells of zero capacity over its macros, mostly
vertical, and 127 in the intake band below it. The track store's port 0
(write data, address and mask on the bottom and west edges) and the
stream's 128 read-data bits on its top edge are the nets there; the cause
was not traced further in this run. The router spent almost all of its
four hours in its overflow iterations.

The floorplan check and the early sign-off run passed on this placement
(check_floorplan: utilisation 45.3%, outline 1.600:1, 8 chains with 15,737
scan flops; ``signoff --early``: 5 of 5 checks passed).

Not reached: detailed routing, GDS and the sign-off run.
