Ragusa-RCA interface
====================

This is what an integrator and a testbench see at the ports and registers of
``ragusa_rca``. Cycle numbers follow :doc:`specification`: "cycle k" is the
``clk_core`` period after edge k.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.12 GHz
   * - ``clk_fabric``
     - in
     - 1
     -
     - AHB clock, 400 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_fabric_n``
     - in
     - 1
     - fabric
     - AHB system reset, active low, released synchronously to ``clk_fabric``
   * - ``fb_valid``
     - in
     - 4
     - core
     - one bit a feedback slot
   * - ``fb_event``
     - in
     - 192
     - core
     - slot s in bits 48s+47..48s
   * - ``fb_ready``
     - out
     - 1
     - core
     - registered; a beat moves at an edge where it is high
   * - ``occ_level``
     - in
     - 128
     - core
     - class c level in bits 16c+15..16c, sampled at every edge
   * - ``gnt_valid``
     - out
     - 4
     - core
     - slots fill from 0 upward
   * - ``gnt_grant``
     - out
     - 128
     - core
     - slot s in bits 32s+31..32s
   * - ``gnt_ready``
     - in
     - 1
     - core
     - a beat leaves at an edge where it is high
   * - ``ahb_hsel`` ... ``ahb_hwdata``
     - in
     -
     - fabric
     - AHB-Lite slave inputs: hsel, haddr (32), htrans (2), hwrite, hsize (3),
       hburst (3), hprot (4), hmastlock, hready, hwdata (32)
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - fabric
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode: reset synchronizers bypassed, clock gates open in shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     -
     - chains 0 to 14 on ``clk_core``, chain 15 on ``clk_fabric``

Feedback event
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47:36
     - flow handle
   * - 35:33
     - class
   * - 32
     - credit drop
   * - 31:0
     - reserved, ignored

Grant
~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:20
     - flow handle
   * - 19:17
     - class
   * - 16:0
     - credit, in 64-byte units (the class's ``QUANTUM``)

Feedback port
-------------

A beat is accepted at an edge at which ``fb_ready`` is high. It carries the
events of the slots whose ``fb_valid`` bit is set, in any combination, and
the events of one beat are taken in slot order. The source may change or
withdraw a beat until an edge accepts it. ``fb_ready`` does not depend on
``fb_valid``. It is low during a core reset and until initialization ends:
after the core reset synchronizer releases (cycle 0) it first rises in cycle
129. After that it is low in cycle k+1 only when some lane queue holds more
than 8 events in cycle k.

``occ_level`` has no handshake. An event uses the level of its class that was
sampled at the edge that accepted it.

Grant port
----------

``gnt_valid`` and ``gnt_grant`` hold their value until a beat leaves, at an
edge where ``gnt_ready`` is high and ``gnt_valid`` is not zero. ``gnt_valid``
is one of 0000, 0001, 0011, 0111 and 1111. ``gnt_grant`` bits of slots that are
not valid are undefined. ``gnt_valid`` is low while the core is in reset,
asynchronously from the reset pin.

Grant timing
~~~~~~~~~~~~

For each accepted event with a valid handle, in its lane:

1. The rate update sets the flow's interval (see :doc:`specification`, event
   update).
2. If the flow's credit time lies in a slot after the current one, nothing is
   scheduled. Otherwise the flow's credit time becomes ``now + interval``,
   limited to the reach, and an entry is placed in its slot or the first slot
   that has room within the next 31, never closer than two slots ahead of the
   drain.
3. The drain reaches the slot at its time, or later when it lags, and the
   grant leaves through the merge, in round-robin order across lanes.

Registers
---------

The slave decodes ``ahb_haddr[11:0]``, a 4 KB window. Every register is 32
bits. Only word accesses (``ahb_hsize`` = 2) at word-aligned addresses are
supported. ``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are ignored, and
each beat of a burst is served as a single transfer. Reserved bits read 0 and
ignore writes. A write to a read-only register is ignored and ends with OKAY.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x52434101
     - block identifier
   * - 0x004
     - ``CONFIG``
     - RO
     - 0x00000634 (N = 4)
     - [3:0] lanes N, [7:4] turn bits TB, [11:8] flow-state banks a lane B
   * - 0x008
     - ``CTRL``
     - RW
     - 0
     - [8] ``RAISE_HOLD``, stepping B only; reads 0 and ignores writes in stepping A
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - [0] ``INIT_DONE``, [1] ``INSPECT_BUSY``
   * - 0x010
     - ``NOW``
     - RO
     - 0
     - [23:0] ``now`` in the cycle in which the core performs the read
   * - 0x014
     - ``EVENTS``
     - RW
     - 0
     - accepted events with a valid handle; wraps; a write of any value clears it
   * - 0x018
     - ``DROPPED``
     - RW
     - 0
     - accepted events with a handle of 3,072 or above; wraps; a write clears it
   * - 0x01C
     - ``GRANTS``
     - RW
     - 0
     - grants that left the grant port; wraps; a write clears it
   * - 0x020
     - ``INSPECT``
     - RW
     - 0
     - [11:0] handle; a write starts an inspection of that flow
   * - 0x024
     - ``INSPECT_LO``
     - RO
     - 0
     - bits 31:0 of the inspected flow-state word
   * - 0x028
     - ``INSPECT_HI``
     - RO
     - 0
     - bits 63:32 of the inspected flow-state word
   * - 0x100 + 0x20c
     - ``SHIFT[c]``
     - RW
     - 0x00000402
     - [3:0] ``UP``, [11:8] ``DOWN``: a raise adds ``interval >> UP``, a lower
       subtracts ``interval >> DOWN``
   * - 0x104 + 0x20c
     - ``FLOOR[c]``
     - RW
     - 16
     - [19:0] lowest interval, cycles (1 acts for 0)
   * - 0x108 + 0x20c
     - ``CEIL[c]``
     - RW
     - 15,360
     - [19:0] highest interval, cycles
   * - 0x10C + 0x20c
     - ``START[c]``
     - RW
     - 256
     - [19:0] interval taken for a flow whose stored interval is 0
   * - 0x110 + 0x20c
     - ``THRESHOLD[c]``
     - RW
     - 2,048
     - [11:0] occupancy threshold, in units of 16 of ``occ_level``
   * - 0x114 + 0x20c
     - ``QUANTUM[c]``
     - RW
     - 64
     - [16:0] credit carried by each grant of the class, 64-byte units

