Run 16: register-file clock gating and the power findings
=========================================================

Release 1.1's sign-off put 235.6 of 279.4 mW in the 32 register files
(run 14), and ``make power_breakdown`` on its report shows why: every macro
saw 1.000 rising edges a cycle on ``rclk`` and on ``wclk`` (64.0 clock-pin
edges a cycle in all) for 10.8 reads and writes a cycle, and the Liberty
charges 1.345 pJ on each transition of either pin. Run 16 gates each
register-file clock pin (commit eadc782), mends the tree stage and the
gates' places (commit ebf6fff), narrows the west column (commit e9de36c),
and measures the SLVT share's cause. All layouts start from the same
synthesized netlist of the gated RTL (88,415 cells, 64 ICGx8DC among them)
and run on 8 threads.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup, hold at the flow's final report
     - what it showed
   * - 16a
     - gates in the RTL, tree stage hangs the gates on the register
       files' tree
     - +59.8 ps, +8.1 ps
     - placement pulled each gate towards its enable logic, 2.8 to 81.5 um
       from its macro pin (median 14.2 um); 91.4 ps of clock slew at a
       macro pin at SS; offset 17.4 to 45.0 ps with 8 delay buffers
   * - 16b
     - each gate fixed at the free sites nearest its macro pin after
       detailed placement
     - +49.1 ps, +6.7 ps
     - gates 2.5 to 14.3 um from their pins; worst clock slew 45.0 ps at
       SS and 32.9 ps at TT; offset 37.0 to 45.9 ps with 6 buffers; routed
       wire 796,681 um; stepping B's interval loop +0.9 ps against
       stepping A's +110.8 ps
   * - 16c
     - west column 4.32 um instead of 16 um
     - +69.3 ps, +8.6 ps
     - routed wire 781,548 um, 0 router violations, global route 7 tracks
       over; gates at most 22.8 um from their pins; offset 31.4 to 43.8 ps
       (median 38.7) with 6 buffers; interval loop +129.8 ps in stepping A
       and +63.1 ps in stepping B

Sign-off's slack, electrical, clocks, power and drop checks passed on 16b
(``signoff run --only``). Layout 16c is the one recorded below; a trial of
it at 4 and 6 threads gave the same final netlist as the run at 8.

Power
-----

Sign-off's power of run 14's layout and of 16c, by ``make power_breakdown``
(``runs/16/power_run14.txt``, ``runs/16/power_run16.txt``). The instance
table holds Liberty power, and the specification's 1.2 mW a macro, which
sign-off adds, is in the macro row here.

.. list-table::
   :header-rows: 1

   * - group, mW
     - run 14
     - run 16c
   * - register files (32 macros, 38.4 mW of it the 1.2 mW a macro)
     - 235.6
     - 75.3
   * - clock tree and clock gates
     - 13.6
     - 13.3
   * - flip-flops
     - 21.9
     - 21.9
   * - combinational
     - 8.3
     - 8.4
   * - block (leakage 4.3 and 4.4 mW, 4.1 of it in the macros)
     - 279.4
     - 118.8

By unit in 16c: each lane 13.1 to 13.2 mW (9.1 to 9.3 in its macros, 3.9 to
4.0 in its logic), north band 5.1, register block 1.2, AHB front end 0.01,
clock tree 13.0, and 8.4 mW of synthesized and repair cells whose names
carry no unit. In run 14 each lane took 53.2 mW.

The workload now gives 10.79 clock-pin edges a cycle over all macros, one
for each read or write: a bank's pins see 0.14 edges a cycle each, a wheel
macro's read pin 0.12 to 0.13 and its write pin 0.36 to 0.38. A lane's 16
pins see 2.7 edges a cycle against 16 before. Power is 41 mW under the
specification's 160 mW.

Static drop at this power, from stepping A's sign-off run on 16c, with
ideal supplies on the M9 straps: 0.83% (5.8 mV) on VDD and 0.79% (5.6 mV)
on VSS, against 1.50% and 1.56% at 279.4 mW in run 14.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - figure (func mode)
     - run 14
     - run 16c
   * - register insertion at SS, mean (range)
     - 369.9 ps (357.7 to 386.2)
     - 387.6 ps (376.0 to 398.5)
   * - register files' pins at SS, mean (range)
     - 246.1 ps (239.7 to 252.0)
     - 273.6 ps (269.3 to 279.0)
   * - register insertion at FF, mean
     - 219.0 ps
     - 229.9 ps
   * - register files' pins at FF, mean
     - 149.6 ps
     - 165.8 ps
   * - offset at FF, least over the macros
     - 40.1 ps
     - 30.9 ps (median 38.7 ps at the tree stage)
   * - delay buffers at the register tree's root
     - 6
     - 6

