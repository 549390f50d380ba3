# PIN ORDER
# North edge west to east and west edge north to south, buses MSB first.
proc bus_bits {name msb lsb} {
  set bits {}
  for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc north_pins {} {
  set pins {}
  for {set slot 0} {$slot < 4} {incr slot} {
    lappend pins "fb_valid\[$slot\]"
    lappend pins {*}[bus_bits fb_event [expr {48 * $slot + 47}] [expr {48 * $slot}]]
  }
  lappend pins fb_ready
  for {set class 0} {$class < 8} {incr class} {
    lappend pins {*}[bus_bits occ_level [expr {16 * $class + 15}] [expr {16 * $class}]]
  }
  for {set slot 0} {$slot < 4} {incr slot} {
    lappend pins "gnt_valid\[$slot\]"
    lappend pins {*}[bus_bits gnt_grant [expr {32 * $slot + 31}] [expr {32 * $slot}]]
  }
  lappend pins gnt_ready
  return $pins
}

proc west_pins {} {
  set pins {clk_core clk_fabric rst_core_n rst_fabric_n ahb_hsel}
  lappend pins {*}[bus_bits ahb_haddr 31 0] {*}[bus_bits ahb_htrans 1 0] ahb_hwrite
  lappend pins {*}[bus_bits ahb_hsize 2 0] {*}[bus_bits ahb_hburst 2 0] {*}[bus_bits ahb_hprot 3 0]
  lappend pins ahb_hmastlock ahb_hready {*}[bus_bits ahb_hwdata 31 0]
  lappend pins {*}[bus_bits ahb_hrdata 31 0] ahb_hreadyout ahb_hresp
  lappend pins scan_en scan_mode {*}[bus_bits scan_in 15 0] {*}[bus_bits scan_out 15 0]
  return $pins
}
