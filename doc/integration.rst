Integration notes
=================

These notes are for the chip team that places ``ragusa_rca`` in the NIC. The
ports and registers are specified in :doc:`interface`, and the design in
:doc:`specification`.

Hand-off views
--------------

``make views`` writes the hand-off views into ``build/views``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``ragusa_rca.gds``
   * - abstract
     - ``ragusa_rca.lef``
   * - timing, one file a corner
     - ``ragusa_rca_ss.lib``, ``ragusa_rca_tt.lib``, ``ragusa_rca_ff.lib``
   * - netlist
     - ``ragusa_rca.v`` (scan stitched)
   * - parasitics
     - ``ragusa_rca_ss.spef``, ``ragusa_rca_ff.spef``
   * - constraints
     - ``ragusa_rca_func.sdc``, ``ragusa_rca_shift.sdc``

The timing views are written from a session with one corner loaded each, so
that the fast view carries the fast clock to output. The macro's Liberty is
typical only, and every figure that depends on it is an estimate.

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
10 ps less, and sign-off's extraction at FF left the input paths 20.1 ps of
hold or more (run 07).
Every input is registered beside its pin and every output comes from a
flip-flop beside its pin.

Test
----

There are 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 14
shift on ``clk_core`` and chain 15 on ``clk_fabric``. The chains invert,
because the scan flop has only an inverted output. Shift needs
``scan_mode`` and ``scan_en`` high and both clocks at 100 MHz at most.
``scan_mode`` also makes the resets act straight from their pins. In
functional mode both must be held low.

Power
-----

The block is held to a static drop of 3% on each rail, with its supply fed
at its M9 straps and each macro at 1.2 mW. In a hierarchy the limit is
shared between the levels, because their drops add: the chip's grid must
keep its own share below what the block leaves. Sign-off measured 2.17% of
VDD (15.2 mV) at 280.4 mW with ideal supplies on the 24 M9 straps of each
net (10.8 um pitch), so the chip may drop about 0.8% up to those straps
(run 07).
