# Force partition, functional mode

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 7.142 [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan_mode low keeps the functional reset. The flow holds it too, because
# here it only selects the reset bypass, which shift mode times at 50 ns.
set_case_analysis 0 [get_ports scan_mode]

# Hold scan_en at its functional value under sign-off only. The flow leaves
# it free so that shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan_en low selects the functional D input of every scan flop
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
# Timing views are written without input drivers, because write_timing_model
# would add the driver's delay to every arc that the top then times again.
set inputs [get_ports {rst_n bc_* scan_en scan_mode scan_in*}]
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X $inputs
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
}
set_load 0.020 [get_ports rs_*]
set_load 0.010 [get_ports scan_out*]

# port budgets from the mean clock arrival at the registers
set outside [at_mean_arrival clk]

# broadcast and reset from the top's stage B registers
set_input_delay {*}$outside -max 3.8 [get_ports {rst_n bc_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n bc_*}]

# result return to the top's drain registers
set_output_delay {*}$outside -max 4.0 [get_ports rs_*]
set_output_delay {*}$outside -min 0.0 [get_ports rs_*]

# scan ports
set_input_delay {*}$outside -max 3.8 [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$outside -max 4.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Give scan_en two cycles to the scan enable pins in the flow, and keep its
# hold check on the launch edge. It only changes while the tester runs the
# 50 ns shift clock, and sign-off holds it low in this mode.
if {![info exists ::env(SIGNOFF_MODE)] && ![info exists ::timing_view]} {
  set_multicycle_path 2 -setup -from [get_ports scan_en]
  set_multicycle_path 1 -hold -from [get_ports scan_en]
}
