Ragusa-RCA specification
========================

Ragusa-RCA is the receive credit allocator of a 1.6 Tb/s NIC. It paces the
senders of up to 3,072 receive flows by granting credit in 64-byte units.
Feedback events arrive four per cycle, each event raises or lowers its flow's
credit interval by class rules and, where the flow has no grant pending,
schedules one grant at the flow's next credit time on a calendar wheel. Grants
leave four per cycle. The block is one flat level, ``ragusa_rca``, on ASAP7 at
1.12 GHz (``clk_core``), with a 400 MHz AHB-Lite configuration port on
``clk_fabric``. Ports and registers are specified in :doc:`interface`.

This document is the plan that the RTL, the reference model and the layout
follow. Where it gives a cycle, the RTL and the model must agree to that cycle,
because the bench compares every grant with the model cycle for cycle.

Sizes
-----

``NUM_LANES`` (N) sizes the block, from 3 to 8. The plan had six lanes. The
first synthesis gave about 16,000 cells a lane, and four lanes (87,185 cells,
run 01) come nearest the estimate of 80,000, so the shipped configuration has
N = 4. The figures that follow from N:

.. list-table::
   :header-rows: 1

   * - figure
     - rule
     - N = 4
   * - flows a lane (L)
     - ``ceil(3072 / N)``
     - 768
   * - local index bits (LB)
     - ``clog2(L)``
     - 10
   * - flow-state banks a lane (B)
     - ``ceil(L / 128)``
     - 6
   * - turn bits (TB)
     - ``16 - 3 - LB``
     - 3
   * - wheel reach (R), cycles
     - ``(2**TB - 1) * 1024``
     - 7,168
   * - macros
     - ``N * (B + 2)``
     - 32
   * - grant capacity, G grants/s
     - ``N * 1.12``
     - 4.48, against 3.1 at line rate

Capacity is not the rate that traffic gets. Three lanes' capacity is 8% over
line rate, and the bench's workload, which keeps every lane busy, gets 3,225
grants/us from three lanes (``make lanes3``, run 19), 4% over, against 3,592
from four. The block is sized, laid out and signed off at four lanes only.

A flow's handle ``h`` (12 bits) selects lane ``h mod N`` and local index
``h div N``. The flow-state bank is ``local div 128`` and the word address
``local mod 128``. Handles of 3,072 and above are dropped and counted.

Time
----

``now`` is a 24-bit count of ``clk_core`` cycles. The core is in reset while
the output of its reset synchronizer is low. We call the first cycle after the
edge at which that output rises cycle 0. Every register still holds its reset
value in cycle 0, and ``now`` is 0 in cycle 0 and counts up by one each cycle
after it, wrapping at 2**24.

A wheel slot lasts four cycles. ``cur = now[23:2]`` is the current slot, a
22-bit count. A credit time ``T`` belongs to slot ``T[23:2]``. All slot
arithmetic is modulo 2**22. We write ``a >= b`` for slots when
``(a - b) mod 2**22 < 2**21``.

Throughout this document "cycle k" is the clock period that follows edge k. A
register loaded at edge k shows its new value in cycle k.

Data flow
---------

The receive pipeline runs west to east along the north edge, in pin order:
feedback ports, occupancy, register block, grant ports. Lanes stand side by
side below it.

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ingress and distributor
     - port registers, lane and local index, broadcast to a register above each lane
   * - occupancy stage
     - registers ``occ_level`` every cycle beside its pins
   * - lane queue (N)
     - up to four writes a cycle in slot order, one read, falls through when empty
   * - lane (N)
     - flow-state banks, rate update, credit time, calendar wheel, drain
   * - grant FIFO (N)
     - eight entries above each lane, drained by the merge on credits
   * - merge
     - round-robin over lanes, up to four grants a cycle, output queue
   * - register block
     - control, status, counters, class table, flow inspection
   * - AHB front end and bridge
     - AHB-Lite slave on ``clk_fabric``, request and acknowledge handshake to ``clk_core``
   * - wrappers
     - SRAMs, clock gates and reset synchronizers

Ingress
-------

A beat is accepted at edge 0 when ``fb_ready`` is high, and holds the slots
whose ``fb_valid`` bit is set. The port registers hold it in cycle 0, together
with the occupancy register, which samples ``occ_level`` at every edge. In
cycle 0 the distributor decodes each slot's lane and local index and attaches
``level = occ_level[16c+15 : 16c+4]`` of the event's class c, 12 bits. Invalid
handles are counted here and go no further. At edge 1 each lane's broadcast
register takes the events of that lane, and at edge 2 the lane queue appends
them in slot order. An event written at edge k can be read from the queue in
cycle k.

Feedback flow control
~~~~~~~~~~~~~~~~~~~~~

