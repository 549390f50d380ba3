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

# SRAM CLOCK PINS
# The register files come off the clock before the tree is built and are hung
# on the register tree afterwards, ahead of the flops that feed them. The
# builder would otherwise balance them as sinks of their own tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(LANE_MACRO_MASTER)} continue
  foreach pin $::env(SRAM_CLOCK_PINS) {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 920 "[$inst getName]/$pin has no clock net"
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 921 "[llength $::sram_clock_pins] SRAM clock pins taken off for the tree."
