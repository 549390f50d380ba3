# Usage: DB=2_1_floorplan.odb TARGET=62 TOLERANCE=1 check_utilization.tcl
read_db $::env(DB)
set block [ord::get_db_block]

# AREAS
# Taps, fill and decaps come with the floorplan and are left out. The scan
# flops swapped in at the floorplan count at the area of the plain flops they
# replaced, so the figure is that of the synthesized cells and macros.
set db [ord::get_db]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {^SDFHx([123])_ASAP7_75t_(L|SL)$} [$master getName] -> drive vt]} {
    set plain [$db findMaster "DFFHQNx${drive}_ASAP7_75t_$vt"]
    set plain_area [expr {[ord::dbu_to_microns [$plain getWidth]] * [ord::dbu_to_microns [$plain getHeight]]}]
    set scan_area [expr {$scan_area + $area - $plain_area}]
    set area $plain_area
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# RESULT
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "cells: %d, %.1f um2 as synthesized, %.1f um2 more after the scan swap" $cells $cell_area $scan_area]
puts [format "macros: %d, %.1f um2" $macros $macro_area]
puts [format "core: %.1f um2" $core_area]
puts [format "utilization with scan flops: %.2f%%" [expr {100.0 * ($cell_area + $scan_area + $macro_area) / $core_area}]]
set target $::env(TARGET)
set tolerance $::env(TOLERANCE)
if {$cells == 0 || abs($utilization - $target) > $tolerance} {
  puts [format "FAIL utilization %.2f%%, not within %g points of %g%%" $utilization $tolerance $target]
  exit 1
}
puts [format "utilization %.2f%%, within %g points of %g%%" $utilization $tolerance $target]
