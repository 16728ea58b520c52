# one cell moved into the middle of the channel between u_slice0 and u_slice1
set block [ord::get_db_block]
set slice [[$block findInst u_slice1] getBBox]
set channel_bottom [$slice yMax]
set middle [expr {([$slice xMin] + [$slice xMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_R"} {
    $inst setLocation $middle [expr {$channel_bottom + 1000}]
    break
  }
}
