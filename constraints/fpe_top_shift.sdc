# Lochan-FPE top, scan shift mode

source /opt/signoff/sdc.tcl

# Shift clocks
# The tester drives every clock at 50 ns. It drives axil_clk from the same
# source as clk, so the two stay synchronous and share one period.
create_clock -name clk -period 50.0 [get_ports clk]
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 1 [get_ports axil_clk]
create_clock -name tck -period 50.0 [get_ports jtag_tck]

# Clock margins
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test inputs
# Shift holds scan_en high, and scan_mode hands the raw resets to the
# registers past their synchronizers.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# Scan chains
# Chain 3 holds the axil_clk registers, every other chain clk registers. The
# tester gets 20 ns each way, as on JTAG.
set core [at_mean_arrival clk]
set register [at_mean_arrival axil_clk]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_input_delay {*}$core -max 20.0 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 20.0 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$register -max 20.0 [get_ports {scan_in[3]}]
set_input_delay {*}$register -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$register -max 20.0 [get_ports {scan_out[3]}]
set_output_delay {*}$register -min 0.0 [get_ports {scan_out[3]}]

# Functional ports
# They keep their functional budgets, now against the 50 ns clocks.
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core -max 3.2 $stream_inputs
set_input_delay {*}$core -min 0.0 $stream_inputs
set_output_delay {*}$core -max 2.9 $stream_outputs
set_output_delay {*}$core -min 0.0 $stream_outputs
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$register -max 7.0 $axil_inputs
set_input_delay {*}$register -min 0.0 $axil_inputs
set_output_delay {*}$register -max 7.0 $axil_outputs
set_output_delay {*}$register -min 0.0 $axil_outputs

# JTAG
# The outside samples jtag_tdo on the rising edge of jtag_tck. The TAP
# launches it on the falling edge, so its budget counts from there. The
# instruction register and RUN load on the falling edge as well, which gives
# their paths into the shift register half a period.
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -max 20.0 [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$tap -min 0.0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$tap -max 20.0 [get_ports jtag_tdo]
set_output_delay {*}$tap -min 0.0 [get_ports jtag_tdo]

# Reset inputs
# With scan_mode high the raw resets reach the registers directly, so their
# ports keep a bound of one shift period instead of a budget.
set_max_delay 50.0 -ignore_clock_latency -from [get_ports {rst_n axil_aresetn jtag_trst_n}]
# The tester holds the resets still through a shift, which leaves no hold check on the raw ports.
set_false_path -hold -from [get_ports {rst_n axil_aresetn jtag_trst_n}]

# TAP crossings
# jtag_tck stays asynchronous to the shift clocks. Every crossing passes a
# synchronizer or a handshake, so its delay is bounded to one shift period.
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks {clk axil_clk}]
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks {clk axil_clk}] -to [get_clocks tck]
# The receiving synchronizers make hold across the asynchronous boundary meaningless.
set_false_path -hold -from [get_clocks tck] -to [get_clocks {clk axil_clk}]
set_false_path -hold -from [get_clocks {clk axil_clk}] -to [get_clocks tck]
