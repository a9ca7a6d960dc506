export DESIGN_NAME = egs_partition
include flow/common.mk

# The partition's own sources, as signoff reads them, so that a change to a top-only module leaves
# the partition's stages as they are
export VERILOG_FILES = $(sort $(shell python3 -c "import json; print(' '.join(json.load(open('designs/egs_partition.json'))['files']))"))

export SDC_FILE = flow/egs_partition/flow.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
# The memory has a typical view only, which serves both corners.
export SLOW_MACRO_LIBS = $(LIB_DIR)/fakeram_256x64.lib
export FAST_MACRO_LIBS = $(LIB_DIR)/fakeram_256x64.lib

# FLOORPLAN
# The outline is sized for 52% utilization at synthesis (flow/check_floorplan.tcl). The release 1.1
# netlist, without the banks' enable muxes, is 9,384 um2, 51.24% of the release 1.0 outline
# (137.573 x 137.568 um), so the height is 2.112 um (33 M6 tracks) less. The height stays
# 0.032 + 0.064 k um (k = 2116), so that the M6 tracks of a copy mirrored about the x axis fall on
# the top's M6 tracks.
export CORE_UTILIZATION =
export DIE_AREA = 0 0 137.573 135.456
export CORE_AREA = 1.08 1.08 136.493 134.376
export FOOTPRINT_TCL = flow/egs_partition/floorplan.tcl
export PDN_TCL = flow/egs_partition/pdn.tcl
export POST_PDN_TCL = flow/egs_partition/supply_pins.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# SCAN
export SCAN_CHAIN_CLOCKS = clk_core clk_core clk_core clk_core

# PLACEMENT
export PLACE_DENSITY = 0.62

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
