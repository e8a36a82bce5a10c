Run 11: first routed block, GDS and whole sign-off run
======================================================

Run 11 repeated run 10's flow from synthesis with 8 threads through the
clock tree and 14 threads for detailed routing, then took the routed block
without timing repair (the ECO stage's repair is off) through fill to GDS,
and made the whole sign-off run on it. Synthesis gave the same 132,680
cells as run 10, but placement differed (+0.19 against +0.339 ns), since
synthesis is not repeatable byte for byte.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup uncertainty (ns)
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Other
   * - Placement
     - 1.375
     - +0.19
     - 0
     - +0.05
     - ideal clocks
   * - Clock tree
     - 0.975
     - +0.52
     - 0
     - +0.10
     - 2,517 hold buffers
   * - Global route, before antenna repair
     - 0.375
     - -5.23
     - -635.8
     - -0.23
     - overflow 290 (router's total), 169 at the SRAM top edges and 3
       elsewhere by the stage's summary
   * - Global route, after antenna repair
     - 0.375
     - -5.425
     - -809.3
     - -0.419 (slow), -0.200 (fast)
     - 11,452 diodes in five rounds
   * - Detailed route, extracted
     - 0.375
     - -3.298
     - -186.7
     - -0.19
     - 86 DRC violations, 28 antenna nets
   * - ECO (repair off) and fill
     - 0.375
     - -3.298
     - -186.7
     - -0.19
     - unchanged

The global routes read 2.1 ns worse than the extraction. The worst path is
the same on both, from ``u_kinematics.phase[0]_reg`` through the operand
multiplexer into a partial-product adder, with two nets that no stage had
buffered for their routed length:

.. code-block:: text

     2    0.138    2.188    1.760    9.602 v u_kinematics._11302_/Y (sky130_fd_sc_hd__nand2_1)
     2    0.105    1.153    1.398   11.000 ^ u_kinematics._11303_/Y (sky130_fd_sc_hd__o21ai_4)
                                    19.470   data arrival time
                                    -3.298   slack (VIOLATED)

Detailed routing
----------------

The router's count fell as in the cut-off run 10, and stopped falling at
about 20 from the 11th iteration:

.. code-block:: text

   iteration   0      1      2     3     4    5    6   7   8   9  10 ... 20
   violations  75,445 44,801 41,811 8,848 1,359 372 153 67 39 39 24 ... 21

A first attempt (11a) with the router allowed 64 iterations was still at
24 violations, all on met4, at the 57th iteration, each late iteration
taking up to 10 minutes. It was stopped, and the stage now stops the router
at the 20th iteration. The routed database before antenna repair is saved
as 5_2_route_unrepaired.odb.

check_antennas then found 126 nets and 157 pins over the ratio. The repair
added 1,291 diodes (the tool warns that only one round serves on detailed
routes), and the second router pass, capped at 8 iterations, went from
20,868 violations to 86: 57 shorts and 29 spacing violations, on met1 (40),
met2 (3), met3 (14) and met4 (29). Every one lies between y = 174 and
177 um, along the bottom edge of the track store row, where the macros'
port 0 pins face the intake band. 28 nets still break the antenna ratio.

ECO trial
---------

The ECO stage was tried with its repair on, from the routed database and
its extraction, with 4 threads outside the flow's folder. repair_design
fixed 3,035 slew, 123 capacitance and 36 fanout violations (2,833 cells
resized, 234 buffers), after which setup read -2.39 ns. repair_timing took
that to -0.185 ns with 17 endpoints left (236 cells sized up, 11 cloned),
and hold repair added 1,087 buffers to reach +0.100 ns. These figures use
wire-load estimates for the nets that the repair changed (EST-0027), not
extraction. The legaliser then failed its padding check on 6 tie cells
that had been locked. Tie cells are no longer locked.

Not done in this run
--------------------

- Timing repair on the routed block, so setup and hold fail at sign-off.
- The 86 routing violations and 28 antenna nets were not repaired.
