Run 04: four-lane layout
========================

The shipped configuration of four lanes was taken through the whole flow on
the RTL of commit 3914c61 with the flow of commit 7e88a61.

.. list-table::
   :header-rows: 1

   * - stage
     - instances
     - utilization
     - setup WNS at SS, ps
     - hold WNS, ps
     - note
   * - placement and repair
     - 95,887
     - 68.1%
     - +50.7
     - (ideal clocks)
     - global placement overflow 0.0999
   * - final report
     - 99,181 and 32 macros
     - 69.9%
     - +26.4
     - +7.9 at FF
     - 0 router violations; 3 gcell edges 3 tracks over the adjusted capacity

Sign-off's timing checks on the final layout (``--only
slack,electrical,clocks,sdc,constrained,exceptions``) all passed, with setup
slack +34.5 ps and hold slack +8.0 ps over both modes and corners. The early
run on the placed design passed lock, placement, sdc, constrained and
exceptions.

The project's own checks on this layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equivalence, synthesized and final netlist against the RTL
     - proved, 30 s and 36 s
   * - scan shift through all 16 chains
     - pass (chains 0 to 14 of 1,024 or 1,025 flops, chain 15 of 68)
   * - SLVT share of cells
     - 6.81%, limit 35%
   * - raised bit at every flow-state macro
     - 24 of 24
   * - starting utilization
     - 63.24%, target 62% (listed as pending)
   * - floorplan check, placed and routed
     - pass
   * - own clock report
     - func passes; shift at the typical corner has 16 SRAM clock pins over
       60 ps, worst 108 ps (listed as pending)

Floorplan: synthesis gave 88,421 cells and 20,525 um2 (8,806 of macros),
so the core at 62% is 257.84 x 127.84 um in a 260 x 130 um die. Four macros
in a column would be 144.6 um tall, so each lane has three columns (banks 0
to 2, the two wheel halves, banks 3 to 5) and a 60.46 um strip with two
channels of about 15 um. The north band is 19.2 um. The lane logic still
spills out of its strip (up to 1,828 of a lane's 2,671 registers at the
first placement); fences stopped global placement and were removed.

The interval loop had +51 ps at placement from repair alone. The layout
constraints now hold paths into each lane's interval register 60 ps inside
the period, and the loop then had +109.5 ps at placement and +91.4 ps at the
final report, against the 60 ps kept for stepping B.

The SRAM clock offset at FF after routing was -12.6 ps minimum, 35.1 ps
median and 130.9 ps maximum, so the macros' 50 ps input hold still rests
mostly on delay cells.

Not run: the whole sign-off (DRC, LVS, power, static drop, gate-level
simulation, crossings and structure).
