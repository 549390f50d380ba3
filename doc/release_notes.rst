Release notes, Ragusa-RCA
=========================

Ragusa-RCA is the receive credit allocator of a 1.6 Tb/s NIC: one flat
ASAP7 block, ``ragusa_rca``, at 1.12 GHz with four lanes, 32 register file
macros and an AHB-Lite configuration port at 400 MHz. Ports and registers are
specified in :doc:`interface`, the design in :doc:`specification`, and the
views and their use in the chip in :doc:`integration`.

After release 1.2
-----------------

Three faults found after release 1.2 are mended on the main line, which is
laid out again and signed off in both steppings by run 19's recorded
sign-off runs. It has had no release run and carries no tag.

- Merge: at three lanes the merge's rank was two bits wide, so it never
  popped a grant FIFO and a grant left at every edge. The rank is at least
  three bits wide; the four-lane netlist does not change with it. ``make
  lanes3`` builds the bench at three lanes and runs six of its tests.
- Register bridge: a core reset just after the core performed a read could
  end the read OKAY with the register's reset value, since the core went on
  performing the access during the reset and reloaded the read data while
  the front end could still take it. The access now waits for the core
  reset as the core clock registers it. The bridge's hold rule is stated
  for what the front end samples, and ``make check_bridge_reset_read``
  sweeps a core reset across a read.
- Register files at SS and FF: the constraints time the macro's typical
  view at the kit's own scaling, its read 1.45 times slower late and 0.73
  times faster early and its input checks 1.45 times longer, at every
  corner, where they had 1.10 and 0.90 on its delays alone. ``make
  macro_slack`` reports the paths launched and captured at the macros at
  SS and FF.

Release 1.2
-----------

Release 1.2 cuts the block's power under the sustained workload from 279.4
to 118.5 mW by gating the register files' clocks, at the same speed, function
and outline. It is signed off by run 18 and tagged ``release-1.2``; releases
1.1 and 1.0 keep their tags.

What changed
~~~~~~~~~~~~

- RTL (commit eadc782, the one change after the freeze at b5b8871): each
  register file's ``rclk`` and ``wclk`` pass through a clock gate of their
  own, ``ICGx8DC`` behind the wrapper ``rca_clock_gate``. Each gate enable
  is formed from flops and opens in every cycle in which the macro's own
  enable may be high, which the wrapper asserts. The grant trace, the
  pipeline and the registers are unchanged, and all bench runs match the
  reference model.
- Clocks: the tree stage hangs the gates, not the macro pins, on the
  register files' own tree, and each gate is fixed beside its macro pin
  after detailed placement. The macros' clock still leads the median flop
  that feeds them by about 40 ps at FF.
- Floorplan: the west column is 4.32 um instead of 16 um, which keeps lanes
  0 and 1 in their strips (86% and 73% of their cells, against 55% and
  33%), shortens the routed wire by 1.9% and gives 20 ps more setup at the
  flow's final report.
- Spares: stepping A wires each lane's hold select, its complement and the
  raised bit's spare to the lane's ``state_raised`` net right after
  detailed placement, so that repair sizes the net's driver for the loads
  that stepping B hangs there; their other inputs stay tied and their
  outputs unloaded. In run 16 stepping A drove lane 1's net with an
  OAI22xp33, and stepping B, which resizes nothing, left six pins at 332.8
  ps of slew at SS against 320 ps (run 17).
- Checks: ``make check_sram_gates`` (every register-file clock pin on a gate
  of its own, on the tree), ``make gate_enable_slack``, ``make
  power_breakdown`` and ``make unit_spread``. Open items are listed in
  ``tb/pending``.

Power
~~~~~

Under the sustained workload the register files now see 10.8 clock-pin edges
a cycle, one for each read or write, against 64.0 (run 16). They take 75.3
mW, including the specification's 1.2 mW a macro, against 235.6 mW. Clock
tree 13.3 mW, flip-flops 21.8 mW and combinational logic 8.2 mW stay close
to 1.1's 13.6, 21.9 and 8.3 mW (run 17). The static drop fell with it, to
0.78% on VDD and 0.83% on VSS against 1.56%.

Stepping B
~~~~~~~~~~

Stepping B is the same patch on the new sources and the same metal-only
change: 108 of the 108 spares taken, no cell added, removed, moved or
resized, 669 nets rerouted (run 17). Its interval loop keeps +48.8 ps,
against stepping A's +110.4 ps. Both steppings gave SIGNOFF PASS in the
recorded runs of run 17 and under the release bars in run 18.

Figures
~~~~~~~

