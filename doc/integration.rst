Integration notes
=================

``becard_vtp`` is delivered as one hard block with its own power grid on
met1, met4 and met5, eight SRAM macros inside, and its signal pins on the
west, east and south edges. What is seen at the ports is specified in the
interface document (doc/interface.rst), and the plan gives the floorplan and
clocking. This page gives what the chip level must provide and may assume.
Its figures are those of run 20 (runs/20-last-stages.rst), whose abstract
and timing models are the ones in views/. Release 1.0 holds run 17's views,
not these. Run 20 is **not signed off**, and the last section lists what is
open.

Outline
-------

The outline and the macro places are those of run 20's final database and
abstract. Run 20 keeps run 19's floorplan, which leaves 6 um clear above
each macro row as well as below it, so the candidate-store row lies 6.9 um
lower than in run 17.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Die
     - 2,514.82 x 1,572.16 um, origin at the lower left corner
   * - Core
     - (10.58, 10.88) to (2,504.24, 1,561.28) um
   * - Obstruction in the abstract
     - nwell, pwell, li1 and met1 to met4 over the whole width, from
       y = 0 to 1,562.88 um. Met5 holds only the supply pins.
   * - Signal layers inside
     - met1 to met4
   * - Macros
     - eight ``sky130_sram_1kbyte_1rw1r_32x256_8`` in R0, in two rows:
       the track store at y = 182.9 to 580.4 um and the candidate store at
       y = 1,135.1 to 1,532.6 um, each row from x = 295.78 to 2,348.76 um

Pins
----

Every signal pin is on the die edge. The pins of one group fill a run of
evenly spaced slots without a gap. Within a group the bit order is the one
that the pin placer chose, and the constraints do not fix it, so the chip
must take each bit's position from the committed LEF abstract
(views/becard_vtp.lef). Positions below are the centre of the pin along its
edge, as run 20's abstract has them. They have not moved since run 17.

.. list-table:: Signal pins, run 20
   :header-rows: 1
   :widths: 30 8 8 14 40

   * - Pins
     - Edge
     - Layer
     - Pin size (um)
     - Position (um)
   * - ``trk_data[95:0]``, ``trk_tag[7:0]``, ``trk_valid``, ``trk_sof``,
       ``trk_eof`` (107)
     - west
     - met3
     - 0.80 x 0.30
     - y = 31.62 + 1.36 k, k = 0 to 106. ``trk_sof`` at 110.50,
       ``trk_valid`` at 144.50, ``trk_eof`` at 148.58
   * - ``dec_data[63:0]``, ``dec_valid``, ``dec_first`` (66)
     - east
     - met3
     - 0.80 x 0.30
     - y = 741.54 + 1.36 k, k = 0 to 65. ``dec_first`` at 768.74,
       ``dec_valid`` at 820.42
   * - ``scan_in[7:0]``
     - south
     - met2
     - 0.14 x 0.485
     - x = 629.05 + 0.92 n for ``scan_in[n]``
   * - ``ring_*``, ``scan_out[7:0]``, ``scan_en``, ``test_mode`` (18)
     - south
     - met2
     - 0.14 x 0.485
     - x = 1,249.13 + 0.92 k, k = 0 to 17, in the order of the next table
   * - ``clk``
     - south
     - met2
     - 0.28 x 2.0
     - x = 1,322.73, under the middle channel of the track-store row
   * - ``rst_n``
     - south
     - met2
     - 0.28 x 2.0
     - x = 1,324.57

.. list-table:: South edge slots from x = 1,249.13 um, 0.92 um apart
   :header-rows: 1
   :widths: 10 90

   * - Slots
     - Pins, west to east
   * - 0 to 8
     - ``ring_busy``, ``scan_out[5]``, ``scan_out[2]``, ``scan_out[6]``,
       ``scan_out[0]``, ``ring_shift``, ``ring_rst_n``, ``ring_in``,
       ``scan_out[4]``
   * - 9 to 17
     - ``ring_capture``, ``ring_out``, ``scan_en``, ``scan_out[3]``,
       ``scan_out[7]``, ``ring_clk``, ``ring_update``, ``test_mode``,
       ``scan_out[1]``

Power
-----

The supplies are ``VDD`` and ``VSS``. The SRAMs' ``vccd1`` and ``vssd1``
are joined to them inside the block. The block's grid is met1 rails under
the cell rows, met4 vertical straps (1.6 um wide, 40.48 um apart) and met5
horizontal straps, which also cross the macros and land on their met4
supply bars.

