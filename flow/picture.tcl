source [file join [file dirname [info script]] kit.tcl]

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

# a placed level is drawn as cells, blocks and pins without wires, so the placement reads, and a routed one
# with its signal wires and without the supply grid
if {[info exists ::env(ROUTED)] && $::env(ROUTED)} {
  save_image -width $::env(WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
} else {
  save_image -width $::env(WIDTH) -display_option {Layers/* false} -display_option {Nets/* false} $::env(IMAGE)
}
