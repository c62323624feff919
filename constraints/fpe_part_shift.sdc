# Force partition, scan shift mode

source /opt/signoff/sdc.tcl

# shift clock
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold the test controls at their shift values under sign-off only.
# The flow leaves them free so that shift and capture paths are both repaired.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan_en high selects the scan input of every scan flop
  set_case_analysis 1 [get_ports scan_en]
  # scan_mode high bypasses reset synchronizers and opens clock gates
  set_case_analysis 1 [get_ports scan_mode]
}

# drivers and loads
set inputs [get_ports {rst_n bc_* scan_en scan_mode scan_in*}]
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X $inputs
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
}
set_load 0.020 [get_ports rs_*]
set_load 0.010 [get_ports scan_out*]

# port budgets, half the shift period outside
set outside [at_mean_arrival clk]

# broadcast and reset
set_input_delay {*}$outside -max 25.0 [get_ports {rst_n bc_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n bc_*}]

# result return
set_output_delay {*}$outside -max 25.0 [get_ports rs_*]
set_output_delay {*}$outside -min 0.0 [get_ports rs_*]

# scan chains
set_input_delay {*}$outside -max 25.0 [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$outside -max 25.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
