source [file join [file dirname [info script]] common.tcl]

# no constraints are read here, because the timer would drop every exception on a flop that is made anew
read_db [file join $build_dir floorplan.odb]
set block [ord::get_db_block]
set db [ord::get_db]

# flops to scan flops of the same drive
# the flop is made anew under its own name and in its own group, since the kit's scan flop has
# two more pins
# SI is tied to the flop's own QN until the chains are stitched, which loads QN as a chain will and
# leaves no input floating
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set flop [lindex [split $name _] 0]
  if {![dict exists $kit_scan_twins $flop]} {
    continue
  }
  set excluded 0
  foreach pattern $scan_excluded {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    puts "scan swap: [$inst getName] stays out of the chains"
    continue
  }
  set twin [$db findMaster [string map [list $flop [dict get $kit_scan_twins $flop]] $name]]
  set inst_name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $inst_name]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  [$inst findITerm CLK] connect $clock
  [$inst findITerm D] connect $data
  [$inst findITerm QN] connect $output
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect $output
  incr swapped
}
puts "scan swap: $swapped flops"

save_stage scan
