Restructuring record
====================

The record covers two of the lane's one-cycle loops: the interval loop in the
update stage (bypass select, shift, 21-bit add, clamp) and the reservation
loop in the reserve stage (window select, first eligible slot of 32, mask bit
set). The table lists each change to the plan, the RTL or the placement that
was made for these loops, for the pipeline stages or for the lane count,
and from release 1.2 for power, in the order in which it was made.

Slack is the worst setup slack at SS with the functional constraints. Placed
figures use estimated wires and ideal clocks, routed figures the extracted
wires and the built clock trees. The first three rows were settled in the
specification from the design review's cases before any RTL was written, so
their figures before the change are the review's estimates and were never
measured.

.. list-table::
   :header-rows: 1
   :widths: 22 22 10 22 24

   * - change
     - reason
     - run
     - before
     - after
   * - Reservation loop without a rotate: the window mask is decoded from
       the registered target beside the loop, the first eligible slot is
       found in place by a segmented prefix over the 256 full flags, and the
       winner's mask bit is set (specification, review R8).
     - Rotating the 32-slot window, finding the first free slot and mapping
       it back took about 25 gate levels.
     - runs/05, runs/07
     - about 900 ps of logic against 700 ps, the review's estimate; not
       measured
     - +60.2 ps placed, +35.9 ps routed (run 05); +45.6 ps placed, +38.1 ps
       routed (run 07)
   * - Wheel write at cycle 7: a fall-through lane queue, both sums of the
       time stage formed side by side, write-back and slot clamp in the
       reserve stage (specification, review R9).
     - With its own broadcast register and a stage 5 of compare, add,
       write-back and clamp, the wheel write came at cycle 9, past the limit
       of 8.
     - runs/05, runs/07
     - write at cycle 9 in the review's case; no slack measured
     - write at cycle 7, and 74,126 events with no miss of the latency
       assertion (run 05). Routed stage slack in run 07: update +51.0 ps,
       time +72.1 ps, reserve +45.0 ps
   * - Interval loop budget restated from the scan flop's Liberty, bound
       compares placed beside the add, SLVT allowed on the loop
       (specification, review R10).
     - A 60 ps flop overhead understated ``SDFHx1`` at SS (88 to 131 ps),
       and the loop in its first order was about 790 ps.
     - runs/02
     - about 790 ps, the review's estimate; not measured
     - +19.4 ps after repair at six lanes on an RTL that was never
       committed (run 02), which led to the next row
   * - Interval loop shortened (commit 19ed917): the update stage selects
       between two registered sources only, the START substitution and the
       reserve-stage bypass are resolved in the data stage, the bound
       compares are carry-saved beside the add, and the reach clamp moves to
       the time stage.
     - Run 02 left the loop 41 ps short of the 60 ps that the specification
       keeps for the stepping B gate.
     - runs/02, runs/04
     - +16 ps in synthesis at a 760 ps target (commit 19ed917, no run
       record); +19.4 ps placed at six lanes (run 02)
     - +37 ps in synthesis at 760 ps (commit 19ed917). Not measured placed
       at six lanes. +51 ps placed at four lanes from repair alone (run 04)
   * - Four lanes instead of six (commit ca6a183): 32 macros, 768 flows a
       lane, three turn bits and a reach of 7,168 cycles.
     - A lane came to about 16,000 cells, a third over the plan's 12,500.
       Six lanes were above the size at which one flat level of this kit
       fits the sign-off run, and four came nearest the estimate of 80,000
       cells.
     - runs/01
     - six lanes: 118,195 cells, 36 macros, synthesis's own estimate of
       the clock miss 58 ps; grant capacity 2.2 times the line rate
     - four lanes: 87,185 cells, 32 macros, synthesis's estimate 57 ps;
       grant capacity 4.48 G grants/s, 1.45 times the line rate, and 3,563
       to 3,602 grants/us in the sustained workload (commit ca6a183)
   * - Grant counter adds the size of the beat that left at the previous
       edge (commit 3914c61), so ``gnt_ready`` only loads a register.
     - ``gnt_ready`` reached the counter's adder through 19 gate levels,
       about 430 ps against the 533 ps left after its input delay.
     - runs/03, runs/04
     - -21.9 ps at sign-off on ``gnt_ready`` to ``u_grant_port.grants[31]``,
       six lanes (run 03)
     - +34.5 ps worst over the whole design at sign-off, four lanes (run
       04); the path alone was not reported
   * - Lane strips at four lanes (commit 7e88a61): each lane has three macro
       columns in a 60.46 um strip with two channels of about 15 um, under a
       north band of 19.2 um.
     - At six lanes the lane logic spilled out of its strip, with about
       26 um between a lane's macro columns.
     - runs/03, runs/04
     - spill seen at six lanes, not counted (run 03)
     - the logic still spills, up to 1,828 of a lane's 2,671 registers at
       the first placement (run 04); slack not measured apart from the
       other changes of that run
   * - Fences around each lane's strip, tried in the four-lane flow and
       removed.
     - To keep the lane logic inside its strip.
     - runs/04
     - not measured
     - global placement stopped with the fences, so no figure exists
   * - Layout holds paths into each lane's interval register 60 ps inside
       the period (commit 7e88a61, layout constraints).
     - Repair alone left the loop +51 ps at placement, under the 60 ps kept
       for the stepping B gate, which is added later without a new
       floorplan.
     - runs/04, runs/05, runs/07
     - +51 ps placed (run 04)
     - +109.5 ps placed and +91.4 ps at the flow's final report (run 04);
       +125.7 ps placed, +93.0 ps routed (run 05); +106.8 ps placed,
       +107.7 ps routed (run 07)
   * - Stepping B gate in the interval loop (patch ``eco/stepping_b.patch``,
       commit be3641c): a raise that finds the raised bit set is ignored,
       and an applied raise sets it. The change on the routed layout
       (commit 8174e0e, a gate-level script since commit c2adb73) releases
       the 60 ps held on the loop.
     - ``CTRL.RAISE_HOLD``.
     - runs/06, runs/07, runs/11
     - stepping A: +50.9 ps worst at sign-off, interval loop +107.7 ps
       routed (run 07); +36.3 ps worst at sign-off (run 11)
     - stepping B: +24.1 ps worst at sign-off with the copied synthesis
       (run 07), +29.9 ps on run 05's layout (run 06); +28.8 ps with the
       gate-level change of 108 cells (run 11). The interval loop of
       stepping B was not measured, because the loop report runs on
       stepping A only
   * - Register-file clock gates (commit eadc782): each macro clock pin
       behind a gate of its own, enabled from flops ahead of the macro's
       own enable, so that ``advance`` and ``drain_read`` stay off the
       gates.
     - Power: sign-off gave 235.6 of 279.4 mW to the register files,
       clocked in every cycle (review W2, G1).
     - runs/16
     - 279.4 mW; interval loop +90.1 ps routed, reservation loop +34.2 ps
       (run 14)
     - 118.8 mW; gate enables +115.9 ps or more against +87.1 ps or more
       at the macros' own enables; interval loop +129.8 ps, reservation
       loop +81.0 ps routed (run 16c)
   * - West column of 4.32 um instead of 16 um, lane strips of 65.34 um.
     - Lane 0's wheel mask and lane 1's flag array filled the column's and
       the north band's free rows, away from their strips (review W3).
     - runs/16
     - routed wire 796,681 um, setup +49.1 ps at the flow's final report,
       stepping B's interval loop +0.9 ps (run 16b)
     - routed wire 781,548 um, setup +69.3 ps, stepping B's interval loop
       +63.1 ps (run 16c)
