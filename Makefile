SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
NUM_CORES = 4
# The stages from the clock tree on run on 8 threads; a run repeats exactly only at a fixed count.
BACKEND_CORES = 8

include flow/dont_use.mk

.PHONY: all synth floorplan place cts grt route gds ci ci-function ci-flow ci-place ci-early check-floorplan timing images clean FORCE
all: place

# ORFS
# Each block runs in build/BLOCK with its own config.mk. Stages are started through ORFS's do- targets,
# which check no dates, and this file decides what to redo from content hashes.
# ORFS's stages run one at a time (-j1) when this file runs under make -j.
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
  WORK_HOME=build/$(1) NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(if $(2),$(2),$(DONT_USE))'
orfs_backend = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/backend.mk \
  WORK_HOME=build/$(1) NUM_CORES=$(BACKEND_CORES) 'DONT_USE_CELLS=$(DONT_USE)'
results = build/$(1)/results/asap7/$(1)/base
logs = build/$(1)/logs/asap7/$(1)/base
openroad_run = $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit

# A stage's hash file is rewritten only when the hash of its inputs changes, so its date moves only then.
# It covers the previous stage's hash file, read once that stage is up to date (an order-only
# prerequisite), so that each hash file is a prerequisite of its own stage alone: GNU make remakes a
# target whose prerequisite's recipe ran through another target, whatever the dates.
define hash
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

