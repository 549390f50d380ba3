Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. Each of them worked concrete
cases through the plan, and each finding below comes with the case that
fails. A second round of cases, found by reading the plan against the
requirements, follows the first. The plan was fixed in the specification, and
no requirement was eased. The last column names the test or run that covers
the finding. A row whose cover has not run yet says so.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - R1
     - A slot of four entries drained at four cycles a slot reaches only 892
       cycles ahead, short of the 1,100-cycle fair share of 3,072 flows, so a
       loaded NIC cannot be throttled.
     - high
     - Slot of four cycles, 16-bit entries with turn bits (four at six
       lanes, 15 turns of reach), drain of current-turn entries only, credit
       times limited to the reach.
     - bench run ``test=wheel`` (intervals past one turn and past the reach)
   * - R2
     - The guard taken two stages before the wheel write lets a catching-up
       pointer read a slot while it is written, so a stale entry is granted
       and the new one lost.
     - high
     - Guard of D + 2 applied in the reserve stage against that cycle's
       pointer, which moves at most one slot a cycle.
     - lane assertion that no slot is read on the edge it is written, active
       in every bench run
   * - R3
     - A waiting insert whose window is full waits for the slot under the
       pointer, so it is granted a turn late or the lane stalls for a turn.
     - high
     - The window of a waiting insert starts each cycle at the later of its
       target and the guarded pointer.
     - bench run ``test=wheel``
   * - R4
     - A registered ``fb_ready`` that counts one beat in flight lets four
       events be overwritten; a merge FIFO that stops its lane only when full
       loses the grants in the stages between them.
     - high
     - ``fb_ready`` reserves room for every beat in flight (see S3); lanes
       drain on credits.
     - bench runs ``test=one_lane`` and ``test=backpressure``
   * - R5
     - A raise rule based on the stored credit time compares a stale time,
       misses spilled or held-back grants and refuses raises for a backlogged
       flow.
     - high
     - The grant itself clears the raised bit (see S2), and stepping B
       ignores a raise while the bit is set.
     - stepping B bench run ``test=raise_hold`` (``make eco_bench``, run
       06): raises applied and ignored, matching the model cycle for cycle
   * - R6
     - A spare bit written as 0 and never read is removed by synthesis with
       its pipeline and bypass flops, so stepping B would need about 30 flops.
     - high
     - Stepping A carries the bit through the pipeline and the bypass,
       writes it back as read and clears it at each grant.
     - netlist check of the raised bit at every flow-state macro (run 01, 24 of 24 at four lanes)
   * - R7
     - ``fb_ready`` with a synchronous reset takes a beat as the reset
       clears the port registers; a front end behind a synchronizer answers
       the first access after release while still in reset.
     - high
     - ``fb_ready`` and ``gnt_valid`` gated by the synchronizer's
       asynchronously asserted output; the front end uses ``rst_fabric_n``
       directly.
     - bench runs ``test=core_reset`` and ``test=fabric_reset``
   * - R8
     - Rotating the 32-slot window, finding the first free slot and mapping
       it back is about 25 gate levels, 900 ps against 700.
     - high
     - Window mask decoded beside the loop, first free slot found in place
       by a segmented prefix, no rotate.
     - ``make loop_slack`` on run 07: reservation loop +45.6 ps at SS
       placed, +38.1 ps routed
   * - R9
     - With its own broadcast register and a stage 5 of compare, add,
       write-back and clamp, the wheel write came at cycle 9.
     - high
     - Fall-through lane queue, both sums formed side by side, write-back
       and slot clamp in the reserve stage; the write is at cycle 7.
     - latency assertion in the lane; ``make loop_slack`` on run 07 at SS
       placed: update stage +44.0 ps, time stage +54.8 ps, reserve stage
       +55.6 ps
   * - R10
     - A 60 ps flop overhead understates ``SDFHx1`` at SS (88 to 131 ps),
       and the interval loop in its first order is about 790 ps.
     - medium
     - Budget restated from the Liberty, bound compares beside the add,
       SLVT allowed on the loop.
     - ``make loop_slack`` on run 07, which fails under 60 ps: interval
       loop +106.8 ps at SS placed, +107.7 ps routed
   * - R11
     - Three-high macro columns fit a 2:1 outline only above about 72,000
       cells; the west column and six 43 um strips were wider than the core;
       the lane figure gave 56,000 cells.
     - medium
     - Lane restated at about 12,500 cells, outline and stack height derived
       from the first synthesis, west column counted in the width.
     - floorplan run records: run 04 (outline, stacks and channels from
       the four-lane synthesis) and run 05 (outline at 61.96%)
   * - R12
     - A bank taken from local-index bits 8 and 7 aliases handles at three
       to five lanes (0 and 2,560 at five lanes).
     - medium
     - Bank = local div 128, address = local mod 128.
     - bench runs ``hot`` and ``handles`` built at five lanes (``make lanes5``)
   * - R13
     - A 60 ps macro clock offset at SS shrinks to about 35 ps at FF,
       leaving about 15 ps against the 50 ps hold.
     - medium
     - Offset set and measured at FF with OCV.
     - run 07: the macros' clock leads their flops by 35.4 to 43.9 ps at FF
       with OCV after routing; hold slack at the macro inputs 34.1 ps or more
       at FF (``make check_clocks``); sign-off hold passes at every corner

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - S1
     - Every event added a wheel entry. A flow at a 1,024-cycle interval with
       an event every 20 cycles saturates at the reach and is then granted
       every 20 cycles; at an event every 10 cycles it needs 1,536 entries of
       the wheel's 1,024, and ``fb_ready`` stops every lane.
     - high
     - An event schedules only when its flow's credit time is not in a slot
       after the current one, so a flow has at most one entry that is not yet
       due, and a new credit time counts from now.
     - bench run ``test=hot``
   * - S2
     - With the spare bit cleared by a masked write at each grant, a grant's
       clear can be overwritten by an older event's write-back, and a
       buffered clear can overwrite a younger raise. Stepping A cannot show
       it, because the bit is always 0.
     - high
     - Grant flags in flip-flops, one a flow: a grant clears the bit of every
       operation of its flow in flight and sets the flag, which the next
       operation of the flow absorbs in its data stage. The outcome is defined
       by update cycle. No masked write, and the drain never waits.
     - stepping B bench run ``test=raise_hold`` (run 06): two raises of a
       flow in one beat, raises across the wheel's spills, with
       ``gnt_ready`` low and with the lane queues backed up, and a hot flow
       in every lane; the grant-flag mutant of lane 1 fails it
   * - S3
     - ``fb_ready`` computed in cycle k counted three beats, but four can
       still arrive: the broadcast register, the port registers, the beat
       accepted at edge k+1 and the one it admits. Twelve free places take
       sixteen events.
     - high
     - Room for four beats (16 events) in every lane queue of 24.
     - bench run ``test=one_lane``
   * - S4
     - With grants held back, the drain pointer lags by over a turn, and an
       entry placed 16 turns or more past the pointer matches its turn bits
       early and is granted more than 10,000 cycles too soon.
     - high
     - A slot is eligible only while it lies less than 16 turns past the
       pointer; otherwise the insert waits.
     - bench run ``test=backpressure``
   * - S5
     - An entry moved by the guard or a spill past slot 255 kept the turn of
       its credit time and was granted 15 turns late.
     - high
     - The entry stores the turn of the slot it actually takes.
     - bench run ``test=wheel``

