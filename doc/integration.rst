Integration notes
=================

These notes are for the chip team that places ``ragusa_rca`` in the NIC. The
ports and registers are specified in :doc:`interface`, and the design in
:doc:`specification`.

Hand-off views
--------------

Each stepping has its own set of views, written from its own routed layout.
``make views_a`` writes stepping A's into ``build/views/a`` and ``make
views_b`` writes stepping B's, from the layout that the engineering change
left, into ``build/views/b``. ``make views`` writes both. The file names are
the same in both folders.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - corner
     - stepping
   * - ``ragusa_rca.gds``
     - layout, cells and macros merged
     - none
     - A and B, each its own; B differs from A in the metal and via layers
       only
   * - ``ragusa_rca.lef``
     - abstract: outline, pins, blockages
     - none
     - A and B; the two files are equal on the layouts of runs 13, 14 and
       16, because stepping B keeps the outline and pins
   * - ``ragusa_rca.v``
     - final netlist, scan stitched
     - none
     - A and B, each its own
   * - ``ragusa_rca_ss.lib``
     - timing model, library ``ragusa_rca_ss``
     - SS (estimate)
     - A and B, each its own
   * - ``ragusa_rca_tt.lib``
     - timing model, library ``ragusa_rca_tt``
     - TT
     - A and B, each its own
   * - ``ragusa_rca_ff.lib``
     - timing model, library ``ragusa_rca_ff``
     - FF (estimate)
     - A and B, each its own
   * - ``ragusa_rca_ss.spef``, ``ragusa_rca_ff.spef``
     - parasitics of the routed nets
     - SS and FF, the same extraction
     - A and B, each its own
   * - ``ragusa_rca_func.sdc``
     - constraints of the functional mode
     - all
     - A and B, each its own
   * - ``ragusa_rca_shift.sdc``
     - constraints of scan shift
     - all
     - A and B, each its own

Each timing model is written from a session with its one corner loaded, so
that the fast model carries the fast clock to output. The kit has one set of
extraction rules, so the SS and FF parasitics are the same file. The
register file macro has a typical Liberty only, which every corner loads.
The constraints scale it by the kit's own cells' scaling from typical: its
read 1.45 times slower late and 0.73 times faster early, and its input setup
and hold checks 1.45 times longer, at every corner. The SS and FF models
and every figure below that depends on the macro's timing or power are
therefore estimates from a scaled typical view, not characterized data.

The two steppings' models share their library and cell names, so a session
loads the models of one stepping only.

The constraints are written by the layout tools from a session that read the
project's constraints on the routed layout. They source no file and need no
script of the project or of the sign-off installation. The driving cell at the
ports is left out. The port budgets count from the clock arrival at one
register of the block (``-reference_pin``), chosen on that stepping's own
clock tree, so each SDC belongs to the netlist and parasitics of its own
stepping. The view target reads every written SDC alone into a fresh OpenSTA
session with the netlist and the slow Liberty, and fails unless both clocks
stand on their ports, every register is clocked, every input except
``rst_core_n`` has a delay and every output has one. ``rst_core_n`` is
bounded by a maximum delay alone, because it is asynchronous.

The standalone OpenSTA passes no rising clock edge through a clock gate
whose test pin is held at 1 by case analysis, and then times nothing behind
the block's 398 clock gates. The layout tools' timer, which sign-off runs,
passes both edges. The written shift constraints therefore hold ``scan_en``
at 1 on the scan flops' SE pins rather than on the port, and time the gates'
test pins from ``scan_en`` with the scan inputs' budget. In shift mode they
leave one endpoint unconstrained in that timer, the data pin of
``u_ahb_slave.u_core_ready_sync.stage1``, which the core reset's maximum
delay alone bounds there, because ``scan_en`` selects the scan input. The
functional constraints leave none. The view target fails on any other
unconstrained endpoint, in both modes.

Clocks and resets
-----------------

- ``clk_core`` (1.12 GHz) and ``clk_fabric`` (400 MHz) are asynchronous and
  enter on the west edge. Each has its own tree inside the block. The block
  needs no relation between them.
- ``rst_core_n`` may assert and release at any time. ``rst_fabric_n`` must be
  released synchronously to ``clk_fabric``, as AHB requires.
- Each reset must be held for at least 20 ns with both clocks running.
- ``fb_ready`` and ``gnt_valid`` fall as soon as ``rst_core_n`` falls.

Pins
----

Every wide interface is on the north edge in the order of the receive
pipeline (feedback, occupancy, grants). The pin list in :doc:`interface` is
the order, and the layout's pin script generates it. The west edge holds the
clocks, resets, AHB and scan pins. The block's supply pins are the M8 and M9
straps of its grid.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
   * - ``fb_valid``, ``fb_event``, ``gnt_ready``
     - 360 ps input delay
   * - ``occ_level``
     - 450 ps input delay
   * - ``fb_ready``, ``gnt_valid``, ``gnt_grant``
     - 360 ps output delay
   * - AHB
     - 1.1 ns each way on ``clk_fabric``

The delays count from the mean clock arrival at the block's port registers.
Each minimum delay is 0 ps. The layout repairs hold on every input against
10 ps less, and sign-off's extraction at FF left the input paths 16.7 ps of
hold or more (run 11).
Every input is registered beside its pin and every output comes from a
flip-flop beside its pin.

Test
----

There are 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 14
shift on ``clk_core`` and chain 15 on ``clk_fabric``. The chains invert,
because the scan flop has only an inverted output. Shift needs
``scan_mode`` and ``scan_en`` high and both clocks at 100 MHz at most.
``scan_mode`` also makes the resets act straight from their pins. In
functional mode both must be held low. The register files are not on the
chains, and their clock gates are open in shift, so their contents are lost
in test; the core reset after test rewrites every flow-state word.

Power
-----

The block is held to a static drop of 3% on each rail, with its supply fed
at its M9 straps and each macro at 1.2 mW. In a hierarchy the limit is
shared between the levels, because their drops add: the chip's grid must
keep its own share below what the block leaves. Sign-off measured 0.78%
on VDD and 0.83% (5.8 mV) on VSS at 118.5 mW with ideal supplies on the M9
straps of each net (10.8 um pitch), so the chip may drop about 2.1% up to
those straps (run 17, release 1.2; 1.56% at 279.4 mW in run 14, release
1.1).

The power figure is sign-off's at the typical corner and the signed-off
period, with the activity of a gate-level run of the bench's sustained
workload (3,563 grants/us, every lane busy), glitches left out. The
register files' power is their typical Liberty, which charges each clock
edge that reaches a macro pin, plus the requirements' 1.2 mW a macro. In
release 1.2 each register-file clock pin has a gate of its own, so a macro
is clocked only in cycles in which it may read or write, and its power
follows its accesses: a workload that reads and writes the flow state more
often draws more. Release 1.2's layouts give 118.5 mW, 75.3 of it in the
register files (run 17); release 1.1's gave 279.4 mW (run 14). All these
figures are estimates, because the macros' power comes from their typical
Liberty.
