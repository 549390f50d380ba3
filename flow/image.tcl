foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
gui::clear_selections
# The supply mesh covers the die; the picture shows the macros, cells and
# signal wires under it.
set hidden {}
foreach control {Nets/Power Nets/Ground} {
  lappend hidden -display_option [list $control false]
}
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
} else {
  set width 2000
}
save_image -width $width {*}$hidden $::env(IMAGE)
