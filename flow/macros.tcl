# LANE STRIPS
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set lanes $::env(NUM_LANES)
set strip_first [expr {$core_left + $::env(WEST_COLUMN_WIDTH)}]
set strip_width [expr {($core_right - $strip_first) / $lanes}]

# MACROS BY LANE
# Flow-state banks come first in each lane, wheel halves after them.
set lane_macros [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne $::env(LANE_MACRO_MASTER)} continue
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp $::env(LANE_REGEX) $name -> lane]} {
    utl::error FLW 901 "macro $name matches no lane"
  }
  if {[regexp $::env(WHEEL_REGEX) $name -> index]} {
    set key [expr {100 + $index}]
  } elseif {[regexp $::env(BANK_REGEX) $name -> index]} {
    set key $index
  } else {
    utl::error FLW 902 "macro $name is neither a flow-state bank nor a wheel half"
  }
  dict lappend lane_macros $lane [list $key $inst]
}

# COLUMNS
# A lane has three columns: banks 0 to 2 at the west side of its strip, banks
# 3 to 5 at the east side and the two wheel halves in the middle, from the
# core's south edge. The west column is mirrored so its pin edge faces east
# into the lane, and the others keep R0 so their pins face west, which puts
# neighbouring lanes' columns back to back.
proc grid_x {x} {
  # An R0 column has its pins in the macro's first 24 nm. The router reaches
  # them cleanly from the M5 tracks 18 nm outside that edge and 30 nm inside
  # it, which holds every 0.432 um on the site grid.
  global core_left
  expr {$core_left + 0.054 + floor(($x - $core_left - 0.054) / 0.432) * 0.432}
}

proc grid_x_mirrored {x} {
  # A mirrored column has its pins in the macro's last 24 nm. With the macro's
  # west edge on the core's 0.432 um grid the router reached them cleanly;
  # with that edge 0.108 um west of the grid, the pins' M4 stubs broke the
  # spacing to the macro's own supply shapes (1,503 violations on one column).
  # The column moves east, into its lane, onto the grid.
  global core_left
  expr {$core_left + ceil(($x - $core_left) / 0.432 - 1e-9) * 0.432}
}

set column_size $::env(MACRO_COLUMN_SIZE)
dict for {lane entries} $lane_macros {
  set ordered [lsort -integer -index 0 $entries]
  set strip_left [expr {$strip_first + $lane * $strip_width}]
  set strip_right [expr {$strip_left + $strip_width}]
  set position 0
  foreach entry $ordered {
    set inst [lindex $entry 1]
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set column [expr {$position / $column_size}]
    set row [expr {$position % $column_size}]
    switch -- $column {
      0 {
        set x [grid_x_mirrored [expr {$strip_left + $::env(MACRO_BACK_GAP) / 2.0}]]
        set orient MY
      }
      1 {
        set x [grid_x [expr {$strip_right - $width - $::env(MACRO_BACK_GAP) / 2.0}]]
        set orient R0
      }
      default {
        # The middle column stands a grid step east of the strip's centre,
        # so that its west pin edge faces the wider part of the lane.
        set x [grid_x [expr {$strip_left + ($strip_width - $width) / 2.0 + 0.432}]]
        set orient R0
      }
    }
    set y [expr {$core_bottom + $row * (ceil($height / 0.27) * 0.27 + $::env(MACRO_STACK_GAP))}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    incr position
  }
}