Review of the signed-off layout
-------------------------------

A review of the landed constraints, floorplan scripts, run records, own
checks and sign-off excerpts of run 07 found the cases below. No flow was run
for the review itself.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - U1
     - The utilization check counted each scan flop at the area of the plain
       flop it replaced and read 61.96%, but placement starts from the scan
       flops: at their own area run 07's floorplan is 65.32%, 3.3 points
       denser than the specification's 62%.
     - medium
     - Every cell that placement starts from counts at its own area, and the
       outline is sized to 62% of that: 267.84 x 135.0 um, with the north
       band, the stack channels and the lane strips derived again.
     - ``make check_utilization`` fails run 07's floorplan (65.32%) and
       passes run 10's (62.03%); run 10
   * - H1
     - The tree stage of run 07 added 3,301 hold buffers, 3% of the
       instances. Five in six sit on scan shift paths between flops under
       different clock gates, whose uncommon clock path leaves about 8 ps of
       hold against the repair's 10 ps margin.
     - low
     - The scan stitch groups each band's flops by clock gate. The register
       files' clock offset causes no hold buffer, and a smaller offset
       added buffers (run 09).
     - ``make hold_buffers``; runs 09 and 10 (tree stage 3,364 to 1,452
       buffers on the new outline, scan shift group 2,839 to 922)
   * - X1
     - Sign-off counted 10 exceptions covering 27,342 of the 96,267
       endpoints it times. In shift mode the scan bypass passes
       ``rst_core_n`` to every core register, so its bound of one core
       period applied to 11,763 endpoints, 811 of them on their worst path,
       where its reason names only the synchronizers and the port gates.
     - medium
     - The reset bound and its hold cut name their ends: the synchronizers'
       clear pins, the front end's core-state synchronizer, ``fb_ready`` and
       ``gnt_valid``. The clock crossings already start only at the
       handshake and held-bus registers. Each exception's command, cover and
       reason are in run 08, with the cases that no assertion covers.
     - run 08 (reset bound 11,763 to 8 endpoints in shift mode, by the
       timer); sign-off's exceptions, constrained and sdc checks of runs
       11 and 12; the bridge's held buses under the crossing bounds by
       ``make check_bridge_hold`` and its test (run 15), with the read data
       held while the front end's synchronized acknowledge can be high and
       a core reset swept across a read (run 19)
   * - E1
     - Stepping B's change copied 3,033 gates of a new synthesis into the
       routed layout. Against stepping A, sign-off's frozen check counted
       6,057 cells added, 3,425 removed, 6,406 resized, 6,597 moved and
       56,664 nets rerouted (run 06), and the new register was on no scan
       chain. The requirements allow about 100 gates and one flop, under 1%
       of the instances added or moved.
     - high
     - The change is a gate-level script on the routed database: 107 gates
       and the register, found by query from kept register names, placed
       on free sites with only their neighbours legalized, routed
       incrementally, and the register stitched into an existing chain on
       an existing leaf (specification, Stepping B). Stepping B's sign-off
       holds the limits as goals.
     - sign-off of ``signoff/ragusa_rca-b.toml`` (frozen, goals, equiv and
       rtl), ``make check_eco_frozen`` and ``make eco_scan_shift``; runs
       11 and 12 (release)
   * - V1
     - ``make views`` built stepping A's hand-off views only, and the
       written SDC could source a file that the integrator does not have.
     - medium
     - ``make views_a`` and ``make views_b`` write each stepping's GDS,
       LEF, Liberty at SS, TT and FF, netlist, SPEF and stand-alone SDC for
       both modes, listed in the integration notes, each SDC read alone
       into a fresh timer session.
     - ``make views`` in runs 11 and 12
   * - D1
     - The requirements ask for a record of each restructuring decision,
       and the decisions were spread over the specification and the run
       records.
     - low
     - ``doc/restructuring.rst`` lists each change for the two one-cycle
       loops, the stages and the lane count, with its run and the figures
       before and after.
     - the record's runs

