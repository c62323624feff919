# Stage session

# Read the kit at the given corners, then a database or a netlist.
proc open_stage {design {corners {slow fast}}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $library
    }
  }
  if {[file extension $design] eq ".odb"} {
    read_db $design
  } else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    read_verilog $design
    link_design $::env(DESIGN_NAME)
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  source flow/common/via_rc.tcl
  set_via_resistance
  set_corner_rc $corners
}

# Write a database and say so.
proc save_stage {path} {
  file mkdir [file dirname $path]
  write_db $path
  puts "stage: wrote $path"
}
