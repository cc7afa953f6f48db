# Timing views and wire values, read by every stage
set platform $::env(PLATFORM_DIR)
set vt_flavours {R L SL}

foreach vt $vt_flavours {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

proc read_cell_lefs {} {
  global platform vt_flavours
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_64x256.lef
}

# Cells that repair may not use: flops without a scan twin, latches, and the
# small xp and x1p cells that the platform leaves out against congestion
set dont_use_cells {DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7*}

proc read_constraints {} {
  read_sdc $::env(SDC)
  source $::platform/setRC.tcl
  set_dont_use $::dont_use_cells
}

# Every stage ends here: database, DEF for the open tools, netlist for checks
proc save_stage {name} {
  set folder $::env(FLOW_BUILD)
  write_db $folder/$name.odb
  write_def $folder/$name.def
  write_verilog $folder/$name.v
}
