Run 28: residual repair of nets near the slew limit in the ECO
==============================================================

Run 28 takes run 26's routed database (the flow of commit 5b722f6) through
the ECO stage of commit 099a53a and ``make release`` with 7 threads, in a
build directory copied from run 27's, so that every stage up to routing is
run 26's and the ECO and everything after it are run anew. Two variants
were run side by side, with the residual margin at 2% (run 28, the flow as
committed) and at 5% (run 28c, a local change of one line). Two first tries
of both were stopped in their first pass.

Cause
-----

Run 27 left 5 slew misses at ss on two nets. The worst, ``net44308``, is a
``buf_16`` driving a ``buf_16`` 232 um away (same row, y = 687 um); the
first ECO pass made it and its incremental route laid it 1,845 um long
(met1 382, met2 644, met3 272, met4 547 um, read from run 27's
5_4_eco.def), with 0.351 pF of wire. At four times the wire price the
resizer still reads it as a short net and leaves it. The other net,
``net26120``, has antenna diodes and read under 0.75 ns in the ECO's own
extraction and 0.753 ns at sign-off.

Changes
-------

- After the detour repair, every net still over a limit or within
  ``residual_margin`` (2%) of the slew limit gets a new buffer that takes
  all its loads: half way to the loads' centre behind a driver of drive 8
  or more, else beside the driver and sized to it (``buf_4`` for drive 0
  or 1, ``buf_8`` for drive 2, ``buf_16`` above); an SRAM output gets a
  ``buf_16`` at its pin. No driver is resized (commits 0bb7a09, 099a53a).
- Each ECO pass writes the global route's wire capacitance of every net
  that it routes anew, and scripts/correlation.tcl takes a net's estimate
  from the last global route that laid it (commit 0c23a5b). A probe on run
  27's routed database read 5.8 fF for a new buffer's net after the
  incremental global route (2.7 fF on the placement estimate). The script
  was run once on a copy of run 27's reports with an ECO file holding the
  line ``net2 abc`` (``FAIL correlation: ...: unparsed line 'net2 abc'``,
  CORRELATION FAIL) and once with the second ECO file missing (``FAIL
  correlation: no .../5_4_eco_grt_wire_cap.txt``, exit 1).

The first tries
---------------

The first form of the repair gave a buffer or inverter driver its drive-16
size and put a ``buf_16`` beside any other driver. In the first pass of
the 2% variant it mended 52 nets, and the ECO's own report then read 24
pins over, the worst ``g_lane[2].u_lane._30754_/Y``, an ``a2111oi_0``
driving the new ``buf_16``'s 13.3 fF, at 1.89 ns. Both variants were
stopped in that pass's detailed routing and started again on commit
099a53a, which sizes the new buffer to the driver and resizes nothing.

The ECO passes
--------------

.. list-table:: ECO figures, from each pass's log
   :header-rows: 1

   * - 
     - run 28, pass 1
     - run 28, pass 2
     - run 28c, pass 1
     - run 28c, pass 2
   * - pins over a limit after the setup repair
     - 241
     - 70
     - 241
     - 104
   * - pins over after the detour repair
     - 1
     - 1
     - 1
     - 2
   * - residual nets mended (pins within the margin or over)
     - 52 (247)
     - 9 (40)
     - 131 (682)
     - 31 (120)
   * - pins over after the residual repair
     - 0
     - 0
     - 0
     - 0
   * - hold buffers
     - 235
     - 16
     - 239
     - 35
   * - cells added, moved or resized; nets routed again
     - 744; 924
     - 96; 128
     - 828; 1,003
     - 121; 150
   * - nets written with their global-route capacitance
     - 1,464
     - 194
     - 1,626
     - 250
   * - router violations at the end
     - 0
     - 0
     - 0
     - 0
   * - setup WNS on the pass's extraction
     - +0.133 ns
     - +0.214 ns
     - -0.185 ns
     - +0.269 ns

Run 28c's first pass ended at -0.185 ns on a recovery check from
``test_mode`` through the core reset synchroniser's tree into
``u_kinematics.queue_head_reg``, where a residual ``buf_16`` had been put
into the reset tree; the flow times the free test ports, and its second
pass's repair found no setup violation to mend and ended at +0.269 ns.

Both variants still end with slew misses on their own extraction after the
second pass:

.. code-block:: text

   run 28, 5_4_eco.rpt
   ANTENNA_1706/DIODE                      0.75    1.02   -0.27 (VIOLATED)
   place26268/A                            0.75    1.02   -0.27 (VIOLATED)
   place26269/X                            0.75    1.00   -0.25 (VIOLATED)
   g_lane[2].u_lane._20994_/B              0.75    0.75   -0.00 (VIOLATED)
   place26134/A                            0.75    0.75   -0.00 (VIOLATED)
   g_lane[2].u_lane._21224_/B              0.75    0.75   -0.00 (VIOLATED)
   g_lane[2].u_lane._20993_/Y              0.75    0.75   -0.00 (VIOLATED)

   run 28c, 5_4_eco.rpt
   u_intake.g_stage[14].u_gate.u_cell/GATE    0.75    1.05   -0.30 (VIOLATED)
   hold44743/A                             0.75    1.05   -0.30 (VIOLATED)
   u_intake.word_q[13]_reg/Q               0.75    1.05   -0.30 (VIOLATED)
   u_intake.word_q[14]_reg/D               0.75    1.05   -0.30 (VIOLATED)
   u_intake.g_weight[13].w[2]_reg/D        0.75    1.01   -0.26 (VIOLATED)
   u_intake.g_position[20].y[1]_reg/SCD    0.75    1.01   -0.26 (VIOLATED)
   u_intake.g_weight[12].w[2]_reg/Q        0.75    1.01   -0.26 (VIOLATED)

