Run 11: both steppings signed off on the 62% outline
====================================================

What changed since run 07
-------------------------

- The outline is sized to 62% of the cells that placement starts from, at
  their own area: 267.84 x 135.0 um (run 10).
- Each scan band is stitched by clock gate, which takes the tree stage's hold
  buffers from 3,364 to about 1,450 on the new outline (runs 09 and 10).
- The core reset's bound and hold cut name their ends, and no longer reach
  every scan flop in shift mode (run 08).
- Stepping B is a gate-level script on the routed stepping A
  (``flow/eco.tcl``), held by goals on sign-off's frozen figures.
- ``make signoff`` runs stepping A's sign-off beside the own checks and the
  stepping B steps, and both sign-off runs compare their figures with
  ``runs/signoff.csv``.

Recorded runs
-------------

The layout of commit bc399ad (run 10c: flow from the synthesized netlist on
8 threads, 231 s) was signed off with ``signoff run --record`` in the working
checkout, and stepping B's change was applied to it and signed off the same
way. Commit 2f1de53 carries the figures that these two runs wrote. A fresh
clone of bc399ad rebuilt the same final netlist (equal checksum) in CI.

.. list-table::
   :header-rows: 1

   * - figure
     - stepping A
     - stepping B
   * - verdict
     - SIGNOFF PASS, 28 checks (64 min, 8 cores)
     - SIGNOFF PASS, 29 checks (70 min, 8 cores)
   * - setup slack, worst over modes and corners
     - +36.3 ps
     - +28.8 ps
   * - hold slack, worst (FF, scan shift path)
     - +8.8 ps
     - +8.8 ps
   * - hold slack at FF from the inputs
     - +19.2 ps from ``fb_event``, +22.9 ps from ``occ_level``, +16.7 ps
       from AHB, +29.8 ps from ``rst_fabric_n``
     - not measured
   * - static drop, worst rail
     - 1.56% (10.9 mV, VSS) at 279.5 mW
     - 1.56% at 279.5 mW
   * - die, core
     - 36,158 um2, 35,293 um2 (goal at most 36,400)
     - the same
   * - wire length
     - 804,243 um
     - 807,115 um
   * - exceptions, excepted endpoints
     - 10, 3,830 (27,342 in run 07)
     - 10, 3,834
   * - cells added, removed, resized, moved
     -
     - 108, 0, 0, 0 (goal at most 116 added)
   * - nets rerouted
     -
     - 351
   * - added or moved, share of stepping A's 103,359 instances
     -
     - 0.10% (goal under 1%)
   * - mutants caught, all and control
     - 96.7%, 95.0%
     - the ``pending_blocked`` mutant survives

The setup figure of stepping A is 15.9 ps below run 10b's (+52.2 ps). The
narrowed reset bound is read by the layout too, so placement ran on
different constraints. The worst path is now in lane 0's reservation loop
(``drain_lag[0]`` to ``window_end[3]``); the cause of the difference was not
traced further. The
hold figure from the inputs was measured with ``runs/07/port_hold.tcl`` on
sign-off's own layout and FF extraction (``runs/11/port_hold_ff.txt``).

Excerpts: ``runs/11/signoff_record_a.txt``, ``runs/11/signoff_record_b.txt``.

Stepping B checks
-----------------

On the layout of run 10c, the project's steps of stepping B passed:

- ``make eco_bench``: 11 of 11 runs pass, ``raise_hold`` included;
- ``make eco_layout``: 33 s, the register on ``clknet_leaf_53_clk_core``,
  shifting into ``u_regs.inspect_valid[0]`` on chain 4;
- ``make eco_equivalence``: the final netlist equal to the patched RTL, 33 s;
- ``make eco_scan_shift``: 16 of 16 chains shifted, chain 4 of 1,026 flops;
- ``make check_eco_frozen``: 32 macros and 1,307 clock tree cells, 0 changed.

Whole run
---------

``make signoff`` in a fresh clone of commit 2f1de53 with an empty build folder
rebuilt the same final netlists of both steppings as the recorded runs
(equal checksums). All 19 own checks and stepping B steps passed beside
stepping A's sign-off run (``runs/11/own_checks.txt``):

- utilization 62.03%, floorplan and pin sides placed and final, routed;
- clocks in both modes at SS, TT and FF: clk_core skew 17.3 to 25.9 ps,
  worst clock-pin slew 42.7 ps, SRAM clock offset at least 35.9 ps at FF
  (``runs/11/clocks.txt``);
- SLVT 3.69% of 96,304 standard cells; insert latency judged on 74,126
  events with no miss;
- loop slack at SS, routed: interval loop +89.4 ps (60 ps kept for stepping
  B), reservation loop +43.9 ps (``runs/11/loop_slack.txt``);
- scan shift through all 16 chains of both steppings, the four-state run,
  equivalence of both netlists of stepping A, and of stepping B's with the
  patched RTL;
- both steppings' views, with each written SDC read alone.

Stepping A's sign-off in the whole run: SIGNOFF PASS, 28 checks, in 77
minutes beside the own checks (``runs/11/signoff_run_a.txt``). Its record
check passed 17 of 17 figures against ``runs/signoff.csv``, and the goals
check passed the die area (36,158 um2, at most 36,400). The clone had no
lock to compare with, and the lock check passes in the project's own
checkout (the recorded run). Stepping B's sign-off followed: SIGNOFF PASS,
29 checks, in 60 minutes (``runs/11/signoff_run_b.txt``), its record check
19 of 19 and its goals 5 of 5 (108 cells added, 0.10% added or moved, 7,635
ignored raises). The whole ``make signoff`` took 142 minutes on 8 cores.
