# one cell moved into the channel between u_slice0 and u_slice1
set block [ord::get_db_block]
set channel_bottom [[[$block findInst u_slice1] getBBox] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_R"} {
    $inst setLocation [[$inst getBBox] xMin] [expr {$channel_bottom + 1000}]
    break
  }
}
