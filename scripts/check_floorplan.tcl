# Usage: DEF=... LEFS=... FLOW_CONFIG=flow/config.mk [STAGE=floorplan|place] openroad -exit check_floorplan.tcl
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

# FLOW SETTINGS
set settings [dict create]
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config
foreach name {NUM_LANES MACROS_PER_LANE WEST_COLUMN_WIDTH MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MIN_ROUTING_LAYER MAX_ROUTING_LAYER LANE_REGEX LANE_MACRO_MASTER SCAN_SYNC_FIRST_REGEX} {
  if {![dict exists $settings $name]} {
    fail "flow setting $name is missing"
    dict set settings $name 0
  }
}

# ROUTING LAYERS
if {[dict get $settings MIN_ROUTING_LAYER] ne "M2" || [dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
  fail "signal layers are [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], not M2 to M7"
}
set top_level [[[$block getTech] findLayer M7] getRoutingLevel]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    if {[$layer getRoutingLevel] > $top_level} {
      fail "net [$net getName] routes on [$layer getName]"
      break
    }
  }
}

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    lappend cells $inst
  }
  # Fill and decap cells of the finish stage are not counted.
  if {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "utilization %.1f%% (%.0f of %.0f um2), %d cells, %d macros" $utilization $cell_area $core_area [llength $cells] [llength $macros]]
set util_max [expr {$stage eq "floorplan" ? 66.0 : 75.0}]
if {$utilization < 55.0 || $utilization > $util_max} {
  fail [format "utilization %.1f%% outside 55%% to %.0f%%" $utilization $util_max]
}

# MACROS
# Each macro stays in its lane's strip, and its pin edge (west at R0) faces
# the middle of the strip.
set lanes [dict get $settings NUM_LANES]
set strip_first [expr {[um [$core xMin]] + [dict get $settings WEST_COLUMN_WIDTH]}]
set strip_width [expr {([um [$core xMax]] - $strip_first) / $lanes}]
set expected_macros [expr {$lanes * [dict get $settings MACROS_PER_LANE]}]
if {[llength $macros] != $expected_macros} {
  fail "[llength $macros] macros, expected $expected_macros"
}
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
    continue
  }
  if {![regexp [dict get $settings LANE_REGEX] $name -> lane]} {
    fail "macro $name has no lane index"
    continue
  }
  set box [$inst getBBox]
  set center [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  set strip_left [expr {$strip_first + $lane * $strip_width}]
  if {[um [$box xMin]] < $strip_left - 0.01 || [um [$box xMax]] > $strip_left + $strip_width + 0.01} {
    fail "macro $name lies outside the strip of lane $lane"
  }
  set faces [dict get {R0 west MY east R180 east MX west} [$inst getOrient]]
  set wanted [expr {$center < $strip_left + $strip_width / 2.0 ? "east" : "west"}]
  if {$faces ne $wanted} {
    fail "macro $name ([$inst getOrient]) faces $faces, its lane's logic is to the $wanted"
  }
}

# KEEP-OUTS
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set left [expr {[um [$box xMin]] - $halo_x + 0.001}]
  set right [expr {[um [$box xMax]] + $halo_x - 0.001}]
  set bottom [expr {[um [$box yMin]] - $halo_y + 0.001}]
  set top [expr {[um [$box yMax]] + $halo_y - 0.001}]
  foreach cell $cells {
    if {![$cell isPlaced]} continue
    set cell_box [$cell getBBox]
    if {[um [$cell_box xMax]] > $left && [um [$cell_box xMin]] < $right && [um [$cell_box yMax]] > $bottom && [um [$cell_box yMin]] < $top} {
      incr intruders
      if {$intruders <= 5} {
        fail "cell [$cell getName] lies in the keep-out of [$inst getName]"
      }
    }
  }
}
if {$intruders > 5} {
  fail "$intruders cells in macro keep-outs in all"
}

# PINS
source [file join [file dirname [info script]] .. flow pin_order.tcl]
set die [$block getDieArea]
proc pin_box {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [[$box getTechLayer] getName]]
    }
  }
  return {}
}
set north [north_pins]
set west [west_pins]
if {[llength $north] != 458} {
  fail "[llength $north] north pins, expected 458"
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {[llength $north] + [llength $west] != $signal_ports} {
  fail "the pin lists hold [expr {[llength $north] + [llength $west]}] ports, the design $signal_ports"
}
set last -1e9
foreach name $north {
  set box [pin_box $block $name]
  if {$box eq {}} {
    fail "north pin $name is missing or unplaced"
    continue
  }
  lassign $box x0 y0 x1 y1 layer
  if {abs($y1 - [um [$die yMax]]) > 0.001 || $layer ne "M5"} {
    fail "pin $name is not on the north edge on M5"
  }
  if {$x0 <= $last} {
    fail "north pin $name is out of order"
  }
  set last $x0
}
set last 1e9
foreach name $west {
  set box [pin_box $block $name]
  if {$box eq {}} {
    fail "west pin $name is missing or unplaced"
    continue
  }
  lassign $box x0 y0 x1 y1 layer
  if {abs($x0 - [um [$die xMin]]) > 0.001 || $layer ne "M4"} {
    fail "pin $name is not on the west edge on M4"
  }
  if {$y0 >= $last} {
    fail "west pin $name is out of order"
  }
  set last $y0
}

# SCAN CHAINS
proc clock_root {net} {
  # The walk allows for the delay buffers at the register tree's root.
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "POWER"} {
        if {[[$iterm getMTerm] getName] in {A CLK}} {
          set input [$iterm getNet]
        }
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net $input
  }
  return ""
}

# Shift paths may pass port buffers and the inverter pairs of repair, which
# can be clock inverters.
proc shift_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set name [[$iterm getMTerm] getName]
      set master [[$iterm getInst] getMaster]
      if {$name eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops {}
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set visited [dict create]
set stitched 1
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set tail ""
  set reached 0
  while {$net ne "NULL"} {
    set next ""
    foreach load [shift_loads $net] {
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          set reached 1
        }
        continue
      }
      if {$next ne ""} {
        fail "chain $chain forks at net [$net getName]"
      }
      set next [$load getInst]
    }
    if {$reached || $next eq ""} break
    if {[dict exists $visited [$next getName]]} {
      fail "chain $chain meets [$next getName] a second time"
      break
    }
    dict set visited [$next getName] $chain
    set root [clock_root [[$next findITerm CLK] getNet]]
    set wanted [expr {$chain == 15 ? "clk_fabric" : "clk_core"}]
    if {$root ne $wanted} {
      fail "chain $chain holds [$next getName] clocked from '$root'"
    }
    set tail $next
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$length == 0 || !$reached} {
    set stitched 0
    if {$stage ne "floorplan"} {
      fail "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\] ($length flops)"
    }
    continue
  }
  if {[regexp [dict get $settings SCAN_SYNC_FIRST_REGEX] [string map {\\ {}} [$tail getName]]]} {
    fail "chain $chain ends on synchronizer stage [$tail getName]"
  }
  puts "chain $chain: $length flops"
}
if {$stitched} {
  if {[dict size $visited] != [llength $scan_flops]} {
    fail "[expr {[llength $scan_flops] - [dict size $visited]}] scan flops are on no chain"
  }
} elseif {$stage eq "floorplan"} {
  puts "chains: not stitched yet at the floorplan, [llength $scan_flops] scan flops"
}
if {[llength $scan_flops] == 0} {
  fail "no scan flops"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
