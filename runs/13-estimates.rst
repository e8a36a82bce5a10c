Run 13: wire estimates set to the extraction
============================================

Run 13 is not a new layout. Run 11's placed, clock-tree and global-route
databases were timed again with the layer RC of the corrected kit set-up
and compared with run 11's sign-off extraction (ss_100C_1v60 with the
maximum rules and ff_n40C_1v95 with the minimum rules). Run 11 read the
global routes 2.07 ns worse than sign-off and 19% high in wire capacitance
at the median of its 5,833 nets over 200 um, while its placement read the
same nets at a third of their extracted capacitance.

Causes
------

Three faults were found, each measured on run 11.

The placement and clock-tree estimates did not use the kit's layer RC.
``set_wire_rc -layers`` without ``-corner`` takes the nominal RC of the
technology LEF (met2 0.078 fF/um, met3 0.086 fF/um) and ignores
``set_layer_rc``. The placed nets therefore read 0.37 to 0.41 of their
extracted capacitance at every length. With the global route's own excess
below, this gave run 10's 0.028 against 0.091 pF.

The layer model reads high at the slow corner. A least-squares fit of each
net's extracted capacitance on its routed length per layer (from
6_final.def) gives the capacitance per micron that the extraction sees.
With the maximum rules this is 8% to 16% below the model of a minimum-width
wire between full layers below and above with a neighbour two tracks away.
With the minimum rules the model is within 6%. No single neighbour spacing
or plate assumption of the tables fits both corners, so the model is now
scaled per layer and corner by the measured ratio. Resistance was fitted the
same way and agrees within 16%, so it is unchanged.

The global route differs from the routes in two ways. It puts wire on met3
and met4 that the router lays on met1 and met2, and the estimate adds a
met1 stub from each pin to the centre of its routing cell. On the long nets
the stubs come to 3.5 um a pin, where the routes need only 0.4 um a pin
beyond the guides' lengths between cell centres. The stubs are priced at
met1's value: with the new values, the capacitance predicted from the guides
and met1 stubs matches the estimate (median ratio 1.000), and a trial with
li1's value changed moved no net. The global-route layer values now
carry the routed over global-route length of each layer, stubs counted on
met1. Detours and single nets moved to another layer remain, and they set
the spread.

The correction, all of it in flow/kit/layer_rc.tcl and built from the
installed kit by ``make kit``:

.. list-table:: Slow corner, pF/um x 1e-3 (fF/um), nets over 200 um
   :header-rows: 1

   * - Layer
     - Model
     - Extracted (fit)
     - Extracted over model
     - Routed length (um)
     - Global-route length (um)
     - Routed over global
     - Global-route value
   * - met1
     - 0.219
     - 0.197
     - 0.899
     - 511,910
     - 420,861 and 243,271 of stubs
     - 0.771
     - 0.152
   * - met2
     - 0.192
     - 0.167
     - 0.869
     - 612,850
     - 567,481
     - 1.080
     - 0.180
   * - met3
     - 0.254
     - 0.234
     - 0.922
     - 1,096,733
     - 1,155,497
     - 0.949
     - 0.223
   * - met4
     - 0.221
     - 0.187
     - 0.845
     - 324,670
     - 373,718
     - 0.869
     - 0.162

At the fast corner the extracted over model ratios are 1.025, 0.944, 1.043
and 0.982 for met1 to met4. met5 carries no signal routes and keeps the
model.

The placement and clock-tree wire RC is now one value for each direction,
written per corner by the same generator: the routed layer mix of run 11
(signal nets 34.2%, 30.8%, 28.1% and 7.0% on met1 to met4; clock nets 22.5%,
23.4%, 40.1% and 14.0%) over the horizontal or vertical layers, times the
routed over Steiner length (1.124 for signal nets against placement, 1.091
for clock nets against the clock-tree stage). ``set_kit_rules`` no longer
calls ``set_wire_rc`` itself.

Results
-------

.. list-table:: Run 11's databases with the old and the new RC
   :header-rows: 1

   * - Figure
     - Old RC
     - New RC
     - Sign-off
   * - Nets over 200 um within 10% of extraction
     - 16.0%
     - 74.5%
     - target 90%
   * - Global route over extraction, median
     - 1.189
     - 0.980
     -
   * - Global-route WNS (0.375 ns uncertainty)
     - -5.425
     - -3.775
     - -3.359
   * - Global-route WNS apart from sign-off
     - 2.066
     - 0.416
     - target 0.4
   * - Global-route hold, slow and fast
     - -0.419, -0.200
     - -0.156, -0.156
     - -0.199, -0.116
   * - Placement WNS (1.375 ns)
     - +0.194
     - -3.766
     -
   * - Placement over extraction, median, nets up to 50, 50 to 200 and over 200 um
     - 0.408, 0.387, 0.369
     - 1.079, 1.039, 0.995
     -
   * - Clock-tree WNS (0.975 ns)
     - +0.516
     - -3.725
     -

