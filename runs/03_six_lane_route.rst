Run 03: clock tree and routing at six lanes
===========================================

Before the lane count was set, the flow was taken through clock tree,
routing, fill and GDS at six lanes, on the netlist synthesized from the RTL
of commit 19ed917 (117,715 cells, 20,671 registers). The run proved the clock,
routing and GDS scripts at full size and found the last RTL path that layout
could not close.

.. list-table::
   :header-rows: 1

   * - stage
     - instances
     - utilization
     - setup WNS / TNS at SS, ps
     - hold WNS, ps
     - note
   * - placement and repair
     - 133,360
     - 69%
     - -19.6 / -86
     - +3.6
     -
   * - clock tree and repair
     - 134,552
     - 70%
     - about -74
     - +3.9
     - 4,315 hold buffers
   * - global route
     - 140,131
     - 71%
     - -38.7 / -135
     - +10.0
     - no overflow after the main route
   * - detailed route and final report
     -
     -
     - -18.5 / -42
     - +6.5
     - 0 router violations

The flow ran in 333 s on 8 threads.

Findings
--------

- Sign-off timing at SS: ``setup/func/SS`` -21.9 ps, ``gnt_ready`` to
  ``u_grant_port.grants[31]``, 4 of 45,515 endpoints. ``gnt_ready`` reached the
  grant counter's adder through 19 gate levels, about 430 ps against the 533
  ps left after its input delay. The counter now adds the beat one edge
  after it leaves (commit 3914c61), so ``gnt_ready`` only loads a register.
- Electrical checks passed, 13 of 13. Hold at FF was +6.2 ps.
- The first route had about 400 router violations at lane 5's macro pins and
  20 at the M8 and M9 straps. Macro columns on a 0.432 um grid and a strap
  spacing of 1.0 um removed both.
- Stacking macros with a 3.24 um gap gave horizontal channels and cut
  global-route overflow from 502 to about 120 tracks before repair.
- The lane logic spilled out of its strip, with about 26 um between a lane's
  macro columns. The four-lane floorplan gives each lane more room.
- The SRAM clock offset at FF ranged from -23.7 to +49.3 ps, so delay cells
  met part of the macros' 50 ps input hold.

Not checked: shift-mode clock skew (the clock gates held open by ``scan_en``
stop the timer's edges), the whole sign-off run.
