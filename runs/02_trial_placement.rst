Run 02: trial placement at six lanes
====================================

The first pass of the layout flow ran at six lanes, on a netlist synthesized
while the lane RTL was still being completed, so its figures are those of an
intermediate RTL that was never committed. It proved the floorplan, pin,
macro, grid and scan scripts at full size before the lane count was set.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 112,333 (20,046 flops, 574 clock gates, SLVT 11.5%)
   * - outline
     - die 288 x 144 um, core 285.8 x 141.8 um
   * - utilization
     - 62% at the floorplan, 68.5% after placement and repair
   * - global placement overflow
     - 0.099
   * - scan
     - 20,044 flops swapped, chains 0 to 14 of 1,331 or 1,332 flops, chain 15 of 68
   * - setup WNS at SS, func, before repair
     - -46.1 ps (TNS -451 ps), ``gnt_ready`` to the grant port registers, about 21 cells
   * - setup WNS at SS, func, after repair
     - 0; worst path the interval loop (``r_intv`` to ``t_intv``) at +19.4 ps

Two findings followed. The interval loop is 41 ps short of the 60 ps that the
specification keeps for stepping B, so the lane was restructured (run 03).
The ``gnt_ready`` path passes the grant counter's adder as synthesis built
it; repair closed it here, and it is watched in later runs.

Not run: clock tree, routing, hold, the shift mode and the fast corner.
