Run 20: strap ends and synchroniser clocks after the ECO passes
===============================================================

Run 20 takes run 19's database after its second ECO pass (5_4_eco) through
the two stages that commit c086f6a adds, ``stubs`` and ``sync``, and then
through fill, GDS, the views and ``make release``. Every stage before them
is run 19's, since the flow of c086f6a changes nothing before them. The two
stages ran with 4 threads, the rest with 12. Its views and sign-off figures are
the committed ones.

Strap ends
----------

Run 19's last router faults lay under the lower ends of met4 ``VDD``
straps, which the grid runs down to 0.6 um above the macros and joins to a
met5 strap along the candidate store's edge. The ``stubs`` stage cuts every
met4 strap end that starts within 5 um above a macro back to 5 um, with
its via to met5, and routes the nets of the macros' top-edge pins that lie
under a cut strap again.

.. code-block:: text

   stubs: 58 strap ends cut back, 23 nets routed again
   [INFO DRT-0199]   Number of violations = 112.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 1 net violations.

Of the 58 ends, 48 are ``VSS`` straps over the track store, which end
0.08 um above it, and 10 are ``VDD`` straps over the candidate store. Each
carried one via to met5 and no row. ``grid`` and ``ir`` pass at sign-off
with them cut.

Synchroniser clocks
-------------------

The ``sync`` stage hangs each synchroniser's second stage on the clock net
of its first stage. Two of them were on other nets:

.. code-block:: text

   u_ring.u_capture_sync.stage2_reg: CLK from net40026 to net40029
   u_status.u_request_sync.stage2_reg: CLK from clknet_leaf_683_clk_regs to clknet_leaf_684_clk_regs

The router took the two clock nets up again from 51 violations to none.
The antenna net that the second ECO pass left is still there.

Sign-off
--------

``make release`` ran in a second checkout of the same commit, where the
``lock`` check has nothing to compare (``signoff run --only lock`` passes in
the main checkout). It ended SIGNOFF FAIL with 22 checks passed
(runs/20-signoff.txt). ``routing`` and ``lvs`` failed only on the pending
rows of run 17, which match nothing now. The pending rows were then brought
to run 20's figures, and ``signoff run --only
antenna,slack,clocks,electrical,routing,lvs,drc`` on run 20's build with
them left ``routing`` and ``lvs`` passing and the other five open, every
failing item under its row.

.. list-table:: Sign-off against runs 19 and 17
   :header-rows: 1

   * - Check
     - Run 20
     - Run 19
     - Run 17
   * - setup, func, ss
     - -0.069 ns, 1 endpoint
     - -0.069 ns, 1 endpoint
     - -0.903 ns, 6 endpoints
   * - hold
     - +0.091 ns
     - -0.049 ns at ff
     - +0.086 ns
   * - slew, ss / tt / ff
     - 173 / 9 / 9 pins over
     - 173 / 9 / 9
     - 477 / 88 / 5
   * - capacitance, ss
     - 2 pins over
     - 2
     - 1
   * - port skew of ``clk``, ss
     - 1.216 ns, 186 registers over
     - 1.216 ns
     - 1.020 ns, 76 over
   * - clock-pin slew, tt
     - 329.3 ps, 88 pins over
     - 329.3 ps, 88
     - 393.4 ps, 167
   * - routing
     - clean
     - 6 spacing violations
     - 62 faults
   * - DRC
     - 1 npc.2
     - 2 m4.2, 1 npc.2
     - 5
   * - LVS
     - clean
     - clean
     - 1 short, 3 wires
   * - antenna
     - 1 net
     - 1 net
     - 4 nets

The project scripts gave run 19's figures (runs/19-top-clearance.rst), all
but the ring clock's spread at fast (0.630 against 0.629 ns): the model
check, scan shift, the reset and chip-select simulations passed, the correlation
WNS gap was 0.042 ns (met) with 66.9% of long nets within 10% (missed), and
the clock-tree stage margin failed at -1.60 ns. ``make mutant-proof`` was
not part of the run.

Open after run 20
-----------------

- Setup, 0.069 ns on the intake path into the divider, and the clock-tree
  stage margin. The port balance delays the path's launch register.
- Port skew, since the balance works to the latest port register and
  sign-off to the mean of all registers.
- The electrical misses, the antenna net and the npc.2 fault, whose causes
  were not traced in this run.

A probe of the next flow, with the clock gates moved to the middle of their
registers after global placement, the port registers balanced to the mean
of all registers, and the straps kept 5 um from the macros' top edges by
the grid itself, is recorded in runs/21-gate-placement.rst.
