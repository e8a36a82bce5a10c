Run 19: top clearance, scan enable by band, port balance on the global routes
============================================================================

Run 19 is a full rebuild from synthesis with the flow of commit 8e23646, 12
threads up to GDS and ``make release`` with ``-j 12``. The machine had no
earlier build, so every stage ran from the committed files.

Changes against run 18
----------------------

- The floorplan keeps 6 um clear above each macro row, as it did below. It
  was 1 um, and the faults of runs 17 and 18 sat along the track store's
  top edge and corners. The SRAM capture registers now take the first two
  rows past either clearance.
- The ``scan_en`` tree is split at the middle of each macro row before its
  quadrants, so that no buffer drives loads on both sides of a row.
- The core clock's port registers are balanced again on the global routes,
  a round for each incremental route, after the tree stage's balance on the
  placement estimate. Their arrivals are reported at global route and after
  each ECO pass.

Stages
------

.. list-table:: Slow corner, each stage's own setup uncertainty
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Run 18 WNS (ns)
   * - placement
     - +0.114
     - 0
     - run 16's placement
   * - clock tree, before its repair
     - -0.821
     - -0.821
     - -0.424
   * - clock tree, after hold repair (2,564 buffers)
     - -1.600
     - -8.424
     - -1.763
   * - global route, after diodes (7,205)
     - -2.673
     - -7.592
     - -2.479
   * - global route, repaired
     - -0.027
     - -0.027
     - -0.622
   * - detailed route, extracted
     - -0.210
     - -0.210
     - -0.435
   * - first ECO pass, extracted
     - -0.158
     - -0.227
     - -1.136
   * - second ECO pass, extracted
     - -0.064
     - -0.064
     - -0.463

The global route ended with no overflow, against 332 units at the SRAM top
edges and 450 elsewhere in run 18:

.. code-block:: text

   Total          1487372        724232           48.69%             0 /  0 /  0
   grt: overflow 0 at the SRAM top edges, 0 elsewhere

The detailed router went from 80,953 violations to 8 by its twelfth
iteration and stayed there to the 30th. After the antenna round (460
diodes) it ended at 16, and so did both ECO passes. Its 8 faults before the
antenna round all lie at the candidate store's top edge (y = 1,532 to
1,535 um), on four port-1 data pins of slices 1 and 2 that lie under the
lower end of a met4 ``VDD`` strap. The grid runs the core straps down to 0.6 um above the
macros and joins them there to a met5 strap along the candidate store's
edge. The track store's top edge, where runs 17 and 18 failed, is clean.

The tree stage still costs setup. Before its hold repair the intake path
from ``trk_data_q[57]`` into the divider met timing, and after it the path
read -1.600 ns. Its launch register is a port register that the balance
delayed by three buffers (0.84 ns), while the divider is clocked 1.3 ns
earlier. The global-route repair took it back to -0.027 ns.

Sign-off
--------

``make release`` ended SIGNOFF FAIL with 23 checks passed (runs/19-signoff.txt).
``lvs`` failed only on its two pending rows, which match nothing now, and
``slack`` on a hold miss that the pending list did not name.

.. list-table:: Sign-off against run 17, the release
   :header-rows: 1

   * - Check
     - Run 19
     - Run 17
   * - setup, func, ss
     - -0.069 ns, 1 endpoint, ``trk_data_q[57]`` into
       ``u_intake.u_divider.sat_q[0]``
     - -0.903 ns, 6 endpoints
   * - hold, tt and ff
     - -0.043 and -0.049 ns, 1 endpoint, ``u_ring.u_capture_sync``
       stage 1 into stage 2
     - +0.086 ns
   * - slew, ss / tt / ff
     - 173 / 9 / 9 pins over, worst 2.402 ns at
       ``u_rank.g_entry[2].g_upper.value[32]_reg/SCD``
     - 477 / 88 / 5
   * - capacitance, ss
     - 2 pins over, ``u_track_store.g_slice[1]`` ``dout1[2]`` 126.9 fF
       against 27.56 fF, and a rank register at 173.4 fF
     - 1
   * - port skew of ``clk``, ss / tt
     - 1.216 / 0.655 ns, all 186 registers over at ss, latest
       ``u_intake.op_position_q[31][2]`` at 7.166 ns against the mean
       5.950 ns
     - 1.020 / 0.545 ns, 76 over
   * - clock-pin slew, tt
     - 329.3 ps, 88 of 15,741 pins over 150 ps
     - 393.4 ps, 167 pins
   * - routing
     - 2 met3 and 4 met4 spacing violations, no short, at the candidate
       store's top edge
     - 12 spacing, 44 shorts, 6 supply shorts
   * - DRC
     - 2 m4.2 at the same pins, 1 npc.2 at (169.82, 1,168.11) um
     - 5
   * - LVS
     - clean
     - 1 short, 3 wires
   * - antenna
     - 1 net, ratio 432.46 against 400 on ``scan_enable_buffer_265_net``
     - 4 nets