The figures come from run 18, the release run: ``make release`` in a fresh
clone of commit aa2acb1 with an empty build folder, in which both
configurations gave SIGNOFF PASS under sign-off's release bars and all 23
own checks and stepping B steps passed (201 minutes on 8 cores). The
release is tagged ``release-1.2``; the tagged commit adds only documents and
records to aa2acb1. The final netlist and DEF are byte for byte those of run
17, the recorded runs of 1.2.

.. list-table::
   :header-rows: 1

   * - figure
     - stepping A
     - stepping B
   * - sign-off, release bars
     - SIGNOFF PASS, 29 checks (goals 3 of 3)
     - SIGNOFF PASS, 30 checks (frozen with base layers 6 of 6, goals 5
       of 5)
   * - setup slack at 1.12 GHz, worst over modes and corners
     - +55.0 ps (1.1: +35.9 ps)
     - +55.0 ps (1.1: +35.9 ps)
   * - hold slack, worst
     - +8.75 ps (1.1: +8.5 ps)
     - +8.75 ps (1.1: +8.5 ps)
   * - grants, sustained workload
     - 3,563 grants/us (3,100 required)
     - 3,563 grants/us
   * - power (at most 160 mW); static drop, worst rail (estimates)
     - 118.54 mW; 0.83% (1.1: 279.4 mW; 1.56%)
     - 118.54 mW; 0.83% (1.1: 279.4 mW; 1.56%)
   * - die; starting utilization
     - 267.84 x 135.0 um, 36,158 um2; 62.35% (1.1: 62.08%)
     - the same outline, pins and base layers
   * - placed standard cells; synthesized cells; macros
     - 97,460 (1.1: 96,682); 88,415 (1.1: 87,365); 32
     - 97,460; 88,805 (1.1: 87,554); 32
   * - interval loop at SS, routed
     - +110.4 ps (1.1: +90.1 ps)
     - +48.8 ps (1.1: +39.6 ps)
   * - change against stepping A
     -
     - 108 spares taken (107 gates, 1 flop), 0 cells added, removed,
       moved or resized, 669 nets rerouted (1.1: 848)

Open
~~~~

- Stepping B's found signals other than ``state_raised`` keep the drivers
  that stepping A's repairs give them for stepping A's loads alone; they
  passed sign-off's electrical check in runs 16 and 17.
- The SLVT share is set by repair on each draw: 12.86% in run 16 and 5.76%
  in run 17 on the same placement. The levers that lower it cost more slack
  than the leakage they save (run 16).
- The least SRAM clock offset over the macros is 34.6 ps at FF (run 17),
  against 40.1 ps in 1.1.
- The items that 1.1 lists below and that the README still lists.
- Found after the release and mended on the main line (section After
  release 1.2): a core reset just after the core performed a register read
  can end the read OKAY with the register's reset value; the SS and FF
  figures of paths through the register files lean optimistic, since the
  macro's read is timed at 1.10 times its typical delay where the kit's
  scaling gives about 1.45 at SS (about 78 ps on a read); and a build at
  three lanes repeats every grant.

Release 1.1
-----------

Release 1.1 makes stepping B a change of the metal and via layers only, so
that it can be taken after stepping A's wafers have started. The RTL is the
same as in 1.0 (stepping A frozen at commit b5b8871, stepping B the same
patch), and so are the ports, pins, outline and die. Release 1.1 is signed
off by run 14 and tagged ``release-1.1``; release 1.0 keeps its tag.

What changed
~~~~~~~~~~~~

- Stepping A carries stepping B's 107 gates and its flop as spare cells,
  each input tied low through a tie cell of its own and each output
  unloaded, fixed beside the registers it serves. They take 14.4 um2, and
  their 352 tie cells 15.4 um2. Starting utilization is 62.08% (62.03% in
  1.0).
- Stepping B's change takes the spares and reconnects pins only. No cell is
  added, removed, moved or resized, fill included, and only the changed
  nets are routed again. Sign-off's frozen check of stepping B keeps ports,
  pins, pin order, outline, clock tree and base layers, with nothing
  excepted.
- ``make check_spares`` counts the spares that the change takes, by cell,
  against the specification's 116 cells and one flop.
- The written shift constraints hold ``scan_en`` at 1 on the scan flops'
  SE pins, so that a standalone OpenSTA session times every endpoint that
  sign-off times (integration notes).
- The README's picture and ``doc/placement.png`` show the placement by unit
  with the spares marked, and ``doc/routed.png`` the routing.

Spare mix and places
~~~~~~~~~~~~~~~~~~~~