Each lane queue holds Q = 24 events. ``fb_ready`` is a register. It is high in
cycle k+1 when initialization is done in cycle k and every lane queue holds at
most Q - 16 = 8 events in cycle k. The 16 places cover four beats that can
still arrive after the queue is counted: the one in the broadcast register, the
one in the port registers, the one accepted at edge k+1 and the one that this
``fb_ready`` admits at edge k+2. Pops are not counted, so the rule holds while
a lane is stalled.

Lane pipeline
-------------

A lane runs one operation a cycle through six stages. An operation is an
event, a refresh or an inspection. The cycle numbers are those of an event
that finds its lane idle.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - 0
     - port
     - beat in the port registers, lane decode
   * - 1
     - distribute
     - broadcast register above the lane
   * - 2
     - read
     - operation chosen, flow-state read address to its bank
   * - 3
     - data
     - SRAM data, bank select, bypass, grant flag, class parameters
   * - 4
     - update
     - interval loop, occupancy average, drop count
   * - 5
     - time
     - credit-time loop, reach limit
   * - 6
     - reserve
     - flow-state write-back, reservation loop, mask bit set
   * - 7
     - insert
     - wheel entry written

The wheel entry is written at the edge that ends cycle 7, eight clock periods
after the acceptance edge, which meets the limit of eight cycles.

Flow state
~~~~~~~~~~

Each flow has one 64-bit word. Initialization writes every word to zero.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 19:0
     - interval, cycles between grants
   * - 43:20
     - T, next credit time
   * - 55:44
     - occupancy average, in units of 16 of the class level
   * - 62:56
     - drop count, saturating at 127
   * - 63
     - raised (the spare bit, used by stepping B)

Operation order
~~~~~~~~~~~~~~~

In each cycle in which the pipeline is not frozen the read stage takes, in
this order of priority: a pending refresh, a pending inspection, the head of
the lane queue. An empty cycle passes a bubble.

The pipeline freezes while the reserve stage holds an event that cannot place
its entry. Stages read through reserve then hold their operations, the queue
is not read, and the stages before the reserve stage compute nothing new. The
drain, the queue writes and the grant flags go on.

Every operation's effect is defined as if it were applied at once in its
update cycle, the last cycle in which it sits in the update stage. An
operation sees the complete effect of every older one, including the credit
time that the operation just ahead of it sets in its time cycle. The RTL
meets this with bypasses: an operation in the data stage takes the word of the
youngest older operation of the same flow still in the update, time or reserve
stage in place of the SRAM data. Handle comparisons for the bypass are made in
the data stage and registered, so the interval loop holds only the select.

Grant flags
~~~~~~~~~~~

A grant issued by the lane's drain in cycle g clears its flow's raised bit at
the end of cycle g+1. An operation whose update cycle is g+1 or earlier acts as
if the grant came after it. One whose update cycle is g+2 or later sees the bit
cleared.

The lane keeps one grant flag for each flow in flip-flops. The lane's grant
register (loaded at edge g+1) sets the flag at edge g+2 and clears the raised
bit of every operation of that flow in the update, time and reserve stages in
cycle g+1. An operation in the data stage reads the flag of its flow, clears
the raised bit it carries when the flag is set, and clears the flag at the
edge at which it leaves the data stage. A grant of its flow that sits in the
grant register in that cycle is absorbed the same way and sets no flag. The
cleared bit reaches the SRAM with that operation's write-back. This needs no
write port beyond the pipeline's own and never stalls the drain. In stepping A
every raised bit stays 0, and this path keeps it so.

Event update
~~~~~~~~~~~~

An event of class c with drop bit d and level ``lvl`` finds the flow state S
in its update cycle, and the class parameters that stood in the cycle in which
it left the data stage.

1. ``avg' = S.avg - (S.avg >> 2) + (lvl >> 2)``, 12 bits, which cannot
   overflow.
2. ``drops' = min(S.drops + d, 127)``.
3. ``raise = d or (avg' > THRESHOLD[c])``.
4. ``base = START[c]`` when S.interval is 0, else S.interval.
5. A raise gives ``cand = base + (base >> UP[c])``, 21 bits. A lower gives
   ``cand = base - (base >> DOWN[c])``.
6. ``interval' = max(min(max(cand, FLOOR[c]), CEIL[c]), 1)``. The interval is
   never 0 after an update, so an interval of 0 marks a flow that no event
   has updated yet (a refresh or an inspection keeps it 0).
7. Stepping B, with ``CTRL.RAISE_HOLD`` set: a raise that finds S.raised set
   is ignored and the interval stays S.interval (after step 4), and an applied
   raise sets raised'. In stepping A, and in stepping B with the enable clear,
   raised' is S.raised.

The time stage then decides whether the event schedules a grant. ``now_t`` is
``now`` in the event's time cycle (the last cycle in the time stage), and
``T_s = T[23:2]``.

- When ``T_s`` is after the current slot (``T_s >= cur + 1``), the flow has a
  grant that is not yet due. The event only updates the state, and T stays.
- Otherwise ``T' = now_t + min(interval', R)`` and the event inserts an entry
  whose target slot is ``T'[23:2]``.

