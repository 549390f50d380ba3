Run 13: spare cells in stepping A and a metal-only stepping B
=============================================================

What changed since run 12
-------------------------

- Stepping A keeps stepping B's 107 gates and its flop as spare cells, tied
  low and unloaded, fixed beside the registers they serve (specification,
  Spare cells).
- Stepping B's change takes the spares and reconnects pins only. Its
  configuration keeps the base layers with nothing excepted and holds
  ``cells_added`` at 0. ``make check_spares`` counts the spares taken, and
  the own check of macro and clock cell places is gone.
- The written shift constraints time every endpoint in a standalone timer
  (finding V2), and the layout pictures are drawn from the placement
  (finding P1).

The runs were made in the working checkout on 8 threads. The layout was
built from run 12's synthesized netlist (the RTL and synthesis script are
unchanged) in a folder of its own, 234 s from floorplan to GDS, and copied
into the build folder.

Spares in the layout
--------------------

The post-floorplan step added 108 spares and 108 tie cells, and the
utilization check counted them: 62.08% against run 12's 62.03%. The
placement resizer then gave each tied input a tie cell of its own, 352 in
all. After detailed placement the spares moved beside their registers::

  [INFO FLW-0989] 108 spares and 352 tie cells fixed beside their targets, interval selects at most 2.59 um from their registers.

The lanes' hold select gates ended 0.4 to 4.5 um from the centre of their
lane's interval registers, the raised bit's gates 0.3 to 0.8 um from the
raised register, and the register block's spares 0.3 to 1.5 um from the
centre of the bridge registers.
After the tree stage the spare flop hangs on ``clknet_leaf_108_clk_core``,
a leaf of the ungated core tree, and the stitch put it on a chain of
stepping A: 16 chains, traced and shifted in simulation in both steppings.

Stepping B's change
-------------------

The change found every signal in the polarity it needs and took all 108
spares. It added, removed, moved and resized no cell::

  [INFO FLW-0967] 108 spares taken: AND3x1 5 AND3x4 4 AND4x1 2 AO21x1 4 AO22x1 80 AOI221x1 1 INVx1 5 INVx4 1 NAND3x2 4 OR2x2 1 SDFHx1 1
  [INFO FLW-0973] 654 changed nets, 547 of them lose their wires
  [INFO DRT-0199]   Number of violations = 0.

