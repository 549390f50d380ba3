Run 09: hold buffers by path group, and a scan order by clock gate
==================================================================

Run 07's tree stage inserted 3,301 hold buffers, and the repair after global
routing another 880. We split them by the path that each buffer serves, found
that five in six sit on scan shift paths, and traced those to the stitch
order, which joins flops under different clock gates. Grouping each chain by
clock gate takes the tree stage down to 1,307 buffers on the same netlist and
outline.

Breakdown
---------

``make hold_buffers`` (``flow/analysis.mk``, ``scripts/hold_buffers.tcl``)
reads one layout database and counts the instances named ``hold*``, which is
the prefix that hold repair gives its buffers. Those already present in an
earlier database (by default the placement, ``3_place.odb``) are left out, so
that each stage is counted on its own; run 07's placement had 274 of them.
Each buffer is put in the group of the worst minimum-delay path through its
output, at FF with the layout constraints:

- ``scan_shift``: the path ends on a scan input (SI);
- ``input_port``: it starts at an input port;
- ``register_file``: it starts at a register file;
- ``flop_to_flop``: it starts and ends at flops;
- ``other``: anything else, such as macro inputs and outputs.

The hold slack columns are those of the group's endpoints, after repair.
Wires come from the placement estimate unless ``HOLD_SPEF`` names an
extraction. Run 07's tree stage (``4_cts.odb``, excerpt in
``runs/09/tree_base.txt``) and its final layout with the flow's SPEF
(``runs/09/final_run07.txt``):

.. list-table::
   :header-rows: 1

   * - group
     - tree stage: buffers, area
     - endpoints, worst / median hold at FF
     - final layout: buffers, area
     - endpoints, worst / median hold at FF
   * - register file to flop
     - 0
     -
     - 0
     -
   * - input ports
     - 531, 45.85 um2
     - 175, +10.1 / +12.6 ps
     - 702, 63.31 um2
     - 181, +6.1 / +27.4 ps
   * - scan shift (SI)
     - 2,749, 207.55 um2
     - 2,632, +11.6 / +18.7 ps
     - 3,428, 270.14 um2
     - 2,946, +12.1 / +20.7 ps
   * - flop to flop
     - 21, 1.53 um2
     - 21, +19.4 / +22.5 ps
     - 51, 3.92 um2
     - 45, +19.5 / +26.2 ps
   * - other
     - 0
     -
     - 0
     -
   * - total
     - 3,301, 254.93 um2
     -
     - 4,181, 337.37 um2
     -

The layout constraints time the inputs 10 ps earlier than sign-off (run 07),
so +6.1 ps at an input in the final layout is +16.1 ps against sign-off's
budget. The tree stage's count matches the 3,301 that the flow reported, and
the final count is those plus the 880 of the global routing repair.

Register files
--------------

No hold buffer serves a path from a register file. The macros are clocked
about 40 ps ahead of the flops, which shortens their read paths at FF, but
the worst of those paths still holds by +107.5 ps at FF in run 07's tree
stage (``rdata_out[59]`` of ``lane[3].u_lane.u_wheel.g_wheel[1]`` to
``grant_class[1]``). The clock plan for the register files causes none of
the buffers.

Cause of the scan shift group
-----------------------------

The chains are stitched after a first global placement, in vertical bands
and rows of 10 um that alternate in direction, without regard to the clock
gate of each flop. The link from one flop's QN to the next flop's SI has no
logic, so its hold slack is the clock-to-output delay (27.6 ps at FF) less
the skew between the two flops, the 8 ps hold uncertainty and the hold time
(about 4 ps). When both flops hang on the same leaf, pessimism removal takes
the whole common clock path out and about 18 ps remain. When they sit under
different clock gates, the gate and the buffer below it (about 30 ps) are
not common to both, and the derates of 0.95 and 1.05 on that part alone cost
about 7 ps. That leaves about 8 ps, under the repair's 10 ps margin
(``HOLD_SLACK_MARGIN``), and every such link gets a buffer. An example from
run 07, before repair: ``lane[2].u_queue.entry[584]`` to
``lane[2].u_queue.entry[563]/SI``, launched through ``clockgate$_379`` and
captured through ``clockgate$_367``, holds by +8.8 ps.

``runs/09/scan_links.tcl`` sorts every scan link of the tree stage's
database before repair (``4_1_pre_repair_hold_setup.odb``) by how the two
flops share the clock. On run 07 (``runs/09/scan_links.txt``):

.. list-table::
   :header-rows: 1

   * - scan link
     - links
     - under 10 ps
     - median hold at FF
   * - same leaf buffer
     - 7,932
     - 4
     - +18.7 ps
   * - same clock gate, other leaf
     - 3,723
     - 560
     - +15.5 ps
   * - other clock gate
     - 2,828
     - 2,175
     - +8.1 ps

That database is written before the register files' tree, the delay
buffers at the register tree's root and setup repair, so its 2,739 links
under 10 ps do not match the 2,632 scan endpoints with buffers exactly, but
they show where the buffers go.

Cause of the input group
------------------------

Input budgets count from the mean clock arrival, taken at a reference
register. The hold check then compares that register's early clock with the
capture register's late clock, and neither gets pessimism removal, so the
derate of the whole insertion delay (about 170 ps at FF) counts against the
input path. With the 10 ps layout reserve, the 8 ps uncertainty and the
10 ps margin, an input path through its port buffer alone lands near -30 ps
before repair (``occ_level[102]`` to ``u_occupancy.level[74]``: -29.2 ps)
and gets three buffers on average. ``PORT_REGISTER_LEAD`` inserted no clock
delay in run 07, so it plays no part. We leave this group alone, because it
comes from the port budgets and the reserve of run 07, which stays as it is.

Experiments
-----------