A flow therefore has at most one entry that is not yet due, however often its
events come. An event that finds its flow's entry due but not yet granted (a
spill, or grants held back at the port) adds a second entry, and the pacing
holds because T' counts from now.

Refresh and inspection
~~~~~~~~~~~~~~~~~~~~~~

A refresh is requested in each cycle in which ``now[11:0] = 0`` and
initialization is done, and the read stage takes it in that cycle unless the
pipeline is frozen. A request that comes while another still waits behind a
freeze is merged into it, so a freeze of more than 4,096 cycles delays the
refresh round. The bound on stored times below then holds only while the
frozen cycles of one round stay under about 2**22, which only a grant port
held back for milliseconds can break. Inspections wait until initialization is done. It targets the lane's refresh index, which starts at 0
and steps by one each refresh, wrapping at L. In its time cycle it sets
``T' = now_t`` when ``T_s`` is not after the current slot, and changes nothing
else. Every flow is refreshed once in each ``L * 4096`` cycles (at most 2**22),
so no stored time is more than 2**21 + 2**22 behind ``now`` and none can look
ahead across the wrap.

An inspection is started by a write of ``INSPECT`` (see :doc:`interface`). It
captures the word that its flow has in the inspection's update cycle, and
writes the word back unchanged. Both operations write back the word they carry
and insert nothing.

Calendar wheel
~~~~~~~~~~~~~~

The wheel has 256 slots of four entries. Each entry is 16 bits: local index in
the low LB bits, class in the next three, and the turn bits of the reserved
slot in the top TB bits. Entries are held in two 128x64 macros (slot ``s[7]``
selects the macro, ``s[6:0]`` the word, position p is bits ``16p+15:16p``).
A 4-bit position mask for each slot is held in flip-flops, so that the
reservation loop never waits on an SRAM.

Drain
~~~~~

The drain pointer D is the next slot to read, a 22-bit count that is 0 in
cycle 0. Slot D is due when ``cur >= D``.

- **Read.** In cycle k the drain reads slot D when it is due and the word
  register will be free at edge k+1 (it holds no grantable entry, or exactly
  one that is granted in cycle k). At edge k+1 the word register takes the
  slot's mask, the turn ``D[TB+7:8]`` and, in cycle k+1, the SRAM word, and D
  steps by one. The pointer thus moves at most one slot a cycle.
- **Grant.** An entry of the word register is grantable when its mask bit is
  set and its turn bits equal the register's turn. In cycle k the drain grants
  the lowest grantable entry when the lane's grant credit is above zero. At
  edge k+1 the grant register takes it, the mask bits of the slot and of the
  word register are cleared, and the credit counts down. Entries of other
  turns stay in place.

A full slot thus drains at one grant a cycle with its read hidden under the
last grant, and a lane that falls behind catches up at one grant a cycle.

Reservation
~~~~~~~~~~~

An event that inserts reaches the reserve stage with its target slot A. In
each cycle that it sits there, with D as it stands in that cycle:

- The guard is ``G = D + 2``. The window starts at ``W = A`` when
  ``A >= G``, else at G.
- The slots ``W`` to ``W + 31`` are searched in order. A slot is eligible when
  its mask is not full and ``(s - D) mod 2**22 < 2**(TB+8)``, so that no turn
  of the pointer can meet the entry before its own.
- The first eligible slot s wins. The entry takes its lowest free position,
  whose mask bit is set at the edge that ends the cycle, and the turn bits
  ``s[TB+7:8]`` of the slot it actually takes. The word is written in the
  insert stage.
- With no eligible slot, the event waits and the pipeline freezes. The window
  stays at the target slot until the guard D + 2 passes it, and then moves
  with the drain.

The write-back of the flow-state word is made in the cycle in which the
operation leaves the reserve stage.

The guard keeps every wheel write away from the slot that the drain reads:
the entry is written at edge k+2 into a slot at least ``D + 2``, while the
drain reads at most slot ``D + 1`` at that edge. The mask bit is set at edge
k+1 into a slot at least ``D + 2``, after the drain has taken its snapshot of
slot D.

The guard protects the slot but not the SRAM word, because a slot one or more
turns ahead (``D + 256t`` or ``D + 1 + 256t``) shares its word with the slot
being read. An entry that would be written on the edge at which its word is
read goes into a pending write register instead, and is written at the next
edge at which its macro's write port is free and its word is not read. The
drain's word register takes a pending entry from that register in place of
the SRAM data. A later collision flushes or merges the pending write, so one
register is enough. None of this changes a cycle that is seen at the ports.

Reach and the slowest pace
~~~~~~~~~~~~~~~~~~~~~~~~~~

