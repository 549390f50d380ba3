Run 18: release 1.2
===================

What was run
------------

``make release`` in a fresh clone of commit aa2acb1, with an empty build
folder and an empty home folder, on 8 cores: synthesis and the layout from
RTL to GDS with stepping A's spare cells, stepping A's sign-off run under
the release bars beside the 23 own checks and stepping B steps, then
stepping B's sign-off run under the release bars. The design, constraints,
flow and sign-off configurations are those of run 17 (commits 10cea53 and
c679678); the commits after them change documents and records only. No
figure was written to ``runs/signoff.csv``: both runs compared their
figures with those that run 17 recorded.

The final netlist and DEF of stepping A are byte for byte those of run 17
in the working checkout (same checksums), so the layout pictures and the
flow's figures of run 17 hold for this run.

A first attempt (run 18a) ran in a clone that had no specification lock
beside it. Sign-off then reports its lock check as not applicable, with
nothing compared, where release 1.1's run compared the lock. Its
stepping A run gave SIGNOFF PASS with 28 checks and the same figures, but
the attempt was stopped when stepping B's run had just started, and
``make release`` was started again in a clone beside the lock, whose
figures follow (rows 18b and 18c of the run table).

Verdicts and figures
--------------------

``make release`` exited 0 after 201 minutes: synthesis and layout 312 s,
the 23 own checks and stepping B steps all passed beside stepping A's
sign-off run, and both sign-off runs ended in SIGNOFF PASS with ``release``
set in their reports and nothing open. ``tb/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - figure
     - stepping A
     - stepping B
   * - verdict under the release bars
     - SIGNOFF PASS, 29 checks, lock included (102 min)
     - SIGNOFF PASS, 30 checks, lock and frozen included (94 min)
   * - record (figures against ``runs/signoff.csv``)
     - 17 of 17
     - 18 of 18
   * - goals
     - 3 of 3: 3,563 grants/us (at least 3,100), die 36,158 um2 (at most
       36,400), 118.54 mW (at most 160)
     - 5 of 5: the three of A, 7,635 raises ignored (at least 1), 0 cells
       added (at most 0); recorded without a bound: 0 cells resized, 669
       nets rerouted
   * - frozen against stepping A
     -
     - 6 of 6 with nothing excepted: 0 changes to ports, pins, pin order,
       outline, clock tree and base layers; 0 cells added, removed,
       resized or moved
   * - setup slack, worst over modes and corners
     - +55.0 ps
     - +55.0 ps
   * - hold slack, worst
     - +8.75 ps
     - +8.75 ps
   * - power (estimate, sustained workload, TT)
     - 118.54 mW; static drop 0.78% on VDD, 0.83% (5.8 mV) on VSS
     - 118.54 mW; the same drop
   * - wire length
     - 780,280 um
     - 782,103 um
   * - cell area
     - 13,689 um2
     - 13,689 um2
   * - exceptions, excepted endpoints
     - 10, 3,830
     - 10, 3,834
   * - mutants surviving
     - ``read_leave`` stuck at 0 (lane 1) and ``drain_read`` stuck at 1
       (lane 0); both bars pass
     - ``drain_read`` stuck at 1 (lane 0); both bars pass

Own checks and stepping B steps (``runs/18/own_checks.txt``): utilization
62.35% of the floorplan with the spares; SLVT 5.76% of 97,460 standard
cells; 0 router violations; SRAM clock offset at least 34.6 ps at FF, clock
insertion at SS 391.0 to 410.6 ps (mean 398.7) over the flops and 267.6 to
277.5 ps over the macros; 64 of 64 register-file clock pins behind a gate
of their own; gate enables at SS in func +74.2 ps (bank read) to +283.1 ps
(wheel read) against +56.4 to +98.7 ps at the macros' own enables; 16
chains traced and shifted in each stepping; four-state start of the final
netlist; equivalence proved on the synthesized and final netlists of
stepping A and on stepping B's final netlist; 74,126 events judged within
the insert latency; interval loop +110.4 ps in A and +48.8 ps in B (through
``spare_lane3_hold_select_n``, 5.64 um from its register, and
``spare_lane3_interval_7``, 1.30 um); 108 of 108 spares taken, one of them
a flop, within 116 cells and one flop; both steppings' views written, each
SDC read alone. Every figure is the same as run 17's.

Sign-off's time
---------------

Stepping A's sign-off run took 6,095 s with the own checks beside it; its
last checks, the timing audit's, ended 6,048 s into the run (run 17: 5,947
s; run 14: 5,372 s). Stepping B's run took 5,628 s, its audit ending at
5,579 s (run 17: 5,739 s; run 14: 4,932 s). Why the audit takes this long
was not looked into.

The commit that carries these figures and the release notes changes only
documents and records after aa2acb1, the commit that ran, and is tagged
``release-1.2``. The tags ``release-1.0`` and ``release-1.1`` stay where
they were.

Excerpts: ``runs/18/release_a.txt`` and ``runs/18/release_b.txt`` (each
run's check lines, figures and verdict), ``runs/18/own_checks.txt`` (the
flow, the own checks and stepping B steps), ``runs/18/first_attempt_a.txt``
(run 18a's stepping A run, lock not applicable).
