foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
gui::clear_selections
save_image -width 2000 $::env(IMAGE)