A credit time is never more than R cycles ahead of ``now``. With three turn
bits the wheel reaches 7 turns, 7,168 cycles (6.4 us). A flow paced at the
reach gets one grant of its class quantum each 6.4 us. At the default quantum
of 64 units (4 KB) that is about 5.1 Gb/s, and a smaller quantum sets a
slower pace for its class. Class ceilings above R act as R.

Merge and grant port
--------------------

Each lane's grant register feeds an 8-entry grant FIFO in the north band above
the lane, written at the edge after the grant register is loaded. The lane
starts with 8 credits and spends one for each grant. A pop of its FIFO in
cycle k returns one credit at edge k+2, so no FIFO can overflow.

In cycle k, when the output queue holds at most one beat, the merge takes the
heads of the non-empty FIFOs in round-robin order, starting at lane P, up to
four. Slot i of the beat gets the i-th lane taken. Each grant is formed as
handle ``local * N + lane``, its class, and the class's ``QUANTUM`` as it
stands in cycle k. The beat enters the output queue at edge k+1 and P becomes
the lane after the last one taken. No beat is formed when every FIFO is
empty. P is lane 0 after reset.

The output queue holds two beats. ``gnt_valid`` and ``gnt_grant`` show its
head, and a beat leaves at an edge at which ``gnt_ready`` is high. Both come
from flip-flops beside their pins and pass only the reset gate.

Initialization
--------------

From cycle 0 to cycle 127 each lane writes word n of all its banks in cycle n.
The done flag rises in cycle 128, so ``fb_ready`` first rises in cycle 129.
The wheel needs no initialization, because every position mask resets to 0.

Register block and bridge
-------------------------

The register block runs on ``clk_core``. The class table feeds every lane and
the merge. A register written in core cycle k holds its new value from cycle
k+1.

The AHB front end runs on ``clk_fabric``. It registers the address phase,
decodes the address and size, and answers an unsupported or unmapped access
with a two-cycle ERROR response at once. Other accesses cross to ``clk_core``
by a four-phase handshake:

1. The front end captures ``hwdata`` at the end of the first data-phase cycle
   and, once the synchronized acknowledge is low, raises ``req`` with address,
   direction and data held in flip-flops.
2. The core synchronizes ``req`` through two flip-flops. At the first core
   edge at which the second stage is high, ``ack`` is low and the core was
   out of reset at the edge before, the core performs the access (a write
   updates its register, a read loads ``rdata``) and sets ``ack``.
3. The front end synchronizes ``ack`` through two flip-flops. When it sees it
   high it loads ``hrdata`` from ``rdata``, ends the transfer with OKAY and
   lowers ``req``.
4. The core lowers ``ack`` when the synchronized ``req`` is low.

``rdata``, address and data are held stable while they cross, so they are
sampled under the handshake without synchronizers. The constraints time them
with a maximum delay of one core period and no hold check, which holds only
while they are stable for as long as the other side may sample them: the
request bus (address, direction and data) must not change while ``req`` is
high, and ``rdata`` must not change while ``ack`` or either stage of the
front end's ``ack`` synchronizer is high, since the front end loads
``hrdata`` on its synchronized copy of ``ack``. A core reset clears ``ack``
while that copy can still be high, so the core performs no access from the
second core edge of a core reset to the first edge after it ends, and an
access at the first edge is never acknowledged, since that edge clears
``ack``. The bench checks both rules with a probe on each side of the
bridge (``make check_bridge_hold``), which fails on a copy of the front end
that raises ``req`` one edge before it takes ``hwdata``, on a copy of the
core side that loads ``rdata`` in every cycle, and on a copy whose core side
performs accesses during a core reset. A directed bench (``make
check_bridge_reset_read``) sweeps the fall of ``rst_core_n`` across a read
in steps of a fifth of a core period, and every read must end ERROR or OKAY
with the value read; it fails on that last copy.

Resets
------

Both resets are active low and assert asynchronously. Each must be held for at
least 20 ns, eight ``clk_fabric`` cycles and 22 ``clk_core`` cycles, with both
clocks running.

.. list-table::
   :header-rows: 1

   * - reset
     - release
     - what it clears
   * - ``rst_core_n``
     - any time; synchronized by two flip-flops on ``clk_core``
     - every ``clk_core`` register, both ports' state, the class table, the
       lanes; the flow-state words are rewritten by initialization
   * - ``rst_fabric_n``
     - synchronous to ``clk_fabric``, as AHB requires
     - the AHB front end and the fabric side of the bridge

The core synchronizer's output asserts with the pin. It gates ``fb_ready`` and
``gnt_valid`` beside their pins, so neither stays high into the first edge of
a reset. The front end takes ``rst_fabric_n`` directly as its synchronous
reset, so it is out of reset for the first transfer after release.

