export DESIGN_NAME = egs_top
include flow/common.mk

export SDC_FILE = flow/egs_top/flow.sdc

# PROFILE MEMORIES
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
# The memory has a typical view only, which serves both corners.
export SLOW_MACRO_LIBS = $(LIB_DIR)/fakeram7_256x32.lib
export FAST_MACRO_LIBS = $(LIB_DIR)/fakeram7_256x32.lib

# SYNTHESIS
# The top keeps its modules. Flat, it had 13% fewer cells (35,415) but 245 endpoints short of
# 1041.6 ps after placement, 161 of them in the CORDIC's adders, against 50, all in the mixer.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# PARTITIONS
# The partition is its LEF abstract and its Liberty views, so synthesis takes it from Liberty as a
# black box. Its own module stays out of the sources, because yosys-slang gives a black box parsed
# from them its generate loop variable as a parameter, which the netlist reader rejects.
export VERILOG_FILES = $(filter-out rtl/egs_partition.sv,$(sort $(wildcard rtl/*.sv)))
PARTITION_VIEWS = build/egs_partition/views
export ADDITIONAL_LEFS += $(PARTITION_VIEWS)/egs_partition.lef
export SLOW_MACRO_LIBS += $(PARTITION_VIEWS)/egs_partition_slow.lib
export FAST_MACRO_LIBS += $(PARTITION_VIEWS)/egs_partition_fast.lib

# FLOORPLAN
# outline.tcl sizes the die from the partitions and the spine, so no utilization is given.
export CORE_UTILIZATION =
export CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = flow/egs_top/outline.tcl
export FOOTPRINT_TCL = flow/egs_top/floorplan.tcl
export PDN_TCL = flow/egs_top/pdn.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# SCAN
export SCAN_CHAIN_CLOCKS = clk_core clk_core clk_core clk_core hclk

# PLACEMENT
export PLACE_DENSITY = 0.62
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = flow/egs_top/global_place.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
