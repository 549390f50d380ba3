source [file join [file dirname [info script]] pin_order.tcl]

# EDGES
set die [[ord::get_db_block] getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_top [ord::dbu_to_microns [$die yMax]]
set west_column $::env(WEST_COLUMN_WIDTH)

# NORTH PINS
# The wide interfaces spread over the lanes, east of the west column, on
# vertical M5 tracks.
set north [north_pins]
set north_first [expr {$die_left + $west_column}]
set north_pitch [expr {($die_right - 2.0 - $north_first) / ([llength $north] - 1)}]
set north_pitch [expr {floor($north_pitch / 0.048) * 0.048}]
set index 0
foreach pin $north {
  set x [expr {$north_first + $index * $north_pitch}]
  place_pin -pin_name $pin -layer $::env(NORTH_PIN_LAYER) -location [list $x $die_top] \
    -pin_size {0.024 0.192} -force_to_die_boundary
  incr index
}

# WEST PINS
# Clocks and resets first, then AHB and scan, from the north end of the west
# edge down, on horizontal M4 tracks.
set west [west_pins]
set west_first [expr {$die_top - $::env(NORTH_BAND_HEIGHT) / 2.0}]
set west_pitch 0.384
set index 0
foreach pin $west {
  set y [expr {$west_first - $index * $west_pitch}]
  place_pin -pin_name $pin -layer $::env(WEST_PIN_LAYER) -location [list $die_left $y] \
    -pin_size {0.192 0.024} -force_to_die_boundary
  incr index
}
