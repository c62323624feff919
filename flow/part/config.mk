# Force partition flow settings

export DESIGN_NAME = fpe_part
export DESIGN_NICKNAME = fpe_part
export PLATFORM = ihp-sg13g2

# sources
PART_DESIGN ?= designs/fpe_part.json
PART_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PART_DESIGN))
export VERILOG_FILES = $(abspath $(PART_FILES))
export SDC_FILE = $(abspath constraints/fpe_part_func.sdc)
export PART_SHIFT_SDC = $(abspath constraints/fpe_part_shift.sdc)

# synthesis
# Map at the slow corner, where setup is signed off.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 7142
export CORNERS = slow fast
export LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# floorplan
# Frozen core, 57% of the synthesized cells at the freeze; the die adds the
# margin on each side (1202.40 x 1202.04 um)
export PART_CORE_UM = 1187.04 1186.92
export CORE_MARGIN = 7.56
export PIN_EDGE = south
export PIN_LAYERS = Metal2 Metal4
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4

# scan
export SCAN_CHAINS = 2

# power grid
export PDN_PIN_LAYER = Metal5
export PDN_METAL4_WIDTH = 2.0
export PDN_METAL4_PITCH = 50.4
export PDN_METAL5_WIDTH = 3.0
export PDN_METAL5_PITCH = 37.8

# placement
export PLACE_DENSITY = 0.65
# Fence the force unit with its multipliers, the accumulator and the slot
# registers along the spine edge.
export SPINE_MODULES = fpe_force fpe_accum fpe_slots
# Size the band at its cells' share of the core. A band of 0.85 of that
# share at a density of 0.72, which puts more of the power by the spine for
# the top's hot spot, overflowed global route at the south pins in
# partition run 13 (Metal3, the port registers' bus).
export SPINE_BAND_SHARE = 1.0
