Run 19: three-lane merge, bridge read across a core reset, register files at SS and FF
=======================================================================================

What was run
------------

Three faults found after release 1.2 were mended, and the block was laid
out once more with all three mends and signed off in both steppings with
``signoff run --record``:

- the merge never popped a grant FIFO at three lanes, so a grant left at
  every edge (commit 05556f0);
- a core reset just after the core performed a register read could end the
  read OKAY with the register's reset value (commits 89305be and 022d004);
- the register file, which has a typical Liberty only, was timed with 0.90
  and 1.10 on its delays alone at every corner, which understates a read at
  SS by about 78 ps (commit d6d31d2).

The layout scripts needed three more changes on the way, each found by a
check of this run: stepping B's change finds the store by where the CTRL
decode holds (c4ddc8e), the scan chain trace passes through CKINVDC
inverters (61d7327), and the shift constraints bound the bridge's new
register (ebc3989). Each layout ran in the working checkout with ``make
finish`` on 8 threads from synthesis on, with an empty build folder.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - what it decided
   * - 19a
     - RTL with both mends, the bridge's access gated straight from the
       core reset synchronizer; the register file scaled to SS and FF
       (commit d6d31d2); flow 4.1 minutes
     - Sign-off's slack and electrical checks alone: setup +69.5 ps, hold
       +8.7 ps. ``make macro_slack``: SS setup +67.9 ps launched and +63.5
       ps captured at a register file, FF hold +75.5 and +21.6 ps
       (``runs/19/macro_slack_19a.txt``). Stepping B's change first stopped
       at "no net carries store" and, once it took the store where the CTRL
       decode holds, its equivalence proof did not end in 16 minutes, where
       it had taken about 30 s. Synthesis had left the 32 read data flops
       of the bridge on a multiplexer, since the access read the
       synchronizer's asynchronously cleared stage, whose enable synthesis
       took as untimed (394 clock gates for 3,110 bits against 398 for
       3,142), and stepping B's read-back term relies on
       their clock gate. Stepping A's recorded sign-off run was stopped
       after 30 minutes.
   * - 19b
     - the bridge's access reads a flop that registers the core reset
       (commit 022d004); 398 clock gates for 3,142 bits; flow 4.1 minutes
     - Sign-off's slack and electrical checks alone: setup +49.4 ps, hold
       +8.5 ps. Stepping B's change takes 108 of 108 spares and its
       equivalence proof passes in 31 s. Stepping A's recorded sign-off
       run was stopped at 90 minutes, when its audit listed the new
       register's data pin as an unconstrained endpoint of the shift mode
       (the hand-off view check had failed on the same pin); the own checks
       beside it passed but for the scan chain trace, which stopped at a
       CKINVDCx20 that repair had put on chain 6 while the shift
       simulation passed every chain.
   * - 19c
     - the bound in the shift constraints (commit ebc3989); the synthesized
       netlist, the final netlist and the DEF are byte for byte 19b's;
       flow 4.7 minutes
     - the recorded sign-off runs of both steppings and every own check
       and stepping B step (below). A first try put the bound with the
       other core reset ends in the common constraints, which synthesis
       reads too; synthesis then left the read data flops off their clock
       gate again (394 gates for 3,110 bits), so the bound moved to the
       shift constraints.

Tests that fail before the mends
--------------------------------

Three lanes (``make lanes3``, the bench built at three lanes beside the
five-lane build): on the RTL before the merge mend all six runs fail on a
grant that stays on ``gnt_valid`` (first misses at cycles 1873, 237, 7469,
333, 509 and 4421; ``runs/19/lanes3_before.txt``); after it all six pass,
the workload at 3,225 grants/us (``runs/19/lanes3_after.txt``). A second
seed of the workload gives 3,245. At four lanes the synthesized netlist
with the merge mend alone is byte for byte the netlist before it.

Bridge read across a core reset (``runs/19/bridge.txt``):

