Run 12: release 1.0
===================

What was run
------------

Commit 9bfcc96 adds ``make release``: the whole ``make signoff``, with both
sign-off runs given ``--release``, under which nothing may be open. The
design, constraints, flow and sign-off configurations are those of commit
2f1de53 (run 11); the commits between change documents, records, comments
and the make rule only.

12a, trial of the release bars. ``signoff run signoff/ragusa_rca.toml
--release`` on run 11's clone of 2f1de53, whose build folder held run 11's
layouts (62 min, 8 cores): SIGNOFF PASS, 29 checks, the lock check
included, which the clone could not run before because it stood where no
lock was found. It decided that the release could start with no change to
the configurations. Stepping B's release bars were not tried before run 12b.

12b, the release. ``make release`` in a fresh clone of 9bfcc96 with no
build folder and an empty home folder, on 8 cores: synthesis and the layout
from RTL to GDS, stepping A's sign-off run beside the 19 own checks and
stepping B steps, then stepping B's sign-off run. The final netlists of
both steppings and the synthesized netlist have the same checksums as run
11's and as the working checkout's.

Verdicts and figures of 12b
---------------------------

``make release`` exited 0 after 156 minutes: synthesis and layout 276 s,
the 19 own checks and stepping B steps all passed beside stepping A's
sign-off run, and both sign-off runs ended in SIGNOFF PASS with
``release`` set in their reports and nothing open. signoff/pending is
empty.

.. list-table::
   :header-rows: 1

   * - figure
     - stepping A
     - stepping B
   * - verdict under the release bars
     - SIGNOFF PASS, 29 checks, lock included (75 min)
     - SIGNOFF PASS, 30 checks, lock and frozen included (77 min)
   * - record (figures against ``runs/signoff.csv``)
     - 17 of 17
     - 19 of 19
   * - goals
     - 2 of 2: 3,563 grants/us (at least 3,100), die 36,158 um2 (at most
       36,400)
     - 5 of 5: the two of A, 7,635 raises ignored (at least 1), 108 cells
       added (at most 116), 0.104% of stepping A's instances added or
       moved (at most 1%)
   * - setup slack, worst over modes and corners
     - +36.3 ps
     - +28.8 ps
   * - hold slack, worst
     - +8.8 ps
     - +8.8 ps
   * - static drop, worst rail; power
     - 1.56% (10.9 mV, VSS); 279.5 mW
     - 1.56% (10.9 mV, VSS); 279.6 mW
   * - wire length
     - 804,240 um
     - 807,120 um
   * - exceptions, excepted endpoints
     - 10, 3,830
     - 10, 3,834
   * - frozen against stepping A
     -
     - 0 changes to ports, pins, pin order, outline, clock tree (the new
       register's sink excepted) and placement; 0 cells resized, 351 nets
       rerouted
   * - mutants surviving
     - ``read_leave`` stuck at 0 (lane 1) and ``drain_read`` stuck at 1
       (lane 0); both bars pass
     - ``drain_read`` stuck at 1 (lane 0)

Every figure equals run 11's, as the equal netlists lead one to expect. The
own checks gave the same figures as in run 11: utilization 62.03%, 16
chains shifted in each stepping, equivalence proved on both steppings'
final netlists, 74,126 events within the insert latency, and both
steppings' views written, each SDC read alone. Both LEF views are the same
file. The commit carrying the release notes and these figures changes only
documents and records after 9bfcc96, the commit that ran, and is tagged
``release-1.0``.

Excerpts: ``runs/12/release_trial_a.txt`` (12a), ``runs/12/release_a.txt``,
``runs/12/release_b.txt`` (each
run's verdict lines and figures), ``runs/12/own_checks.txt`` (the own
checks and stepping B steps).
