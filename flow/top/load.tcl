# Top-level libraries

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set top_build $::env(TOP_BUILD)
set part_views $::env(PART_VIEWS)

# Read each corner
# A stage names its corners before it sources this file; the slow one comes
# first and is the default.
if {![info exists corners]} {
  set corners slow
}
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
}
define_corners {*}$corners
foreach corner $corners {
  lassign [dict get $corner_files $corner] cells sram_suffix
  read_liberty -corner $corner $platform_dir/lib/$cells.lib
  foreach master $sram_masters {
    read_liberty -corner $corner $sram_dir/lib/${master}_$sram_suffix.lib
  }
  read_liberty -corner $corner $part_views/fpe_part_$corner.lib
}

# Load the stage's starting database
proc load_stage {odb} {
  read_db $::top_build/$odb
  read_sdc $::env(TOP_FLOW_SDC)
  source $::platform_dir/setRC.tcl
  source flow/common/via_rc.tcl
  set_via_resistance
  set_corner_rc $::corners

  # Keep sg13g2_buf_1 out of every repair
  # Global placement's timing-driven buffering strung it in chains of 0.6 to
  # 0.8 ns a stage on the reset release net.
  set_dont_use sg13g2_buf_1
}

# Save the stage's database
proc save_stage {odb} {
  write_db $::top_build/$odb
  puts "stage: wrote $::top_build/$odb"
}
