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

# cells, blocks and pins without wires, so the placement reads
save_image -width $::env(WIDTH) -display_option {Layers/* false} -display_option {Nets/* false} $::env(IMAGE)