The supply pins are the met5 straps, 3.2 um wide, across the whole die
width. They alternate 27.2 um apart, so each net repeats every 54.4 um:

.. list-table:: Supply pins on met5
   :header-rows: 1
   :widths: 12 22 66

   * - Net
     - Straps
     - Centre lines (um)
   * - ``VSS``
     - 29
     - y = 38.08 + 54.4 k, k = 0 to 28 (last at 1,561.28)
   * - ``VDD``
     - 28
     - y = 65.28 + 54.4 k, k = 0 to 27 (last at 1,534.08)

Run 20's abstract has no other supply shape. The short ``VDD`` strap over
the strip above the candidate-store row, which run 17's abstract had, is
not in it. The abstract leaves met5 open apart from these pins, so that the
chip's horizontal met5 straps can cross the block. A chip strap over the
block either lies on one of the centre lines above with the same net, and
then feeds the block's strap, or keeps met5 spacing from every pin shape.

On run 20 the sign-off's static IR drop is 0.058% on ``VDD`` (1.04 mV, at
``u_cand_store.g_slice[3]``) and 0.058% on ``VSS`` (1.04 mV, at
``u_track_store.g_slice[3]``), against the specification's 3% per rail.
It takes each cell's power from the testbench's workload at tt, 175.6 mW
in all. Each SRAM draws 3.08 mW by its Liberty view on that workload, and
the sign-off adds the specification's assumed 6 mW to every macro
(``macro_mw`` in the locked limits), so each SRAM counts 9.08 mW and the
eight 72.7 mW. The drop therefore rests on more SRAM power than the
specification assumes, and it is an estimate, because the SRAM view is
typical only. The sign-off feeds each net from all of its met5 pin shapes
(84 for ``VDD``, 87 for ``VSS``) as ideal sources, along their whole
length. A chip feeds the straps only at the block edges, so the figure is
optimistic. ``make ir-estimate`` (flow/becard_vtp/ir.tcl) feeds each strap
at both ends only, on the placed database, but it was not run on run 20.
The block's figure is the whole budget for one level. A chip that adds its
own drop must share the 3% between the levels.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Port
     - Requirement at the chip level
   * - ``clk``
     - 80 MHz in operation, 25 MHz in scan shift. Clocks every core
       register and the 16 SRAM clock pins.
   * - ``ring_clk``
     - 10 MHz, asynchronous to ``clk``, 25 MHz in scan shift. The block
       synchronises every control that crosses between the two clocks.

The tree inside the block is large, and its insertion delay must be
allowed for at the chip level. The committed timing models (views/, run 20)
give it as the earliest early and the latest late arrival at the clock's
flip-flops, with the 5% OCV derate, counted from the arrival at the loads of
the clock port's net. The mean is the sign-off's mean arrival at the registers,
from which the port budgets below count.

.. list-table:: Insertion delay in the committed models, run 20 (ns)
   :header-rows: 1
   :widths: 12 20 24 24 20

   * - Clock
     - Corner
     - Earliest, rise and fall
     - Latest, rise and fall
     - Mean at the registers
   * - ``clk``
     - ss_100C_1v60
     - 4.672, 4.954
     - 8.086, 8.005
     - 5.950
   * - ``clk``
     - tt_025C_1v80
     - 2.620, 2.785
     - 4.481, 4.485
     - 3.314
   * - ``clk``
     - ff_n40C_1v95
     - 1.752, 1.876
     - 2.930, 2.986
     - 2.203
   * - ``ring_clk``
     - ss_100C_1v60
     - 2.797, 3.016
     - 5.039, 4.782
     - 3.976
   * - ``ring_clk``
     - tt_025C_1v80
     - 1.566, 1.696
     - 2.752, 2.678
     - 2.202
   * - ``ring_clk``
     - ff_n40C_1v95
     - 1.043, 1.138
     - 1.782, 1.785
     - 1.449

