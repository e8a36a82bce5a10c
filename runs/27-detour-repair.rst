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

``make release THREADS=7`` from run 26's build, which the stage hashes
take up at the ECO stage. Not finished when this record was written.
