Correlation record
==================

The flow estimates wire parasitics at placement, after the clock tree and at
global route, and the sign-off run extracts the routed block. The
specification requires the global-route estimate to follow the extraction
closely enough that the stage margins mean something: the estimated wire
capacitance within 10% of the extraction for 90% of the nets longer than
200 um, and a global-route WNS within 0.4 ns of the sign-off WNS. This page
records both on run 20 (runs/20-last-stages.rst), the run whose views are
committed, states how the estimates are derived from the kit, and gives
the stage margins of the same run. Run 20 took run 19's database after its
second ECO pass (runs/19-top-clearance.rst) through the ``stubs`` and
``sync`` stages, so its placement, clock tree, global route, detailed route
and ECO passes are those of run 19. The ``stubs`` stage cut back 58 met4
strap ends above the macros and routed 23 nets again, and the ``sync``
stage hung two synchronisers' second stages on the clock net of their first
stage and routed those clock nets again.

Comparison
----------

``make correlation`` runs scripts/correlation.tcl on the final database
(6_final.odb) and on the sign-off run's own extraction at ss_100C_1v60,
which OpenRCX makes with the kit's maximum rules
(rules.openrcx.sky130A.max.calibre). A net is long when its detailed route
is over 200 um. Power and ground nets are left out. For each long net the
script compares the wire capacitance that the global-route stage wrote
(reports/5_1_grt_wire_cap.txt, written at the end of the stage, after its
antenna and timing repair) with the net's total capacitance in the SPEF. Neither figure
holds pin capacitance. The global-route WNS is the slow corner's worst
setup slack at the end of that stage with the route stage's 0.375 ns of
uncertainty (reports/5_1_grt_slack.txt), and the sign-off WNS is the
setup slack of ``func`` at ss_100C_1v60 from the sign-off report.

.. list-table:: Run 20
   :header-rows: 1
   :widths: 46 24 30

   * - Figure
     - Specification
     - Run 20
   * - Long nets compared within 10% of extraction
     - at least 90%
     - 66.9% of 6,059 (**missed**)
   * - Global route over extraction, median
     -
     - 0.953
   * - Global-route WNS
     -
     - -0.027 ns
   * - Sign-off WNS
     -
     - -0.069 ns
   * - Gap between the two
     - at most 0.4 ns
     - 0.042 ns (met)
   * - Long nets without a global-route estimate
     - at most 1%
     - 98 of 6,157 (**missed**)

The script's lines in run 20's ``make release``::

   6157 nets over 200 um as routed, 6059 compared; global route over extraction at the median 0.953
   OPEN capacitance: 66.9% of 6059 nets over 200 um within 10% of extraction, at least 90%
   OPEN unmatched: 98 of 6157 long nets not compared, 0 SPEF nets not in the database, 0 other SPEF warnings, at most 1% in all
   PASS wns: global route -0.027 ns, sign-off -0.069 ns (func, ss_100C_1v60), 0.042 ns apart, at most 0.4

Both misses stand in signoff/pending, so the script reports them as open
and ends with ``CORRELATION PASS``.

The nets furthest from their extraction are detours of the global route.
The global route gave the four below 3.6 to 4.7 times the length that the
router laid. The worst reads +314%, against +1,027% on run 17:

.. code-block:: text

   net                                          routed_um  grt_um  grt_fF  spef_fF   change
   net34726                                         260.5   931.5  162.86    39.36  +313.8%
   g_lane[2].u_lane.l1_dty[12]                      235.6   938.4  159.11    40.10  +296.8%
   net26268                                         224.8  1048.8  159.63    40.24  +296.7%
   scan_enable_buffer_101_net                       332.1  1228.2  233.67    64.59  +261.8%

In run 20 the two WNS figures are of the same path, from
``u_intake.trk_data_q[57]_reg`` into ``u_intake.u_divider.sat_q[0]_reg``.
It carries no hold cell. Its launch register is a port register, which the
port balance clocks through four more clock buffers, 1.56 ns after the
divider's register at sign-off. The path has the same 77 pins, clock paths
included, at both stages, and the ECO passes upsized three of its gates.
The gap of 0.042 ns is therefore the estimate's error on this one path,
together with those three gates. It says little about other paths, since
the two ECO passes changed 546 and 64 cells, 40 of them hold buffers.