Review of release 1.0
---------------------

Stepping A ships first, and stepping B waits for the approval of
``CTRL.RAISE_HOLD``, by which time stepping A's base layers are fixed. A
review of release 1.0's stepping B, hand-off views and pictures against that
found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - M1
     - Release 1.0's stepping B adds 108 cells and removes the fill under
       them (run 12), so it needs new masks for every layer. Sign-off's
       frozen check with ``base_layers`` (the same cells in the same
       places, fill too) fails it on each of them.
     - high
     - Stepping A keeps stepping B's 108 gates as spares, tied and
       unloaded, fixed beside the registers they serve, and the change only
       reconnects pins and routes the changed nets (specification, Spare
       cells and Stepping B). Stepping B's configuration keeps ports, pins,
       pin order, outline, clock tree and base layers, with nothing
       excepted, and holds ``cells_added`` at 0.
     - run 13: 0 cells added, 108 spares taken, router clean, stepping B's
       recorded sign-off run SIGNOFF PASS with the base layers kept; run 14
       (release 1.1): both steppings SIGNOFF PASS under the release bars,
       stepping B's frozen check 6 of 6 with the base layers kept
   * - V2
     - On the layouts of runs 07 and 12 the written shift constraints left
       3,364 endpoints unconstrained in a standalone timer session, while
       sign-off's constrained check found none in shift mode. The cause:
       the standalone OpenSTA passes no rising clock edge through a clock
       gate whose test pin is held at 1 by case analysis, so nothing behind
       the 398 gates is timed. The layout tools' timer, which sign-off
       runs, passes both edges.
     - medium
     - The written shift constraints hold ``scan_en`` at 1 on the scan
       flops' SE pins instead of the port, and time the gates' test pins
       from the port with the scan inputs' budget. The view check now
       judges shift mode too. One endpoint stays listed in shift mode, the
       core-ready synchronizer's data pin, which only the core reset's
       maximum delay bounds there.
     - run 13: ``make views``, 0 unconstrained endpoints and 1 listed in
       shift mode, 0 in functional mode, for each stepping. The view check
       fails on the written shift SDC of release 1.0 (3,363 endpoints and 1
       listed). Run 14: the same counts, and the written SDC files are
       equal to run 13's
   * - P1
     - ``doc/layout.png`` showed the routing only, and the lanes, macro
       stacks and north band could not be told apart.
     - low
     - ``make pictures`` draws the README's picture and a larger
       ``doc/placement.png`` from the final placement, with the macros,
       the standard cells coloured by unit and the spares marked, and
       ``doc/routed.png`` from the final routing.
     - run 13 (``make pictures``)

