Run 07: input hold reserve, and both steppings signed off from one commit
=========================================================================

Cause
-----

Run 05 signed off with +2.8 ps of hold at FF, on the path from
``fb_event[34]`` to its port register ``u_ingress.port_class[1]``. The flow
had repaired hold with 10 ps of margin on its own parasitics; sign-off's
extraction of the routed wires took up to 7 ps from the input port paths,
whose registers the tree clocks after the mean arrival that the input
budgets count from. Internal paths kept about 9 ps.

Change
------

The layout constraints (commit 092ab41) time every input with a minimum
delay 10 ps below sign-off's 0 ps, so that the flow's hold repair leaves the
input paths the margin that internal paths keep. Sign-off's constraints are
unchanged. The same commit makes the first layout database depend on the
layout constraints, which it did not.

Trial
-----

The flow on the working checkout with that change (8 threads, 199 s from
the synthesized netlist): 3,301 hold buffers at the tree stage against
3,027, 0 router violations. ``signoff run --only timing`` on it passed the
slack, electrical and corner checks, with worst hold +8.6 ps at FF (an
internal path), +15.7 ps at TT and +27.0 ps at SS. Stepping B's patch on the
trial layout routed with 0 violations.

Whole run
---------

``make signoff`` in a fresh clone of commit 092ab41 (8 cores): synthesis and
the flow to GDS, the sign-off run of stepping A, the project's own checks,
then stepping B's bench, layout change, equivalence and sign-off run.
CI (``.ci/run``) in another fresh clone of that commit passed 6 of 6 steps
in 13.5 minutes.

Stepping A: SIGNOFF PASS, 27 checks passed (lock, frozen, antenna, rebuilt,
levels, faults and record not applicable; the clone had no lock to compare
with, and the lock check passes in the project's own checkout).

.. list-table::
   :header-rows: 1

   * - figure
     - run 05 (ac17efd)
     - run 07 (092ab41)
   * - setup slack, worst over modes and corners
     - +40.7 ps
     - +50.9 ps
   * - hold slack, worst
     - +2.8 ps (FF, input port path)
     - +8.6 ps (FF, ``lane[0].u_lane.writeback_word[3]``, internal)
   * - hold slack at FF from the inputs
     - +2.8 ps from ``fb_event``
     - +21.7 ps from ``fb_event``, +31.3 ps from ``occ_level``, +20.1 ps
       from AHB, +27.8 ps from ``rst_fabric_n`` (``port_hold_ff.txt``)
   * - static drop, power
     - 2.17% of VDD at 280.1 mW
     - 2.17% of VDD (15.2 mV) at 280.4 mW
   * - cell area, placed cells, utilization (flow count)
     - 13,799 um2, 105,446, 68.6%
     - 13,881 um2, 106,852, 68.8%
   * - SLVT share
     - 2.58%
     - 5.79% of 99,934 standard cells
   * - global route, tracks over the adjusted capacity
     - 7
     - 15
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - clk_core at SS: insertion, skew
     - 350.0 to 373.3 ps, 23.3 ps
     - 346.0 to 362.0 ps, 16.0 ps
   * - SRAM clock offset at FF, hold slack at macro inputs
     - 37.7 to 46.8 ps, 41.5 ps or more
     - 35.4 to 43.9 ps, 34.1 ps or more
   * - interval loop, routed (60 ps held for stepping B)
     - +93.0 ps
     - +107.7 ps
   * - mutants, coverage
     - 96.7% and 95.0%; 99.4% lines, 98.5% branches
     - 96.7% and 95.0%; 99.4% lines, 98.5% branches (the same two
       survivors)

The hold figures from the inputs come from ``port_hold.tcl`` in
``runs/07/``, a timing query on sign-off's own FF layout and extraction
(not part of the sign-off command); on the same data its worst hold over
all paths is +8.6 ps, as sign-off's.

Stepping B, from that routed layout in the same ``make signoff``: the
patch compared 16,384 random states as in run 06 (86 changed register
inputs, 3,033 gates to copy, 957 layout nets kept and 49 through an
inverter); 3,083 cells added and 3,066 removed, 1,370 clock-tree cells held
in place; global routing 66 tracks over the adjusted capacity (112 in run
06), 0 router violations; the final netlist proved equal to the patched RTL
(31 s). ``signoff run signoff/ragusa_rca-b.toml``: SIGNOFF PASS, 28 checks
passed (lock, antenna, rebuilt, levels, faults and record not applicable).

.. list-table::
   :header-rows: 1

   * - figure
     - run 06 (ac17efd layout, bench of 4f7df28)
     - run 07 (092ab41)
   * - setup / hold slack, worst
     - +29.9 / +9.1 ps
     - +24.1 / +8.8 ps
   * - static drop, power
     - 2.17% of VDD, 280.6 mW
     - 2.17% of VDD, 280.9 mW
   * - ignored raises in sign-off's bench (goal at least 1)
     - 4,560
     - 7,635
   * - mutants
     - survivors: ``read_leave`` in one flow's flag, ``pending_blocked``
     - survivor: ``pending_blocked`` only

The whole ``make signoff`` took 155 minutes: flow 5, stepping A's sign-off
74, the own checks 27 (clock reports 20), stepping B's steps and sign-off
48.

Excerpts in ``runs/07/``:

- ``signoff_run_a.txt`` and ``signoff_run_b.txt``: the verdicts and figures
  (the lock line, not applicable in the clone, is left out);
- ``own_checks.txt``: the project's checks and stepping B's steps;
- ``clocks.txt``: insertion delay, skew and clock-pin slew at every mode and
  corner;
- ``sram_hold_ff.txt``: each register file's clock offset and the hold
  slack at its inputs at FF with OCV;
- ``loop_slack.txt``: the loops and stages at placement and routed;
- ``port_hold.tcl`` and ``port_hold_ff.txt``: hold at FF from each group of
  inputs.
