# Top constraints for the timing views

source constraints/fpe_top_func.sdc

# Free scan_en, so that the views keep the shift paths, as the partition's
# views do, and give it the scan inputs' budget. The chip's own modes hold
# it again.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 3.2 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports scan_en]