Each lane keeps 25 spares: 20 AO22x1 interval selects, each beside its
interval register, the AND3x1, AND3x4 and NAND3x2 of the hold select amid
the lane's interval registers, and the INVx1 and AO21x1 of the raised bit
beside the raised register. The register block keeps an AND3x1, two AND4x1,
an INVx1, an AOI221x1, an INVx4 and an OR2x2 for the decode and read-back,
and the SDFHx1 for ``CTRL.RAISE_HOLD``, amid the bridge registers. The spare
flop is clocked from an ungated ``clk_core`` leaf and sits on a scan chain,
so stepping B keeps stepping A's chains. The specification's section Spare
cells names each spare and derives the 5 um bound between an interval
select and its register from the interval loop's 60 ps reserve.

Making the change in metal
~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco.tcl`` runs on a copy of stepping A's routed database. It finds
each signal of the change by its logic function, then for each gate takes
the spare of that name and cell, moves its input pins from their tie cells
to the found signals and gives its output a new net. The interval registers'
data pins, the read register's data pin and the raised bit's input gates
move to the spares' outputs. The wires of the changed nets are removed, and
the router routes them again on the flow's layers, moving other wires only
where it must. The change script stops if a spare is missing, of another
cell, taken twice, or if a signal is carried only in the opposite polarity,
for which no spare inverter is kept.

Figures
~~~~~~~

The figures come from run 14, the release run: ``make release`` in a fresh
clone of commit 6d19438 with an empty build folder, in which both
configurations gave SIGNOFF PASS under sign-off's release bars and all 20
own checks and stepping B steps passed (177 minutes on 8 cores). The
release is tagged ``release-1.1``; the tagged commit adds only documents and
records to 6d19438. The netlists and DEF files are byte for byte those of
run 13, the first build of 1.1.

.. list-table::
   :header-rows: 1

   * - figure
     - stepping A
     - stepping B
   * - sign-off, release bars
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks (frozen with base layers 6 of 6, goals 4
       of 4)
   * - setup slack at 1.12 GHz, worst over modes and corners
     - +35.9 ps (1.0: +36.3 ps)
     - +35.9 ps (1.0: +28.8 ps)
   * - hold slack, worst
     - +8.5 ps (1.0: +8.8 ps)
     - +8.5 ps (1.0: +8.8 ps)
   * - grants, sustained workload
     - 3,563 grants/us (3,100 required)
     - 3,563 grants/us
   * - power; static drop, worst rail (estimates)
     - 279.4 mW; 1.56% (1.0: 279.5 mW)
     - 279.4 mW; 1.56% (1.0: 279.6 mW)
   * - die; starting utilization
     - 267.84 x 135.0 um, 36,158 um2; 62.08% (1.0: 62.03%)
     - the same outline, pins and base layers
   * - placed standard cells; synthesized cells; macros
     - 96,682 (1.0: 96,304); 87,365; 32
     - 96,682; 87,554; 32
   * - interval loop at SS, routed
     - +90.1 ps
     - +39.6 ps
   * - change against stepping A
     -
     - 108 spares taken (107 gates, 1 flop), 0 cells added, removed,
       moved or resized, 848 nets rerouted (1.0: 108 cells added, 351
       nets rerouted)

Open in 1.1
~~~~~~~~~~~

- 32 register file macros at four lanes, not the 36 of the requirements,
  by the sizing rule (run 01); the grant margin is 1.45 rather than 2.2.
- No bench assertion or proof covers the case analysis of either mode, or
  the stability of the bridge's held buses during the handshake. (After
  the release, ``make check_bridge_hold`` checks the held buses in the
  bench, run 15.)