A second synchronizer on ``clk_fabric`` gives the front end the core's reset
state. Its flip-flops take no reset, so they follow the core through a
fabric reset. While it shows the core in reset, a new access ends with ERROR, and a
pending access is aborted with ERROR and ``req`` is lowered. An access that
the core performed before the reset is undone by the reset itself, so no
access is repeated, and none completes with OKAY without being performed.

A reset of ``rst_fabric_n`` alone lowers ``req``. The core then lowers
``ack``, and the 20 ns minimum lets the acknowledge fall before the front end
leaves reset, so the first access after release cannot see a stale
acknowledge. The core keeps its table and traffic runs on.

The minimum length is set by the core reset crossing into the fabric domain
(three ``clk_fabric`` edges), the abort (one more) and ``req`` falling through
the core synchronizer (three ``clk_core`` edges) before the core leaves reset:
about 13 ns, rounded up to 20 ns.

Test
----

Full scan has 16 chains, 0 to 14 on ``clk_core`` and 15 on ``clk_fabric``,
stitched by location. Flops are swapped for scan flops after the floorplan. No
chain ends on a synchronizer's first stage. Clock gates are inferred by
synthesis from enables, the register files' gates are instantiated (Clocks),
and every gate takes ``scan_en`` on its test pin. ``scan_mode``
bypasses the reset synchronizers, so that the resets are controlled from their
pins in test. In ``shift`` both clocks run at 100 MHz.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty setup, hold
     - domain
   * - ``clk_core``
     - 892.8 ps (1.12 GHz)
     - 27 ps, 8 ps
     - lanes, distributor, merge, register block, core side of the bridge
   * - ``clk_fabric``
     - 2.5 ns (400 MHz)
     - 75 ps, 8 ps
     - AHB front end, fabric side of the bridge

The clocks are asynchronous. The crossings are the two handshake signals and
the reset state, each through a two-flop synchronizer, and the held address,
data and read data, which are qualified by the handshake. Each is bounded in
the constraints by a maximum delay of one ``clk_core`` period.

The register files' clock gates are hung on the clock ahead of the registers
that feed the macros, so that the 50 ps hold of the macro inputs is met by skew
instead of by buffers. The gates have a tree of their own, rooted on the clock
port's net beside the register tree's first buffer. Both trees cross the die from the west-edge
pin, so alone they would end at about the same time; the register tree
therefore gets delay buffers at its root, common to every register path,
until the macros' clock leads the median flop that feeds them by 40 ps. The
offset is set and measured at the macro pins, behind the gates, at the fast
corner with OCV, where it is smallest (late macro clock against early flop
clock).

Register-file clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~

Each register file's read clock and write clock pass through a clock gate of
their own, so that a pin sees an edge only in a cycle in which its port may be
used. The gates are instantiated in the macro wrapper (``rca_sram_128x64``,
through ``rca_clock_gate``). Each gate enable is formed from flops and is a
superset of the macro's own enable, which keeps the exact choice:

.. list-table::
   :header-rows: 1

   * - macro and port
     - gate enable
     - macro enable adds
   * - bank k, read
     - ``read_valid`` and bank k selected by ``read_local``
     - ``advance``, no read collision
   * - bank k, write
     - not ``initialized``, or ``reserve_valid`` and bank k selected by
       ``reserve_local``
     - ``advance``
   * - wheel macro k, read
     - ``due`` and bit 7 of ``drain_slot`` equal to k
     - the drain's word test (``drain_read``)
   * - wheel macro k, write
     - ``insert_write`` with bit 7 of its index equal to k, or
       ``pending_valid`` with bit 7 of its index equal to k
     - no collision with the drain read (``insert_direct``,
       ``pending_write``)

Every read and write of release 1.1 keeps its edge, because each macro enable
implies its gate enable (the wrapper asserts this in simulation). The power-on
writes of cycles 0 to 127 find every bank's write gate open until
``initialized``, the pending wheel write finds ``pending_valid``, and every
drain read finds ``due``. Without an edge a macro holds its read data, as it
does with ``ren_in`` low, so the data held between reads is unchanged.

After initialization a lane's ``read_local`` selects one bank and its
``reserve_local`` one, so at most two of the six banks' twelve clock pins see
an edge in a cycle. A lane's two wheel macros see at most one read and two
writes, three of their four pins.

The enables leave out ``advance``, which the reservation loop forms late, the
read collision, and the wheel's ``drain_read``, which comes from the wheel's
own read data. A gate's clock pin is one gate delay ahead of the macro pin and
its enable setup is about 50 ps, so these signals would lose 55 to 60 ps on the
gate where the block has about 36 ps. ``make gate_enable_slack`` reports the
worst setup slack at SS of the gate enables beside the macros' own ``ren_in``
and ``wen_in``, in both modes.

