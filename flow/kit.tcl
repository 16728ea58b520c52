set kit_dir [file join $::env(FLOW_HOME) platforms asap7]
set kit_lib_dir [file join $kit_dir lib NLDM]

# technology and cells
set kit_tech_lef [file join $kit_dir lef asap7_tech_1x_201209.lef]
set kit_cell_lefs [list \
  [file join $kit_dir lef asap7sc7p5t_28_R_1x_220121a.lef] \
  [file join $kit_dir lef asap7sc7p5t_28_L_1x_220121a.lef] \
  [file join $kit_dir lef asap7sc7p5t_28_SL_1x_220121a.lef]]
set kit_macro_lefs [list \
  [file join $kit_dir lef fakeregfile_64x64.lef] \
  [file join $kit_dir lef fakeregfile_128x64.lef]]
set kit_site asap7sc7p5t
set kit_rc_script [file join $kit_dir setRC.tcl]

# liberty by corner
# RVT comes first, so the flops and clock buffers are RVT, and the macros come last because their
# views are in ns and pF while the first library sets the units
proc kit_liberty {corner} {
  global kit_lib_dir
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files [file join $kit_lib_dir asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    lappend files [file join $kit_lib_dir asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz]
    lappend files [file join $kit_lib_dir asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz]
    lappend files [file join $kit_lib_dir asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz]
    lappend files [file join $kit_lib_dir asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz]
  }
  lappend files [file join $kit_lib_dir fakeregfile_64x64.lib]
  lappend files [file join $kit_lib_dir fakeregfile_128x64.lib]
  return $files
}

# cells kept out of synthesis and repair
# flops without a scan twin are barred, so every register maps to DFFHQN and can be swapped for SDFH
# after the floorplan. DFFASRHQNx1 stays allowed for the reset synchronizers, which are not scanned.
set kit_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4*
  DFFLQx4*
  DFFLQN*
  DHL*
  DLL*
  *DFF*_ASAP7_75t_L
  *DFF*_ASAP7_75t_SL
}

# scan twins, by drive strength
set kit_scan_cell SDFHx1_ASAP7_75t_R
set kit_scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# physical cells
set kit_tap_cell TAPCELL_ASAP7_75t_R
set kit_tie_high {TIEHIx1_ASAP7_75t_R H}
set kit_tie_low {TIELOx1_ASAP7_75t_R L}
set kit_port_buffer BUFx2_ASAP7_75t_R
set kit_tap_distance 25
# fillers of every threshold voltage, since a filler takes the implant of the cells beside it
# delay cells, barred with the other *xp* cells but freed while hold is repaired: one gives the delay of
# two or three buffers in less area, which keeps the scan chains' hold buffers from filling the slice
set kit_hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

set kit_fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set kit_rcx_rules [file join $kit_dir rcx_patterns.rules]
set kit_cell_gds [list \
  [file join $kit_dir gds asap7sc7p5t_28_R_220121a.gds] \
  [file join $kit_dir gds asap7sc7p5t_28_L_220121a.gds] \
  [file join $kit_dir gds asap7sc7p5t_28_SL_220121a.gds]]
