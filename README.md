# becard_vtp

`becard_vtp` is the vertex trigger processor of a fixed-target charm experiment's trigger ASIC, built on sky130 with the `sky130_fd_sc_hd` library. It takes reconstructed tracks one a cycle, keeps the 32 most significant detached ones, builds two-, three- and four-body vertex candidates in four vertex lanes, checks their mass, corrected mass and flight direction, and sends a 64-bit decision word and the passing candidates exactly 1,536 cycles after each event's last track word. Its cut values sit in a register ring on its own 10 MHz clock. The block runs at 80 MHz with eight `sky130_sram_1kbyte_1rw1r_32x256_8` macros.

![Final becard_vtp (run 28): candidate-store row at the top, lane band in the middle, track-store row with the intake band below it; routed and filled](runs/28-final.png)

## State of the block

The block is **not signed off**. Its views (views/), runs/signoff.csv and the figures below come from run 28 (runs/28-residual-repair.rst): run 26's routed database (the flow of commit 5b722f6) taken through the ECO stage of commit 099a53a and `make release` with 7 threads. Its sign-off run ended SIGNOFF OPEN, with every check passed but electrical, which is open on 7 slew pins at ss on two nets. A whole `signoff run --release` has not been run. Open: those slew misses, the correlation's capacitance and unmatched figures, the plan's clock budgets and the floorplan's starting utilisation, each in signoff/pending. A third ECO pass, run as a probe on run 28's second-pass database and not signed off, read no slew or capacitance miss on its own extraction (+0.219 ns); the flow still runs two passes.

## Targets and results

