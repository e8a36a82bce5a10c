Run 14: capture registers beside the SRAM pins
==============================================

Run 14 took run 11's synthesised netlist through the new floorplan, placement
and clock tree, with the wire RC of the earlier kit set-up, to try the
floorplan changes before the rebuild. It was run stage by stage with 8
threads outside the flow's build folder, and stopped after a first global
route.

Floorplan
---------

The outline is now an input, 2,514.82 x 1,572.16 um, the RTL freeze's.
Below each macro row the rows end 6 um short of the macros and the met4
straps 5 um short. The track store moved up by one 6.9 um routing cell, so
that the intake band kept its height (165.92 um against 163.20 um in run 11).

.. code-block:: text

   sized_placeable_um2 2161176.9
   utilisation_pct 45.97
   row_utilisation_pct 46.77
   floorplan: 299 SRAM capture registers placed beside their pins

The first try placed only the candidate store's port-1 registers (48 in
this netlist, since the formatter reads bits 87:40 only). The floorplan
check then still found 12 outputs over the macros' 27.56 fF at placement,
on track-store port 1 and candidate-store port 0, whose registers the placer
had put up to 150 um away. Every loaded data output now has its register
placed beside it.

.. list-table:: SRAM data-output load at placement, the floorplan check
   :header-rows: 1

   * - Placement
     - Outputs over 27.56 fF
     - Worst (fF)
   * - Run 11
     - 48
     - 47.1 (candidate store port 1)
   * - Run 14, candidate store port 1 placed
     - 12
     - 40.5 (track store port 1)
   * - Run 14, every capture register placed
     - 0
     - 4.5

Placement
---------

The registers were first left fixed after global placement. Resizing then
widened some of them onto their neighbours, and legalisation stopped:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (17).
   [WARNING DPL-0011] Padding check failed (17).
   [ERROR DPL-0033] detailed placement checks failed.

They are now released to the legaliser after global placement, with the
strip's blockage. Placement then ended at +0.130 ns (1.375 ns uncertainty)
and the clock tree at +0.422 ns (0.975 ns), both on the old RC, which the
estimates record found to read the placed nets at a third of their
extracted capacitance.

Global route
------------

The global route overflowed by 429 units at the SRAM top edges and 783
elsewhere (run 11: 169 and 3). The rest lies in the routing cells over the
track store's top 80 um, as vertical congestion on met4, from nets that run
along the lane band's first rows just above the macros: the stream capture,
the clock nets of the status, ring and configuration registers that the
placer put there, and the track store's one read gate, which spanned all
four slices in this netlist. The rebuild has a gate for each slice.

The stage's new repair then ran ``repair_design`` inside incremental global
routing, and after 45 minutes it had not finished its first pass. The
repairs now run outside incremental routing, as the flow's own scripts do,
and only the legalisation is routed incrementally. The run was stopped
there, and it was not routed.

Not checked
-----------

The clock tree's spread and slew, detailed routing and sign-off, since the
run was stopped at global route.
