Run 06: stepping B on the routed layout
=======================================

Stepping B (``CTRL.RAISE_HOLD``) was applied to the routed stepping A of run
05 (commit ac17efd) by the scripts of commit 8174e0e, with the bench run of
commit 4f7df28.

Patch
-----

``make eco_synth`` synthesizes the patched RTL; ``make eco_patch`` compares
it with the routed netlist on 16,384 random states (a third even, a third
mostly 1, a third mostly 0):

- 86 register inputs changed: the 80 bits of the four lanes' interval
  registers, the four raised bits of the time stage, bit 8 of the bridge's
  read data, and the D input of the new CTRL flop;
- 3,033 gates of the new synthesis are copied, 963 nets of the layout serve
  as they are and 43 through an inverter.

Two earlier forms of the patch failed and were dropped: a structural match
of the cones (the new synthesis restructured nearly every cone, 14,999 of
32,074 inputs differed), and a patch matched on 4,096 even patterns, whose
final netlist the equivalence checker found to differ from the RTL at lane
1's raised bit after 291 cycles: a layout net had matched a new one on all
4,096 patterns and differed in rare states.

Layout
------

``make eco_layout``: 3,077 cells added and 3,058 removed, 1,352 clock-tree
cells held in place, the new cells placed between what they connect to and
legalized with all others locked; the 60 ps that the layout held on the
interval loop are released. The flow's global routing, repair, detailed
routing and fill then took 2 minutes on 6 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - stepping A (run 05)
     - stepping B
   * - standard cells (flow count)
     - 105,446
     - 108,078
   * - utilization
     - 68.6%
     - 69.4%
   * - global route, tracks over the adjusted capacity
     - 7
     - 112
   * - router violations
     - 0
     - 0
   * - setup / hold WNS, flow's final report
     - +28.8 / +8.8 ps
     - +16.5 / +9.4 ps

The final netlist matches the patched synthesis on 32,768 patterns of two
further seeds, and ``make eco_equivalence`` proves it equal to the patched
RTL (29 s).

Sign-off
--------

``signoff run signoff/ragusa_rca-b.toml`` (8 cores, 62 minutes) on this
layout gave SIGNOFF PASS, 29 checks passed (antenna, rebuilt, levels,
faults and record not applicable):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup / hold slack, worst
     - +29.9 ps / +9.1 ps
   * - static drop, power
     - 2.17% of VDD, 280.6 mW
   * - frozen
     - ports, pins, pin order, outline and clock trees kept (the CTRL flop
       excepted); 6,057 cells added, 3,425 removed, 6,406 resized, 6,597
       moved, 56,664 nets rerouted against stepping A
   * - goal: ignored raises in the bench
     - 3,051
   * - mutants, coverage
     - 96.7% and 95.0% caught; 99.4% of lines, 98.6% of branches

That run's bench was the one before commit 4f7df28, and a mutant in lane
1's grant flags survived it. Commit 4f7df28 gave each lane a hot flow,
which kills the flag mutant of a whole lane (cycle 5,668), and a second
whole run with that bench on the same layout and RTL gave SIGNOFF PASS
again (29 checks, setup +29.9 ps, hold +9.1 ps, 4,560 ignored raises). The
mutant survived that run too: its mutated logic is the flag of one flow
(local index 631 of lane 1, read from the mutated netlist), which no hot
flow reaches. Commit 77e1d8b takes every flow through its grant flag; with
that one flag mutated, the run fails at cycle 28,473, and the design passes
(48,349 cycles, 8,376 raises applied, 6,958 ignored). With that bench,
``signoff run signoff/ragusa_rca-b.toml --only
design,bench,coverage,mutants,goals`` passed (a partial run, not a
sign-off): mutant 2 is now caught, and the only survivor is the
``pending_blocked`` mutant that stepping A shares (7,635 ignored raises;
``runs/06/signoff_bench_third.txt``). The layout checks were not rerun for
this bench change, which touches no design file.

Excerpts: ``runs/06/signoff_run_first.txt`` and ``signoff_run_second.txt``
(verdicts and figures of the two runs) and ``runs/06/eco_layout.txt`` (the patch and the layout
change).