``make check_spares`` found 108 of 108 spares taken, one of them a flop,
within 116 cells and one flop, and 85 other cells with a changed pin (the
80 interval registers, the read register and the raised bit's input gates).
Its test fails a change that takes one spare too many and one that takes a
second flop. Sign-off's frozen check, run alone on the two layouts, kept
ports, pins, pin order, outline, clock tree and base layers: 0 cells added,
removed, resized or moved, 848 nets rerouted.

The first proof of stepping B's final netlist by the project's equivalence
job searched for over 15 minutes and was stopped. The checker pairs
registers by name, and the spare flop keeps its own name. The checker's copy
now gives it the name of the ``CTRL.RAISE_HOLD`` register, and the proof
passes in 45 s.

Interval loop at SS, routed and extracted (``make eco_loop_slack``):

.. list-table::
   :header-rows: 1

   * - stepping
     - worst slack
     - worst path
   * - A
     - +90.1 ps (+115.8 ps placed)
     - to ``lane[3].u_lane.time_interval[12]``
   * - B
     - +39.6 ps
     - to ``lane[0].u_lane.time_interval[1]`` through
       ``spare_lane0_hold_select_n`` (44.6 um from that register) and
       ``spare_lane0_interval_1`` (4.2 um)

The change takes 50.5 ps of the 60 ps that the layout keeps for it. The
worst path runs to the one interval register of lane 0 that placement put
far from the others, so the hold select's complement drives 21 fF and takes
103 ps. On a typical bit (lane 2, bit 7) the spare AO22 adds 33 ps and its
wires 0.2 ps, and the path keeps +80.1 ps.

Hand-off views
--------------

Release 1.0's written shift constraints left 3,364 endpoints unconstrained
in a standalone OpenSTA session. The clock arrival at one gate's output
shows why: with ``scan_en`` held at 1, only the falling edge passes::

  clockgate$_158/GCLK ICGx1_ASAP7_75t_L
  (clk_core v) r ---:--- f 5226.12:5265.45

The layout tool's timer, read with the same constraints, gives both edges
(``(clk_core ^) r 208.16:247.11``) and leaves one endpoint. With
``scan_en`` held at 1 on the scan flops' SE pins instead of the port, the
standalone session passes both edges too. ``make views`` wrote both
steppings' views. Each written SDC reads alone with 0 unconstrained
endpoints in functional mode, and 0 and one listed in shift mode (the data
pin of ``u_ahb_slave.u_core_ready_sync.stage1``, which only the core reset's
maximum delay bounds there). The view check fails on release 1.0's written
shift SDC, 3,363 endpoints and the one listed. The LEF views of A and B are
equal.

Sign-off runs
-------------

Stepping A was recorded with ``signoff run --record`` (115 min). It
wrote the figures to ``runs/signoff.csv`` and gave SIGNOFF FAIL on drc and
lvs alone: the GDS that these checks read had been merged again after the
layout was copied into the build folder, where the merge step's relative LEF
paths no longer resolved, so every cell of the kit became an empty box
(235,214 cells differ between the GDS and the database). The flow's own GDS
was put back, and ``--only drc,lvs`` on it passed. The other 26 checks
passed.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 12
     - run 13
   * - setup slack, worst
     - +36.3 ps
     - +35.9 ps
   * - hold slack, worst (FF)
     - +8.8 ps
     - +8.5 ps
   * - power (estimate)
     - 279.5 mW
     - 279.4 mW
   * - wire length
     - 804,243 um
     - 800,846 um
   * - timed endpoints; excepted
     - 68,924; 3,830
     - 68,926; 3,830
   * - placed cells (sign-off count)
     - not recorded
     - 96,682
   * - SLVT share (``make check_slvt``)
     - 3.69%
     - 7.46%

Stepping B was then recorded the same way on its final layout (89 min):
SIGNOFF PASS, 29 checks. Its frozen check kept ports, pins, pin order,
outline, clock tree and base layers against stepping A's final layout (6 of
6), and its goals passed: 7,635 raises ignored by the bench (at least 1), 0
cells added (at most 0), 0 cells resized and 848 nets rerouted (recorded).
The final netlist was proved equal to the patched RTL (equiv and rtl),
with the spare flop in the place of the ``CTRL.RAISE_HOLD`` register.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - stepping B, run 12
     - stepping B, run 13
   * - verdict
     - SIGNOFF PASS, 30 checks (release bars)
     - SIGNOFF PASS, 29 checks (record)
   * - setup slack, worst
     - +28.8 ps
     - +35.9 ps
   * - hold slack, worst (FF)
     - +8.8 ps
     - +8.5 ps
   * - power; static drop (estimates)
     - 279.6 mW; 1.56%
     - 279.4 mW; 1.56%
   * - wire length
     - 807,115 um
     - 802,816 um
   * - cells added, removed, resized, moved
     - 108, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 351
     - 848

In run 12 stepping B's worst setup path was one of the change's own paths
(+28.8 ps). In run 13 the change's worst path keeps +39.6 ps, so stepping
B's worst setup slack is stepping A's, +35.9 ps.

Sign-off's timing audit took 6,912 s for stepping A and 5,353 s for stepping
B, against 4,466 s in run 12. Its cause was not looked into. A whole
``make release`` would now take about four hours here.

CI (``.ci/run`` in a fresh clone of 61552c5 with an empty home folder)
passed 8 of 8 steps in 16 min, the spare count's test among them, and its
flow rebuilt the same final netlist as the working checkout (equal
checksum). In the same clone, every stepping B step and own check of ``make
signoff`` then passed (``runs/13/fresh_clone_steps.txt``), with stepping
B's final netlist and DEF equal to the working checkout's and the same
figures (utilization 62.08%, 108 spares taken, interval loop +90.1 ps and
+39.6 ps).

Excerpts: ``runs/13/signoff_record_a.txt``, ``runs/13/signoff_drc_lvs_a.txt``,
``runs/13/signoff_record_b.txt`` and ``runs/13/own_checks.txt``.

Not run
-------

The release run of 1.1 (``make release`` in a fresh clone of the release
commit, both sign-off runs under the release bars) has not run. It ran
afterwards as run 14 (``runs/14_release.rst``).