| Target | Specification | Measured (run 28) | Status |
|---|---|---|---|
| Clock | 80 MHz (12.5 ns) at ss_100C_1v60 | setup WNS +0.214 ns (`u_intake.g_position[15].x[2]` into `u_intake.x_low_square_q[12]`), every mode and corner | met |
| Hold | 0 or better at ss and ff, both modes | +0.045 ns at ff, +0.284 ns at ss; the plan's 0.05 ns hold target is missed by 5 ps at ff | met (plan's target missed) |
| Scan shift | `shift` at 25 MHz, 16 ns port budgets, ss and ff | met in the sign-off timing; every chain shifts through on the final netlist (`make scan-shift`) | met |
| Event interval | at most 768 cycles | 758 cycles (bench `workload`) | met |
| Decision latency | exactly 1,536 cycles | 1,536 minimum and maximum in every run | met |
| Size | 132,000 cells planned, 1.5 times allowed | 132,589 cells at synthesis | met |
| Outline | 1.6:1 at 46% starting utilisation | die 2,514.82 x 1,572.16 um (1.600:1); at the floorplan 46.08% by the sizing rule but 47.4% of the core less every hard blockage, which the floorplan check holds to 46 within 1 point; 58.0% of the placeable core at the end | **missed** by the floorplan check (open) |
| Stage margins | WNS >= 0 with +1.0, +0.6 and 0 ns | placement +0.11, clock tree +0.30, global route +0.03, route and ECO +0.21 ns | met |
| Signal layers | met1 to met4 | met1 to met4; met5 only for straps | met |
| Scan | full scan, 8 chains, 0 to 6 on clk, 7 on ring_clk | 8 chains, 15,741 scan flops | met |
| Clock tree | clock-pin slew 150 ps at tt; port registers within 0.5 ns of the mean | slew 140.34 ps (0 of 15,741 pins over); port registers within 0.301 ns of the mean at ss | met |
| Clock tree (plan's budget) | spread 0.25 ns, insertion 2.0 ns at ss | clk spread 2.686 ns, insertion 7.985 ns; ring_clk 1.868 and 4.975 ns | **missed** |
| Electrical | Liberty's and the SDC's limits | 7 slew misses at ss on two nets (worst 1.016 ns), none at tt or ff; no capacitance miss | **missed** |
| Routing, LVS | clean | clean | met |
| DRC, antennas | clean | clean | met |
| IR drop | 3% per rail at 6 mW per SRAM | 0.058% (1.04 mV) on VDD, fed over the met5 pin shapes (estimate) | met |
| Power | | 176.2 mW at tt on the bench's workload (estimate, since the SRAM model is typical-only) | |
| Correlation | requirement 4 | global-route WNS 0.188 ns from sign-off (met); 67.4% of 6,138 long nets within 10% of extraction (**missed**); 91 of 6,229 long nets have no global-route estimate (**missed**, at most 1%) | **missed** |
| Timing model | model within 20 ps or 2% of the period of the routed block, ss and ff | every port group within 3 ps at ss and ff (`make model-check`) | met |
| Testbench | self-checking, coverage, mutants | bench items pass on the RTL and on both netlists; lines 100%, branches 99.4%; mutants 30 of 30 and 19 of 20 | met, one survivor |

## What is open

Each item but the hold margin is in signoff/pending with its run 28 figure.
- Electrical: 7 slew misses at ss on two nets (worst 1.016 ns on `net26268`). The second ECO pass resized and moved the net's load, judged the net on its old extracted route, and then routed it again with 0.231 pF of wire over 197 um. The pass's own report shows the same pins; a third pass, run as a probe, mended them on its extraction, and is not yet part of the flow.
- Correlation: a per-layer RC cannot follow the nets that the global route detours (67.4% within 10%), and 91 of 6,229 long nets have no global-route estimate: each ECO pass writes the estimate of the nets that it routes anew, but nets routed again only because a cell on them was resized or moved get no route from the incremental global route, so their estimate is zero (cause not traced).
- Starting utilisation: the 6 um clearance above the macro rows and the candidate-store row one routing-cell step lower take placeable area, and the floorplan check reads 47.4% against 46% within 1 point. A 4 um clearance read 47.0% in a floorplan probe that was not routed.
- The plan's clock budgets (0.25 ns spread, 2.0 ns insertion at ss) look unreachable on this die and were not re-derived.
- Hold at ff is +0.045 ns (into `u_record.first_pz[5]`), under the plan's 0.05 ns hold target; sign-off holds it to 0, and the cause was not traced.
- The sign-off IR drop is fed over all met5 pin shapes; the RTL match proves 15,415 of 16,100 register next states, and the others rely on its 64 random runs of 20,000 cycles; equivalence and RTL match compare with `scan_en` low only.

Closed: the specification (doc/interface.rst, doc/plan.rst) and its review tables (doc/design_review.rst); the reference model and the testbench; the RTL of every unit at full size with `LANES` = 4 (frozen at commit 280a0f7, with two later changes: the clock gates behind `vtp_clock_gate`, and the kinematics operands registered a cycle ahead, each with its reason in doc/plan.rst); the flow from synthesis to GDS and the hand-off views; the integration notes, the correlation record and the flow reference; the proofs that the sign-off's one surviving mutant (`u_kinematics.busy` never reset) and `u_record.grow_item` never reset change no output, on the gated RTL (`make mutant-proof`: MUTANT_PROOF PASS, six tasks in about eight minutes, doc/verification.rst). The design has one level, so flat timing across a hierarchy does not apply. runs/release-checklist.rst goes through the deliverables and exit criteria.

## Building and testing

The test command is `make ci`. It builds the kit set-up, then runs the model's self-test, `signoff run --only lock,design,bench` and `--only coverage,mutants`, the four-state reset simulation in Icarus, the test-mode SRAM chip-select simulation, the flow through placement and scan stitching (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan check and `signoff run --early` on the placed database. `.ci/run` installs what it needs and calls it.

| Command | Does |
|---|---|
| `make kit` | dont-use list, layer RC and SRAM run-time views, from the installed kit |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `stubs`, `sync`, `final`, `gds` | flow stages into build/becard_vtp/, each redone when its inputs' content changes; a database is saved after each |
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

The flow's thread count is `THREADS` (8 by default). At 4 threads synthesis, the floorplan and placement repeat byte for byte (runs/12-repeatable-builds.rst); other thread counts and the later stages have not been compared. In run 19, with 12 threads, synthesis to global route took 40 minutes, detailed routing 65, the two ECO passes 28 and 23, fill, GDS and views 15, and the sign-off run of `make release` 45 (`drc` is its longest check).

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