The gate cell is ``ICGx8DC``. Into the 25 fF macro pin and a few micrometres of
wire its output slew is about 28 ps at TT and 45 ps at SS, against the 60 ps
clock-pin limit at TT and the macro's 227 ps maximum transition at SS.
``ICGx1``, the register gates' cell, would give about 175 ps at TT. The gate's
clock to output, about 30 ps at SS and 15 ps at FF, lies in the macros' branch
of the clock: its setup is counted in the enable's budget, and at FF its delay
is part of what the register tree's root delay offsets.

The tree stage takes the gates off the clock before the register tree is
built, finding them as the gates that drive a register-file clock pin, and
hangs their clock pins on the register files' own tree. ``make
check_sram_gates`` checks on the final layout that every register-file clock
pin hangs alone on a gate and that the gate hangs on a tree buffer.

The gates' test pins are tied low in the RTL and the scan swap moves them onto
``scan_en`` with every other gate, so in shift the register files see every
clock edge, as in release 1.1. Their writes then follow ``wen_in`` from the
shifting flops and the contents are lost. The macros are not on the chains
and no scan pattern reads them. The core reset that follows test rewrites
every flow-state word in cycles 0 to 127.

Timing budget
-------------

At SS, 0.63 V and 100 C, the period of 892.8 ps loses 27 ps to uncertainty,
about 25 ps to clock-path OCV and about 100 ps to the scan flop's clock to
output and setup. With 5% late derate on the data path about 700 ps remain for
logic and wire, 16 to 19 gate levels. Every input is registered beside its
pin: the feedback inputs have 893 - 360 ps and the occupancy inputs 893 - 450
ps, less the wire to the first flop. The grant outputs and ``fb_ready`` come
from flip-flops beside their pins.

The three one-cycle loops:

- **Interval loop** (update stage): bypass select, shift, 21-bit add, clamp.
  The bound compares are made beside the add, and the loop must keep 60 ps of
  slack at placement for the stepping B gate.
- **Credit-time loop** (time stage): bypass select of T, slot compare with
  ``now``, select of T' from ``now_t + interval'``, which is formed beside it.
- **Reservation loop** (reserve stage): the window mask is decoded from the
  registered target beside the loop, the first eligible slot is found in place
  by a segmented prefix over the 256 full flags, and the winner's mask bit is
  set. There is no rotate in the loop.

Floorplan
---------

The outline is a 2:1 rectangle sized for 62% starting utilization: the cells
that placement starts from, at their own area (scan flops, clock gates and tie
cells included, taps and fill left out), and the macros over the core. The
four-lane netlist after the scan swap has 21,891 um2 (12,902 of cells and
8,989 of macros), so the core is 265.68 x 132.84 um (492 rows) and the die
267.84 x 135.0 um. Run 10 derives the regions from that netlist, and run 16
narrows the west column:

.. list-table::
   :header-rows: 1

   * - region
     - size
     - reason
   * - west column
     - 4.32 um wide
     - the buffers of the west pins; the AHB front end, bridge and reset
       synchronizers (about 140 um2 of cells) are placed by their loads
   * - north band
     - 21.6 um (80 rows)
     - port, broadcast and queue registers, about 2,970 um2 of cells, at 55%
       of its rows, close to the lanes' density
   * - lane strip
     - 65.34 um wide, 111.24 um tall
     - three macro columns of 8.36 um and two channels of about 20 um, about
       2,330 um2 of cells a lane at 46% of the rows outside the macros
   * - macro stack
     - three macros of 33.6 um on a 38.61 um pitch, with 4.86 um channels
     - the stack of 110.97 um fills the strip under the north band, and the
       channels carry horizontal wires across the columns on M2 and M4
   * - supply mesh
     - M7 to M9 at a 10.8 um pitch
     - every macro column has a strap pair within 5.4 um, which kept the
       drop under 3% (run 05)

- Each lane is a vertical strip under the north band. Its macros stand in
  columns turned so that their pin edges face the lane's logic, and the
  columns of neighbouring lanes stand back to back.
- The north band holds the port and broadcast registers and the lane queues
  between the feedback and the occupancy pins, the occupancy stage under its
  pins, and the merge and the grant port under the first grant pins. Any
  feedback or grant slot carries any lane, so no lane order follows the
  pins. In run 16 the grant FIFOs of lanes 0 and 1 stand in their lanes'
  strips, those of lanes 2 and 3 in the band beside the merge, and the
  register block mostly in strip 2 below the occupancy pins.
- The west column holds the west pins' buffers. The AHB front end, the
  bridge and the reset synchronizers are small and are placed by their loads.
- No fence holds a lane in its strip. A lane's flag array (768 flops) and
  wheel mask (1,024 flops) reach the rest of the lane through few nets, so
  placement puts them in whatever rows are free. With a west column of 16 um
  (run 14) it filled the column's free rows with lane 0's wheel mask and the
  band over strip 0 with lane 1's flags, and only 55% of lane 0's cells and
  33% of lane 1's stood in their own strips. With 4.32 um (run 16) those
  shares are 86% and 73%, the routed wire is 1.9% shorter and setup slack
  at the flow's final report 20 ps better.