scripts/check_final.tcl times the late arrival of the rising edge at every
clock pin on the sign-off extraction, from the clock edge at the port, at
the slow and fast corners. On run 20 it gives ``clk`` 5.207 to 8.129 ns at
the 15,385 registers and 5.599 to 7.332 ns at the 16 SRAM clock pins at ss,
and 1.954 to 2.947 ns and 2.091 to 2.683 ns at ff. ``ring_clk`` reaches its
356 registers at 3.139 to 5.086 ns at ss and 1.171 to 1.801 ns at ff. The
check's latest figures lie 17 to 47 ps above the models' latest rising
arrival, because they hold the delay from the port to the loads of its net.
The check does not time the typical corner, so the arrival range at the
registers and SRAM clock pins was not measured at tt.

Port timing
-----------

Every input is budgeted against a ``sky130_fd_sc_hd__buf_4`` driver and every
output against a 10 fF load. A budget is the delay outside the block,
measured from the mean clock arrival at the block's registers (previous
section), and every minimum delay is 0 ns. The constraints are
constraints/becard_vtp_func.sdc and constraints/becard_vtp_shift.sdc, and
``make views`` writes them as read on the finished block.

.. list-table:: Budgets by mode (ns)
   :header-rows: 1
   :widths: 36 12 26 26

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``trk_*``
     - ``clk``
     - input 5.0
     - input 16.0
   * - ``dec_*``
     - ``clk``
     - output 6.25
     - output 16.0
   * - ``ring_in``, ``ring_shift``, ``ring_update``, ``ring_capture``
     - ``ring_clk``
     - input 40.0
     - input 16.0
   * - ``ring_out``, ``ring_busy``
     - ``ring_clk``
     - output 40.0
     - output 16.0
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - input 5.0, output 6.25
     - input 16.0, output 16.0
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - input 40.0, output 40.0
     - input 16.0, output 16.0
   * - ``test_mode``, ``scan_en``
     - none
     - held at 0
     - held at 1
   * - ``rst_n``, ``ring_rst_n``
     - none
     - at most 12.5 from the port, no hold check
     - at most 12.5 from the port, steady through shift

``clk`` has a period of 12.5 ns in ``func`` and 40 ns in ``shift``, and
``ring_clk`` 100 ns and 40 ns. In ``shift`` every timed port has 16 ns,
because chain 7 runs through the ring on ``ring_clk``. The scan ports carry
no data in operation and are timed there like the functional ports of their
chain's clock.

Resets and test mode
--------------------

``rst_n`` and ``ring_rst_n`` assert asynchronously and may be of any length.
Each is released through a two-stage synchroniser in its own domain, so the
chip need not time the release. The interface document states what each
reset clears and the first cycle at which each side accepts a transfer.
The commit rule of the ring copies tolerates a skew of up to one ``clk``
cycle between the reset of the ring's request register and that of its data
registers. Both sit on the same synchronised ring reset inside the block,
so nothing at the chip level affects it.

``test_mode`` is static. It must be 0 in operation and 1 in scan test, and
``scan_en`` must be 0 in operation. Neither is timed in operation. With
``test_mode`` high both reset synchronisers are bypassed, so the reset
inputs act directly and must be timed by the tester, every SRAM chip select
is held inactive, and every clock gate is open while ``scan_en`` is high.

Scan chains
-----------

.. list-table:: Run 20
   :header-rows: 1
   :widths: 12 16 18 22 32

   * - Chain
     - Clock
     - Flops
     - Length (um)
     - Ports
   * - 0
     - ``clk``
     - 2,197
     - 28,880
     - ``scan_in[0]`` to ``scan_out[0]``
   * - 1
     - ``clk``
     - 2,198
     - 24,002
     - ``scan_in[1]`` to ``scan_out[1]``
   * - 2
     - ``clk``
     - 2,197
     - 31,954
     - ``scan_in[2]`` to ``scan_out[2]``
   * - 3
     - ``clk``
     - 2,199
     - 29,742
     - ``scan_in[3]`` to ``scan_out[3]``
   * - 4
     - ``clk``
     - 2,197
     - 29,582
     - ``scan_in[4]`` to ``scan_out[4]``
   * - 5
     - ``clk``
     - 2,200
     - 29,374
     - ``scan_in[5]`` to ``scan_out[5]``
   * - 6
     - ``clk``
     - 2,197
     - 27,241
     - ``scan_in[6]`` to ``scan_out[6]``
   * - 7
     - ``ring_clk``
     - 356
     - 11,738
     - ``scan_in[7]`` to ``scan_out[7]``

