Verification
============

The reference model (model/) computes, from the interface document alone,
every output word and the edge it leaves at, the ring's contents and the
counters, for a trace of track words, ring operations and resets. Its
candidate search is exhaustive over all pairs, triplets and four-body sets.
model/gen_cases.py writes the test cases in tests/cases/, each with its
stimulus by edge and the expected output by edge. The testbench
(tb/becard_vtp_tb.sv) reads one case a run, drives ``clk`` at 12.5 ns and
``ring_clk`` at 100 ns, and compares ``dec_valid``, ``dec_first`` and
``dec_data`` at every edge after reset, and ``ring_out`` and ``ring_busy`` at
the ring edges where the specification fixes them. Where the specification
leaves an order free, the generator places no event inside that window, or
the case lists both allowed outcomes and the bench requires one of them for
the whole group. tests/test_model.py checks the model on hand-worked examples
and that the committed cases are the generator's output.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - Content
     - Review items
   * - ``workload``
     - 48-word events at the accepted spacing of 758 cycles, then one a
       cycle closer (an overrun). Prints the event interval. Its activity
       gives power.
     - DR-3, SR-4
   * - ``random``, seeds 1 and 2
     - Random traffic and random cut sets.
     - SR-2
   * - ``pairs``
     - Every pair passes: 4- and 32-track events with tied scores, against
       the exhaustive best 16, 8 and 8. Four more events hold separate
       clusters of tracks, all of significance 255, in which four-body
       candidates of equal score are ordered by their third rank. Their two
       parent triplets are kept at positions 0 and 1, 2 and 3, 4 and 5, or 6
       and 7, so the order is set in every lane in both growth passes.
     - DR-1
   * - ``spacing``
     - Event ends 192 cycles apart (all answered) and 191 apart (the ninth
       lost and counted).
     - DR-2, SR-1
   * - ``malformed``
     - Malformed events with and without idle cycles, 1,400 and 1,401 cycles
       late, truncated, stray and one-word events back to back.
     - DR-6, SR-3, SR-14
   * - ``ring``
     - Updates and captures in traffic; two updates while an open event is
       held.
     - DR-7
   * - ``ringreset``
     - A ring reset at each ``clk`` offset across an open update; a one-cycle
       core reset across an open capture.
     - DR-4, DR-11, DR-12, SR-6
   * - ``resets``
     - Each reset alone in traffic with an access in the first accepted
       cycle, and core resets every four cycles across an accepted event's
       schedule.
     - SR-7 to SR-10
   * - ``port0``
     - Candidate words of one event while the next event's records are
       written through candidate-store port 0.
     - DR-13
   * - ``boundary``
     - Forty events, each with its cut set placed at the model's own values
       of that event's candidates (distance, growth, z, the five kinematic
       sides) and one step either side.
     -
   * - ``counters``
     - Direct resets in test mode; every counter driven past its upper bits,
       the event number wrapped, five captures read back.
     -

Every run that sees decision words prints ``FIGURE latency_min_cycles`` and
``FIGURE latency_max_cycles``; both are 1,536 in every run. The twelve runs
take 9 s under the sign-off bench check.

Mutants and coverage
--------------------