- Signals route on M1 to M7.
- Stepping B's spare cells join the netlist right after the floorplan's
  dead-logic removal, which would take out any unloaded cell that synthesis
  handed over, so the utilization check counts them. Their only nets are
  ties until then, so placement puts them anywhere. Right after detailed
  placement has set the registers' places, each spare moves to the nearest
  free sites beside the registers it serves, with its tie cells next to it,
  and is fixed there. Before that, each lane's hold select, its complement
  and the raised bit's spare get their ``state_raised`` inputs (Spare
  cells). The later repair, tree and routing stages work around the spares
  (``flow/fixed_place.tcl``).

Power
-----

The grid uses M1 and M2 rails, straps on M5 to M7, and a mesh on M8 and M9
whose straps are the block's supply pins. Each macro's M4 stripes are joined
by M5 straps across it. Static drop must stay under 3% on each rail with each
macro at 1.2 mW, at the power of the sustained workload.

The block's power under the sustained workload must stay at or under 160 mW at
TT. In release 1.1 the register files' clock pins took about 192 mW: the
Liberty charges 1.345 pJ on every edge of ``rclk`` and ``wclk`` whatever the
macro does, and every pin saw every edge. With the clock gates, a lane's
sixteen register-file clock pins see at most five edges a cycle, which bounds
their energy near 60 mW.

Stepping B
----------

Once a flow's interval is raised, further raises are ignored until its next
grant, which counts when the lane issues it to the merge. The raised bit holds
that state and ``CTRL.RAISE_HOLD`` enables it. Stepping A carries the bit
through the pipeline and the bypass, writes it back as read and clears it at
each grant, so synthesis keeps that path. The change for stepping B is the set
of the bit on an applied raise, the gate that ignores a raise while the bit is
set, and the enable flop with its register decode.

The change is a script on the routed stepping A database, so it is sized
by the gates it needs there. Synthesis has merged each time stage register's
load enable, reset and input select into one or two complex gates, and no net
carries the RTL's ``next_interval``. The hold therefore acts at the register
input. Each interval bit takes ``state_base`` through a 2:1 select built as
an AO22, whose select is the AND of the stage's load enable (advance out of
reset), ``CTRL.RAISE_HOLD``, ``raise``, ``state_raised`` and
``update_event``. Outside a load the select is 0 and the register keeps what
stepping A gives it. The load enable arrives late from the reservation loop,
so the early terms are joined first and the select and its complement are
made side by side from them. The raised bit's input gate reads
``state_raised`` through an AO21 that adds the applied raise. The bridge's
read register loads through a clock gate on the access strobe, so the
read-back term needs only the offset decode.

.. list-table::
   :header-rows: 1

   * - part
     - gates
     - count
   * - hold select of a lane
     - AND3 of the early terms, AND3 and NAND3 with the load enable
     - 3 x 4
   * - interval bits
     - AO22 for each of 20 bits
     - 20 x 4
   * - raised bit set
     - inverter for ``update_valid``, AO21
     - 2 x 4
   * - write decode and register input
     - AND3 (offset bits 6, 3, 2), AND4, inverter, AOI221
     - 4
   * - enable output and read-back
     - inverter, AND4, OR2
     - 3
   * - total
     - 107 gates and the ``SDFH`` register
     - 108 cells

The change may take at most 116 cells, one of them a flop. This is the 108
above and up to eight inverters or buffers, which a layout can need where one
of the found signals is carried only in the opposite polarity. On stepping
A's layout every found signal is carried in the polarity that the change
needs (run 13), so the 108 cells are all.

Stepping A ships first, and by the time the change is approved its base
layers are fixed. The change therefore adds, removes, moves and resizes no
cell. It takes the spare cells that stepping A keeps for it (Spare cells),
moves their input pins from their tie cells to the found signals (the
three ``state_raised`` inputs of each lane stay where stepping A wired
them), moves the
interval registers' and the read register's data pins and the raised bit's
input gates to the spares' outputs, and routes only the changed nets again.
Stepping B then differs from stepping A in the metal and via layers alone,
which sign-off's frozen check holds (``base_layers``). The spares that the
change takes are counted by ``make check_spares``, against 116 cells and one
flop.

Spare cells
-----------

