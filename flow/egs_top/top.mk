# TOP
# Synthesis reads the partition's Liberty view only as a black box, so its hash leaves the views out.
# The link of the netlist (ORFS's 1_synth) takes the partition's outline from its LEF, and opens the
# floorplan stage instead.
PARTITION_VIEWS = build/egs_partition/views
PARTITION_VIEW_FILES = $(PARTITION_VIEWS)/egs_partition.lef $(PARTITION_VIEWS)/egs_partition_slow.lib \
  $(PARTITION_VIEWS)/egs_partition_typ.lib $(PARTITION_VIEWS)/egs_partition_fast.lib

TOP_SYNTH = $(RTL) $(COMMON) flow/egs_top/top.mk flow/egs_top/config.mk flow/egs_top/flow.sdc \
  flow/constraints/egs_top.func.sdc
TOP_FLOORPLAN = flow/egs_top/outline.tcl flow/egs_top/floorplan.tcl flow/egs_top/pdn.tcl flow/lib/scan_insert.tcl
TOP_GLOBAL_PLACE = flow/egs_top/global_place.tcl flow/lib/scan_stitch.tcl flow/lib/scan_trace.tcl

.PHONY: top-synth top-floorplan top-global-place top-place top-timing top-images partition-views

build/egs_top/synth.hash: FORCE
	$(call hash,$(TOP_SYNTH))

build/egs_top/floorplan.hash: FORCE | build/egs_top/synth.v $(PARTITION_VIEW_FILES)
	$(call hash,build/egs_top/synth.hash $(PARTITION_VIEW_FILES) $(TOP_FLOORPLAN))

build/egs_top/global_place.hash: FORCE | build/egs_top/floorplan.odb
	$(call hash,build/egs_top/floorplan.hash $(TOP_GLOBAL_PLACE))

build/egs_top/place.hash: FORCE | build/egs_top/global_place.odb
	$(call hash,build/egs_top/global_place.hash flow/lib/connect_supplies.tcl flow/lib/repair_placement.tcl)

build/egs_top/synth.v: build/egs_top/synth.hash | $(PARTITION_VIEW_FILES)
	$(call orfs,egs_top,$(SYNTH_DONT_USE)) do-yosys-canonicalize do-yosys
	cp $(call results,egs_top)/1_2_yosys.v $@

build/egs_top/floorplan.odb: build/egs_top/floorplan.hash build/egs_top/synth.v
	$(call orfs,egs_top) do-1_synth do-floorplan
	cp $(call results,egs_top)/2_floorplan.odb $@

top-synth: build/egs_top/synth.v
top-floorplan: build/egs_top/floorplan.odb
top-global-place: build/egs_top/global_place.odb
top-place: build/egs_top/placed.odb

# PARTITION VIEWS
# The views come from the partition's routed database and its extracted parasitics. Each Liberty
# corner has a session of its own, because with several corners loaded every view gets the slow
# clock to output. CI stops at placement, so it sets PARTITION_VIEW_SOURCE = placed and its top is
# synthesized against views of the placed partition with placement estimates.
PARTITION_VIEW_SOURCE ?= routed
ifeq ($(PARTITION_VIEW_SOURCE),placed)
PARTITION_VIEW_INPUT = build/egs_partition/placed.odb
PARTITION_VIEW_INPUT_HASH = build/egs_partition/place.hash
PARTITION_VIEW_DATABASE = build/egs_partition/placed.odb
PARTITION_VIEW_SPEF = estimate
else
PARTITION_VIEW_INPUT = build/egs_partition/final.gds
PARTITION_VIEW_INPUT_HASH = build/egs_partition/final.hash
PARTITION_VIEW_DATABASE = $(call results,egs_partition)/6_final.odb
PARTITION_VIEW_SPEF = $(call results,egs_partition)/6_final.spef
endif

# As for the stages, the views are written again when the hash of their inputs changes, not their dates.
build/egs_partition/views.hash: FORCE | $(PARTITION_VIEW_INPUT)
	$(call hash,$(PARTITION_VIEW_INPUT_HASH) flow/lib/write_views.tcl flow/lib/view_arcs.tcl \
	  flow/egs_partition/flow.sdc flow/constraints/egs_partition.func.sdc)

$(PARTITION_VIEWS)/egs_partition.lef: build/egs_partition/views.hash
	@mkdir -p $(dir $@)
	DATABASE=$(PARTITION_VIEW_DATABASE) VIEW=lef OUTPUT=$@ $(openroad_run) flow/lib/write_views.tcl > $(PARTITION_VIEWS)/lef.log

$(PARTITION_VIEWS)/egs_partition_%.lib: build/egs_partition/views.hash
	@mkdir -p $(dir $@)
	DATABASE=$(PARTITION_VIEW_DATABASE) SPEF=$(PARTITION_VIEW_SPEF) VIEW=$* OUTPUT=$@ $(openroad_run) \
	  flow/lib/write_views.tcl > $(PARTITION_VIEWS)/$*.log

partition-views: $(PARTITION_VIEW_FILES)

# TOP REPORTS
TOP_MACRO_LIBS = MACRO_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib $(PARTITION_VIEWS)/egs_partition_slow.lib"

top-timing: build/egs_top/placed.odb
	BLOCK=egs_top $(TOP_MACRO_LIBS) DATABASE=$< $(openroad_run) flow/lib/report_timing.tcl | tee build/egs_top/timing.log

top-images: build/egs_top/placed.png
