Run 14: release 1.1
===================

What was run
------------

``make release`` in a fresh clone of commit 6d19438, with no build folder
and an empty home folder, on 8 cores: synthesis and the layout from RTL to
GDS with stepping A's spare cells, stepping A's sign-off run under the
release bars beside the 20 own checks and stepping B steps, then stepping
B's sign-off run under the release bars. The design, constraints, flow and
sign-off configurations are those of run 13 (commit 61552c5); the commits
between change documents and records only. No figure was written to
``runs/signoff.csv``: both runs compared their figures with those that run
13 recorded.

Verdicts and figures
--------------------

``make release`` exited 0 after 177 minutes: synthesis and layout
256 s, the 20 own checks and stepping B steps all passed beside stepping A's
sign-off run, and both sign-off runs ended in SIGNOFF PASS with ``release``
set in their reports and nothing open. signoff/pending is empty.

.. list-table::
   :header-rows: 1

   * - figure
     - stepping A
     - stepping B
   * - verdict under the release bars
     - SIGNOFF PASS, 29 checks, lock included (90 min)
     - SIGNOFF PASS, 30 checks, lock and frozen included (83 min)
   * - record (figures against ``runs/signoff.csv``)
     - 17 of 17
     - 18 of 18
   * - goals
     - 2 of 2: 3,563 grants/us (at least 3,100), die 36,158 um2 (at most
       36,400)
     - 4 of 4: the two of A, 7,635 raises ignored (at least 1), 0 cells
       added (at most 0); recorded without a bound: 0 cells resized, 848
       nets rerouted
   * - frozen against stepping A
     -
     - 6 of 6 with nothing excepted: 0 changes to ports, pins, pin order,
       outline, clock tree and base layers; 0 cells added, removed,
       resized or moved
   * - setup slack, worst over modes and corners
     - +35.9 ps
     - +35.9 ps
   * - hold slack, worst
     - +8.5 ps
     - +8.5 ps
   * - power (estimate)
     - 279.4 mW
     - 279.4 mW
   * - wire length
     - 800,846 um
     - 802,816 um
   * - exceptions, excepted endpoints
     - 10, 3,830
     - 10, 3,834
   * - DRC and LVS on the flow's GDS
     - pass (drc 3 of 3, 61,697 markers in 14 rules that stock blocks
       break too; lvs 7 of 7)
     - pass (drc 3 of 3, 61,851 markers in 14 rules that stock blocks
       break too; lvs 7 of 7)
   * - mutants surviving
     - ``read_leave`` stuck at 0 (lane 1) and ``drain_read`` stuck at 1
       (lane 0); both bars pass
     - ``drain_read`` stuck at 1 (lane 0)

Own checks and stepping B steps (``runs/14/own_checks.txt``): utilization
62.08% of the floorplan with the spares; SLVT 7.46% of 96,682 standard
cells; 0 router violations; SRAM clock offset at least 40.1 ps at FF; 16
chains traced and shifted in each stepping; four-state start of the final
netlist; equivalence proved on the synthesized and final netlists of
stepping A and on stepping B's final netlist; 74,126 events judged within
the insert latency; interval loop +90.1 ps in A and +39.6 ps in B (through
``spare_lane0_hold_select_n``, 44.58 um from its register, and
``spare_lane0_interval_1``, 4.16 um); 108 of 108 spares taken, one of them
a flop, within 116 cells and one flop; both steppings' views written, each
SDC read alone.

The synthesized netlist, both steppings' final netlists and DEF files, and
stepping B's synthesized netlist have the same checksums as run 13's in
the working checkout, so every figure of run 13 holds for this run.
Stepping A's drc and lvs, which in run 13 read a GDS broken by a second
merge in a copied build folder, pass here on the GDS that the flow wrote.

Sign-off's time
---------------

Stepping A's sign-off run took 5,407 s with the own checks beside it. Its
last checks, the timing audit's, ended 5,372 s into the run (run 13: 6,912
s in the working checkout; run 12: 4,466 s). Stepping B's run took 4,984 s,
its audit ending at 4,932 s (run 13: 5,353 s; run 12: 77 min for the whole
run). The audit runs one single-threaded session for each mode at SS. Why it
takes longer than in run 12 was not looked into.

The commit carrying the release notes and these figures changes only
documents and records after 6d19438, the commit that ran, and is tagged
``release-1.1``. The tag ``release-1.0`` stays where it was.

Excerpts: ``runs/14/release_a.txt``, ``runs/14/release_b.txt`` (each run's
verdict lines and figures), ``runs/14/own_checks.txt`` (the flow, the own
checks and stepping B steps).
