# Usage: DEF=... LEFS=... MACRO_MASTER=fakeregfile_128x64 openroad -exit -no_init check_sram_gates.tcl
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set pins 0
set gated 0

proc fail {message} {
  puts "FAIL $message"
}

# REGISTER-FILE CLOCK PINS
# Each pin must hang alone on the output of a clock gate, and the gate's clock
# pin on a buffer of the tree.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} continue
  foreach pin {rclk wclk} {
    incr pins
    set name [$inst getName]/$pin
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      fail "$name has no net"
      continue
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
      fail "$name has [llength $drivers] cell drivers and [llength [$net getBTerms]] ports on [$net getName]"
      continue
    }
    set gate [lindex $drivers 0]
    set gate_master [[$gate getMaster] getName]
    if {![string match ICG* $gate_master]} {
      fail "$name is driven by [$gate getName] ($gate_master), not by a clock gate"
      continue
    }
    if {$loads != 1} {
      fail "$name shares gate [$gate getName] with [expr {$loads - 1}] other pins"
      continue
    }
    set clock_net [[$gate findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      fail "gate [$gate getName] of $name has no clock"
      continue
    }
    set source ""
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [[[$iterm getInst] getMaster] getName]
      }
    }
    if {![regexp {^BUF} $source]} {
      fail "gate [$gate getName] of $name is clocked from '$source', not from a tree buffer"
      continue
    }
    incr gated
  }
}

puts "register-file clock pins: $pins, each behind a gate of its own: $gated"
if {$pins == 0 || $gated != $pins} {
  puts "FAIL register-file clock gating"
  exit 1
}
puts "PASS register-file clock gating"