- ``make check_bridge_hold`` with the probe restated for what the front end
  samples counts 5 held bus changes in ``reset_sweep`` on the RTL before
  the mend and 0 after it (1,033 requests and 1,029 acknowledges judged).
  Its test fails all three faulty copies, the third of which is the core
  side without the reset term.
- ``make check_bridge_reset_read`` sweeps the fall of ``rst_core_n`` from 0
  to 14 ns after the read's address phase in steps of a fifth of a core
  period (79 reads). Before the mend 26 reads end OKAY with a value other
  than the one written; after it 47 end OKAY with the value written and 32
  ERROR.

Register files at SS and FF: ``make macro_slack`` fails on the constraints
before commit d6d31d2, which scale the read by 1.100 late and 0.900 early
and the checks by 1.000 (``runs/19/macro_slack_19a.txt``).

Verdicts and figures (19c)
--------------------------

Stepping A's ``signoff run --record`` (``make signoff_record``, 8 cores)
gave SIGNOFF PASS with 28 checks in 113 minutes; its timing audit ended
6,782 s into the run, with the own checks and a CI run of the same sources
beside it (``runs/19/signoff_a.txt``). Stepping B's run followed alone and
gave SIGNOFF PASS with 29 checks in 124 minutes; its audit ended 7,362 s
into the run (``runs/19/signoff_b.txt``). Both runs wrote their figures to
``runs/signoff.csv``. The own checks and stepping B steps ran
beside stepping A's run: all 26 passed (``runs/19/own_checks.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - stepping A
     - stepping B
   * - sign-off
     - SIGNOFF PASS, 28 checks (goals 3 of 3)
     - SIGNOFF PASS, 29 checks (frozen 6 of 6 with nothing excepted, goals 5 of 5)
   * - setup slack at 1.12 GHz, worst over modes and corners
     - +49.4 ps (run 18: +55.0 ps)
     - +20.1 ps, the crossing bound from ``u_ahb_slave.address[0]`` to ``u_bridge_core.read_data[8]`` through the read-back spares (run 18: +55.0 ps)
   * - hold slack, worst
     - +8.47 ps (run 18: +8.75 ps)
     - +8.47 ps
   * - paths at a register file, SS setup (launched; captured)
     - +58.3 ps; +53.4 ps (``make macro_slack``, flow's extraction)
     -
   * - paths at a register file, FF hold (launched; captured)
     - +75.1 ps; +24.0 ps
     -
   * - power; static drop, worst rail (estimates)
     - 118.89 mW; 0.94% on VSS, 0.93% on VDD (run 18: 118.54 mW; 0.83%)
     - 118.89 mW; 0.94% on VSS
   * - routed wire; global routing overflow
     - 801,985 um (run 18: 780,280); 3 tracks
     - 803,790 um
   * - synthesized cells; standard cells; SLVT share
     - 88,142; 98,502; 12.32%
     - 88,757 (patched RTL)
   * - starting utilization
     - 62.32%
     - the same outline, pins and base layers
   * - SRAM clock offset at FF, least over the macros
     - 33.7 ps
     -
   * - interval loop at SS, routed
     - +94.8 ps
     - +54.5 ps
   * - change against stepping A
     -
     - 108 spares taken (107 gates, 1 flop), 0 cells added, removed, moved or resized, 669 nets rerouted

The SS setup of the whole block in ``make macro_slack`` is +38.3 ps against
sign-off's +49.4 ps: the report reads the flow's own extraction, and
sign-off extracts afresh.

Before the change, on a layout built with ``make finish`` on 8 threads from
commit e6b899e (release 1.2's sources), the same report with the scaled
register file gave +11.3 ps at SS for the worst path launched at a register
file and +33.9 ps for the worst captured at one: the repairs had not seen
the scaled read. On run 19c's layout, laid out with it, they have +58.3 and
+53.4 ps. That layout was not compared with run 18's byte for byte.
