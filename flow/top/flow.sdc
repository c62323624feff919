# Top-level flow constraints

source constraints/fpe_top_func.sdc

# Free the scan enable
# The flow times the shift paths at the core clock, so that hold repair
# covers them. Sign-off's modes hold scan_en by case analysis.
unset_case_analysis [get_ports scan_en]
