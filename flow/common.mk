export PLATFORM = asap7
export NUM_CORES = 4

# Timing is read by flow/lib/report_timing.tcl at the slow corner alone, so the stock per-stage
# reports, which mix both corners, are left out.
export SKIP_REPORT_METRICS = 1
export VERILOG_FILES = $(sort $(wildcard rtl/*.sv))

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang

# Flat: with every module kept, constants did not cross module edges and the partition took 74,116
# cells, 6,872 of them tie cells, against 52,925 flat. Flops keep their hierarchical names.
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1041.6

# Without the stock half and full adder map and ABC's early pass, multipliers map faster at SS.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# TIMING CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)
export ADDITIONAL_LIBS = $(SLOW_MACRO_LIBS)

# FLOORPLAN
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 1

# Scan flops go in before placement, so that the placer sees their area.
export POST_FLOORPLAN_TCL = flow/lib/scan_insert.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = flow/lib/scan_stitch.tcl
export POST_RESIZE_TCL = flow/lib/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = flow/lib/connect_supplies.tcl