c is the class, 0 to 7. Every other offset is unmapped.

The counters count in the core: ``EVENTS`` and ``DROPPED`` at the edge after
the beat sits in the port registers, ``GRANTS`` at the edge after the one at
which a beat leaves. A clear and a count in the same cycle leave the count of that cycle.

Inspection
~~~~~~~~~~

A write of ``INSPECT`` with a valid handle, performed by the core in cycle
k, sets ``INSPECT_BUSY`` from cycle k+1 and sends an inspection to the flow's
lane, where it is pending from cycle k+2 until the lane's read stage takes it. The inspection captures the flow-state word as
the flow has it in the inspection's update cycle (see :doc:`specification`,
flow state) into ``INSPECT_LO`` and ``INSPECT_HI`` and clears
``INSPECT_BUSY``. ``INSPECT_LO`` and ``INSPECT_HI`` hold the word, and
``INSPECT_BUSY`` is clear, from cycle u+2, where u is the inspection's update
cycle. Software polls ``STATUS`` before reading the word. A write
with a handle of 3,072 or above is stored and starts nothing. A write while
``INSPECT_BUSY`` is set is stored and starts nothing.

AHB responses
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - response
   * - mapped register, word access, core out of reset
     - OKAY after wait states; the core performs the access once
   * - ``ahb_hsize`` other than 2, or ``ahb_haddr[1:0]`` not 0
     - ERROR, two cycles, no effect
   * - unmapped offset
     - ERROR, two cycles, no effect
   * - core in reset when the address phase is taken, or while waiting
     - ERROR, two cycles, no effect visible after the reset
   * - near the edges of a core reset
     - The front end sees the core reset up to three ``clk_fabric`` edges
       after ``rst_core_n`` falls, and its end up to three ``clk_core`` and
       then three ``clk_fabric`` edges after it rises. In those windows an
       access may end either way, and an OKAY returns what the core
       performed before the reset.
   * - ``htrans`` IDLE or BUSY
     - OKAY, no wait

``ahb_hreadyout`` is high in the first cycle after ``rst_fabric_n`` is
released, and the first transfer after release is served normally.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two events of one flow in one beat, or in consecutive beats
     - applied in slot order, one per cycle in the lane; the second sees the
       first's interval and credit time
   * - an event and a refresh or inspection of the same flow
     - applied in the order they enter the read stage; refresh and inspection
       go first when they meet in the same cycle
   * - an event and a grant of the same flow
     - a grant issued by the drain in cycle g is seen by an operation whose
       update cycle is g+2 or later
   * - an event whose flow has a grant that is not yet due
     - the interval is updated and no second grant is scheduled
   * - an insert into a full window
     - it waits with its lane frozen. The window stays at the target slot
       until the guard D + 2 passes it, and then moves with the drain;
       ``fb_ready`` falls once that lane's queue holds more than 8 events
   * - a class table write during traffic
     - an event uses the table as it stands when it leaves its data stage, a
       grant takes the quantum as it stands when the merge forms it
   * - an AHB access during a core reset
     - ERROR, nothing written, but for the windows at the reset's edges
       that the AHB responses give
   * - a handle of 3,072 or above
     - dropped, counted in ``DROPPED``, not seen by any lane
   * - unsupported size, misaligned or unmapped address
     - ERROR, nothing written
   * - ``gnt_ready`` low for a long time
     - grants wait in the lane FIFOs and the drains stop; events still enter
       until the wheel windows fill or an entry would land ``2**TB`` turns
       (8 at four lanes) or more past the drain, and then the lane freezes
   * - a counter clear in the cycle of a count
     - the count of that cycle is kept

Pin list
--------

The north edge holds every wide interface, west to east, each field MSB
first:

.. list-table::
   :header-rows: 1

   * - order
     - pins
   * - 1 to 4
     - feedback slot s (0 to 3): ``fb_valid[s]``, then ``fb_event[48s+47]`` down
       to ``fb_event[48s]``
   * - 5
     - ``fb_ready``
   * - 6 to 13
     - occupancy class c (0 to 7): ``occ_level[16c+15]`` down to ``occ_level[16c]``
   * - 14 to 17
     - grant slot s (0 to 3): ``gnt_valid[s]``, then ``gnt_grant[32s+31]`` down
       to ``gnt_grant[32s]``
   * - 18
     - ``gnt_ready``

That is 196 + 1 + 128 + 132 + 1 = 458 pins. The west edge holds, north to
south: ``clk_core``, ``clk_fabric``, ``rst_core_n``, ``rst_fabric_n``, the AHB
pins in the order of the port table, ``scan_en``, ``scan_mode``, ``scan_in[15]``
to ``scan_in[0]`` and ``scan_out[15]`` to ``scan_out[0]``. The layout's pin
script generates this order and the pin check holds the placed design to it.