The chains hold all 15,741 flops. No chain mixes clocks, so no lockup latch
is needed. They are stitched by location after global placement and
change whenever placement is run again. Run 20 keeps run 19's placement and
its chains, and the lengths are those of the stitching report. ``make
scan-shift`` shifts a pattern through every chain of the final netlist, and
the sign-off times ``shift`` at ss and ff. On run 20 every chain shifted as
reported, and ``shift`` met setup and hold at every corner. Only its port
skew misses, at ss (last section). In operation ``scan_out``
carries no defined value. Capture (``test_mode`` high, ``scan_en`` low) has
no constraint mode and is not timed.

Protocol rules the chip must keep
---------------------------------

* Event ends at least 192 cycles apart guarantee a decision for every event.
  Closer ends are handled, and may lose events, as the interface document's
  event outcome states.
* An event must be closed by ``trk_eof``. A malformed event whose next
  ``trk_sof`` comes more than 1,400 cycles after its last word gets no
  decision word.
* Ring controls are ignored while ``ring_busy`` is high, so a host must wait
  for it to fall between transfers.

SRAM model
----------

The kit's SRAM Liberty view is characterised at tt_025C_1v80 only. The flow
and the sign-off use it at every corner with a 10% derate on the macros'
delays. Every figure that rests on it is an estimate: the paths into and out
of the macros, the SRAM clock-pin arrivals above, the block's power, the IR
drop and the timing models in the views. The view's 0.04 ns slew limit on
the address and mask pins is replaced by the design's 0.75 ns limit, and the
flow's copy of the macro LEF adds an antenna gate area of 0.06 um\ :sup:`2`
to every input pin, which the kit's LEF lacks.

Views
-----

``make views`` writes the hand-off views from the final database and its
own extraction of it at the three corners (the kit's OpenRCX rules and via
resistance), and ``make gds`` the layout. The abstract and the timing models
are also committed in views/ (``make views-commit``), and the sign-off holds
them equal to the ones just built. views/ holds run 20's abstract and its
six models, and the ``rebuilt`` check of run 20's sign-off run found all
seven equal to run 20's build.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Content
   * - becard_vtp.lef
     - abstract: pins, supply straps, obstructions
   * - becard_vtp.v, becard_vtp_pg.v
     - netlist, without and with supply pins
   * - becard_vtp_func.sdc, becard_vtp_shift.sdc
     - constraints by mode, as read on the finished block
   * - becard_vtp_PVT.lib
     - timing model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, for setup
   * - becard_vtp_PVT_min.lib
     - the same model with the early clock-to-output delays, for hold
   * - becard_vtp_PVT.spef
     - extracted parasitics at each corner
   * - 6_final.gds
     - layout, with the kit's cell and SRAM layouts

Timing model
~~~~~~~~~~~~

Each model is measured on the routed block at its corner in the ``func``
mode, with the port drivers and loads above, the 5% OCV derate and the SRAM
derate. Scan shift is not modelled. Its arcs
count from the model's pins, after the driver of each input:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Arc
     - Value
   * - setup, hold at each input
     - worst margin over the input's checks, late data against the early
       capture clock for setup and early data against the late capture
       clock for hold
   * - clock to output
     - latest arrival in becard_vtp_PVT.lib, earliest in
       becard_vtp_PVT_min.lib, as a table over the output load
   * - min and max clock tree path
     - earliest early and latest late arrival at the clock's flip-flops