Review of the release 1.1 plan
------------------------------

The plan for release 1.1 (spare cells and a metal-only stepping B) was
reviewed by reading it against the requirements, the released project and
the sign-off command's help. No flow was run for the review itself.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - T1
     - Unloaded spares that enter with the netlist are removed by the
       flow's dead-logic removal before the post-floorplan step, and the
       interval registers get their places only at detailed placement,
       after the chains are stitched, so spares placed earlier land blind.
     - high
     - The spares enter right after the dead-logic removal, before the
       floorplan database is written, and move beside their registers
       right after detailed placement, where they are fixed. The stitch
       takes the spare flop at its final place.
     - run 13: utilization check with the spares, 108 spares and 352 tie
       cells fixed, interval selects at most 2.59 um from their registers,
       stepping B's interval loop at +39.6 ps; run 14: the same layout
       rebuilt from a fresh clone, loop +39.6 ps
   * - T2
     - With no cell added or moved, sign-off's ``cells_added`` and the 1%
       formula are 0 by construction, so a change that took 400 spares
       would pass.
     - high
     - ``make check_spares`` compares both steppings' final netlists and
       counts the spares whose pins changed, by cell, against 116 cells and
       one flop. Its test shows it failing on a change that takes one spare
       too many and on one that takes a second flop.
     - run 13 and run 14: 108 of 108 spares taken, 1 flop; ``make
       check_spares_test`` in CI
   * - T3
     - An own check of every cell's and fill's place would repeat
       sign-off's frozen check of ``base_layers``.
     - medium
     - Places are left to sign-off, and the own check of macro and clock
       cell places is removed.
     - stepping B's sign-off (frozen) in runs 13 and 14
   * - T4
     - A general reserve of 1% to 2% is 1,000 to 2,000 cells that serve no
       function of either stepping, and at 62% it moves the die past the
       goal of 36,400 um2.
     - high
     - The spares are stepping B's gate list and one flop, 108 cells.
     - runs 13 and 14: utilization and die area (goal) in stepping A's
       sign-off
   * - T5
     - Stepping B's scan check expects one more flop on the chain that the
       added register joined, and a spare flop on a gated leaf would clock
       ``CTRL.RAISE_HOLD`` only while that gate is open, with the tree
       frozen.
     - medium
     - Stepping B's chains keep stepping A's lengths, and the spare flop
       hangs on an ungated ``clk_core`` leaf.
     - runs 13 and 14: ``make eco_scan_shift`` (16 chains of stepping A's
       lengths) and the stepping B bench on the final netlist in sign-off

Review of the release 1.2 plan
------------------------------

