Run 27: repair of detoured nets and split clock leaves in the ECO
=================================================================

Run 27 takes run 26's routed database (the flow of commit 5b722f6, 7
threads) through an ECO stage that repairs the nets that the global route
detoured. Before it, five checks of run 26 were run again with the pending
rows of this record's commit.

Run 26's checks with the new pending rows
-----------------------------------------

``signoff run --only slack,clocks,antenna,drc,electrical -j 4`` on run 26's
build, with the pending rows that replaced run 20's:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 161 s
   OPEN  electrical   7 of 19 items passed, 335 s
   PASS  slack        45 of 45 items passed, 336 s
   OPEN  clocks       14 of 16 items passed, 517 s
   PASS  drc          3 of 3 items passed, 2238 s
   SIGNOFF PARTIAL becard_vtp (not signed off): 3 passed; open: clocks, electrical; not run: ...

Electrical and clocks are open only under their run 26 rows.

Why the ECO left the slew and capacitance misses
------------------------------------------------

Run 26's 104 slew misses at ss lie on 28 nets. Their routes in the final
ECO database run 1.1 to 12 times their bounding box, and the global route
had already laid them so (``net34031``: bounding box 437 um, global route
1,787 um, detailed route 1,509 um). They sit in the east end of the lane
band and along the track-store row's top edge:

.. list-table:: Worst nets of run 26 (final ECO database, slow corner)
   :header-rows: 1

   * - Net
     - Driver
     - Slew (ns)
     - Box (um)
     - Routed (um)
   * - ``net39812`` (an SRAM ``addr1[3]``)
     - ``buf_16``
     - 1.91
     - 590
     - 2,527
   * - ``u_track_store.g_slice[3].u_sram.dout1_q[25]``
     - ``sdfxtp_4``
     - 1.09
     - 376
     - 1,132
   * - ``net33617``
     - ``clkbuf_8``
     - 0.87
     - 209
     - 1,353
   * - ``u_track_store.g_slice[1].u_sram.dout1[15]``
     - the SRAM
     - 92.8 fF
     - 43
     - 507

Run on run 26's final database, the ECO's second ``repair_design`` found the
misses and changed nothing, since along the Steiner tree the nets meet their
limits:

.. code-block:: text

   [INFO RSZ-0034] Found 24 slew violations.
   [INFO RSZ-0035] Found 1 fanout violations.
   [INFO RSZ-0036] Found 4 capacitance violations.
       final |     +0.0% |       0 |       0 |            28 |         0

Run 26's 42 clock pins over 150 ps at tt (39 in sign-off's count of
registers) are on seven leaf nets of 7 to 20 sinks and on the net that
feeds one SRAM ``clk1`` pin from a ``buf_8``. The four leaves measured are routed 500 to
620 um, much of it on met1 and met2: the global router keeps the clock
layers (met3 and met4) for the tree's inner nets, and routes leaf nets on
the signal layers. A pin over 150 ps at tt reads about 0.24 ns at ss.

Changes
-------

After the setup repair and before the hold repair, the ECO stage now

- repairs every net still over its slew or capacitance limit once more,
  with the signal wire priced at four times its resistance and capacitance
  and no long-wire buffering, so that the resizer buffers it as if it
  were as long as its route, and then gives every unchanged net its
  extraction back;
- puts a ``buf_4`` 2 um outside the macro's edge at each SRAM output pin
  still over its capacitance limit, driving the pin's former loads;
- splits each clock leaf with a sink over 0.22 ns at ss along its longer
  side, the far half driven by a second buffer of the leaf buffer's size
  on the same branch, and gives a leaf of fewer than four sinks its
  buffer's largest size, with a ``clkbuf_16`` beside each SRAM clock pin
  on it.

The new buffers are made with OpenDB directly, since ``insert_buffer``
crashed in OpenROAD 26Q2 while naming its buffer (signal 11 in
``dbBlock::makeNewInstName``). Pricing the wire through ``set_wire_rc``
alone made the resizer build its trees from the incremental global routes
and stop (RSZ-0074), so the placement estimate is made again after each
change of the wire price.

Probe on run 26's final database
--------------------------------

The new steps were run on run 26's final ECO database without routing.
Nets that they changed are judged on the placement estimate, so these
figures are optimistic for them.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - pins over their slew or capacitance limit, after the repairs
     - 108
   * - after the repair at four times the wire price
     - 2 (65 buffers in 28 nets)
   * - after the two SRAM output buffers
     - 0
   * - clock pins over 0.22 ns at ss, before the split
     - 83
   * - after seven splits, one ``buf_16`` and one ``clkbuf_16`` at an SRAM
       ``clk1`` pin
     - 0
   * - worst setup and hold before the hold repair
     - +0.30 and -0.03 ns
   * - ``detailed_placement`` and ``check_placement``
     - legal

