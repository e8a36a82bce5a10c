Run 12: repeatable synthesis and placement
==========================================

Runs 10 and 11 took the same commit through placement and placed it at
+0.339 and +0.19 ns. Run 12 synthesised the RTL of commit 995bc20 twice at
4 threads, each time from an empty build folder, and compared the netlists
byte for byte. It then took one netlist of the corrected flow through the
floorplan and placement twice at 4 threads, again in two folders.

Cause
-----

Both netlists had 132,680 cells of the same types and the same cell area,
but their line diff ran to 196,064 lines, all of them in the names of
Yosys's own wires and cells in nine units (``\g_lane[0].u_lane._11277_``
against ``_11301_``).
The design was written out after each pass of one more run pair, and the
copies stayed equal up to the clock-gate pass and differed after the next
group of passes, which starts with ``splitnets``. That pass keeps the wires
that it splits in a map ordered by their memory address and adds the new
one-bit wires in that order. The order differs between two processes, so
the wires, and every name that a later pass numbers from their order, come
out differently. The same happened with one slang thread (``-j 1``), so the
parser's threads are not the cause. Placement depends on those names and on
the order of the cells, which accounts for the two placements of runs 10
and 11.

Fix
---

flow/lib/synth.tcl runs ``sort`` after both ``splitnets`` passes, which
puts every wire and cell of the design in name order before the next pass
reads them. The netlist of the corrected flow has 133,950 cells and
907,794 um\ :sup:`2` of cells at synthesis, 1.1% more than before, because
ABC and the later passes now read the cells in another order.

Results
-------

.. list-table::
   :header-rows: 1

   * - File (4 threads)
     - First run (sha256)
     - Second run (sha256)
   * - 1_synth.v before the fix
     - 7399666f61a8...
     - 1de42f2063f9...
   * - 1_synth.v after the fix
     - d1dfcc32ec73...
     - d1dfcc32ec73...
   * - 2_floorplan.odb
     - 06f7736c36df...
     - 06f7736c36df...
   * - 3_1_global.odb
     - 0ce6b8059073...
     - 0ce6b8059073...
   * - 3_place.odb
     - 8e3f47b87ecf...
     - 8e3f47b87ecf...
   * - 3_place.def
     - d4cfab43deab...
     - d4cfab43deab...

Four more runs of the old flow (two with one slang thread) gave four more
netlists, all different. A third run of the corrected flow gave d1dfcc32ec73
again. The DEF has no date line, and the SDC files are
written without a time stamp, so the placed files compare whole. The two
placement logs differ only in their run times.

Both placements report the same figures::

    setup_uncertainty_ns 1.375
    worst slack max 0.71
    wns max 0.00
    tns max 0.00
    worst slack min 0.05

The floorplan takes the die from the cell area of the netlist, so the new
netlist gives a die of 2,521.72 x 1,574.88 um (46.21% of the placeable
core) against the 2,514.82 x 1,572.16 um of runs 09 to 11.

Not checked
-----------

Only 4 threads were compared. Global placement and the resizer split their
work by thread, so a run at 8 or 14 threads may place differently from one
at 4, and each thread count has to be checked on its own. The clock tree,
global and detailed routing, the ECO stage, fill and the views were not run
twice. The two runs used the same machine, tools and kit.