Run 28's worst net, ``net26268``, runs from ``place26269`` (``buf_4`` at
x = 315 um) to ``place26268`` 197 um east. The second pass's first repair
made ``place26268`` a ``buf_12`` (it was a ``buf_6`` driving 15 loads at
1.27 ns) and moved it. Its input net kept its pins, so it kept its
extraction through the repairs and was judged on its old route; but a net
of a resized or moved cell is routed again, and its new route carries
0.231 pF, about six times the distance. The new misses are therefore made
by the pass's own rerouting after its last check, on nets that the repair
judged on a route that it then threw away. Run 28c's worst net is a
register output that feeds a hold buffer inserted in the same pass.

Run 28c was stopped in its ``stubs`` stage to free its cores for the probe
below; it has no sign-off.

Sign-off of run 28
------------------

``make release THREADS=7`` (signoff 1.6d), with the pending rows of run 27:

.. code-block:: text

   OPEN  electrical   17 of 19 items passed, 643 s
           fail slew/func/ss_100C_1v60: 7 pins over; worst ANTENNA_1706/DIODE 1.016 ns (at most 0.75), place26268/A 1.016 ns (at most 0.75)
   PASS  slack        45 of 45 items passed, 670 s
   PASS  clocks       16 of 16 items passed, 946 s
   PASS  routing      6 of 6 items passed, 1384 s
   PASS  lvs          10 of 10 items passed, 1411 s
   PASS  ir           2 of 2 items passed, 1528 s
   PASS  drc          3 of 3 items passed, 2692 s
   SIGNOFF OPEN becard_vtp (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, levels, faults, record

Every other check passed; the slew row was then narrowed to run 28's
figure. The 7 pins lie on two nets at ss (``net26268``, 1.016 ns, and
``g_lane[2].u_lane._1463_``, four pins at the limit), both in both modes,
none at tt or ff. Sign-off read the same pins as the second pass's own
report.

.. list-table:: Run 28 against run 27 (sign-off, ss unless named)
   :header-rows: 1

   * - 
     - run 28
     - run 27
   * - setup WNS
     - +0.214 ns (``u_intake.g_position[15].x[2]_reg`` to ``u_intake.x_low_square_q[12]_reg``)
     - +0.236 ns
   * - hold WNS, ff and ss
     - +0.045 ns (into ``u_record.first_pz[5]_reg``), +0.284 ns
     - +0.045 ns, +0.284 ns
   * - slew misses
     - 7 pins on two nets, worst 1.016 ns
     - 5 pins on two nets, worst 0.864 ns
   * - capacitance misses
     - 0
     - 0
   * - clock-pin slew at tt
     - 140.34 ps, 0 pins over
     - 142.63 ps, 0 pins over
   * - port skew, clk
     - 0.301 ns
     - 0.297 ns
   * - IR drop, power at tt
     - 0.058%, 176.2 mW
     - 0.058%, 176.1 mW
   * - cell area
     - 1.269 mm2
     - 1.268 mm2
   * - long nets without a global-route estimate
     - 91 of 6,229
     - 160 of 6,224
   * - long nets within 10% of extraction
     - 67.4% of 6,138
     - 67.4% of 6,064
   * - global-route WNS against sign-off
     - 0.188 ns apart
     - 0.210 ns apart

The project's scripts: model check, scan shift, reset-x, SRAM select and
stage margins pass (route and ECO +0.21 ns). The correlation script fails
on unmatched nets (91 against at most 62) and is open on capacitance; 1,601
nets take their estimate from an ECO pass's global route. All 91 unmatched
nets read zero wire capacitance in an ECO pass's file (81 from the first
pass, 10 from the second; counted from the three capacitance files and the
script's routed lengths). They are long nets that a pass routed again
because one of their cells was resized or moved, not because their pins
changed, and the probe of the first form of this change found the same: a
net whose wire alone is removed gets no route from the incremental global
route, so its estimate is zero. Why the router does not take those nets up
was not traced. The final check passes on utilisation and outline and is
open on the plan's clock budgets (clk 2.686 ns spread and 7.985 ns insertion
at ss; ring_clk 1.868 and 4.975 ns).

A third ECO pass (probe)
------------------------

The same ECO script was run once more on run 28's second-pass database
(``ECO_FROM=5_4_eco ECO_TO=5_4p_eco``, 7 threads, outside make, in a build
directory of its own). It found no pin over a limit after its first repairs,
mended 4 residual nets (10 pins within 2% of the slew limit), changed 30
cells and routed 34 nets again, and
its router ended at 0 violations. On its own extraction it reads +0.219 ns
setup and no slew, capacitance or fanout miss (its timing report has no
electrical section). Its database did not go through the later stages or
sign-off. It shows that the misses come from the pass's own rerouting and
are mended on the next pass's extraction.

Next
----

- In the ECO, give no net its extraction back once one of its cells has
  been resized or added, since the router lays it again, so that the
  repair at four times the wire price and the residual repair judge it as
  a new net; and run a further pass while the extraction has a slew or
  capacitance miss.
- Find why the incremental global route leaves the nets of moved or
  resized cells without a route, or route them in it, so that their
  estimate is not zero.

Not done: a sign-off of the third pass; ``signoff run --release``.