Each run takes run 07's synthesized netlist and floorplan, runs the layout
flow to the tree stage on two threads in a build folder of its own, and is
counted with ``make hold_buffers``. Setup slack is the last figure of the
tree stage's setup repair in its log, which an SS timing of the repaired
database reproduced to 0.1 ps. Run time is the whole make call.

- **base**: run 07's settings. The tree stage's results are identical to run
  07's (the same checksum of its report).
- **stitch by gate**: ``flow/scan_stitch.tcl`` changed as in
  ``runs/09/scan_stitch_by_gate.diff``. Each band's flops are grouped by the
  net on their clock pin at stitch time (a clock gate's output or the clock
  port's net), the groups are walked in the row order of their centres, and
  each group in its own rows. Band sizes, chain lengths (1,024 or 1,025 core
  flops and 68 on ``clk_fabric``) and the tail rule for synchronizers are
  unchanged. This runs from placement on.
- **offset 25**: ``SRAM_CLOCK_OFFSET_TARGET=25`` on the make command line,
  from run 07's placement. It was run to see whether a shorter register tree
  root helps the input group.

The base and offset runs started from run 07's placement; the flow ran its
placement repair again, which gave the same 274 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - stitch by gate
     - offset 25
   * - hold buffers at the tree stage
     - 3,301
     - 1,307
     - 3,434
   * - register file, input, scan, flop to flop, other
     - 0, 531, 2,749, 21, 0
     - 0, 526, 780, 1, 0
     - 0, 496, 2,916, 22, 0
   * - their area
     - 254.93 um2
     - 102.92 um2
     - 264.42 um2
   * - hold buffers at placement
     - 274
     - 198
     - 274
   * - worst hold at FF after repair
     - +10.1 ps (input)
     - +10.0 ps (input)
     - +10.5 ps (input)
   * - worst setup at SS, tree stage
     - +44.6 ps
     - +49.4 ps
     - +48.5 ps
   * - SRAM clock offset at FF, median (delay buffers)
     - 39.9 ps (5)
     - 39.6 ps (5)
     - 22.3 ps (3)
   * - run time
     - 3 min 32 s (placement repair and tree)
     - 4 min 34 s (placement and tree)
     - 3 min 8 s (placement repair and tree)
   * - hold buffers added at global routing
     - 880 (run 07)
     - 488
     - not run
   * - all hold buffers after placement, at global routing
     - 4,181: 0, 702, 3,428, 51, 0
     - 1,795: 0, 622, 1,137, 36, 0
     - not run
   * - worst setup at SS, global routing
     - +29.2 ps (run 07)
     - +21.8 ps
     - not run

With the stitch by gate, links across clock gates fall from 2,828 to 522
(``runs/09/scan_links.txt``) and the scan group from 2,749 to 780 buffers.
The 780 that remain are mostly links between leaves under one large gate
(508 under 10 ps) and the one crossing at each gate boundary (293). The
placement's wire length fell slightly (689,357 to 687,352 um after detailed
placement), and utilization after the tree stage was 68.1% against 68.6%.

We took the stitch by gate on through global routing (3 threads, 36 s).
Its repair added 488 hold buffers where run 07's added 880, so 1,795 remain
after placement against 4,181 (``runs/09/grt_base.txt`` and
``runs/09/grt_stitch.txt``, counted on the placement estimate). Setup slack
at that stage came out 7.4 ps lower than run 07's, at +21.8 ps. We have not
looked into whether that follows from the order or from the different
placement, and it needs watching in the routed run.

We then routed it and ran the finish stage (3 threads, 74 s for both). The
figures below are the flow's own final report, with the layout constraints,
next to run 07's, and one setup figure from the open timer (``sta``) with
sign-off's functional constraints on the flow's extraction. Run 07's sign-off
extraction gave +50.9 ps on the same layout, so only the difference counts.
Routing and the finish stage add no hold buffers in either.

.. list-table::
   :header-rows: 1

   * - routed, layout constraints
     - run 07
     - stitch by gate
   * - hold buffers after placement
     - 4,181
     - 1,795
   * - worst hold at FF (``make hold_buffers`` with the SPEF)
     - +6.1 ps, input
     - +9.3 ps, input
   * - worst hold, the flow's final report
     - +4.8 ps
     - +8.9 ps
   * - worst setup, the flow's final report
     - +37.9 ps
     - +19.6 ps (``lane[2].u_lane.time_interval[1]`` to
       ``inspect_word_register[41]``)
   * - worst setup at SS, functional constraints, open timer on the flow's
       SPEF
     - +38.1 ps
     - +20.6 ps
   * - router violations
     - 0
     - 0
   * - wire length
     - 819,492 um
     - 796,920 um

The offset of 25 ps takes 35 buffers off the input group, since two fewer
delay buffers shorten every register's clock, but the scan group grew by 167
and the total by 133. It is worse, and the offset stays at 40 ps.

Fix
---

We propose the stitch by gate for ``flow/scan_stitch.tcl``, as in
``runs/09/scan_stitch_by_gate.diff``. It changes no flow variable. Before it
is adopted, a sign-off timing run on its routed layout must show whether the
lower setup slack is real. No
setting of the clock plan needs to change: the register files cause no hold
buffers, and a smaller SRAM clock offset added buffers.

Not checked
-----------

- Sign-off has not been run on the new order. Its routed setup slack in the
  flow's report is 18.3 ps lower than run 07's, on a lane path that has no
  scan link in it, and we have not found why.
- The chains in the new order were not shifted in simulation, and the
  project's scan checks were not run on it.
- All runs are on the current outline. The lead's larger outline will move
  the counts, and only the relative effect is measured here.
- The hold slack figures come from the placement estimate at the tree stage,
  not from extraction.
