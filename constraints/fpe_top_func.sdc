# Lochan-FPE top, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 7.142 [get_ports clk]

# AXI4-Lite clock
# axil_clk is clk divided by two outside the block, with rising edges in phase
# at the boundary. It is declared as a generated clock on its own port so that
# every crossing between the two domains is timed as synchronous.
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 2 [get_ports axil_clk]

# TAP clock
create_clock -name tck -period 50.0 [get_ports jtag_tck]

# Clock margins
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test inputs
# Scan shift and the reset bypass are timed in the shift mode. Here both
# controls are held at their normal-operation value of 0.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# Input and output streams
set core [at_mean_arrival clk]
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core -max 3.2 $stream_inputs
set_input_delay {*}$core -min 0.0 $stream_inputs
set_output_delay {*}$core -max 2.9 $stream_outputs
set_output_delay {*}$core -min 0.0 $stream_outputs

# AXI4-Lite slave
set register [at_mean_arrival axil_clk]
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

# Scan chains
# Outside shift mode the chain ends are ordinary registers of their chain's
# clock, chain 3 on axil_clk and the others on clk, so they take the budgets
# of the stream ports against that clock.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_input_delay {*}$core -max 3.2 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 2.9 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$register -max 3.2 [get_ports {scan_in[3]}]
set_input_delay {*}$register -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$register -max 2.9 [get_ports {scan_out[3]}]
set_output_delay {*}$register -min 0.0 [get_ports {scan_out[3]}]

# Reset inputs
# Every reset asserts asynchronously and reaches only the first stage of a
# reset synchronizer or the TAP, so its ports carry a bound of one core
# period instead of a budget.
set_max_delay 7.142 -ignore_clock_latency -from [get_ports {rst_n axil_aresetn jtag_trst_n}]
# Deassertion is retimed by the synchronizers, which leaves no hold check on the raw ports.
set_false_path -hold -from [get_ports {rst_n axil_aresetn jtag_trst_n}]

# TAP crossings
# jtag_tck is asynchronous to clk and axil_clk. Every crossing passes a
# synchronizer or a handshake, and its data is held until acknowledged, so the
# delay is bounded to one core period to keep the skew between bits small.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks {clk axil_clk}]
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks {clk axil_clk}] -to [get_clocks tck]
# The receiving synchronizers make hold across the asynchronous boundary meaningless.
set_false_path -hold -from [get_clocks tck] -to [get_clocks {clk axil_clk}]
set_false_path -hold -from [get_clocks {clk axil_clk}] -to [get_clocks tck]
