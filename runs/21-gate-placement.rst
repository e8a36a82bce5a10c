Run 21 (probe): clock gates beside their registers, port balance to the mean
============================================================================

Run 21 is a probe of the flow at commit eba2608, taken from run 19's
synthesis to global route and no further. Floorplan, placement and the
clock tree ran with 4 threads and global route with 8, beside run 20's
sign-off. It was judged at the clock tree and at global route.

Changes against run 20's flow
-----------------------------

- After global placement and the scan-enable tree, each clock gate is put
  at the middle of the registers that it clocks, and legalised with the
  rest. Run 19's intake input gate stood so far from its registers that the
  tree put three repeaters (0.9 ns at ss) between them, and the gated port
  registers came out the latest of the clock.
- The port registers are balanced to the mean arrival of all the clock's
  registers, the reference of the specification's port skew and of the
  SDC's port budgets: only those more than 0.35 ns before it are delayed.
  Runs 18 to 20 balanced to the latest port register.
- The grid keeps the met4 straps 5 um from the macros' top edges, as the
  ``stubs`` stage did on run 20 and as it already did below them. On the
  probe's floorplan no met4 strap starts within 5 um above a macro, so the
  ``stubs`` stage would find nothing to cut.
- A small refactor of the scan-enable tree's buffer placement (a shared
  ``centroid`` procedure).

Results
-------

219 clock gates were moved (the script passes over a gate whose output has
no load). Placement read the same slack as run 19 (+0.114 ns); clocks are
ideal there.

.. list-table:: Slow corner, each stage's own setup uncertainty
   :header-rows: 1

   * - Stage
     - Run 21 WNS (ns)
     - Run 19 WNS (ns)
   * - clock tree, before its repair
     - +0.207
     - -0.821
   * - clock tree, after hold repair
     - +0.268 (2,815 hold buffers)
     - -1.600 (2,564)
   * - global route, after diodes
     - +0.145 (6,926 diodes)
     - -2.673 (7,205)
   * - global route, repaired
     - +0.145; hold -0.053 ns at ff on ``u_intake.first_q[14]`` (scan
       input), which the repair left
     - -0.027

Global route had no overflow. The intake path into the divider is no
longer among the worst: at the clock tree the worst path runs from the
divider into ``drop_high_q`` (+0.268 ns), and at global route through a
lane's reciprocal (+0.145 ns).

The port registers of ``clk`` at slow, late and derated, against the mean
of all the clock's registers:

.. code-block:: text

   clock tree   5.812 to 7.227 ns, mean of all registers 6.329, 5 over it by 0.35 ns; 5 buffers
   global route 6.138 to 7.221 ns, mean of all registers 6.344; no buffer

At global route two registers are more than 0.45 ns after the mean,
``u_intake.ts_wr_addr[7]`` (+0.765 ns) and ``u_intake.px_low_q[11]``
(+0.877 ns), and the balance cannot make a register earlier. Run 19 had
all 186 port registers between 7.131 and 7.477 ns here.

The floorplan check reads 47.4% utilisation against 46% within 1 point,
since the 6 um clearance above the macro rows and the lower candidate-store
row take placeable area (the same floorplan as runs 19 and 20). It is open
in signoff/pending. Two floorplans with the clearance above the rows set to
5 and 4 um, not placed, read 47.1% and 47.0%; both keep the candidate-store
row at its old height.

Not done
--------

The probe was not routed, so its routing, the ECO passes and sign-off are
not known, and the two late port registers are not mended. The port
arrivals at global route are an estimate: in run 19 the registers that
global route put at 7.131 to 7.477 ns read 7.041 to 7.503 ns on the second
ECO pass's extraction, and sign-off measures them without the derate.
