Run 17: stepping A drives state_raised for stepping B's spares
==============================================================

Run 16's stepping B failed sign-off's electrical check: six pins of lane 1
saw 332.8 ps of slew at SS against 320 ps. The change hangs each lane's
hold select, its complement and the raised bit's spare on the lane's
``state_raised`` net, and stepping A drove lane 1's net with an OAI22xp33
that repair had sized for the net's own two loads. Stepping B may add,
move or resize no cell, so the driver has to be sized in stepping A.

Commit 10cea53 makes stepping A wire those three spare inputs to the net
right after detailed placement (``flow/fixed_place.tcl``), found by its
function with the same signatures that the change uses (now in
``flow/signatures.tcl``). The hold selects' other inputs stay tied low and
every spare output stays unloaded, so the logic is unchanged; the four tie
cells that served only these inputs go. The repairs after that stage then
see the loads. The change keeps the net that each input has in stepping A.

Synthesis, floorplan, global and detailed placement are run 16c's, unchanged:
the layout was run again from detailed placement on 8 threads, so the
placement picture is the same and the stages after it are a new draw of
the repairs. ``make finish`` on 8 threads in a fresh clone of 10cea53, from
synthesis on with an empty build folder, wrote the same final netlist and
DEF byte for byte (4.8 minutes).

What the repairs did
--------------------

.. list-table::
   :header-rows: 1

   * - lane
     - ``state_raised`` driver in run 16c
     - in run 17
     - slew at the spare inputs in stepping B, SS
   * - 0
     - OAI22x1
     - OAI22x1; timing repair put the two hold selects behind an INVx1 and
       an INVxp33 of their own
     - 151.7 ps (hold selects), 165.1 ps (raised-bit spare)
   * - 1
     - OAI22xp33
     - OAI22x1
     - 156.4 ps
   * - 2
     - OAI22x1
     - OAI22x1
     - 166.4 ps
   * - 3
     - AO32x1
     - AO32x1
     - 145.9 ps

The slews are from the flow's own extraction of stepping B at SS with
``report_check_types -max_slew``, which lists no pin over its limit. In
lane 0, ``state_raised`` lies on a critical path, so the placement-stage
timing repair split off the new loads behind a buffer pair; stepping B's
change keeps the hold selects on that branch and the raised-bit spare on
the root, since the raised register's gates read the root. A first try of
the change moved only the root's loads and stopped (no gate of the raised
register on the hold selects' branch); the change now takes each spare
input's net from stepping A.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - run 16c
     - run 17
   * - setup, hold at the flow's final report
     - +69.3 ps, +8.6 ps
     - +47.9 ps, +8.4 ps
   * - global route overflow, router violations
     - 7 tracks, 0
     - 6 tracks, 0
   * - instance area without fill
     - 22,948 um2
     - 22,883 um2
   * - SLVT share (``make check_slvt``)
     - 12.86%
     - 5.76% of 97,460 cells
   * - interval loop, stepping A and B (``make eco_loop_slack``)
     - +129.8 ps, +63.1 ps
     - +110.4 ps, +48.8 ps
   * - spare tie cells, tied spare inputs
     - 360, 393
     - 356, 381

Stepping B's worst interval path runs through ``spare_lane3_hold_select_n``
(5.64 um from its register) and ``spare_lane3_interval_7`` (1.30 um). The
SLVT share moved from 12.86% to 5.76% on the same placement, which fits
what run 16 found: the share is what the repairs after placement leave on
each draw.

Clock tree (``make check_clocks``, func mode): register insertion at SS
398.7 ps mean (391.0 to 410.6), register files' pins 271.9 ps; at FF 236.6
and 164.9 ps; the least SRAM clock offset over the macros at FF is 34.6 ps
(30.9 ps in 16c).

Gate enables (``make gate_enable_slack``, ``runs/17/gate_enables.txt``),
worst setup slack at SS in func mode: bank read gate +74.2 ps against the
macros' ``ren_in`` +56.4 ps, bank write +237.3 against +63.5, wheel read
+283.1 against +98.7, wheel write +281.7 against +72.6. In shift mode every
group has 9.17 ns or more.

Own checks
----------

All 15 own checks and 8 stepping B steps of ``make signoff`` passed on run
17's layout, run beside stepping A's sign-off (``runs/17/own_checks.txt``):
utilization 62.35%, SLVT 5.76%, 16 chains shifted in each stepping,
equivalence of both netlists and of stepping B's, 74,126 events judged for
insert latency, 1,033 bridge requests with 0 held bus changes, 64 of 64
register-file clock pins behind their own gates, 108 of 108 spares taken
(1 flop), and both steppings' views.

Sign-off
--------

Stepping A's run with ``--record`` on run 17's layout, in the working
checkout of commit 10cea53 on 8 cores (``runs/17/signoff_a.txt``): SIGNOFF
PASS, 28 checks, goals 3 of 3, figures written to ``runs/signoff.csv``.
Nothing else heavy ran beside it after the own checks ended, and its rtl
check passed (6 of 6).

.. list-table::
   :header-rows: 1

   * - figure
     - run 16c
     - run 17
   * - setup slack, worst over modes and corners
     - +85.2 ps
     - +55.0 ps
   * - hold slack, worst
     - +8.8 ps
     - +8.8 ps
   * - power
     - 118.8 mW
     - 118.5 mW
   * - static drop, VDD and VSS
     - 0.83%, 0.79%
     - 0.78%, 0.83% (5.8 mV)
   * - wire length
     - 781,548 um
     - 780,280 um
   * - cell area
     - 13,754 um2
     - 13,689 um2
   * - timed endpoints
     - 69,054
     - 69,054

Power by group (``make power_breakdown``, ``runs/17/power_run17.txt``):
register files 75.3 mW (38.4 of it the specification's 1.2 mW a macro),
clock tree and gates 13.3, flip-flops 21.8, combinational 8.2; leakage 4.3
mW, 4.1 of it in the macros. Each lane takes 13.1 to 13.2 mW.

The timing audit (exceptions, clocks, constrained and sdc) ended 5,947 s
into the run, against 5,572 s in run 16.

Stepping B's run with ``--record`` on run 17's layout and its metal-only
change, in the working checkout of commit c679678 on 8 cores
(``runs/17/signoff_b.txt``): SIGNOFF PASS, 29 checks, figures written to
``runs/signoff.csv``. Electrical passes, so no pin breaks the slew limit.
Frozen 6 of 6 (ports, pins, pin order, outline, clock tree and base layers,
nothing excepted), goals 5 of 5 (118.5 mW, 7,635 raises ignored, 0 cells
added), 0 cells resized, removed or moved, 669 nets rerouted (684 in run
16), setup +55.0 ps, hold +8.7 ps. Its timing audit ended 5,739 s into the
run.

A first stepping B run was stopped 20 minutes in: its electrical check
failed only because the run 16 row in ``tb/pending`` no longer matched a
failing pin (``runs/17/signoff_b_stopped.txt``). The row was removed, which
leaves ``tb/pending`` empty, and the run started again.

Not run
-------

- ``make release`` of release 1.2 in a fresh clone: both recorded runs
  passed in the working checkout, but the release bars and one whole
  ``make release`` from an empty build folder are still to come.