Release 1.2 gates the register files' clocks and takes the other findings of
sign-off's power report of release 1.1 at their causes (W1 to W3). The plan
for the clock gates was reviewed by reading it against the specification,
the tree stage's scripts and the kit's Liberty, and by working the enable
paths and the gate's drive through by hand (G1 to G3).

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - W1
     - The SLVT share went from 3.69% of 96,304 cells (run 12) to 7.46% of
       96,682 (runs 13 and 14), with the spares and their tie cells the
       only change to the layout's inputs, and no record says why.
     - medium
     - The spares are not the cause. Repair in placement, the tree stage and
       global routing trades slack against area, and SLVT and LVT cells have
       the same area, so it leaves SLVT cells on paths that later meet with
       room; the share is a residue of the placement draw (3.7% to 8.4% over
       six draws of release 1.1's flow with and without spares, 12.9% in
       run 16c). A bound on the leakage of repair's swaps takes run 16c to
       3.5% and its standard-cell leakage from 146 to 86 uW (Liberty
       average), but costs 33 ps of setup at the flow's final report.
       Power recovery after global routing costs 17 to 45 ps for 10.4% to
       8.0%. Neither is taken: 60 uW is 0.05% of the block's power, and the
       setup slack holds stepping B's interval loop reserve. The share is
       reported with every layout.
     - run 16: six placement draws of release 1.1 and three levers on run
       16c, with SLVT share, leakage and slack; run 17: 5.76% on run 16c's
       placement with the repairs run again from detailed placement;
       ``make check_slvt`` (at most 35%) in ``make signoff``
   * - W2
     - Run 14's sign-off power gives 235.6 of 279.4 mW to the register
       files; every ``rclk`` and ``wclk`` toggles in every cycle, while a
       lane's six banks read and write at most once a cycle each.
     - high
     - Each register-file clock pin gets a clock gate of its own, whose
       enable is a superset of the macro's enable formed from flops
       (specification, Register-file clock gates).
     - run 16: 10.8 clock-pin edges a cycle over all macros against 64.0,
       register files at 75.3 mW against 235.6 (both with 1.2 mW a macro),
       block at 118.8 against 279.4 mW (run 16c); the wrapper's assertions in every bench run;
       run 18 (release 1.2): both steppings SIGNOFF PASS under the release
       bars with 118.54 mW against the power goal of at most 160 mW
   * - W3
     - The placement picture of run 13 shows lane 1's cells above lane 0's
       macro columns, lane 2's above lane 3's strip, and lane 0's across the
       west column, where the specification puts each lane in its own strip.
     - medium
     - Measured by ``make unit_spread``: every lane's macros are in its own
       strip, but only 55% of lane 0's cells and 33% of lane 1's were. Their
       flag arrays and wheel masks reach the lane through few nets and fill
       free rows: the 16 um west column, which the 140 um2 front end did not
       need, and the band over strip 0. The west column is narrowed to 4.32
       um, and the specification's Floorplan section says why no fence is
       needed and where the north band's units stand, since any slot carries
       any lane.
     - run 16c against 16b on the same netlist: lanes 0 and 1 at 86% and
       73% in their strips, routed wire 781,548 against 796,681 um, setup
       at the flow's final report +69.3 against +49.1 ps
   * - G1
     - A gate driven by the macro's own ``ren_in`` or ``wen_in`` puts the
       block's latest signals on an earlier endpoint: a bank's enable
       carries ``advance`` from the reservation loop and a wheel macro's
       comes from ``drain_read``, formed from the wheel's own read data. The
       gate's clock is one gate delay ahead of the macro pin and its enable
       setup about 50 ps, so these paths lose 55 to 60 ps where the block
       keeps +35.9 ps.
     - high
     - Each gate enable is formed from flops alone: the read stage's valid
       and bank select, the reserve stage's valid and bank select (or not
       yet initialized), the drain's ``due`` and slot bit, and the insert
       and pending writes with their index bit. ``ren_in`` and ``wen_in``
       keep the exact choice. The wrapper asserts that each macro enable
       finds its gate open.
     - run 16c, ``make gate_enable_slack`` at SS in func: gate enables
       +115.9 ps (bank read) to +288.3 ps (wheel read), against +87.1 to
       +151.6 ps at the macros' own enables; 9.19 ns or more in shift;
       run 17: +74.2 to +283.1 ps against +56.4 to +98.7 ps; the
       wrapper's assertions in the bench with assertions (``make
       check_insert_latency``)
   * - G2
     - The tree stage takes every register-file ``rclk`` and ``wclk`` off
       its net and later hangs all 64 pins on the register files' tree, so
       with gates in the netlist the macros would again be clocked in every
       cycle and the gates left hanging on the register tree. Equivalence
       and gate simulation would not object, because ``ren_in`` and
       ``wen_in`` still qualify every access.
     - high
     - The tree stage finds the gates that drive a register-file clock pin,
       takes their clock pins off and hangs them on the register files'
       tree; the offset is still measured at the macro pins. ``make
       check_sram_gates`` checks the final layout.
     - ``make check_sram_gates``: fails on run 14's layout (0 of 64 pins
       behind a gate), passes on run 16b's (64 of 64); in ``make signoff``
       and CI; 64 of 64 in the release run of 1.2 (run 18)
   * - G3
     - Synthesis allows only ICGx1, which into a 25 fF macro clock pin and
       its wire gives about 175 ps of slew at TT against sign-off's 60 ps
       clock-pin limit, and about 270 ps at SS against the macro's 227 ps
       maximum transition. Layout repair does not resize cells on clock
       nets.
     - high
     - The register files' gates are ICGx8DC, about 28 ps at TT and 45 ps
       at SS into the pin (Liberty); synthesis allows the cell. Each gate is
       fixed at the free sites nearest its macro pin after detailed
       placement, since in run 16a placement put gates up to 81 um away,
       which gave 91 ps at a macro pin at SS.
     - run 16b: gates at most 14.3 um from their pins; run 16c: at most
       22.8 um, and ``make check_clocks`` gives a worst clock slew of 34.7
       ps at TT and 44.3 ps at SS over the whole tree (the latter at a
       macro's ``wclk``); sign-off's electrical and clocks checks
