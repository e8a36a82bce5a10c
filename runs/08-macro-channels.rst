Run 08: global-route probes on the macro channels
=================================================

Run 07 left 1,708 units of global-route overflow over and beside the track
store row after four hours. Run 08 was made from a fresh synthesis with the
SRAM top edges moved 0.8 um above a global-route cell boundary (they had
sat on one) and the first macro's west edge 0.92 um below one, with 8
threads through the clock tree. The global router was then run as a probe
(``global_route -allow_congestion`` with a few overflow iterations, outside
the flow) instead of the full stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
   * - Die (um), utilisation at the floorplan
     - 2,496.0 x 1,561.3, 46.2%
   * - Placed WNS (1.375 ns uncertainty)
     - +0.428
   * - Clock-tree WNS (0.975 ns), hold
     - +0.763, +0.10 with 2,428 hold buffers
   * - Probe overflow after 3 iterations
     - 4,164 (met1 190, met2 3,112, met3 165, met4 697)

Of the probe's overflow, 3,451 units were vertical, in routing cells of zero
capacity over the track store macros. They belonged to 76 nets, each of
which crossed the whole macro height (about 58 cells). The three inner
channels were full from bottom to top (capacity 16 in the middle cell of
each, 3 to 8 in the cells at its sides), so the nets between the intake band
and the lane band that found no room there went straight over the macros.
163 nets cross the track store row: lane cells that the placer had pushed
below the row, scan-enable and clock-tree nets, and a few control nets. An
inner channel also carries the side pins of two macros and, in the middle
one, the clock trunk.

The full global-route stage was started on the same database and showed the
second cause of run 07's four hours: each time its overflow iterations
ended, the router took the non-default rule off one clock net and began
them again (GRT-0273 on ``clk``, then ``clknet_0_u_ring._250_``).

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 29/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk
   [INFO GRT-0102] Start extra iteration 1/30

Fixes, taken into run 09
------------------------

- The inner channels are at least 40 um, widened to 44.62 um so that the
  macro pitch is 76 routing cells. The end channels stay at 15.18 um, beside
  the row ends. The die grew to 2,514.8 x 1,572.2 um.
- The clock tree's non-default rules are taken off before global routing.
- Synthesis maps register arrays word by word before the generic passes,
  which had widened them and named a word's flops after another word. The
  sign-off ``rtl`` check on the clock-tree database failed on 299 registers
  before (``u_intake.list_s2_q[1][0]`` and others) and passed after.
- The sign-off configuration lists the clock-domain crossings of the plan.
  The ``crossings`` check failed with 265 unlisted crossings before and
  passed with 7 of 7 items after.

Not reached in this run: the global-route stage to its end, detailed
routing and sign-off.