With the sign-off tool's default draw the bench catches 30 of 30 mutants over
all modules (one more is proved equivalent by the tool) and 19 of 20 in
control logic. Before the pairs run's cluster events were added the default
draw gave 29 of 30, since ``g_lane[2].u_lane.g_hist[1].ranks[11]`` stuck at 1
survived. Bits 14:10 of an anchor's ranks are the triplet's third rank, which
enters a four-body test's list key only as a tie-break below the score, so
the mutant reorders only tied four-body candidates of the triplet at kept
position 6. The last cluster event (tag 0x63) has four-body candidates
(10, 11, 12, 13), (10, 11, 12, 14) and (10, 11, 13, 14) of one score, and the
mutant sends the third one first. ``--seed 2`` has not been run on the gated
RTL. Line and branch coverage pass the 90% bar. The survivors are listed here
with what was found about each. None was removed by changing the design.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Finding
   * - ``u_kinematics.busy`` never reset (default draw)
     - Proved to change no output (``make mutant-proof``). In operation a
       core reset is released through the synchroniser, so ``busy`` sees the
       reset state at a ``clk`` edge and clears as the design's does. Only a
       reset that starts and ends between two edges, which the test-mode
       bypass passes, or one released at the edge of a ``kin_start``, leaves
       the mutant's ``busy`` high. The model refuses traffic in test mode and
       a change of ``test_mode`` with an event in flight, so neither arises
       in specified use. The mutant then ends at the next edge with a
       ``kres_valid`` of region 0 and zero fields, and the formatter, reset at
       the same time, marks bank 0 ready. That bank is read only at the
       decision of an accepted event of an even region, and the first such
       event after the reset gets its own results into bank 0 before its
       decision. The proof models the kinematics unit and the formatter
       twice, the second kinematics copy mutated, with every other input free
       and clock and reset sampled at every step, so that resets between
       edges are modelled. The script first checks that the fan-in of
       ``pass`` and ``m2`` holds neither ``busy`` nor ``kres_valid``, so both
       copies compute the same values there. It then cuts both signals to
       free inputs that are assumed alike in the two copies, and deletes the
       logic that no property reads, the multipliers included. The proof
       assumes that the formatter takes the results of every accepted event
       at its decision, and the design copy's own assertions
       (``start_idle``, ``queue_room``, ``queue_bound``, ``age_bound``,
       ``read_in_order``, ``one_stream``). Every bench run checks the
       assertions, and a decision without its results would show as wrong
       counts. The induction over 4 steps carries lemmas that every register
       left in the model but ``busy``, ``kres_valid`` and the formatter's
       bank 0 is alike in both copies, that each index in the formatter's
       match pipeline names a valid entry whose due time is exactly one, two
       or three edges behind the timer, and that ``kres_valid`` is never high
       with ``busy`` in either copy. Without these lemmas the induction step
       fails. Before the cut the model held the arithmetic twice, and Yices
       did not decide the induction step within 30 minutes. The model reaches
       the mutant's extra result at step 3 (cover). Given one reset and one
       accepted event, it refutes a copy with ``busy`` stuck at 0 on the
       outputs alone, with a decision word that differs at step 272.
   * - ``u_record.grow_item`` never reset (default draw before the clock
       gates were instantiated in the RTL)
     - Proved to change no output (``make mutant-proof``). The mutant
       differs from the design only when a core reset is asserted while
       ``grow_item`` is high, and then only by one extra update of ``record``
       at the next ``clk`` edge. ``record`` reaches nothing but the data of
       the lanes' writes through candidate-store port 0, and a write changes
       only its masked bytes. The proof shows by induction over 24 steps
       (12 cycles) that a copy of the record unit with this mutation, fed
       like ``u_record``, gives the same bytes in every such write, with the
       reset and every other input free, from a start with all registers at
       zero. It proves with it lemmas on the scheduler's steps and on the
       ranking list, whose filled entries form one block, so that a
       regeneration write is enabled exactly when its entry is filled and has
       updated ``record``. Without the lemmas the induction step fails. The
       intake, both stores, the lanes, the kinematics unit, the formatter and
       the control units are cut to free inputs. The model reads
       ``vtp_clock_gate`` and runs with ``multiclock on``, with one solver
       step for each ``clk`` phase. Resets are sampled in every phase, so a
       reset pulse between two ``clk`` edges, which only the test-mode bypass
       can pass, is covered. With ``clk`` left free at every step the
       induction fails, because a path can stall between two edges. The proof
       assumes that a lane's tail in the pair phase holds nothing but its
       key, which a second proof shows on ``vtp_lane``, and that ``scan_en``
       is low, because it only opens the clock gates for the scan chains
       that the flow inserts. The same model, given one reset and one event
       and checking the writes alone, finds a changed write at step 750
       (cycle 375) for a copy with ``grow_item`` stuck at 1, a mutant that
       changes the writes. The mutant is not in the default draw on the
       gated RTL.
   * - A growth-anchor read one cycle later (seed 2)
     - Moves the read within the same pass; only internal timing changes.
       Not proved.
   * - Accepted-counter bit 15 (seed 2)
     - Needs 32,768 accepted events, about 25 million cycles, beyond the
       bench's time budget.
   * - A formatter condition on results arriving before the decision
     - Matters only if a decision were due before its own event's kinematics
       results, which the fixed schedule rules out. Not proved.

``make mutant-proof`` runs the tasks below one after another, one thread
each, and prints ``MUTANT_PROOF PASS`` only when every task ends as
expected. ``FORMAL_TASKS="busy_reset busy_stuck"`` limits a run to the named
tasks. The run below took 460 s in all, on the RTL of commit 8e23646.

.. list-table::
   :header-rows: 1
   :widths: 18 26 22 20 14

   * - Task
     - Model
     - Engine
     - Result
     - Time
   * - ``lane_tail``
     - ``vtp_lane``, tail in the pair phase
     - ``abc pdr``
     - PASS
     - 2 s
   * - ``grow_item_reset``
     - ``grow_item`` never reset
     - ``smtbmc yices``, 24 steps
     - PASS (induction)
     - 22 s
   * - ``grow_item_stuck``
     - ``grow_item`` stuck at 1
     - ``abc bmc3``, 800 steps
     - FAIL at step 750, as expected
     - 376 s
   * - ``busy_reset``
     - ``busy`` never reset
     - ``smtbmc yices``, 4 steps
     - PASS (induction)
     - 16 s
   * - ``busy_cover``
     - ``busy`` never reset
     - ``smtbmc yices``, 12 steps
     - cover reached at step 3
     - 3 s
   * - ``busy_stuck``
     - ``busy`` stuck at 0
     - ``abc bmc3``, 300 steps
     - FAIL at step 272, as expected
     - 41 s

Other checks
------------

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Check
     - Content
     - Last result
   * - Sign-off gate-level simulation
     - the bench on the synthesised and final netlists
     - 24 of 24 items pass (run 15)
   * - Sign-off equivalence and RTL match
     - final netlist against the synthesised one and the RTL
     - pass (run 15)
   * - ``make reset-x``
     - four-state simulation of the RTL (Icarus), no control output unknown
       after reset
     - pass, 2,200 cycles (RTL of commit dd082af)
   * - ``make sram-select``
     - simulation of the RTL (Icarus): every SRAM chip select used in
       operation and held inactive in test mode
     - pass, 8 macros (RTL of commit dd082af)
   * - ``make scan-shift``
     - a pattern through every chain of the final netlist
     - pass (run 15)

No scan pattern is captured and shifted out. The shift simulation checks
the chains alone.
Equivalence and the RTL match compare with ``scan_en`` low only.
