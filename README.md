# becard_vtp

`becard_vtp` is the vertex trigger processor of a fixed-target charm experiment's trigger ASIC, built on sky130 with the `sky130_fd_sc_hd` library. It takes reconstructed tracks one a cycle, keeps the 32 most significant detached ones, builds two-, three- and four-body vertex candidates in four vertex lanes, checks their mass, corrected mass and flight direction, and sends a 64-bit decision word and the passing candidates exactly 1,536 cycles after each event's last track word. Its cut values sit in a register ring on its own 10 MHz clock. The block runs at 80 MHz with eight `sky130_sram_1kbyte_1rw1r_32x256_8` macros.

![Final becard_vtp (run 11): candidate-store row at the top, lane band in the middle, track-store row with the intake band below it; routed and filled](runs/11-final.png)

## Targets and results

Figures are from run 11 (runs/11-first-route.rst), made with the flow of commit 7cc183c: the block routed to GDS without timing repair after routing, and the whole sign-off run on it. The design is **not signed off**: the whole run ended SIGNOFF FAIL, and again, once every miss was in signoff/pending with its figure, SIGNOFF OPEN (runs/11-signoff.txt); runs/signoff.csv holds its figures.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 80 MHz (12.5 ns) at ss_100C_1v60 | sign-off setup WNS -3.359 ns, 116 endpoints, in the kinematics unit | run 11, **missed** |
| Hold | 0 or better at ss and ff, both modes | -0.199 ns (ss), -0.116 ns (ff) | run 11, **missed** |
| Scan shift (DR-5) | `shift` at 25 MHz, 16 ns port budgets, ss and ff | setup +6.04 ns (ss), +10.29 ns (ff); hold as in `func` | run 11, hold **missed** |
| Event interval | at most 768 cycles | 758 cycles; one cycle closer is an overrun | sign-off goals, bench `workload` |
| Decision latency | exactly 1,536 cycles | 1,536 minimum and maximum in every run | sign-off goals |
| Size | about 38,000 cells | 132,382 cells at synthesis, 127,175 logic cells against 114,000 allowed | run 11, **missed** |
| Outline | 1.6:1 at 46% starting utilisation | 1.600:1, die 2,514.82 x 1,572.16 um; 45.4% at the floorplan, 50.9% of the placeable core at the end | run 11, scripts/check_final.tcl |
| Stage margins | WNS >= 0 with +1.0, +0.6 and 0 ns | placement +0.19, clock tree +0.52, global route -5.42, detailed route -3.30 ns | run 11, **missed** after the tree |
| Signal layers | met1 to met4 | met1 to met4; met5 only for straps | run 11 |
| Scan | full scan, 8 chains, 0 to 6 on clk, 7 on ring_clk | 7 chains of 2,197 or 2,198 flops on clk and 356 on ring_clk, each shifted through on the final netlist | run 11, `make scan-shift` |
| Clock tree (plan's budget) | spread 0.25 ns, insertion 2.0 ns at ss | clk 1.803 ns and 5.865 ns; ring_clk 0.593 ns and 4.235 ns | run 11, **missed** |
| Routing, DRC, LVS | clean | 86 router violations; DRC 19 (m1.2, m4.2); LVS 7 shorts; 28 antenna nets | run 11, **missed** |
| IR drop | 3% per rail at 6 mW per SRAM | 0.07% (1.26 mV), fed over the met5 pin shapes | run 11 |
| Power | | 156.0 mW on the bench's workload, 72.7 mW of it the SRAMs at 6 mW each in the estimate | run 11 |
| Correlation | requirement 4 | 16.0% of 5,833 long nets within 10% of extraction; global-route WNS 2.07 ns from sign-off | run 11, **missed** |
| Testbench | self-checking, coverage, mutants | 16 bench items pass; lines 100%, branches 99.5%; mutants 100% and 95% | run 11 |

## What is closed and what is open

Closed: the specification (doc/interface.rst, doc/plan.rst), its review table (doc/design_review.rst) and the integration notes; the reference model and the testbench, which passes on the RTL and on the synthesised and final netlists with the mutant and coverage checks, and the four-state reset simulation; the RTL of every unit at full size with `LANES` = 4; the whole flow from synthesis to GDS (`make signoff` rebuilds the block from a clean checkout, runs the sign-off command and the project's own scripts); the hand-off views (abstract, netlists, SDC by mode, timing model and SPEF by corner, each corner in a session of its own). In run 11 the sign-off checks of design, bench, coverage, mutants, gate-level simulation, equivalence, RTL match, structure, crossings, placement, macros, power grid, IR drop, power, corners, parasitics, constraints, exceptions and goals pass.

**RTL freeze**: the RTL was frozen at commit 280a0f7. The whole run of run 11 called for no RTL change beyond the size miss below, which is area work and is left open. A later RTL change needs a reason from a report, a review item or a failing test. The kinematics unit's multiplier operands have since been registered one cycle ahead of the multiplier (doc/plan.rst, Kinematics unit), because the placement timing report of run 15 put every failing path on their select by `phase` in front of the partial products, at -0.166 ns WNS and -0.40 ns TNS with the placement stage's margin. The unit's results and their cycles are unchanged, and the same placement flow now ends at +0.351 ns with no failing path.

The design has one level: there is no hardened partition, so flat timing across a hierarchy does not apply.

Open (each is in signoff/pending with its figure):
- timing on the routed block: the ECO stage's repair was off in run 11. A trial of it on run 11's routed database (runs/11-first-route.rst) fixed 3,035 slew violations and reached -0.185 ns setup and +0.100 ns hold on estimated wires, but its legalisation and incremental routing failed twice and it has not finished;
- electrical: 21,698 slew and 270 capacitance violations at ss, and clock-pin slew of 600 ps at tt against 150 ps;
- routing: 86 router violations in the intake band and along the track-store row's bottom edge, where met4 routes meet the VDD straps; the router stops at 20 iterations, since its count stayed at 20 to 24 from the 11th to the 57th in run 11a. These give the 19 DRC violations and 7 LVS shorts, and 28 nets still break the antenna ratio;
- the clock tree: insertion delay and arrival spread far over the plan's budget, because the tree balances gated and free branches with chains of delay buffers;
- correlation: the global routes read the long nets' capacitance 19% high at the median and setup 2.07 ns worse than sign-off;
- global-route overflow: 290 units, 169 of them in the routing cells at the SRAM top edges, which the router counts although the met4 pins leave the macros straight upwards; the stage allows congestion for that reason;
- size: 127,175 logic cells against 114,000 allowed and about 38,000 planned. Three lanes would give an event interval of 932 cycles, over the specification's 768, so `LANES` stays 4;
- two mutants of the default draw survive (`g_lane[2].u_lane.g_hist[1].ranks[11]` stuck at 1, a tie-break bit that needs a case with tied four-body scores, and `u_kinematics.busy` never reset); doc/verification.rst gives what was found about them;
- one control mutant of the earlier draw (`u_record.grow_item` never reset) survives the bench; `make mutant-proof` proves that it changes no output (doc/verification.rst);
- the sign-off IR drop is fed over all met5 pin shapes, so it shows little of a chip-level supply; the RTL match rests on random cycles for 684 of 48,158 compare points, and equivalence and RTL match compare with `scan_en` low only.

## Building and testing

The test command is `make ci`. It builds the kit set-up, then runs the model's self-test, `signoff run --only lock,design,bench` and `--only coverage,mutants`, the four-state reset simulation in Icarus, the test-mode SRAM chip-select simulation, the flow through placement and scan stitching (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan check and `signoff run --early` on the placed database. `.ci/run` installs what it needs and calls it.

| Command | Does |
|---|---|
| `make kit` | dont-use list, layer RC and SRAM run-time views, from the installed kit |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | flow stages into build/becard_vtp/, each redone when its inputs' content changes; a database is saved after each |
| `make signoff` | GDS, then the whole `signoff run`, the hand-off views and the project's own scripts |
| `make views` | abstract, netlists, SDC by mode, timing model and SPEF by corner |
| `make scan-shift` | shift simulation through every chain of the final netlist |
| `make correlation`, `stage-margins`, `check-final` | requirement 4, requirement 5, and the final utilisation, outline, clock spread and insertion delay |
| `make bench`, `make mutants` | sign-off checks of the testbench |
| `make mutant-proof` | proof that the surviving mutant changes no output (SymbiYosys, outside CI) |
| `make reset-x`, `make sram-select` | four-state simulation from reset; SRAM chip selects held inactive in test mode |
| `make cases` | regenerates tests/cases/ from the reference model |
| `make picture`, `make final-picture` | layout pictures of the placed and the final design |

The flow's thread count is `THREADS` (8 by default). At 4 threads synthesis, the floorplan and placement repeat byte for byte (runs/12-repeatable-builds.rst); other thread counts and the later stages have not been compared. Detailed routing takes about an hour with 14 threads, and the whole sign-off run about 40 minutes with 11.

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
| doc/ | specification (interface.rst), plan, review table, integration notes, verification |
| runs/ | run table and records |