The correlation script's lines with the new RC:

.. code-block:: text

   5833 nets over 200 um as routed, 5833 compared; global route over extraction at the median 0.980
   OPEN capacitance: 74.5% of 5833 nets over 200 um within 10% of extraction, at least 90%
   PASS unmatched: 0 of 5833 long nets not compared, 0 SPEF nets not in the database, 0 other SPEF warnings, at most 1% in all
   OPEN wns: global route -3.775 ns, sign-off -3.359 ns (func, ss_100C_1v60), 0.416 ns apart, at most 0.4

The whole WNS gap of run 11 comes from the estimate. The global-route
database timed with the sign-off SPEF in place of the estimate reads
-3.353 ns (hold -0.199 and -0.117 ns), against -3.359 ns at sign-off,
although it lacks the 1,291 diodes that the route stage added after antenna
repair. Neither database had timing repair after the clock tree, so the
netlists are the same apart from those diodes. The new RC takes the gap
from 2.066 to 0.416 ns. On the worst path (to
``u_kinematics.partial_low[1][16]_reg``) the global route reads -3.775 ns
and the SPEF -3.261 ns. Of the 0.514 ns, the 29 gates with loads under
30 fF add 0.50 ns, since the global route still reads nets up to
20 um at 1.72 times and nets of 20 to 50 um at 1.16 times their extraction
(the met1 stubs). The 22-pin net ``net10502``, 1,359 um on the global
route and 834 um routed, adds 0.28 ns. Two long met3 nets that the new
values read 8% low give back 0.22 ns.

The share within 10% has a ceiling with a per-layer RC. Even a fit of the
extraction on the routed lengths per layer puts only 91.3% of the long nets
within 10%, and the best per-layer values on the global routes put 78%
there. The rest is in nets that the global route detours or lays on other
layers than the router (net11237: 5,444 um on the global route, 866 um
routed). So requirement 4's capacitance target is not reached by the RC
alone, and the stage margins of run 11 were never real: with the new RC its
placement is 3.77 ns short and its clock tree 3.73 ns.

Commands
--------

Each estimate was made in a session of its own with 4 threads, with
``BLOCK``, ``KIT_DIR`` (the new kit), ``OUT_DIR`` (a scratch folder) and
run 11's databases:

.. code-block:: tcl

   source flow/lib/setup.tcl
   read_timing_views
   read_db 5_1_grt.odb
   set_kit_rules
   set_layers
   set ::clock_tree_built 1
   read_constraints route
   estimate_parasitics -global_routing

The slack and wire capacitance files were then written as grt.tcl writes
them, and scripts/correlation.tcl was run with ``ROUTED_DB`` set to run
11's 6_final.odb, ``SPEF_SLOW`` to the sign-off ss SPEF and
``SIGNOFF_REPORT`` to its report.json. Note that ``read_guides`` must not be
used here: it warns that it does not allow estimation from a guide file
(GRT-0008), and the estimate then fell back to placement (-2.147 ns). The
routes come from the guides that the database holds. Placement and clock
tree were timed the same way from 3_place.odb with ``read_constraints
place`` and from 4_cts.odb with ``read_constraints cts``, each with
``estimate_parasitics -placement``. The Steiner lengths came from the same
sessions with a wire RC of 1 fF/um. The per-layer fits and the length
counts were made from 6_final.def, 5_1_grt.guide, the two SPEF files and
the stage reports.

The old RC reproduced run 11's figures exactly (global route -5.425 ns and
the same wire capacitance on all 139,892 nets, placement +0.194 ns, clock
tree +0.516 ns). scripts/correlation.tcl was checked against the SPEF: its
extracted figure is the net's total in the SPEF, and neither side holds pin
capacitance. No fault was found in it, and it is unchanged.

Not checked
-----------

- The factors were measured and tested on the same run. A new routed run
  with the new RC is needed to see them hold, and placement, clock-tree
  repair and the global route will all change with it.
- The tt corner was not compared. met5 has no routed wire to measure.
- The placement estimate's via resistance from pin to tree layer now uses
  the average cut resistance, because the per-corner wire RC names no
  layers.
- Hold at the fast corner was compared only through the worst slack.
