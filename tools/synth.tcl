set top [lindex $argv 0]
set out_dir [lindex $argv 1]
set sdc [lindex $argv 2]
set blackboxes [lindex $argv 3]
set sources [lrange $argv 4 end]

source [file join [file dirname [info script]] .. flow kit.tcl]
set_thread_count $::env(THREADS)

# slow corner only
foreach lib [kit_liberty SS] {
  read_liberty $lib
}
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
set_dont_use [join $kit_dont_use]
set_tie_cells -high $kit_tie_high -low $kit_tie_low

# timing margin
# paths lose about a tenth between the estimate and the placed design, so synthesis times every
# path 5% longer than layout does
set_layout_estimate -figures {derate 0.05}

# registers as written
# signoff's rtl check pairs registers by name, so constant, equal and complementary registers must
# stay, and every register holds the true value of its source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
foreach module $blackboxes {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

file mkdir $out_dir
file delete -force [file join $out_dir stages]
synthesize -stages [file join $out_dir stages]

# results
write_netlist [file join $out_dir netlist.v]
report_results > [file join $out_dir results.rpt]
report_cell_usage > [file join $out_dir cells.rpt]
report_estimate -path_count 4 > [file join $out_dir estimate.rpt]
report_checks -path_count 20 > [file join $out_dir checks.rpt]