The port balance worked to the wrong target. It held the port registers
within 0.35 ns of the latest of them, and the extraction after the second
ECO pass read them at 7.041 to 7.503 ns (late, derated). Sign-off measures
each port register against the mean arrival of all the clock's registers,
5.950 ns at ss, which is also the SDC's reference for the port budgets, so
every port register came out over. Without the balance (run 17) 76 of them
were over, the latest an intake register 1.02 ns after the mean.

The hold miss is between the two stages of the ring side's capture
synchroniser. The tree builder put them on different branches of
``ring_clk``, 0.34 ns apart at ff, and the flow keeps the net between the
stages free of buffers, so no hold repair could pad it.

The npc.2 fault lies between ``place28641`` (``buf_1``) and
``g_lane[0].u_lane._28843_`` (``and2_0``), which abut in a row of the lane
band. The placement padding covers only the tie cell.

Project scripts
---------------

The model check passed on run 19's models, and scan shift (eight chains),
the four-state reset simulation and the chip-select simulation passed. The
others gave these lines.

.. code-block:: text

   OPEN capacitance: 66.9% of 6059 nets over 200 um within 10% of extraction, at least 90%
   OPEN unmatched: 98 of 6157 long nets not compared, 0 SPEF nets not in the database, 0 other SPEF warnings, at most 1% in all
   PASS wns: global route -0.027 ns, sign-off -0.069 ns (func, ss_100C_1v60), 0.042 ns apart, at most 0.4
   PASS place: WNS 0.11 ns with 1.375 ns setup uncertainty (1.0 ns margin)
   FAIL cts: WNS -1.60 ns with 0.975 ns setup uncertainty (0.6 ns margin)
   OPEN grt: WNS -0.03 ns with 0.375 ns setup uncertainty (0.0 ns margin)
   OPEN route: WNS -0.06 ns with 0.375 ns setup uncertainty (0.0 ns margin)
   OPEN signoff: WNS -0.069122 ns over every mode and corner, with the SDC's 0.375 ns
   OPEN skew_clk: arrival spread at the registers and SRAM clock pins 2.923 ns at slow, 0.993 ns at fast, at most 0.25
   OPEN insertion_clk: latest arrival 8.129 ns at slow, 2.947 ns at fast, at most 2.0

The clock-tree stage margin, which run 17 met, failed on the path above.

Probe: ABC script
-----------------

The chain of ``nor2_1`` and ``inv_1`` cells on the intake path is made by
ABC. The prefix adders reach it whole, and the mapper, which relaxes every
cone to the unit's slowest path, picks a ripple from ``dch``'s choices
where the unloaded delay leaves room. A script that rebalances the first
mapping and maps it again without choices (``strash; &get -n; &b -d;
&put; map -B 0.9`` after the first ``map``) cut that path from 24 to 15
cells in synthesis, with 1.6% fewer cells and 0.8% more area. Built to
global route beside run 19 with 3 threads (same flow otherwise), it read
+0.175 ns at placement, -1.710 ns after the tree's hold repair and -0.391
ns at global route after repair, against run 19's +0.114, -1.600 and
-0.027 ns, on the same path, which now carried weaker cells and more
placement buffers. The script was not adopted.

What follows
------------

Run 20 takes run 19's ECO database through two more scripted stages for
the strap ends and the synchroniser (runs/20-last-stages.rst).
