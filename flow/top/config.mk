# Lochan-FPE top, synthesis

export DESIGN_NAME = fpe_top
export DESIGN_NICKNAME = fpe_top
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(TOP_SDC)
export SYNTH_HDL_FRONTEND = slang

# Hard macros
# The SRAMs and the hardened partition enter as Liberty black boxes.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
                         $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
                         $(PART_LEF)
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
                         $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
                         $(PART_LIB)
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)

# Mapping
# The area script maps for delay here and met the core period where the
# speed script missed it.
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0
