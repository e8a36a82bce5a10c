Run 06: clock tree and global route on the run 05 placement
===========================================================

The clock-tree and global-route stages (flow/becard_vtp/cts.tcl and
grt.tcl) were run for the first time on the current netlist, from the
placed database of run 05, with 8 threads. The flow's SDC now gives the
free test controls (``scan_en``, ``test_mode``) the mean clock arrival as
their reference, like every other port, so that hold repair after the tree
does not pad them by the whole insertion delay.

Clock tree
----------

The tree was built in 3 minutes 34 seconds. All 16 SRAM clock pins were
hung on register leaf nets between 6 and 93 um from their pins
(reports/4_cts_macro_clocks.txt). Setup and hold after repair, at the
stage's 0.975 ns setup uncertainty:

.. code-block:: text

   [INFO RSZ-0046] Found 2690 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2379 hold buffers.
   timing: 0.341 ns worst setup slack, 0.000 ns TNS
   worst slack min 0.10

Clock arrival at the 15,968 register and clock-gate clock pins, read with
propagated clocks on the placement estimate, spread from 1.21 to 3.80 ns.
The registers of ``clk`` lie between 3.0 and 3.8 ns (mean 3.43 ns), the
clock gates between 1.6 and 2.9 ns and the ``ring_clk`` registers near
2.5 ns. The insertion delay is long for this die and the 0.8 ns spread at
the registers costs hold buffers; neither was tuned in this run.

Global route
------------

Global routing stopped after 98 minutes on overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            338750        245460           72.46%            24 /  2 / 4989
   met2            394708        265866           67.36%             2 / 35 / 7577
   met3            414003        231680           55.96%            25 /  1 / 1638
   met4            274285         68568           25.00%             2 /  4 / 806
   Total          1421746        811574           57.08%            53 / 42 / 15010
   [ERROR GRT-0116] Global routing finished with congestion.

Of the overflow, 11,701 lies in global-routing cells of zero capacity, and
nearly all of it over the candidate store row (y from 1,100 to 1,540 um).
The global placer had put about 1,000 cells into the 19 um strip above that
row, which the macros cut off from the rest of the core: their nets could
only leave through the channels and row ends, and the router spilled them
over the macros. A further 175 units of vertical overflow lie in the
routing-cell row over the track store's top edge, which stood 0.8 um above
a multiple of the 6.9 um routing cell and so lost that row's vertical
capacity where the stream bits leave the macros.

Fix, for run 07: the strip above the candidate store has no rows and only
carries the routes to the macros' top-edge pins (48 read-data bits of port
1, its clock and one address bit a macro), and both macro rows have their
top edge on a routing-cell boundary. The floorplan's bisection counts the
strip as not placeable.

Not reached: detailed routing, GDS and the sign-off run.
