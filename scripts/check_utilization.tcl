# Usage: DB=2_1_floorplan.odb TARGET=62 TOLERANCE=1 check_utilization.tcl
read_db $::env(DB)
set block [ord::get_db_block]

# AREAS
# Every cell that placement starts from counts at its own area, the scan
# flops swapped in at the floorplan, clock gates and tie cells included. Taps,
# fill and decaps come with the floorplan and are left out.
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match SDF* [$master getName]]} {
    set scan_area [expr {$scan_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# RESULT
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "cells: %d, %.1f um2, of which scan flops %.1f um2" $cells $cell_area $scan_area]
puts [format "macros: %d, %.1f um2" $macros $macro_area]
puts [format "core: %.1f um2" $core_area]
set target $::env(TARGET)
set tolerance $::env(TOLERANCE)
if {$cells == 0 || $macros == 0 || $scan_area == 0.0 || abs($utilization - $target) > $tolerance} {
  puts [format "FAIL utilization %.2f%%, not within %g points of %g%%" $utilization $tolerance $target]
  exit 1
}
puts [format "utilization %.2f%%, within %g points of %g%%" $utilization $tolerance $target]
