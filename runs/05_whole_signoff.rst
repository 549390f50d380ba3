Run 05: whole sign-off and the changes it called for
====================================================

First whole sign-off run
------------------------

The whole ``signoff run`` (8 cores, 63 minutes) on run 04's layout (RTL
3914c61, flow 7e88a61) passed 26 checks and failed three:

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - change
   * - structure
     - 217 input bits unread: ``ahb_haddr[31:12]``, ``ahb_hwdata[31:20]``,
       ``ahb_htrans[0]``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hmastlock``,
       bits 31:0 of each feedback event and bits 5:0 of each class level
     - each is unused by the interface; listed under ``[[allow]]`` with the
       section that says so (4c06df4)
   * - crossings
     - the raw ``rst_core_n`` reached 11,800 registers in functional mode:
       synthesis had folded the scan bypass of the reset synchronizer into
       OA222 gates, where ``scan_mode`` = 0 no longer blocks it
     - the bypass is a kept AND of ``scan_mode`` and ``rst_core_n``
       (b5b8871, the last RTL change); bench and equivalence unchanged
   * - record
     - no row in ``runs/signoff.csv``
     - ``make signoff`` runs with ``--record``

Static drop on that layout was 2.92% of VDD (limit 3%), power 279.8 mW, of
which 235.6 mW are the 32 register files (their Liberty's clock-pin energy
gives 6.0 mW each, and the specification's 1.2 mW is added to it). Setup
slack +34.5 ps, hold +8.0 ps.

Changes to the layout
---------------------

- SRAM clock (20b5fd8). The register files' clock pins now have a tree of
  their own from the port, and the register tree is delayed at its root by
  BUFx4f cells until the macros lead the flops that feed them by 40 ps at FF
  with OCV (median over the macros). On the signed layout the tree stage
  took five and measured 35.3 to 44.5 ps (median 40.3 ps); the tap scheme
  before gave -63.6 to +100.2 ps.
- Outline (20b5fd8). 262.4 x 131.2 um for 61.96% starting utilization
  (``make check_utilization``; was 63.24%). Mirrored macro columns stand on
  the core's 0.432 um grid: on the first try one column 0.108 um off it left
  1,503 router violations at its pin edge.
- Supply mesh (ac17efd). The second whole run, on the new outline, passed
  every check it reached but static drop: 3.44% of VDD at the east macro
  column, 15 um past the last M9 pair of the 21.6 um mesh. At 10.8 um the
  same check gives 2.17% (15.2 mV, ``--only power,ir,grid``); that run was
  stopped and the third run made.

Third whole run: the signed layout
----------------------------------

``make signoff`` in a fresh clone of commit ac17efd: the flow from an empty
build folder to GDS (269 s on 8 threads), the whole sign-off run, then the
project's own checks. Its figures are in ``runs/signoff.csv`` and the
verdict and own checks are listed below.

The verdict: SIGNOFF PASS, 27 checks passed (lock, frozen, antenna,
rebuilt, levels, faults and record not applicable; the clone had no lock
to compare with, and the lock check passes in the project's own checkout).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst over modes and corners
     - +40.7 ps (func, SS)
   * - hold slack, worst
     - +2.8 ps (FF, ``fb_event[34]`` to ``u_ingress.port_class[1]``);
       +8.6 ps at TT, +17.3 ps at SS
   * - clock skew, port skew, clock-pin slew
     - 23.5 ps, 10.0 ps at the port registers, 28.7 ps worst at TT
   * - static drop
     - 2.17% of VDD, 15.2 mV, at 280.1 mW
   * - placed cells, utilization
     - 98,528, 68.6%
   * - DRC, LVS, router
     - pass (57,786 markers in 16 rules that stock blocks break too are
       not judged), pass, 0 violations
   * - mutants, coverage
     - 96.7% and 95.0% caught; 99.4% of lines, 98.5% of branches

The project's own checks in the same ``make signoff`` all passed (14 of
14): raised bit at every flow-state macro, four-state simulation of the
final netlist, scan shift through 16 chains, clock report at every mode and
corner, floorplan checks placed and routed, routed-design check,
equivalence of the synthesized and final netlists, SLVT share 2.58%,
starting utilization 61.96%, insert latency (74,126 events, 0 misses) and
the loop slacks. Excerpts are in ``runs/05/``:

- ``signoff_run.txt``: the sign-off verdicts and figures (the lock line,
  not applicable in the clone, is left out);
- ``own_checks.txt``: the project's checks;
- ``clocks.txt``: insertion delay, skew and clock-pin slew at every mode and
  corner (clk_core at SS 350.0 to 373.3 ps, skew 23.3 ps);
- ``sram_hold_ff.txt``: each register file's clock offset and the hold slack
  at its inputs at FF with OCV (offset 37.7 to 46.8 ps, hold slack 41.5 ps
  or more);
- ``loop_slack.txt``: the interval loop keeps +125.7 ps at placement and
  +93.0 ps routed, above the 60 ps held for stepping B.