Stepping A carries the gates of stepping B as spare cells whose outputs are
unloaded. The
mix is the gate list above and nothing else: each of the 108 spares serves
one gate of the change, and no general reserve is kept, because every cell
must serve a function and the die goal leaves no room for one. The spares
take 14.4 um2 and their tie cells 15.4 um2, together under 0.1 point of
starting utilization.

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - gate of stepping B
     - place
   * - ``spare_laneN_interval_B`` (20 a lane)
     - AO22x1
     - select of interval bit B
     - beside ``time_interval[B]``
   * - ``spare_laneN_raise_enable``
     - AND3x1
     - early terms of the hold select
     - amid the lane's interval registers
   * - ``spare_laneN_hold_select``, ``spare_laneN_hold_select_n``
     - AND3x4, NAND3x2
     - the hold select and its complement
     - amid the lane's interval registers
   * - ``spare_laneN_valid``, ``spare_laneN_raised_set``
     - INVx1, AO21x1
     - ``update_valid`` inverter, raised bit set
     - beside ``time_raised``
   * - ``spare_regs_address_decode``, ``spare_regs_write_enable``,
       ``spare_regs_write_enable_n``, ``spare_regs_hold_next``
     - AND3x1, AND4x1, INVx1, AOI221x1
     - write decode and register input
     - amid the bridge registers that the decode reads
   * - ``spare_regs_hold_out``, ``spare_regs_read_select``,
       ``spare_regs_read_merge``
     - INVx4, AND4x1, OR2x2
     - enable output and read-back
     - amid the bridge registers
   * - ``spare_regs_raise_hold``
     - SDFHx1
     - ``CTRL.RAISE_HOLD``
     - amid the bridge registers

Every spare input but three a lane is tied low through a ``TIELOx1`` cell,
and every output is unloaded. The floorplan gives each spare one tie cell,
and the placement resizer splits them further (356 tie cells for 381 tied
inputs in run 17). Every tie cell is fixed next to its spare, so the change
only has to cut its short wire.

The three others are the inputs by which stepping B hangs each lane's hold
select (``C`` of the AND3x4 and of the NAND3x2) and the raised bit's spare
(``B`` of the AO21x1) on the lane's ``state_raised`` net. Stepping B may
resize no cell, so the net's driver must be sized in stepping A for those
loads: in run 16 stepping A drove lane 1's net with an OAI22xp33 for its own
two loads, and stepping B left six pins at 332.8 ps of slew at SS against
320. Right after detailed placement, stepping A therefore finds each lane's
``state_raised`` net by its function, as the change does (Stepping B), and
connects the three inputs to it; the tie cells that served only them go.
The repairs that follow then size the driver for them, or put the hold
selects behind a buffer of their own where the net is on a critical path
(lane 0 in run 17), and stepping B keeps the net that each input has. The
hold selects' other inputs stay tied low, so both hold a constant; the
AO21x1's output follows ``state_raised`` and drives nothing. In run 17 those
pins see 146 to 166 ps of slew at SS in stepping B. The spare flop's clock pin is on the core
clock's port net when it enters, so the tree gives it an ungated
``clk_core`` leaf, which clocks ``CTRL.RAISE_HOLD`` whatever the clock gates
do. Its data input is tied and its output feeds only the next scan input: the
stitch puts it on a chain as if it stood at its final place, so stepping B
keeps stepping A's chain lengths.

The interval loop is one cycle, and stepping B puts one gate into each of its
bits. The layout holds paths into the interval registers 60 ps inside the
period for this gate. At SS an AO22x1 beside its register takes 26 to 30 ps
(20 ps input slew, 0.7 to 1.4 fF), so about 30 ps of the reserve remain for
wire. Each micron between a spare and its register adds about 0.2 fF to the
spare's output and as much to the gate that drives the register today, about
2 ps at SS. Half of the remaining 30 ps, 15 ps, is allowed for these wires,
which gives 5 um (``SPARE_MAX_DISTANCE``). The other half is for the select
net, which spans the lane's 20 interval registers. The flow stops when an
interval select ends farther than 5 um from its register.

RTL freeze
----------

The RTL of stepping A is frozen at commit b5b8871, whose last change kept the
core reset's scan bypass in a gate of its own (the whole sign-off run on run
04's layout found the raw reset reaching 11,800 registers in functional mode
through gates where synthesis had folded the bypass). A later change to
``rtl/`` needs a reason from a report, a review or a failing test, and names
it in its commit. Stepping B is an engineering change on the frozen design:
its RTL change is a patch applied to a copy, and ``rtl/`` stays as frozen.

Release 1.2 changes the RTL once after b5b8871, for power. Sign-off's power
report of release 1.1 put 235.6 of 279.4 mW in the register files, most of it
the clock-pin energy of edges in which a macro neither reads nor writes. The
macro wrapper gains a clock gate on each clock pin (``rca_clock_gate``), and
the lane and wheel form the gate enables (Register-file clock gates). The
function, the pipeline and the grant trace are unchanged, and stepping B's
patch applies to the new sources as before.

After release 1.2 the RTL changes for two failing tests. The merge's rank is
at least three bits wide (commit 05556f0; ``make lanes3`` failed on repeated
grants at three lanes), and the bridge's access waits for the core reset as
the core clock registers it (commits 89305be and 022d004; ``make
check_bridge_reset_read`` failed on reads that ended OKAY with a reset
value). Stepping B's patch applies to the new sources as before.
