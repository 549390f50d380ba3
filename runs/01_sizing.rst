Run 01: first synthesis and lane count
======================================

We synthesized the full RTL of commit 3096c1e at every lane count from 3 to
6, at the slow corner with the functional constraints, to set
``NUM_LANES``. Each run used the project's synthesis script with three
threads.

.. list-table::
   :header-rows: 1

   * - lanes
     - cells
     - registers
     - macros
     - area, um2
     - clock miss estimated by synthesis, ps
   * - 3
     - 70,443
     - 12,841
     - 30
     - 17,806
     - 53
   * - 4
     - 87,185
     - 15,597
     - 32
     - 20,540
     - 57
   * - 5
     - 104,632
     - 18,356
     - 35
     - 23,657
     - 48
   * - 6
     - 118,195
     - 20,916
     - 36
     - 25,864
     - 58

A lane costs about 16,000 cells, a third more than the plan's 12,500. The
position mask and its reservation logic (about 9,500 cells), the grant flags
(about 2,100) and the lane queue with four write ports (about 2,800) are the
larger parts. Nearly every register also carries an inverter (24,840 inverters at six
lanes): the flip-flops used have only an inverted output, and synthesis keeps
each register's polarity for the equivalence checks.

Decision
--------

We set ``NUM_LANES`` to 4, the lane count nearest the requirements' estimate
of 80,000 cells. Six lanes would give 118,000 cells, above the size at which
one flat level of this kit fits the sign-off run on this machine. The
consequences:

- 32 macros instead of 36: six flow-state banks and two wheel macros a lane.
- The grant capacity is 4.48 G grants/s against 3.1 G at line rate, a margin
  of 1.45 for uneven lane loading, where six lanes had 2.2.
- A lane holds 768 flows with 10-bit local indices, so an entry has three
  turn bits and the wheel reaches 7 turns, 7,168 cycles (6.4 us).

The bench's sustained workload measures whether the margin holds
(``FIGURE grants_per_us``).

Not checked here: timing beyond synthesis's own estimate, and any netlist
other than these four.
