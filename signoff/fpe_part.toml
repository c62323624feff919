# Lochan-FPE force partition sign-off
include = "signoff/fpe_part.limits.toml"
design = "designs/fpe_part.json"

[vars]
part_build = "build/fpe_part"

[files]
synth = "$part_build/1_synth.v"
odb = "$part_build/6_final.odb"
gds = "$part_build/6_final.gds"

# The bench is the top's, so the top's SRAMs need their models here
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/fpe_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fpe_part_shift.sdc"]

# port budgets, derived in the plan's partition budget section
[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "bc_*"
modes = ["func"]
input_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rs_*"
modes = ["func"]
output_ns = [0.0, 4.0]
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.0]
load_ff = 10

# shift mode, half the period on each side
[[timing.port]]
name = "bc_*"
modes = ["shift"]
input_ns = [0.0, 25.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 25.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 25.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rs_*"
modes = ["shift"]
output_ns = [0.0, 25.0]
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 25.0]
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches two chains after global placement"
