# becard_vtp

`becard_vtp` is the vertex trigger processor of a fixed-target charm experiment's trigger ASIC, built on sky130 with the `sky130_fd_sc_hd` library. It takes reconstructed tracks one a cycle, keeps the 32 most significant detached ones, builds two-, three- and four-body vertex candidates in four vertex lanes, checks their mass, corrected mass and flight direction, and sends a 64-bit decision word and the passing candidates exactly 1,536 cycles after each event's last track word. Its cut values sit in a register ring on its own 10 MHz clock. The block runs at 80 MHz with eight `sky130_sram_1kbyte_1rw1r_32x256_8` macros.

![Final becard_vtp (run 17): candidate-store row at the top, lane band in the middle, track-store row with the intake band below it; routed and filled](runs/17-final.png)

## Release 1.0

Release 1.0 is commit cab0c18, tagged `release-1.0`. The block is **not signed off**. Its views (views/) and its sign-off figures (runs/signoff.csv) come from run 17 (runs/17-eco-signoff.rst), the best routed database: run 16's placement, clock tree and routing with the flow of commit 453210c, then the ECO stage, GDS, views and sign-off with the flow of commit 54788a9. Its sign-off run, `signoff run --record`, ended SIGNOFF OPEN with 22 checks passed: every check that failed is on the pending list (signoff/pending), and `signoff run --release`, under which nothing may be open, was not run. The flow at the release commit has two changes since run 17, the port-register balance at the clock-tree stage and a second ECO pass; a build of them (run 18, runs/18-cts-balance.rst, started from run 16's placement) reached sign-off only after the release was made. It reads setup -0.495 ns and no antenna net, but the port skew grew to 1.155 ns and the router left 268 wires at the track store's edges, so it did not replace run 17. A rebuild from the release commit will therefore not reproduce run 17's views.

## Targets and results

Figures are run 17's unless a row says otherwise.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Clock | 80 MHz (12.5 ns) at ss_100C_1v60 | setup WNS -0.903 ns, 6 of 32,759 endpoints, `u_intake.trk_data_q[57]` into the divider | **missed** |
| Hold | 0 or better at ss and ff, both modes | +0.086 ns | met |
| Scan shift | `shift` at 25 MHz, 16 ns port budgets, ss and ff | met in the sign-off timing; every chain shifts through on the final netlist (`make scan-shift`) | met |
| Event interval | at most 768 cycles | 758 cycles (bench `workload`) | met |
| Decision latency | exactly 1,536 cycles | 1,536 minimum and maximum in every run | met |
| Size | 132,000 cells planned, 1.5 times allowed | 132,589 cells at synthesis | met |
| Outline | 1.6:1 at 46% starting utilisation | die 2,514.82 x 1,572.16 um (1.600:1); 56.8% of the placeable core at the end | met |
| Stage margins | WNS >= 0 with +1.0, +0.6 and 0 ns | placement +0.35, clock tree +0.19, global route -1.02, ECO -1.82 ns | **missed** from global route on |
| Signal layers | met1 to met4 | met1 to met4; met5 only for straps | met |
| Scan | full scan, 8 chains, 0 to 6 on clk, 7 on ring_clk | 8 chains, 15,741 scan flops | met |
| Clock tree | clock-pin slew 150 ps at tt; port registers within 0.5 ns of the mean | slew 393.4 ps (167 of 15,741 pins over); port registers up to 1.020 ns from the mean at ss | **missed** |
| Clock tree (plan's budget) | spread 0.25 ns, insertion 2.0 ns at ss | clk spread 2.625 ns, insertion 7.618 ns; ring_clk 1.798 and 5.356 ns | **missed** |
| Electrical | Liberty's and the SDC's limits | 477 slew and 1 capacitance violations at ss | **missed** |
| Routing, DRC, LVS, antennas | clean | 62 routing faults on three nets at the track store's top edge; DRC 5 (m2.2 1, m3.2 4); LVS 1 short and 3 wires at a macro edge; 4 antenna nets | **missed** |
| IR drop | 3% per rail at 6 mW per SRAM | 0.063% (1.14 mV) on VDD, fed over the met5 pin shapes (estimate) | met |
| Power | | 174.5 mW at tt on the bench's workload, 39.4 mW of it the clock (estimate, since the SRAM model is typical-only) | |
| Correlation | requirement 4 | global-route WNS 0.118 ns from sign-off (met); 68.9% of 5,927 long nets within 10% of extraction (**missed**); 88 of 6,015 long nets have no global-route estimate (**missed**) | **missed** |
| Timing model | model within 20 ps or 2% of the period of the routed block, ss and ff | every port group within 9 ps at ss and ff, rise and fall apart (`make model-check`) | met |
| Testbench | self-checking, coverage, mutants | 16 bench items pass on the RTL and on both netlists; lines 100%, branches 99.4%; mutants 30 of 30 and 19 of 20 | met, one survivor |

## What is open

Each item is in signoff/pending with its run 17 figure.
- Setup: the intake path into the divider carries 2.5 ns of hold delay cells that the clock-tree stage's hold repair added, because the intake's input registers are clocked through their gate up to 0.9 ns ahead of the divider. The clock-tree stage now balances the port registers before its hold repair and keeps 0.5 ns of setup slack in it (run 18: -0.495 ns at sign-off).
- Port skew and clock-pin slew: the tree builder balances the gated branches against the free ones only coarsely, and run 17's flow balances no port register. The balance at the tree stage (run 18) works on the placement estimate, which does not hold on the routed tree (1.155 ns at sign-off).
- Electrical: the ECO stage repaired the nets that it changed on their placement estimate. A second pass on its own extraction took run 17's database from 372 to 185 slew violators and from -1.820 to -0.583 ns (a probe, not signed off), and is in the flow now.
- Routing, DRC and LVS: every fault lies on nets whose pins stand just above the track store's top edge, where the global route overflows (332 units at the SRAM top edges and 450 within the track store's row in run 18). The floorplan does not keep the first rows above the macros clear.
- Correlation: a per-layer RC cannot follow the nets that the global route detours.
- The plan's clock budgets (0.25 ns spread, 2.0 ns insertion at ss) look unreachable on this die and were not re-derived.
- The sign-off IR drop is fed over all met5 pin shapes; the RTL match rests on random cycles for 1,115 of 48,152 compare points; equivalence and RTL match compare with `scan_en` low only.

