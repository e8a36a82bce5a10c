Correlation record
==================

The flow estimates wire parasitics at placement, after the clock tree and at
global route, and the sign-off run extracts the routed block. The
specification requires the global-route estimate to follow the extraction
closely enough that the stage margins mean something: the estimated wire
capacitance within 10% of the extraction for 90% of the nets longer than
200 um, and a global-route WNS within 0.4 ns of the sign-off WNS. This page
records both on run 15 (runs/15-rebuild.rst), states how the estimates are
derived from the kit, and gives the stage margins of the same run.

Comparison
----------

``make correlation`` runs scripts/correlation.tcl on the final database
(6_final.odb) and on the sign-off run's own extraction at ss_100C_1v60,
which OpenRCX makes with the kit's maximum rules
(rules.openrcx.sky130A.max.calibre). A net is long when its detailed route
is over 200 um. Power and ground nets are left out. For each long net the
script compares the wire capacitance that the global-route stage wrote
(reports/5_1_grt_wire_cap.txt, written after the antenna repair at the end
of the stage) with the net's total capacitance in the SPEF. Neither figure
holds pin capacitance. The global-route WNS is the slow corner's worst
setup slack at the end of that stage with the route stage's 0.375 ns of
uncertainty (reports/5_1_grt_slack.txt), and the sign-off WNS is the
setup slack of ``func`` at ss_100C_1v60 from the sign-off report.

.. list-table:: Run 15
   :header-rows: 1
   :widths: 46 24 30

   * - Figure
     - Specification
     - Run 15
   * - Long nets compared within 10% of extraction
     - at least 90%
     - 69.5% of 5,895 (**missed**)
   * - Global route over extraction, median
     -
     - 0.959
   * - Global-route WNS
     -
     - -0.688 ns
   * - Sign-off WNS
     -
     - -0.562 ns
   * - Gap between the two
     - at most 0.4 ns
     - 0.126 ns (met)
   * - Long nets without a global-route estimate
     - at most 1%
     - 82 of 5,977 (**missed**)

The script's lines::

   5977 nets over 200 um as routed, 5895 compared; global route over extraction at the median 0.959
   FAIL capacitance: 69.5% of 5895 nets over 200 um within 10% of extraction, at least 90%
   FAIL unmatched: 82 of 5977 long nets not compared, 0 SPEF nets not in the database, 0 other SPEF warnings, at most 1% in all
   PASS wns: global route -0.688 ns, sign-off -0.562 ns (func, ss_100C_1v60), 0.126 ns apart, at most 0.4

The nets furthest from their extraction are detours of the global route.
The router laid the four below at a fourteenth to a sixth of the global
route's length:

.. code-block:: text

   net                                   routed_um  grt_um  grt_fF  spef_fF  change
   u_rank.low[20]                            253.1  3601.8  534.28    53.13  +905.7%
   net29059                                  221.3  2346    324.93    44.70  +626.9%
   u_sched.track_count[1]                    352.5  3243    450.35    80.69  +458.1%
   scan_enable_buffer_825_net                488.0  2898    443.52   102.56  +332.4%

The two WNS figures are of different paths and of different netlists. The
global route's worst path runs from the ranking list into
``u_sched.track_rd_addr``, and the sign-off's from the ``trk_valid`` port
into ``u_intake.trk_valid_q_reg``. Between the two the ECO stage changed
607 cells, 234 of them hold buffers, so the gap of 0.126 ns is not a
measure of the estimate on any one path.

Nets without an estimate
~~~~~~~~~~~~~~~~~~~~~~~~

The 82 long nets that have no global-route figure (``net48926`` and
upwards) were created by the ECO stage's repair on the extracted wires,
after the global route had written its report. They are counted as
unmatched, and they alone take that figure over its 1%. A further 234
nets have no routed wire in the database and no global-route length, 213
of them SRAM data outputs. They are reported by OpenROAD (GRT-0239) and are
not counted as long nets.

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

The factors were fitted on run 11 and applied unchanged to run 15. On run 11
they put 72.5% of the long nets within 10% at a median of 0.970. Run 15,
routed with them, reads 69.5% and 0.959.

Stage margins
-------------

Each stage times its database at ss_100C_1v60 with the SDC's 0.375 ns of
setup uncertainty plus its own margin, and must end at a WNS of zero or
better. scripts/stage_margins.tcl reads the stage reports and the sign-off
report, and checks that the uncertainty on every reported path is the
stage's own. On run 15's reports it gives:

.. list-table:: Run 15, slow corner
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
     - -0.17
     - -0.40
     - 0.05
   * - clock tree
     - 0.6
     - 0.975
     - -0.97
     - -1.79
     - 0.09
   * - global route
     - 0
     - 0.375
     - -0.69
     - -4.59
     - 0.00
   * - detailed route and ECO
     - 0
     - 0.375
     - -1.05
     - -2.06
     - 0.10
   * - sign-off
     - 0
     - 0.375
     - -0.562
     -
     - 0.056

Every stage misses. Each row stands in signoff/pending, so the script
reports them as open and ends with ``STAGE_MARGINS PASS``. The causes are:

- Placement. Every failing path is the kinematics unit's operand select,
  from ``u_kinematics.phase`` through the eight-way multiplexer into the
  partial products. The RTL has since registered those operands one cycle
  ahead (the plan's kinematics unit), and a placement of the new RTL alone
  reads +0.351 ns. It has not been routed.
- Clock tree. The worst path runs from the intake's input registers into
  its divider (``u_intake.trk_data_q[56]_reg`` to
  ``u_intake.u_divider.sat_q[0]_reg``). The tree builder gave the clock
  gates a tree of their own and balanced it against the register tree with
  delay buffers at the root, so the gated input registers are clocked early
  against the registers that they feed.
- Global route. The repair after global routing reached -0.214 ns. The
  antenna diodes added after it cost 0.47 ns, since the repair did not see
  them. The worst paths end at ``u_sched.track_rd_addr`` and at a gate
  enable in the intake.
- Detailed route and ECO. Before the ECO stage the extracted block read
  -0.087 ns. The ECO stage's repair timed the nets that it created without
  parasitics (EST-0027), and on its own extraction the block reads
  -1.045 ns from ``scan_en`` into the intake's input gate and -0.760 ns from
  ``trk_valid`` into its input register. Note that the flow times
  ``scan_en`` as a free port, where the ``func`` sign-off holds it at 0.
- Sign-off. Three endpoints miss, all from ``trk_valid`` into
  ``u_intake.trk_valid_q_reg``, whose clock arrives through the intake's
  input gate 0.93 ns before the mean arrival that the port budgets count
  from.

Not checked
-----------

- The correlation was measured at the slow corner only. The fast and
  typical extractions were not compared with an estimate.
- The layer factors were fitted on run 11 and have not been fitted again on
  run 15. The fit is not scripted in the repository.
- A per-layer RC cannot reach 90% within 10% on its own. On run 11 even a
  fit of the extraction on the routed lengths per layer put 91.3% of the
  long nets within 10%, and the best per-layer values on the global routes
  78%. The rest is in nets that the global route detours or lays on other
  layers than the router, so the capacitance target needs a global route
  that follows the router more closely, not new RC values.
- The placement and clock-tree estimates were not compared net by net with
  the extraction on run 15.
