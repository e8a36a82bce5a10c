Run 09: wide inner channels, lane cells below the track store
==============================================================

Run 09 took run 08's fixes (inner channels of 44.62 um, register arrays
mapped word by word) from synthesis through the clock tree with 8 threads,
and then the global-route stage with the clock tree's non-default rules
taken off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 09
   * - Die (um)
     - 2,496.0 x 1,561.3
     - 2,514.8 x 1,572.2
   * - Utilisation (floorplan check)
     - 46.2%
     - 45.4%
   * - Placed WNS (1.375 ns)
     - +0.428
     - +0.229
   * - Clock-tree WNS (0.975 ns), hold
     - +0.763, +0.10
     - +0.501, +0.10
   * - Global-route overflow
     - 4,164 (probe, 3 iterations)
     - 302 (30 iterations)
   * - Global-route WNS (0.375 ns), before repair
     - not reached
     - -15.474

The channels now hold the nets that cross the track store row. Of the 302
units of overflow left, the stage's summary puts 148 in the routing cells at
the SRAM top edges and 20 elsewhere (reports/5_1_grt_overflow.txt). The
router gives a cell that the macro enters by 0.8 um no vertical capacity,
so each used top-edge pin counts once, though its met4 pin leaves the macro
straight upwards. The candidate store, whose port 1 has 12 of 32 pins in use
on each macro, shows none.

Timing on the global routes was far off. The worst paths run from lane 1
through nets of 0.4 to 0.7 pF:

.. code-block:: text

     2    0.744    5.550    3.062   17.390 ^ place8660/X (sky130_fd_sc_hd__buf_2)
     2    0.395    4.139    3.519   24.952 ^ g_lane[1].u_lane._19701_/Y (sky130_fd_sc_hd__o21ai_4)
     1    0.440    4.602    3.227   31.786 ^ g_lane[1].u_lane._28795_/X (sky130_fd_sc_hd__xor2_4)
                                   -15.474   slack (VIOLATED)

The placer had put 5,330 cells of lane 1 in the intake band and 4,520 in
the track store row's row ends, and 7,061 cells of lane 0 in the candidate
store row's row ends. A lane net between the intake band and the lane band
crosses 400 um of macro in the placer's estimate, but has to go round
through a channel when routed. The cause is density. With a site of padding
on each side of every cell, the lane-side units take 1.03 mm\ :sup:`2` in
the 1.50 mm\ :sup:`2` of the lane band and the candidate row ends (0.68),
against a target density of 0.60, while the intake side was at 0.53. The
floorplan had sized the intake band by cell area but left the row ends out
of the split.

The stage was stopped during repair.

Fixes, taken into run 10
------------------------

- The placeable area is split between the intake side (intake band and the
  track store row's ends) and the lane side (lane band and the candidate
  store row's ends) by the cell area of their units. The intake band is
  163.2 um (was 190.4) and the lane band 563.0 um (was 535.8).
- Global placement targets a density of 0.70, above the 0.64 that the padded
  cells fill.