Closed: the specification (doc/interface.rst, doc/plan.rst) and its review tables (doc/design_review.rst); the reference model and the testbench; the RTL of every unit at full size with `LANES` = 4 (frozen at commit 280a0f7, with two later changes: the clock gates behind `vtp_clock_gate`, and the kinematics operands registered a cycle ahead, each with its reason in doc/plan.rst); the flow from synthesis to GDS and the hand-off views; the integration notes, the correlation record and the flow reference; the proofs that the sign-off's one surviving mutant (`u_kinematics.busy` never reset) and `u_record.grow_item` never reset change no output, on the gated RTL (`make mutant-proof`: MUTANT_PROOF PASS, six tasks in about eight minutes, doc/verification.rst). The design has one level, so flat timing across a hierarchy does not apply. runs/release-checklist.rst goes through the deliverables and exit criteria.

## Building and testing

The test command is `make ci`. It builds the kit set-up, then runs the model's self-test, `signoff run --only lock,design,bench` and `--only coverage,mutants`, the four-state reset simulation in Icarus, the test-mode SRAM chip-select simulation, the flow through placement and scan stitching (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan check and `signoff run --early` on the placed database. `.ci/run` installs what it needs and calls it.

| Command | Does |
|---|---|
| `make kit` | dont-use list, layer RC and SRAM run-time views, from the installed kit |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | flow stages into build/becard_vtp/, each redone when its inputs' content changes; a database is saved after each |
| `make signoff` | GDS, the hand-off views, then the whole `signoff run`, the model check and the project's own scripts |
| `make release` | the same, with the views just built copied into views/ and the sign-off figures recorded in runs/signoff.csv |
| `make views` | abstract, netlists, SDC by mode, and the timing model and SPEF at ss, tt and ff, from the views' own extraction of the final database |
| `make views-commit`, `make model-check` | copy the abstract and timing models into views/; time the model in a small top against the routed block at ss and ff |
| `make scan-shift` | shift simulation through every chain of the final netlist |
| `make correlation`, `stage-margins`, `check-final` | requirement 4, requirement 5, and the final utilisation, outline, clock spread and insertion delay |
| `make bench`, `make mutants` | sign-off checks of the testbench |
| `make mutant-proof` | proofs that the surviving mutants change no output (SymbiYosys, outside CI) |
| `make reset-x`, `make sram-select` | four-state simulation from reset; SRAM chip selects held inactive in test mode |
| `make cases` | regenerates tests/cases/ from the reference model |
| `make picture`, `make final-picture` | layout pictures of the placed and the final design |

The flow's thread count is `THREADS` (8 by default). At 4 threads synthesis, the floorplan and placement repeat byte for byte (runs/12-repeatable-builds.rst); other thread counts and the later stages have not been compared. Detailed routing takes about two hours with 12 threads, each ECO pass 20 to 45 minutes with 14, and the whole sign-off run about 45 minutes with 10.

Tools: the installed `signoff` command is the project's sign-off and is required; OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, Python 3, KLayout, SymbiYosys with Yices (for `make mutant-proof`), and the sky130A kit in `$PDK_ROOT`. Nothing else is fetched.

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
| doc/ | specification (interface.rst), plan, review table, integration notes, correlation record, flow reference, verification |
| runs/ | run table and records |
