# Hold slack at FF from each group of inputs, on sign-off's own layout and
# extraction. Run from the checkout that made the sign-off folder SO:
#   SO=build/signoff_full LIBS="<sign-off's FF libraries>" openroad -exit runs/07/port_hold.tcl
# The libraries are the list in $SO/timing/func/FF/sta.tcl.
suppress_message STA 1212
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(SO)/layout/final.odb
set spef $::env(SO)/parasitics/FF.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc constraints/func.sdc
foreach group {{fb_valid[*] fb_event[*] gnt_ready} {occ_level[*]} {ahb_*} {rst_fabric_n}} {
  foreach path [find_timing_paths -path_delay min -from [get_ports $group] -group_path_count 1] {
    puts [format "%-36s %s -> %s hold slack %.1f ps" $group \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [get_property $path slack]]
  }
}
