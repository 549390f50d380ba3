Run 15: the bridge hold check, after release 1.1
================================================

What was run
------------

Both runs were made in the working checkout after the release 1.1 commit,
so neither was part of run 14.

15a. The bench rules (``tb/bench.mk``), the four-state and insert latency
scripts, the scan shift and equivalence rules and stepping B's bench rule
held options of the simulator and the equivalence checker, and two of their
messages. Commits fded9df and c1a66b9 move them into ``tools/``. ``make -n``
printed the same simulator and checker commands before and after for the
bench build, the five lane bench, lint, four-state, insert latency, scan
shift, the equivalence reference and proof; only the five lane build's
option order changed. On run 14's layout the bench (10 runs), lint, four-state of the RTL
and of the final netlist, insert latency (74,126 events, 0 misses),
stepping B's bench (11 of 11), scan shift (16 chains) and both equivalence
proofs passed after the move.

15b. ``make check_bridge_hold`` and its test (commit d239a4e), at commit
97cb2f6. The constraints time the bridge's request bus and read data across
the clocks with a maximum delay of one core period and no hold check, and
sign-off's crossing check notes that the data's stability is left to the
bench. The check builds the bench with ``tests/bridge_hold_probe.sv``
bound into the front end and the core side of the bridge and runs the ten
bench tests. A probe compares its bus at every edge of its clock with the
value at the edge before, when its handshake signal was high at both.

Results
-------

On the frozen RTL the probes judged 1,033 requests and 1,029
acknowledges with no held bus change, and every run passed.
``reset_sweep``, which resets the block in the middle of transfers, judged
104 requests and 100 acknowledges; the four were not traced one by one.

``make check_bridge_hold_test`` writes two faulty copies of the RTL, each one
line apart from it, and passes only when the check fails on both with held
bus changes counted:

.. list-table::
   :header-rows: 1

   * - copy
     - fault
     - the check on it
   * - request
     - the front end raises ``req`` at the address phase, one edge before
       it takes ``hwdata``
     - fails: every run stopped by the bench's own failures before the
       probes' reports, 29 held bus changes printed as they happened
   * - read
     - the core side loads ``rdata`` in every cycle instead of at the
       access alone
     - fails: 233 held bus changes, and 6 runs without BENCH PASS

Excerpt: ``runs/15/bridge_hold.txt``.

What it does not cover
----------------------

- The probes judge the RTL in the bench's own clock ratio; they say
  nothing of delays on the netlist, which sign-off's timing checks judge.
- No assertion or proof covers the case analysis of either mode.
- The request copy shows that the check fails on a fault whose runs end
  early, where only the first three changes of each probe are printed.

Both checks are in CI and ``make signoff``. The whole ``make signoff`` was
not run with them.
