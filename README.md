# becard_vtp

`becard_vtp` is the vertex trigger processor of a fixed-target charm experiment's trigger ASIC, built on sky130 with the `sky130_fd_sc_hd` library. It takes reconstructed tracks one a cycle, keeps the 32 most significant detached ones, builds two-, three- and four-body vertex candidates in four vertex lanes, checks their mass, corrected mass and flight direction, and sends a 64-bit decision word and the passing candidates exactly 1,536 cycles after each event's last track word. Its cut values sit in a register ring on its own 10 MHz clock. The block runs at 80 MHz with eight `sky130_sram_1kbyte_1rw1r_32x256_8` macros.

![Placed becard_vtp (run 05): track-store row at the bottom with the intake band below it, candidate-store row at the top, the lane band between, placeable row ends](runs/05-placement.png)

## Targets and results

Layout figures are from run 05, the CI run of commit a43630e (runs/05-placement-margin.rst); bench figures from the twelve bench runs in the same CI run. The design is **not signed off**: the clock tree, routing and the whole sign-off run have not been made yet.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 80 MHz (12.5 ns) at ss_100C_1v60 | placed WNS +0.116 ns, TNS 0, with 1.375 ns uncertainty, scan chains in, ideal clocks | run 05 |
| Event interval | at most 768 cycles | 758 cycles; one cycle closer is an overrun | bench `workload` |
| Decision latency | exactly 1,536 cycles | 1,536 minimum and maximum in every run | bench, twelve runs |
| Size | about 38,000 cells | 132,277 cells, 0.90 mm2 of cells (86,516 with an area-leaning mapping that misses timing) | run 02c, **missed** |
| Outline | 1.6:1 at 46% starting utilisation | 1.601:1, 46.2% of the placeable core; die 2,481.7 x 1,550.4 um | run 05 |
| Stage margins | WNS >= 0 with +1.0, +0.6 and 0 ns | placement +0.116 ns; clock tree and route not run | run 05 |
| Signal layers | met1 to met4 | met1 to met4 (floorplan check) | run 05 |
| Scan | full scan, 8 chains, 0 to 6 on clk, 7 on ring_clk | 8 chains of 2,197 to 2,199 flops on clk and 356 on ring_clk; 215 clock gates opened by scan_en | run 05 |
| Setup and hold at ss and ff, both modes | WNS >= 0, hold 0.05 ns | not run | |
| IR drop | 3% per rail at 6 mW per SRAM | not run on this floorplan | |
| Correlation | requirement 4 | not run | |
| Testbench | self-checking, mutants, coverage | 12 runs pass; mutants 30 of 30 and 19 of 20; coverage passes | `make bench`, `make mutants` |

## What is closed and what is open

Closed: the specification (doc/interface.rst, doc/plan.rst), its review table (doc/design_review.rst) and the integration notes; the reference model and the twelve-run testbench, which passes on the RTL with the mutant and coverage checks, and the four-state reset simulation; the RTL of every unit at full size with `LANES` = 4; the flow through placement with scan chains stitched, with its kit set-up, constraints by mode, floorplan check and early sign-off, run by CI. The clock tree has been built on this netlist (runs 06 and 07: +0.570 ns at 0.975 ns setup uncertainty, hold +0.09 ns after repair). Global routing has not yet finished without overflow (run 07: 1,708, over the track store row), so detailed routing, GDS and the sign-off run are still to come. The scripts for correlation, stage margins and the final outline and clock figures (scripts/correlation.tcl, stage_margins.tcl, check_final.tcl) exist and were tried on small and synthetic inputs only.

Open:
- synthesis is not byte-for-byte repeatable between runs of one commit, which moved placed slack by 0.054 ns (runs/04-ci-rehearsal.rst); the kinematics operand multiplexers are the worst paths (+0.116 ns at placement);
- size: 132,277 cells against about 38,000 planned, and over the 114,000 logic cells that the sign-off size check allows (cause in runs/01-trial-placement.rst and runs/02-reciprocal-placement.rst). Three lanes would be smaller but give an event interval of 932 cycles, over the specification's 768, so `LANES` stays 4.
- clock gates are inserted by synthesis (215 cells), not instantiated behind an RTL wrapper as the requirements ask, because the kit cell's latch fails the Verilator testbench (doc/plan.rst, Units);
- global route overflow over the track store row (run 07: 1,708, down from 15,010 in run 06), then detailed routing, GDS, hand-off views and the whole sign-off run, so none of the timing, power, IR-drop, DRC, LVS and correlation targets is measured yet;
- clock tree: insertion delay of `clk` up to 3.8 ns at the slow corner and 0.83 ns of arrival spread at the registers (run 06), against a budget of 2.0 ns and 0.25 ns that doc/plan.rst does not yet state;
- gate-level simulation, equivalence, and the project's own scripts for scan shift, correlation and stage margins;
- one control mutant (`u_record.grow_item` never reset) survives; doc/verification.rst gives what was found about it.

## Building and testing

The test command is `make ci`. It builds the kit set-up, then runs the model's self-test, `signoff run --only lock,design,bench` and `--only coverage,mutants`, the four-state reset simulation in Icarus, the flow through placement and scan stitching (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan check and `signoff run --early` on the placed database. `.ci/run` installs what it needs and calls it.

| Command | Does |
|---|---|
| `make kit` | dont-use list, layer RC and SRAM run-time views, from the installed kit |
| `make synth`, `make floorplan`, `make place` | flow stages into build/becard_vtp/, redone when their inputs' content changes |
| `make bench`, `make mutants` | sign-off checks of the testbench |
| `make reset-x` | four-state simulation from reset: no control output unknown |
| `make cases` | regenerates tests/cases/ from the reference model |
| `make picture` | layout picture of the placed design |

Tools: the installed `signoff` command is the project's sign-off and is required; OpenROAD, Yosys (with read_slang), Verilator, Python 3, KLayout, and the sky130A kit in `$PDK_ROOT`. Nothing else is fetched.

## Layout of the repository

| Folder | Holds |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `becard_vtp` with parameter `LANES` (4) |
| tb/ | the self-checking testbench and the behavioural SRAM model |
| model/ | the bit-accurate reference model and the case generator |
| tests/cases/ | generated test cases (written by model/gen_cases.py) |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | the Tcl flow library (flow/lib), kit set-up (flow/kit) and the block's stage scripts (flow/becard_vtp) |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration and the specification's locked limits |
| doc/ | specification (interface.rst), plan, review table, integration notes, verification |
| runs/ | run table and records |
