# Top-level libraries

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set top_build $::env(TOP_BUILD)

# Read the slow corner
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
read_liberty $::env(PART_LIB)

# Load the stage's starting database
proc load_stage {odb} {
  read_db $::top_build/$odb
  read_sdc $::env(TOP_SDC)
  source $::platform_dir/setRC.tcl
}