- The known limits of 1.0 below stay, except the untimed shift endpoints of
  the written constraints: 1.1's shift SDC times every endpoint in
  OpenSTA, with one listed (the core-ready synchronizer's data pin, bounded
  by the core reset's maximum delay alone).
- In stepping B the interval loop's worst path runs through the lane 0
  hold select's complement, 44.6 um from the one interval register that
  placement put apart from the others; the loop keeps +39.6 ps.
- Stepping B's 1% goal of 1.0 is gone: with no cell added or moved it is 0
  by construction, and ``make check_spares`` bounds the change instead.

Release 1.0
-----------

Steppings
~~~~~~~~~

Release 1.0 has two steppings with the same ports, pins, pin order, outline
and clock trees, the ``CTRL`` flop of stepping B excepted.

.. list-table::
   :header-rows: 1

   * - stepping
     - contents
     - views
   * - A
     - the RTL frozen at commit b5b8871. ``CTRL.RAISE_HOLD`` reads 0 and
       ignores writes, and every raise is applied.
     - ``build/views/a`` (``make views_a``)
   * - B
     - stepping A with ``eco/stepping_b.patch``: the ``CTRL`` flop and its
       decode in the register block, and in each lane's update stage the
       gate that ignores a raise while the flow's raised bit is set. The
       change is applied to stepping A's routed layout.
     - ``build/views/b`` (``make views_b``)

Raise hold
~~~~~~~~~~

``CTRL.RAISE_HOLD`` is bit 8 of ``CTRL`` at offset 0x008. It resets to 0, so
stepping B starts with every raise applied, as stepping A does. Software sets
it with a word write of 0x00000100 to ``CTRL``, and a read then returns
0x00000100. In stepping A the same read returns 0.

With the bit set, a raise that finds its flow's raised bit set is ignored
and the interval stays at its base (step 4 of the event update), and an
applied raise sets the raised bit.
The flow's next grant clears it, counted when the lane passes the grant to
the merge. Clearing ``CTRL.RAISE_HOLD`` stops the hold for later raises.
The rule is step 7 of the event update in :doc:`specification`, and the
stepping B bench run ``raise_hold`` checks it against the reference model.

Figures
~~~~~~~

The figures come from run 12, the release run: ``make release`` in a fresh
clone of commit 9bfcc96 with an empty build folder, in which both
configurations gave SIGNOFF PASS under sign-off's release bars and all 19
own checks and stepping B steps passed. The release is tagged
``release-1.0``; the tagged commit adds only documents and records to
9bfcc96.

.. list-table::
   :header-rows: 1

   * - figure
     - stepping A
     - stepping B
   * - sign-off, release bars
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - setup slack at 1.12 GHz, worst over modes and corners
     - +36.3 ps
     - +28.8 ps
   * - hold slack, worst
     - +8.8 ps
     - +8.8 ps
   * - grants, sustained workload
     - 3,563 grants/us (3,100 required)
     - 3,563 grants/us
   * - power; static drop, worst rail (estimates)
     - 279.5 mW; 1.56%
     - 279.6 mW; 1.56%
   * - die
     - 267.84 x 135.0 um, 36,158 um2
     - the same outline and pins
   * - synthesized cells; macros
     - 87,365; 32
     - 87,554; 32
   * - change against stepping A
     -
     - 108 cells added (107 gates and the register), 0 removed, resized or
       moved, 351 nets rerouted; 0.10% of stepping A's 103,359 instances

Known limits
~~~~~~~~~~~~

- The register file macro has typical timing and power data only. The SS and
  FF timing models, and every figure that rests on the macro's timing or
  power, are estimates.
- Power and static drop count 7.2 mW a macro where the requirements state
  1.2 mW, because the specification's limit is added to the macro's Liberty
  power. The drop figure is therefore pessimistic.
- The SRAM clock offset is set by four delay buffers at the root of the
  register tree, which adds insertion delay.
- The ``pending_blocked`` mutant (``drain_read`` stuck at 1) survives the
  bench of both steppings. That it is equivalent is argued, not proved.
  The ``read_leave`` mutant (stuck at 0 in the grant flags) survives
  stepping A's bench, which never sets a raised bit, and is caught by
  stepping B's.
- Global routing ends with a few gcell edges over the adjusted capacity.
  Detailed routing closes without violations.
- Scan flops have no asynchronous reset, and the reset synchronizers are
  not on a chain.
- In shift mode the written constraints leave 61 register inputs of the AHB
  front end untimed in OpenSTA, because their
  ``clk_fabric`` budgets count from a register behind a clock gate.
  (Correction, finding V2: 1.0's written shift constraints leave 3,364
  endpoints untimed in OpenSTA, these 61 among them, because OpenSTA
  passes no rising clock edge through a clock gate whose test pin is held
  by case analysis. Release 1.1 corrects the written constraints.)

Open items
~~~~~~~~~~

- The block has 32 register file macros at four lanes, not the 36 of the
  requirements, by the sizing rule (run 01); the grant margin is 1.45
  rather than 2.2.
- The interval loop of stepping B has no loop report of its own, because
  the loop report runs on stepping A. Sign-off's slack check times it
  among all of stepping B's paths (worst +28.8 ps).
- Stepping B's 1% goal divides by stepping A's instance count of this
  layout, written into its configuration; a new stepping A layout needs it
  counted again.
- No bench assertion or proof covers the case analysis of either mode, or
  the stability of the bridge's held buses during the handshake.