What sets the insertion is unchanged: the west-edge clock pin, a tree of
BUFx12f across the die, and the root delay that holds the median macro's
clock 40 ps ahead of the flops that feed it at FF. The gates add their
delay to the macros' branch (27.5 ps at SS, 16.2 ps at FF), and the tree
stage again set six delay buffers at the register tree's root, which rose
by 17.7 ps at SS. The least offset over the macros is 30.9 ps, against
40.1 ps, since the tree stage sets the median; why the spread grew was not
looked into. Sign-off's hold check passes on every macro input. Clock power is
13.3 mW, 7.5 of it in switching the tree's wires and pins and 5.8 inside
the buffers and gates; the 64 new gates take 0.27 mW.

Gate enables (finding G1)
-------------------------

``make gate_enable_slack`` on 16c, worst setup slack at SS
(``runs/16/gate_enables.txt``):

.. list-table::
   :header-rows: 1

   * - endpoints
     - gate enable (ENA)
     - macro enable
   * - bank read
     - +115.9 ps
     - +91.4 ps (``ren_in``)
   * - bank write
     - +244.9 ps
     - +99.5 ps (``wen_in``)
   * - wheel read
     - +288.3 ps
     - +151.6 ps (``ren_in``)
   * - wheel write
     - +271.5 ps
     - +87.1 ps (``wen_in``)

In shift mode, with ``scan_en`` released so that the gates pass an edge,
every group has 9.19 ns or more.

SLVT share (finding W1)
-----------------------

The share is set by repair, not by the spares. Release 1.1's flow (commit
6d19438) was run to global route on 4 threads with three placement draws
(``-random_seed`` of global placement), with and without its spare steps:

