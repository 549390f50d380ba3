source [file join [file dirname [info script]] effort.tcl]

# CLOCK WIRE ESTIMATE
# Clock nets are routed from M5 up, so they are estimated as M5 (19 ohm/um)
# instead of the platform's blend of 51 ohm/um.
set_wire_rc -clock -layer M5

# CLOCK SLEW
# The builder holds register pins to -max_slew. Trunk and clock gate pins get
# this limit, which keeps them under 60 ps at the typical corner. It is set
# here and not in the constraints, which sign-off reads.
set_max_transition $::env(CTS_TRUNK_SLEW) -clock_path [all_clocks]

# SRAM CLOCK GATES
# Each register-file clock pin is driven by a clock gate of its own. The gates
# come off the clock before the tree is built and are hung on the register
# files' tree afterwards, ahead of the flops that feed the macros. The builder
# would otherwise balance the gates as sinks of the register tree.
set ::sram_clock_pins {}
set ::sram_clock_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(LANE_MACRO_MASTER)} continue
  foreach pin $::env(SRAM_CLOCK_PINS) {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 920 "[$inst getName]/$pin has no clock net"
    }
    set gate NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "NULL"} {
      utl::error FLW 929 "[$inst getName]/$pin is not driven by a clock gate"
    }
    set gate_clock [$gate findITerm CLK]
    if {[$gate_clock getNet] eq "NULL"} {
      utl::error FLW 930 "clock gate [$gate getName] has no clock net"
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin]
    lappend ::sram_clock_gates [$gate getName]
    $gate_clock disconnect
  }
}
utl::info FLW 921 "[llength $::sram_clock_gates] SRAM clock gates taken off for the tree."