Nets without an estimate
~~~~~~~~~~~~~~~~~~~~~~~~

The 98 long nets that have no global-route figure (``net44390`` to
``net44680``) are numbered after the last net of the global-route report
(``net44389``). The repair of the two ECO passes, which added 189 buffers,
created them after the global route had written its report. They are
counted as unmatched, and they alone take that figure over its 1%. A
further 236 nets have no detailed route in the database, 213 of them SRAM
data outputs. OpenROAD reports them (GRT-0239), and they are not counted as
long nets.

Since commit 0c23a5b each ECO pass writes the global route's wire
capacitance of every net that it routes anew (reports/5_3_eco, 5_4_eco and
5_4b_eco ``_grt_wire_cap.txt``), and the script takes a net's estimate from
the last global route that laid it. The incremental global route does not
lay again every net that it is given: of 7 nets whose drivers a probe on
run 26's routed database moved by 4.6 um, the 3 whose guides changed read
2.7 to 18.4 fF and the 4 whose guides stayed read zero. Run 28 left 91
long nets unmatched, each with a zero in a pass's file. A zero in a pass's
file now leaves the net's earlier estimate; a net with no other estimate
is still unmatched. On run 28's files and database the script then reads
0 of 6,229 long nets unmatched and 67.3% of them within 10%; with 70 long
nets taken out of the global-route report and given a zero in an ECO file
it reads 70 unmatched and fails.

Estimates
---------

Every stage prices wires from the layer RC that ``make kit`` writes to
build/kit/layer_rc.tcl (flow/kit/layer_rc.tcl, from the kit's OpenRCX rules
and technology LEF). No stage uses wire-load models. The capacitance of a
layer starts from a model: a minimum-width wire between full layers below
and above, with a neighbour two tracks away on each side, taken from the
rules' tables at that spacing. Its resistance is the rules' RESOVER entry,
and via resistance is the technology LEF's value per cut.

Two factors, both measured on run 11 (runs/13-estimates.rst), then scale
the model:

- Extracted over model. A least-squares fit of each net's extracted
  capacitance on its routed length per layer, over run 11's 5,833 nets
  longer than 200 um. With the maximum rules the extraction reads 8% to 16%
  below the model. Vias carry no capacitance in the estimate, so the fit
  leaves them out and the layer values take them in.
- Routed over global-route length, per layer, summed over run 11's 18,066
  nets longer than 50 um. The global route puts wire on met3 and met4 that
  the router lays on met1 and met2, and its estimate adds a met1 stub of
  about 3.5 um from every pin to the centre of its routing cell. These
  factors serve the global-route estimate only.

.. list-table:: Slow corner (maximum rules), capacitance in fF/um, resistance in ohm/um
   :header-rows: 1

   * - Layer
     - Model
     - Extracted over model
     - Routed over global route
     - Global-route value
     - Resistance
   * - met1
     - 0.219
     - 0.899
     - 0.717
     - 0.141
     - 1.665
   * - met2
     - 0.192
     - 0.869
     - 1.088
     - 0.182
     - 1.665
   * - met3
     - 0.254
     - 0.922
     - 0.954
     - 0.224
     - 0.232
   * - met4
     - 0.221
     - 0.845
     - 0.871
     - 0.163
     - 0.232
   * - met5
     - 0.306
     - 1.0
     - 1.0
     - 0.306
     - 0.024

At the fast corner (minimum rules) the extracted over model factors are
1.025, 0.944, 1.043 and 0.982 for met1 to met4. met5 carries no signal wire,
so it keeps the model at both corners.

The met1 factor was taken over the nets longer than 50 um because it prices
both the long nets' met1 wire and every short net's stubs. Over 200 um alone
it would be 0.771, and run 11's global route would then read 0.416 ns from
sign-off instead of 0.312 ns.

Placement and the clock-tree stage estimate Steiner trees with one wire RC
for each direction, written per corner by the same generator. It is the
routed mix of that direction's layers in run 11 (signal nets 34.2%, 30.8%,
28.1% and 7.0% on met1 to met4, clock nets 22.5%, 23.4%, 40.1% and 14.0%)
times the routed over Steiner length of the same nets (1.124 for signal nets
against placement, 1.091 for clock nets against the clock-tree stage).

