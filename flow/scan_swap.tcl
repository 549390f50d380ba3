# SCAN FLOP SWAP
# Every plain rising-edge flop becomes the SDFH of its drive and threshold.
# SDFH has the same QN output, so the function does not change. Flops with an
# asynchronous reset have no scan twin and stay out of the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} continue
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set attrs [list [$inst isDoNotTouch]]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  # Until the chains are stitched, each flop shifts from its own output.
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# CLOCK GATE TEST PINS
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_pin [$inst findITerm SE]
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr gates
}

utl::info FLW 910 "Scan swap: $swapped flops, $gates clock gates on scan_en."