RTL = $(sort $(wildcard rtl/*.sv))
COMMON = flow/dont_use.mk flow/common.mk

# PARTITION
PARTITION_RTL = $(sort $(shell python3 -c "import json; print(' '.join(json.load(open('designs/egs_partition.json'))['files']))"))
PARTITION_SYNTH = $(PARTITION_RTL) designs/egs_partition.json $(COMMON) flow/egs_partition/config.mk flow/egs_partition/flow.sdc \
  flow/constraints/egs_partition.func.sdc
PARTITION_FLOORPLAN = flow/egs_partition/floorplan.tcl flow/egs_partition/m6_plan.tcl \
  flow/egs_partition/pdn.tcl flow/egs_partition/supply_pins.tcl flow/lib/scan_insert.tcl
PARTITION_GLOBAL_PLACE = flow/lib/scan_stitch.tcl flow/lib/scan_trace.tcl

build/egs_partition/synth.hash: FORCE
	$(call hash,$(PARTITION_SYNTH))

build/egs_partition/floorplan.hash: FORCE | build/egs_partition/synth.v
	$(call hash,build/egs_partition/synth.hash $(PARTITION_FLOORPLAN))

build/egs_partition/global_place.hash: FORCE | build/egs_partition/floorplan.odb
	$(call hash,build/egs_partition/floorplan.hash $(PARTITION_GLOBAL_PLACE))

build/egs_partition/place.hash: FORCE | build/egs_partition/global_place.odb
	$(call hash,build/egs_partition/global_place.hash flow/lib/connect_supplies.tcl flow/lib/repair_placement.tcl)

# SYNTHESIS, FLOORPLAN AND PLACEMENT
build/%/synth.v: build/%/synth.hash
	$(call orfs,$*,$(SYNTH_DONT_USE)) do-yosys-canonicalize do-yosys
	$(call orfs,$*) do-1_synth
	cp $(call results,$*)/1_2_yosys.v $@

build/%/floorplan.odb: build/%/floorplan.hash build/%/synth.v
	$(call orfs,$*) do-floorplan
	cp $(call results,$*)/2_floorplan.odb $@

build/%/global_place.odb: build/%/global_place.hash build/%/floorplan.odb
	$(call orfs,$*) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(call results,$*)/3_3_place_gp.odb $@

build/%/placed.odb: build/%/place.hash build/%/global_place.odb
	$(call orfs,$*) POST_DETAIL_PLACE_TCL=flow/lib/repair_placement.tcl \
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(call results,$*)/3_place.odb $@

# CLOCK TREE, ROUTING AND GDS
BACKEND = $(COMMON) flow/lib/backend.mk flow/lib/set_rc.tcl flow/lib/cts_prepare.tcl flow/lib/cts_finish.tcl \
  flow/lib/scan_reorder.tcl flow/lib/scan_trace.tcl

build/egs_partition/cts.hash: FORCE | build/egs_partition/placed.odb
	$(call hash,build/egs_partition/place.hash $(BACKEND) flow/egs_partition/backend.mk)

build/egs_top/cts.hash: FORCE | build/egs_top/placed.odb
	$(call hash,build/egs_top/place.hash $(BACKEND) flow/egs_top/backend.mk flow/egs_top/long_wires.tcl \
	  flow/egs_top/cts_finish.tcl flow/egs_top/clock_balance.tcl flow/egs_top/isolated_sinks.tcl \
	  flow/egs_top/wide_leaves.tcl)

# Nothing is an intermediate: a stage's result and hash file stay, and their dates tell the stages apart.
.NOTINTERMEDIATE:

build/%/grt.hash: FORCE | build/%/cts.odb
	$(call hash,build/$*/cts.hash)

build/%/route.hash: FORCE | build/%/grt.odb
	$(call hash,build/$*/grt.hash)

build/%/final.hash: FORCE | build/%/routed.odb
	$(call hash,build/$*/route.hash)

# The top's grid has M8 and M9 straps, which need a resistance for the final report, and its GDS
# takes in the partition's.
FINAL_HOOK_egs_top = flow/lib/upper_layer_rc.tcl
FINAL_ARGS_egs_top = ADDITIONAL_GDS=$(call results,egs_partition)/6_final.gds

build/egs_top/final.hash: FORCE | build/egs_top/routed.odb build/egs_partition/final.gds
	$(call hash,build/egs_top/route.hash $(FINAL_HOOK_egs_top) build/egs_partition/final.gds)

build/%/cts.odb: build/%/cts.hash build/%/placed.odb
	$(call orfs_backend,$*) do-4_1_cts do-4_cts
	cp $(call results,$*)/4_cts.odb $@

build/%/grt.odb: build/%/grt.hash build/%/cts.odb
	$(call orfs_backend,$*) do-5_1_grt
	cp $(call results,$*)/5_1_grt.odb $@

build/%/routed.odb: build/%/route.hash build/%/grt.odb
	$(call orfs_backend,$*) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(call results,$*)/5_route.odb $@

build/%/final.gds: build/%/final.hash build/%/routed.odb
	$(call orfs_backend,$*) $(if $(FINAL_HOOK_$*),PRE_FINAL_REPORT_TCL=$(FINAL_HOOK_$*)) $(FINAL_ARGS_$*) \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(call results,$*)/6_final.gds $@

cts: build/egs_partition/cts.odb build/egs_top/cts.odb
grt: build/egs_partition/grt.odb build/egs_top/grt.odb
route: build/egs_partition/routed.odb build/egs_top/routed.odb
gds: build/egs_partition/final.gds build/egs_top/final.gds
synth: build/egs_partition/synth.v build/egs_top/synth.v
floorplan: build/egs_partition/floorplan.odb build/egs_top/floorplan.odb
place: build/egs_partition/placed.odb build/egs_top/placed.odb

# CHECKS AND REPORTS
PARTITION_CHECK = BLOCK=egs_partition MACRO_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
PARTITION_SDC = flow/egs_partition/flow.sdc flow/constraints/egs_partition.func.sdc

check-floorplan: build/egs_partition/placed.odb
	$(PARTITION_CHECK) STAGE=detailed DATABASE=$< $(openroad_run) flow/check_floorplan.tcl | tee build/egs_partition/check_floorplan.log

# CI stops after global placement of the partition. The flow's and the functional SDC are read afresh,
# and a constraint that matches nothing fails the run through its STA warning. The shift mode SDC is
# left to signoff: OpenSTA passes no clock through a clock gate whose SE is held at 1, so every flop
# behind one reads as unconstrained there.
ci-place: build/egs_partition/global_place.odb
	$(PARTITION_CHECK) STAGE=global DATABASE=$< $(openroad_run) flow/check_floorplan.tcl | tee build/egs_partition/ci_floorplan.log
	$(foreach sdc,$(PARTITION_SDC),$(PARTITION_CHECK) DATABASE=$< SDC=$(sdc) $(openroad_run) flow/lib/check_constraints.tcl \
	  | tee build/egs_partition/ci_$(notdir $(basename $(sdc))).log &&) true
	! grep -H -E "\[(WARNING|ERROR) STA-[0-9]+\] [a-z_]+ '[^']*' not found" $(call logs,egs_partition)/1_synth.log \
	  $(foreach sdc,$(PARTITION_SDC),build/egs_partition/ci_$(notdir $(basename $(sdc))).log)

# signoff's early run holds each level's SDC to its limits: the partition on its global placement, the
# top, which CI does not place, on its netlist.
ci-early: build/egs_partition/global_place.odb
	$(MAKE) --no-print-directory build/egs_top/synth.v PARTITION_VIEW_SOURCE=placed
	signoff run signoff/egs_partition.toml --early build/egs_partition/global_place.odb
	signoff run signoff/egs_top.toml --early build/egs_top/synth.v

# The model tests, the bench with its coverage and mutants and the four-state check need only the sources.
ci-function:
	@mkdir -p build/ci
	python3 -m pytest -q model
	signoff run signoff/egs_partition.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/egs_partition
	signoff run signoff/egs_top.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/egs_top
	tests/fourstate/run.sh

ci-flow: ci-place ci-early

# The function checks and the flow share no files, so they run side by side and the function log
# follows the flow's.
ci:
	@mkdir -p build/ci
	$(MAKE) --no-print-directory ci-function > build/ci/function.log 2>&1 & function_pid=$$!; \
	$(MAKE) --no-print-directory ci-flow; flow_status=$$?; \
	wait $$function_pid; function_status=$$?; \
	cat build/ci/function.log; \
	echo "ci: flow exit $$flow_status, function exit $$function_status"; \
	test $$flow_status -eq 0 && test $$function_status -eq 0

timing: build/egs_partition/placed.odb
	$(PARTITION_CHECK) DATABASE=$< $(openroad_run) flow/lib/report_timing.tcl | tee build/egs_partition/timing.log

LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS = $(LEF_DIR)/asap7_tech_1x_201209.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

images: build/egs_partition/placed.png build/egs_partition/routed.png build/egs_top/routed.png

# Routed pictures from the final GDS: metal layers only.
build/%/routed.png: build/%/final.gds flow/lib/save_routed_image.py
	GDS=$< IMAGE=$@ klayout -zz -r flow/lib/save_routed_image.py

build/%/placed.png: build/%/placed.odb
	DATABASE=$< DEF_FILE=$(@D)/placed.def BOX_FILE=$(@D)/boxes.txt $(openroad_run) flow/lib/write_def.tcl
	DEF_FILE=$(@D)/placed.def BOX_FILE=$(@D)/boxes.txt LEF_FILES="$(CELL_LEFS) $(wildcard $(LEF_DIR)/fakeram*.lef)" \
	  IMAGE=$@ klayout -zz -r flow/lib/save_image.py

# SIGN-OFF
# Every level to GDS, the partition's views, signoff on each level (the partition first, since the
# top's levels check reads its run), then the project's own checks. signoff exits 0 with SIGNOFF
# OPEN when every miss is listed in tb/pending, and the checks when every failing one is. Each
# run adds its figures to runs/signoff.csv. Then the 1.0 GHz ECO revision on the routed databases
# (eco/eco.mk): its rounds, views, both sign-off runs and its own checks. Under make -j2 the top's flow
# runs beside the partition's sign-off run and then its ECO round, and the base revision's own checks
# beside the ECO's top-level work. Two jobs at a time keep 14 threads busy on the 15 cores: 8 for a
# flow stage or an ECO round, 6 for a sign-off run.
.PHONY: signoff signoff-partition signoff-top signoff-checks checks partition-feeds
signoff: signoff-top eco-checks signoff-checks

signoff-checks: signoff-top
	flow/checks/run.sh

SIGNOFF_CORES = 6
# Each sign-off run records its figures in runs/signoff.csv. A release run passes SIGNOFF_FLAGS=--release
# instead: signoff then applies the release bars, and its record check compares the run's figures
# with the committed runs/signoff.csv.
SIGNOFF_FLAGS = --record

# The partition's IR check is fed where the top's M7 straps cross its M6 supply pins. partition-feeds
# writes the points from the top's floorplan into the partition's sign-off configuration. The top's
# sign-off needs build/egs_top/feeds.check, which writes them again from the floorplan that was built
# and fails unless the committed file holds exactly those points, since the partition's sign-off read it.
feeds_header = echo "\# Generated by flow/lib/partition_feeds.tcl (make partition-feeds) from the top's floorplan: where the"; \
  echo "\# top's M7 supply straps cross the M6 supply pins of u_partition0, in the partition's coordinates."; \
  echo "[power]"

build/egs_top/feeds.toml: build/egs_top/floorplan.odb flow/lib/partition_feeds.tcl
	DATABASE=$< OUTPUT=$@.points $(openroad_run) flow/lib/partition_feeds.tcl > $@.log
	($(feeds_header); cat $@.points) > $@

partition-feeds: build/egs_top/feeds.toml
	cp $< signoff/egs_partition.feeds.toml

build/egs_top/feeds.check: build/egs_top/feeds.toml signoff/egs_partition.feeds.toml
	@if cmp -s $^; then echo "feeds: signoff/egs_partition.feeds.toml matches the top's floorplan" > $@; \
	else echo "feeds: signoff/egs_partition.feeds.toml differs from the points of the top's floorplan ($<); run make partition-feeds and sign the partition off again" >&2; rm -f $@; exit 1; fi
	@cat $@

signoff-partition: build/egs_partition/final.gds
	signoff run signoff/egs_partition.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top: build/egs_top/final.gds build/egs_top/feeds.check signoff-partition
	signoff run signoff/egs_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

checks:
	flow/checks/run.sh

clean:
	rm -rf build/egs_partition build/egs_top

FORCE:
include flow/egs_top/top.mk
include flow/handoff.mk
include flow/reports/power.mk
include flow/reports/view_error.mk
include eco/eco.mk