.. list-table:: Placement and clock-tree wire RC, slow corner
   :header-rows: 1

   * - Nets
     - Horizontal (fF/um, ohm/um)
     - Vertical (fF/um, ohm/um)
   * - signal
     - 0.241, 1.145
     - 0.192, 1.573
   * - clock
     - 0.241, 0.815
     - 0.190, 1.231

The factors were fitted on run 11 and applied unchanged to every later
run. On run 11 they put 72.5% of the long nets within 10% at a median of
0.970. Run 15, routed with them, reads 69.5% and 0.959, run 17 68.9% and
0.959, and run 20 66.9% and 0.953.

Stage margins
-------------

Each stage times its database at ss_100C_1v60 with the SDC's 0.375 ns of
setup uncertainty plus its own margin, and must end at a WNS of zero or
better. scripts/stage_margins.tcl reads the stage reports and the sign-off
report, and checks that the uncertainty on every reported path is the
stage's own. Its last stage report is that of the third ECO pass
(reports/5_4b_eco.rpt; the second pass's, reports/5_4_eco.rpt, up to run
28). The ``stubs`` and ``sync`` stages come after that
database and write no timing report, so their changes show only in the
sign-off row. On run 20's reports it gives:

.. list-table:: Run 20, slow corner
   :header-rows: 1

   * - Stage
     - Margin (ns)
     - Uncertainty (ns)
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - placement
     - 1.0
     - 1.375
     - +0.11
     - 0
     - 0.05
   * - clock tree
     - 0.6
     - 0.975
     - -1.60
     - -8.42
     - -0.02
   * - global route
     - 0
     - 0.375
     - -0.03
     - -0.03
     - -0.05
   * - detailed route and ECO
     - 0
     - 0.375
     - -0.06
     - -0.06
     - -0.05
   * - sign-off
     - 0
     - 0.375
     - -0.069
     - -0.069
     - 0.091

The sign-off TNS is the sign-off's own figure (one endpoint, 0.069 ns in
all), which the script does not print. Placement meets its margin. The
clock-tree row was not in signoff/pending when run 20's release ran, so
the script failed (``STAGE_MARGINS FAIL``). The three later rows were
listed there with run 17's figures and were reported as open. All four
rows now stand in signoff/pending with run 20's figures, and the script
has not been run since. From the clock tree on, the stage reports give
hold down to -0.05 ns and do not name the path. The sign-off meets hold
(+0.091 ns at tt), and the hold miss of run 19's sign-off, between the two
stages of ``u_ring.u_capture_sync``, is gone after the ``sync`` stage put
both stages on one clock net. The causes of the setup misses are:

- Clock tree. The stage read -0.821 ns before its hold repair and
  -1.600 ns after it, which added 2,564 buffers. The worst path then runs
  from ``u_intake.trk_data_q[57]_reg`` into
  ``u_intake.u_divider.sat_q[0]_reg``. Its launch register is a port
  register, which the stage's port balance (178 buffers for the port
  registers of ``clk``) put behind three more clock buffers (0.84 ns), so
  that it is clocked 1.28 ns after the divider's register.
- Global route. The same path reads -0.027 ns after the stage's repair,
  from -2.673 ns after its diodes. The stage balanced the port registers
  again on the global routes with 43 more buffers, which left them at
  7.131 to 7.477 ns.
- Detailed route and ECO. On the stages' own extractions the same path
  reads -0.210 ns after detailed routing, -0.158 ns after the first ECO
  pass and -0.064 ns after the second.
- Sign-off. One endpoint misses, on the same path (-0.069 ns).

Not checked
-----------

- The correlation was measured at the slow corner only. The fast and
  typical extractions were not compared with an estimate.
- The layer factors were fitted on run 11 and have not been fitted again on
  any later run. The fit is not scripted in the repository.
- A per-layer RC cannot reach 90% within 10% on its own. On run 11 even a
  fit of the extraction on the routed lengths per layer put 91.3% of the
  long nets within 10%, and the best per-layer values on the global routes
  78%. The rest is in nets that the global route detours or lays on other
  layers than the router, so the capacitance target needs a global route
  that follows the router more closely, not new RC values.
- The placement and clock-tree estimates were not compared net by net with
  the extraction on run 20.
- The ``stubs`` and ``sync`` stages were timed only by the sign-off run.
  Its setup figure equals that of run 19's sign-off (-0.069 ns), which ran
  without them.
