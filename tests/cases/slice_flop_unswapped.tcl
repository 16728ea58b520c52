# one scan flop of the slice's packer replaced by its plain flop, as if the scan swap had skipped it
set block [ord::get_db_block]
set plain [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match u_packer.* [$inst getName]]} {
    set name [$inst getName]
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $plain $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    break
  }
}