Run 27
------

``make release THREADS=7`` from run 26's build, which the stage hashes take
up at the ECO stage. Stages up to detailed routing are run 26's.

In the first ECO pass the repair at four times the wire price found 102
slew and 4 capacitance misses and inserted 184 buffers in 103 nets, two
SRAM outputs got a buffer, and seven clock leaves were split (one SRAM
``clk1`` net got a ``buf_16`` and a ``clkbuf_16``). The router took up 878
nets and went to no violation. On the pass's own extraction 244 report
lines were still over (run 26: 278), many of them on nets that the pass
had changed and that the router detoured again. The second pass found 82
pins over after its repairs and 1 after the repair at four times the wire
price (41 buffers in 23 nets), split three more leaves, and routed 94 nets
again to no violation.

.. list-table:: Slow corner, each stage's own setup uncertainty (ns)
   :header-rows: 1

   * - Stage
     - Run 27
     - Run 26
   * - first ECO pass, extracted
     - +0.265
     - +0.285
   * - second ECO pass, extracted
     - +0.236
     - +0.301

Sign-off (``make release``, 7 threads) ended SIGNOFF FAIL only on the two
pending rows that the run had made stale (clock-pin slew and capacitance).
Both were removed, and ``signoff run --only electrical,clocks -j 4`` on the
same build then read:

.. code-block:: text

   OPEN  electrical   17 of 19 items passed, 333 s
   PASS  clocks       16 of 16 items passed, 518 s

.. list-table:: Sign-off, runs 26 and 27
   :header-rows: 1

   * - Item
     - Run 27
     - Run 26
   * - setup WNS, ss
     - +0.236 ns
     - +0.301 ns
   * - hold WNS
     - +0.045 ns at ff (into ``u_record.first_pz[5]``), +0.284 ns at ss
     - +0.099 ns at ff, +0.285 ns at ss
   * - slew misses, ss / tt / ff
     - 5 / 0 / 0 on two nets, worst 0.864 ns (``wire44308/A``)
     - 104 / 3 / 1, worst 1.907 ns
   * - capacitance misses
     - 0
     - 4, worst 92.83 fF
   * - clock pins over 150 ps at tt
     - 0, worst 142.63 ps
     - 39, worst 185.11 ps
   * - port skew, clk at ss
     - 0.297 ns
     - 0.307 ns
   * - antenna, DRC, routing, LVS
     - pass
     - pass
   * - cell area
     - 1.268 mm2
     - 1.261 mm2
   * - power at tt
     - 176.1 mW
     - 175.7 mW

The two slew nets were over in the second pass's own report: it left
``wire44308/A`` at 0.87 ns, since the repair at four times the wire price
did not change it, and brought ``place26120/A`` from 1.01 to 0.753 ns.
The hold WNS of +0.045 ns at ff passes sign-off but is 5 ps under the
plan's hold target of 0.05 ns; its cause was not traced.

The project's scripts: model check, scan shift, reset-x and SRAM select
pass, and every stage margin passes (route and ECO +0.24 ns). The
correlation script fails on a new miss: 160 of 6,224 long nets have no
global-route estimate to compare (run 26: 58), against at most 1%. The
ECO's new repair adds buffers after global route, and their nets have
none; the nets were not traced one by one. Its capacitance figure is 67.4%
of 6,064 nets (open), and global-route WNS is 0.210 ns from sign-off. The
final check reads 58.0% of the placeable core, and the plan's clock
budgets stay open (clk 2.686 ns spread and 7.984 ns insertion at ss).

Detour map
----------

Routed over bounding-box length of run 26's final nets over 100 um, by
their box centre in 200 um squares, read from the final DEF by a probe
script that is not kept in the repository, shows where the detours are. The
worst squares are the east end of the lane band just above the track-store
row (x 2,000 to 2,600 um, y 600 to 800 um): 1.43 to 1.45, with 37 nets over
twice their box, against 1.13 over the whole block and 103 such nets in
all. Relieving that area at placement is for a full rebuild and was not
tried here.

Not done: ``signoff run --release`` and a whole sign-off run with the
final pending rows; the ECO stage's comment still gives run 26's slew nets
as 31 at 1.5 to 12 times their box, where this record counts 28 at 1.1 to
12.
