# Lochan-FPE top level sign-off
include = "signoff/fpe_top.limits.toml"
design = "designs/fpe_top.json"

# Over 80,000 placed cells with four partition netlists in simulation: every
# tool gets three times its time-out
patience = 3

[vars]
part_views = "build/fpe_part/views"
part_build = "build/fpe_part"
top_build = "build/fpe_top"

[files]
synth = "$top_build/1_synth.v"
odb = "$top_build/6_final.odb"
gds = "$top_build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fpe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fpe_top_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/fpe_top_bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "fpe_part"
lef = "$part_views/fpe_part.lef"
gds = "$part_build/6_final.gds"
lib = { slow = "$part_views/fpe_part_slow.lib", typical = "$part_views/fpe_part_typ.lib", fast = "$part_views/fpe_part_fast.lib" }

# The register block answers OKAY (00) or SLVERR (10) and never EXOKAY or
# DECERR, so bit 0 of both response codes is always 0
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "AXI4-Lite responses are OKAY or SLVERR only, both with bit 0 at 0"

# Scan goes in after synthesis at this level too
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the top's four chains after global placement; the partitions' chains reach scan_out[11:4] through their own ports"

# Clock-domain crossings, as the test and control chapter lists them
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.active", "u_mbist.done", "u_mbist.fail", "u_tap.mbist_run"]
reason = "the memory test's run request crosses from tck to clk, and its status bits from clk to tck, each through a two-flop fpe_sync; the status bits are static while read"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_resets.u_core.u_release.capture_q", "u_resets.u_cross_axil.u_release.capture_q"]
reason = "rst_n reaches only the first stages of fpe_resets' two-flop synchronizers, one in clk and one in axil_clk, so every internal reset asserts and releases on a clock edge"

[[crossing]]
scheme = "reset"
from = ["axil_aresetn"]
to = ["u_resets.u_axil.u_release.capture_q", "u_resets.u_cross_clk.u_release.capture_q"]
reason = "axil_aresetn reaches only the first stages of fpe_resets' two-flop synchronizers, one in axil_clk and one in clk, so every internal reset asserts and releases on a clock edge"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "IEEE 1149.1 TRST resets the TAP's registers directly. TMS is high while TRST is released, so the state machine stays in Test-Logic-Reset whatever edge of TCK the release meets, and no other TAP register changes there"

# Port budgets that the specification leaves to the project
# Scan chain ends take the stream budgets outside shift mode, and the tester
# gets 20 ns each way in shift, as on JTAG. Functional ports keep their
# budgets in shift mode against the 50 ns clocks.
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 2.9]
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]
load_ff = 10

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "sg13g2_buf_2"
load_ff = 10

# Clocks, resets and test controls carry no budget, only their driver
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "axil_clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "jtag_tck"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "axil_aresetn"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "jtag_trst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_mode"
driver = "sg13g2_buf_2"

# Supply taps, three a rail on each of the north and south edges, as the
# power grid script places them
[power]
sources.VDD = [["TopMetal2", 1763.54, 2789.42], ["TopMetal2", 2563.54, 2789.42], ["TopMetal2", 3363.54, 2789.42], ["TopMetal2", 1763.54, 3.29], ["TopMetal2", 2563.54, 3.29], ["TopMetal2", 3363.54, 3.29]]
sources.VSS = [["TopMetal2", 1938.54, 2789.42], ["TopMetal2", 2738.54, 2789.42], ["TopMetal2", 3538.54, 2789.42], ["TopMetal2", 1938.54, 3.29], ["TopMetal2", 2738.54, 3.29], ["TopMetal2", 3538.54, 3.29]]

# The top holds over 10,000 cells. As a release run does for such a design,
# its DRC runs the kit's main rules and leaves the extra rules out, which
# take over an hour on a die of this size; the partition's own runs include
# them.
[decks]
extra_rules = false