.. list-table::
   :header-rows: 1

   * - draw
     - without spares
     - with spares
   * - 1 (the flow's own)
     - 3.69% (release 1.0's layout, equal)
     - 7.46% (release 1.1's layout, equal)
   * - 2
     - 7.87%
     - 6.79%
   * - 3
     - 8.43%
     - 4.18%

The draws part at global placement: those near -5 ps of worst slack there
ended at 3.7% and 4.2%, those at -64 to -120 ps at 6.8% to 8.4%. Placement,
tree and global route repair trade slack against area, and SLVT and LVT
cells have the same area, so swaps to SLVT stay on paths that later meet
with room (6,611 of release 1.1's 7,217 SLVT cells had over 50 ps of slack).
Layout 16c ends at 12.86%. Three levers were run on it:

.. list-table::
   :header-rows: 1

   * - lever (from 16c's placement or tree stage)
     - SLVT share
     - standard-cell leakage, Liberty average at TT
     - setup at the final report
   * - none (16c)
     - 12.86%
     - 146 uW
     - +69.3 ps
   * - repair refuses swaps to over three times the leakage
     - 3.54%
     - 86 uW
     - +35.9 ps
   * - power recovery after global route, 40 ps margin
     - 10.38%
     - 128 uW
     - +52.3 ps
   * - power recovery after global route, 10 ps margin
     - 7.96%
     - 112 uW
     - +24.6 ps

The bound is ``set_opt_config -limit_sizing_leakage 3`` in the repair
hook (``flow/effort.tcl``), from the placement repair on. The recovery is
``repair_timing -recover_power 100 -match_cell_footprint -setup_margin M``
in a hook after global route, from 16c's tree stage on. None is taken, and
neither setting is in the flow. The best saves 60 uW, 0.05% of the block's
power, for 33 ps of setup, which stepping B's interval loop draws on. The
stock flow's own power recovery at global route stops when both corners
are loaded.

Unit spread (finding W3)
------------------------

``make unit_spread`` on run 14's placement: every lane's macros stand in
its own strip, lanes 0 to 3 from west to east, but 55% of lane 0's cells
and 33% of lane 1's stood in their own strips (lane 2 71%, lane 3 86%).
Lane 0's wheel mask was 81% in the west column, which the 140 um2 front end
left nearly empty, and lane 1's flag array 81% in the band over strip 0.
These arrays reach their lane through few nets, so placement fills free
rows with them. Any feedback or grant slot carries any lane, so no lane
order follows the pins. On 16c the shares are 86%, 73%, 73% and 88%.

Stepping B
----------

The change takes 108 of the 108 spares (1 flop) on 16c, as before. Its
interval loop keeps +63.1 ps, through ``spare_lane3_hold_select_n``
(22.06 um from its register) and ``spare_lane3_interval_1`` (1.30 um),
against stepping A's +129.8 ps (release 1.1: +39.6 and +90.1 ps). On 16b it
kept +0.9 ps: there the load enable reached the hold select late with 132
ps of slew, and the select's 20 loads took 113 ps.

Own checks
----------

All 15 own checks and 8 stepping B steps of ``make signoff`` passed on 16c,
run beside stepping A's sign-off (``runs/16/own_checks.txt``): utilization
62.35%, SLVT 12.86%, 16 chains shifted in each stepping, equivalence of
both netlists and of stepping B's, 74,126 events judged for insert
latency, 1,033 bridge requests with 0 held bus changes, 64 of 64
register-file clock pins behind their own gates (``make check_sram_gates``,
which fails on run 14's layout with 0 of 64), and both steppings' views.

The bench built with assertions on ran all ten tests without a failed
assertion, so every macro enable found its gate open. Its wrapper assertion
was seen to fail on a copy of the RTL whose wheel write gate leaves out the
pending write: ``test=wheel`` stopped on ``a_write_clock`` of lane 0's first
wheel macro, while ``test=workload``, which meets no pending write, passed.

Sign-off
--------

Stepping A's run with ``--record`` on 16c, in the working checkout of commit
11fe62e on 8 cores (``runs/16/signoff_a.txt``), passed 27 checks, the
locked power goal among them (118.8 mW, at most 160), and wrote its figures
to ``runs/signoff.csv``. Its rtl check failed without a verdict on the
design: the reader was killed when the machine ran out of memory, with run
16b's partial sign-off and the own checks running beside it. The rtl check
alone on the same layout then passed, 6 of 6. The run's verdict is SIGNOFF
FAIL for that reason, and no whole run of stepping A has passed on 16c.

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 16c
   * - setup slack, worst over modes and corners
     - +35.9 ps
     - +85.2 ps
   * - hold slack, worst
     - +8.5 ps
     - +8.8 ps
   * - power
     - 279.4 mW
     - 118.8 mW
   * - wire length
     - 800,846 um
     - 781,548 um
   * - cell area
     - 13,630 um2
     - 13,754 um2
   * - synthesized cells
     - 87,365
     - 88,415
   * - timed endpoints
     - 68,926
     - 69,054
   * - mutants caught, lines and branches covered
     - 96.7% and 95.0%; 99.4% and 98.5%
     - the same, with the same two survivors

Stepping B's run with ``--record`` on 16c and its metal-only change
(``runs/16/signoff_b.txt``) passed 28 checks and wrote its figures to
``runs/signoff.csv``: frozen 6 of 6 with ports, pins, pin order, outline,
clock tree and base layers kept, goals 5 of 5 (118.8 mW, 7,635 raises
ignored, 0 cells added), 0 cells resized, 684 nets rerouted, setup +77.0
ps, hold +8.8 ps. Its electrical check failed: six pins of lane 1 see 332.8
ps of slew at SS against the 320 ps limit, the C pins of
``spare_lane1_hold_select`` and ``spare_lane1_hold_select_n`` the worst.
The change hangs both hold selects and the raised-bit spare on the lane's
``state_raised`` net, which in stepping A drives two pins of one cell from
an OAI22xp33 that repair sized for those alone; the three new pins lie 8 to
15 um away on either side. The same net is driven by an OAI22x1 in lanes 0
and 2 (192 ps) and an AO32x1 in lane 3 (125 ps). Stepping B can't resize,
so the fix belongs to stepping A, which has to drive that net for stepping
B's loads; it stays open in ``tb/pending``. Release 1.1's layout happened to
have a larger driver there.

Not run
-------

- ``make release`` of release 1.2 in a fresh clone: the release bars, and
  one whole run of each stepping that passes, are still to come, after
  stepping A drives the ``state_raised`` nets for stepping B.
- A whole ``make signoff`` from an empty build folder: the layouts above
  were built stage by stage in the working checkout, and the own checks
  ran beside stepping A's sign-off.
