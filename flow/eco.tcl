# STEPPING B ENGINEERING CHANGE
# Applies the functional patch that scripts/eco_patch.py wrote (ECO_PATCH_TCL)
# to the routed stepping A database, copied to eco_start.odb of this variant:
# the patch gates are created and joined to the nets of the layout that carry
# the same functions, the changed register inputs are moved to them, the
# added register is clocked from a leaf of its neighbours' tree, and gates
# that then drive nothing are removed. New cells are placed at the middle of
# what they connect to and legalized with every other cell locked. The
# result is this variant's clock-tree-stage database, from which the flow's
# own global routing, repair, detailed routing and fill take it to GDS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
source $::env(ECO_PATCH_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
# Cell for a net that the patch takes inverted.
set ::eco_inverter INVx1_ASAP7_75t_L

proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list [db_name $name] $name] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  utl::error FLW 940 "the layout has no net $name"
}

proc find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list [db_name $name] $name] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  utl::error FLW 941 "the layout has no instance $name"
}

proc master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 942 "no cell $name"
  }
  return $master
}

set_dont_use $::env(DONT_USE_CELLS)
remove_fillers

# NETS OF THE PATCH
set ::eco_index 0
set ::eco_new_nets [dict create]
set ::eco_inverted [dict create]
set ::eco_new_insts {}

proc new_net {key} {
  if {![dict exists $::eco_new_nets $key]} {
    set net [odb::dbNet_create [ord::get_db_block] eco_b_net_[incr ::eco_index]]
    dict set ::eco_new_nets $key $net
  }
  dict get $::eco_new_nets $key
}

proc new_inst {master_name} {
  set inst [odb::dbInst_create [ord::get_db_block] [master $master_name] eco_b_[incr ::eco_index]]
  lappend ::eco_new_insts $inst
  return $inst
}

proc source_net {value} {
  lassign [split $value :] kind
  set name [string range $value [expr {[string length $kind] + 1}] end]
  switch -- $kind {
    layout { return [find_net $name] }
    new { return [new_net $name] }
    inverted {
      if {![dict exists $::eco_inverted $name]} {
        set inverter [new_inst $::eco_inverter]
        set net [odb::dbNet_create [ord::get_db_block] eco_b_net_[incr ::eco_index]]
        [$inverter findITerm A] connect [find_net $name]
        [$inverter findITerm Y] connect $net
        dict set ::eco_inverted $name $net
      }
      return [dict get $::eco_inverted $name]
    }
    default { utl::error FLW 943 "patch source $value is not understood" }
  }
}

# GATES
foreach gate $eco_gates {
  lassign $gate name master_name pins outputs
  set inst [new_inst $master_name]
  foreach {out_pin out_net} $outputs {
    [$inst findITerm $out_pin] connect [new_net $out_net]
  }
  foreach {pin value} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 944 "$master_name has no pin $pin"
    }
    $iterm connect [source_net $value]
  }
}

# ADDED REGISTERS
# Clocked from the leaf net of the nearest register of the same module.
foreach register $eco_added {
  lassign $register name master_name pins
  set prefix [lindex [split $name .] 0].
  set inst [odb::dbInst_create $block [master $master_name] [db_name $name]]
  lappend ::eco_new_insts $inst
  set clock_net NULL
  foreach other [$block getInsts] {
    if {[string first $prefix [$other getName]] != 0 || $other eq $inst} continue
    set clock [$other findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set clock_net [$clock getNet]
    lassign [$other getLocation] x y
    $inst setLocation $x $y
    break
  }
  if {$clock_net eq "NULL"} {
    utl::error FLW 945 "no clocked register of $prefix for $name"
  }
  foreach {pin value} $pins {
    if {[string match clock:* $value]} {
      [$inst findITerm $pin] connect $clock_net
    } else {
      [$inst findITerm $pin] connect [source_net $value]
    }
  }
}

# CHANGED INPUTS
set old_net_names {}
foreach change $eco_changed {
  lassign $change name pin value
  if {[lsearch -exact [lmap r $eco_added {lindex $r 0}] $name] >= 0} continue
  set iterm [[find_inst $name] findITerm $pin]
  lappend old_net_names [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [source_net $value]
}
if {[llength $eco_removed]} {
  utl::error FLW 946 "the patch removes registers ($eco_removed), which this script does not do"
}

# DEAD GATES
# Gates whose output now drives nothing go, and then the gates before them.
proc keeps {inst} {
  set name [[$inst getMaster] getName]
  expr {[regexp {^(DFF|SDF|ASYNC|ICG|DHL|DLL|TIE|fakeregfile)} $name] || [$inst isFixed]}
}
set removed 0
set pending $old_net_names
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq "NULL" || [keeps $driver]} continue
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
utl::info FLW 947 "[llength $::eco_new_insts] cells added, $removed cells removed"

# PLACEMENT
# Each new cell goes to the middle of the placed cells that it connects to:
# first those of the layout, then, over further passes, new cells placed
# before, so that chains of new cells settle between their ends. It is then
# legalized with every other cell locked.
set placed [dict create]
foreach pass {1 2 3 4 5 6} {
  foreach inst $::eco_new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        set is_new [dict exists $placed $other_inst]
        if {[lsearch -exact $::eco_new_insts $other_inst] >= 0 && !$is_new} continue
        lassign [$other_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
}
foreach inst $::eco_new_insts {
  if {![dict exists $placed $inst]} {
    utl::error FLW 949 "[$inst getName] connects to no placed cell"
  }
}
global_connect
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::eco_new_insts $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# CLOCK TREES
# Cells that drive a clock net stay where the tree put them: the flow's
# repair and legalization after global routing leave them alone.
set clock_cells 0
foreach inst [$block getInsts] {
  if {[$inst isFixed]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      $inst setPlacementStatus FIRM
      incr clock_cells
      break
    }
  }
}
utl::info FLW 950 "$clock_cells clock tree cells held in place"

# HAND-OFF TO THE FLOW
# The layout's signal wires go, and the flow's global routing, repair,
# detailed routing and fill run on this placement as on a clock tree
# stage's result. Supply and clock-tree cells, macros and pins stay.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
utl::info FLW 948 "$unrouted nets lose their wires"

# INTERVAL RESERVE
# The layout held paths into the interval registers 60 ps inside the period
# for this change's gate on the raise select, which now takes that room.
unset_path_exceptions -to [get_cells {lane*.u_lane.time_interval*}]
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