The arcs carry the block's derates, so the model cell must not be derated
again at the chip level (``set_timing_derate 1.0`` on the cell). A timer
keeps one clock-to-output arc between two pins, so each corner has two
files: becard_vtp_PVT.lib serves setup and becard_vtp_PVT_min.lib serves
hold (``read_liberty -max`` and ``read_liberty -min`` in OpenSTA, or a
tool's min library). Every other arc is the same in both. The reset inputs
carry a recovery arc only, since the block bounds them by a maximum delay
instead of a budget.

The port budgets count from the clock arrival at the register that the
sign-off picks nearest the mean (previous section), its late arrival for
maximum delays and its early arrival for minimum delays. On run 20 that
register is ``g_lane[3].u_lane.g_entry[0].g_upper.value[7]_reg`` at ss, at
6.248 and 5.653 ns (mean 5.950 ns), and
``g_lane[3].u_lane.u_recip.r4_product[3]_reg`` at ff, at 2.313 and
2.093 ns (mean 2.203 ns). For ``ring_clk`` it is ``u_ring.ring[226]_reg``
at ss (4.175 and 3.777 ns, mean 3.976 ns) and ``u_ring.ring[194]_reg`` at
ff (1.522 and 1.377 ns, mean 1.449 ns).

``make model-check`` times the ss and ff models in a top that drives and
loads every port with the budgets, and compares each port's setup and hold
slack, rise and fall apart, with the routed block's own. The limit is the
larger of 20 ps and 2% of the port's clock period. On run 20's database
and committed models every port passes:

.. list-table:: Model check, run 20, largest difference (ps)
   :header-rows: 1
   :widths: 20 20 15 15 15 15

   * - Ports
     - Limit
     - ss setup
     - ss hold
     - ff setup
     - ff hold
   * - ``trk_*``
     - 250
     - +1
     - -1
     - 0
     - 0
   * - ``dec_*``
     - 250
     - 0
     - 0
     - 0
     - 0
   * - ``scan_*``
     - 250 (``clk``), 2,000 (``ring_clk``)
     - -1
     - +1
     - 0
     - 0
   * - ``ring_*``
     - 2,000
     - -3
     - +3
     - +1
     - -1

The difference is the model's slack less the block's, so a negative one
means that the model reads worse than the block. The writer takes the
latest early and the earliest late arrival among a clock port's loads so
that no arc reads better. Even so, on run 20 some arcs read up to 3 ps
better than the block (``ring_capture`` hold at ss), well within the limit.
The tt model is written the same way but is not timed against the block.

Not signed off
--------------

The sign-off run of run 20 (``signoff run --record`` within ``make
release``) ended SIGNOFF FAIL: 22 checks passed, routing and lvs failed,
and antenna, drc, slack, clocks and electrical are open. Routing and LVS
are clean. They failed only because signoff/pending still held run 17's
rows for them, which matched nothing. Those rows have since been dropped,
and each miss below stands in signoff/pending with its run 20 figure. Hold
is met at every corner in both modes (+0.091 ns at tt, +0.097 ns at ff).

- Setup misses by 0.069 ns at ss, on one endpoint, from
  ``u_intake.trk_data_q[57]_reg`` into ``u_intake.u_divider.sat_q[0]_reg``.
  The launch register is a port register, which the flow's port balance
  clocks through four more clock buffers, so that it is clocked 1.56 ns
  after the divider's register.
- The registers at the ports must be clocked within 0.5 ns of the mean
  arrival. At ss all 186 port registers of ``clk`` are over, up to
  1.216 ns (``u_intake.op_position_q[31][2]_reg`` at 7.166 ns against the
  mean 5.950 ns), and at tt 95 are over, the worst at 0.655 ns. At ff the
  worst is 0.413 ns. In ``shift`` the same register misses its 1.2 ns limit
  by 16 ps at ss. Run 20's flow balances the port registers to within
  0.35 ns of the latest of them, not to the mean.
- Clock-pin slew reaches 329.3 ps at tt, on
  ``g_lane[3].u_lane.l1_dy[13]_reg/CLK``, with 88 of 15,741 clock pins over
  150 ps.
- The clock tree misses its plan. The arrival spread of ``clk`` is
  2.923 ns at ss and 0.993 ns at ff, and its latest arrival 8.129 ns at ss.
  ``ring_clk`` spreads 1.948 ns and arrives at most 5.086 ns at ss. The
  plan allows 0.25 ns and 2.0 ns.
- 173 pins break the slew limit at ss (9 at tt, 9 at ff), worst 2.402 ns
  at ``u_rank.g_entry[2].g_upper.value[32]_reg/SCD``. Two pins break the
  capacitance limit at ss: ``u_track_store.g_slice[1].u_sram.u_macro/dout1[2]``
  at 126.1 fF against 27.56 fF, and
  ``u_rank.g_entry[2].g_upper.value[25]_reg/Q`` at 173.4 fF against
  107.1 fF. Their causes were not traced.
- DRC finds one npc.2 violation, at (169.82, 1,168.11) um, between two
  cells that abut in a row of the lane band (``place28641`` and
  ``g_lane[0].u_lane._28843_``).
- One net breaks the antenna ratio, 432.46 against 400 on met3 of
  ``scan_enable_buffer_265_net`` at ``u_intake.drop_low_q[7]_reg/SCE``.
- The correlation and stage-margin targets are missed (doc/correlation.rst).
