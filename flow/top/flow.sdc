# Top-level flow constraints

source constraints/fpe_top_func.sdc

# Free the scan enable
# The flow times the shift paths at the core clock, so that hold repair
# covers them. Sign-off's modes hold scan_en by case analysis.
unset_case_analysis [get_ports scan_en]

# Leave setup at the scan outputs to the shift mode
# With scan_en free, the chain ends reach scan_out at the core clock against
# the 2.9 ns stream budget, which no mode signs off: outside shift the AND
# gate at each port holds scan_out at 0, and in shift the ports are timed at
# 50 ns. Hold stays timed.
set_false_path -setup -to [get_ports scan_out*]
