# 1.0 GHZ ECO REVISION
# Timing ECO rounds on the base revision's routed databases. ECO_BASE is the build folder that holds
# the base revision, ECO_OUT the ECO's own build and output folder.
ECO_OUT ?= build/eco
ECO_BASE ?= build
ECO_CORES = 8
ECO_ROUNDS ?= 3
eco_openroad = $(OPENROAD) -no_init -no_splash -threads $(ECO_CORES) -exit
eco_base = $(ECO_BASE)/$(1)/results/asap7/$(1)/base
eco_results = $(ECO_OUT)/$(1)/results/asap7/$(1)/eco

.PHONY: eco eco-constraints eco-partition eco-partition-views eco-top eco-signoff eco-checks
eco: eco-checks

# The base build is made here only when it is this checkout's own.
eco_base_build = $(if $(filter build,$(ECO_BASE)),build/$(1)/final.gds)

# CONSTRAINTS
# The base SDCs are copied as they stand, with the flow's SDCs that source them, and the patch sets
# clk_core to 1000 ps in the functional ones. Scripts that read flow/... paths run in this copy.
ECO_CONSTRAINTS = $(ECO_OUT)/constraints
ECO_SDC_SOURCES = $(wildcard flow/constraints/*.sdc) flow/egs_partition/flow.sdc flow/egs_top/flow.sdc

$(ECO_OUT)/constraints.hash: FORCE
	$(call hash,$(ECO_SDC_SOURCES) eco/func_1000ps.patch)

$(ECO_CONSTRAINTS)/flow/constraints/egs_partition.func.sdc $(ECO_CONSTRAINTS)/flow/constraints/egs_top.func.sdc &: \
  $(ECO_OUT)/constraints.hash
	rm -rf $(ECO_CONSTRAINTS)
	mkdir -p $(ECO_CONSTRAINTS)
	cp --parents $(ECO_SDC_SOURCES) $(ECO_CONSTRAINTS)/
	patch -p1 -d $(ECO_CONSTRAINTS) < eco/func_1000ps.patch

eco-constraints: $(ECO_CONSTRAINTS)/flow/constraints/egs_partition.func.sdc

# ROUNDS
# A round reads the previous round's database and parasitics, the first the base's. Rounds stop once
# one closes setup and hold, and each keeps its folder under rounds/. The last round's database is
# the result, and the flow's own GDS step streams it.
ECO_SPEF_SLOW_egs_partition ?= $(call eco_base,egs_partition)/6_final.spef
ECO_SPEF_FAST_egs_partition ?= $(call eco_base,egs_partition)/6_final.spef
ECO_SPEF_SLOW_egs_top ?= $(call eco_base,egs_top)/6_final.spef
ECO_SPEF_FAST_egs_top ?= $(call eco_base,egs_top)/6_final.spef
ECO_VIEWS = $(ECO_OUT)/egs_partition/views
ECO_VIEW_FILES = $(ECO_VIEWS)/egs_partition.lef $(ECO_VIEWS)/egs_partition_slow.lib \
  $(ECO_VIEWS)/egs_partition_typ.lib $(ECO_VIEWS)/egs_partition_fast.lib

# A round first routes its changed nets with every other net held. If that round fails, or its
# router leaves a violation, the round is run again with the whole block routed. signoff's routing
# check judges the result either way.
# A full route that stops on pins without access point (DRT-1231) is run again, up to three times,
# with those pins' nets routed afresh (ECO_UNWIRE_PINS, eco/round.tcl).
eco_round = FLOW_HOME=$(FLOW_HOME) INPUT_DB=$$database SPEF_SLOW=$$slow SPEF_FAST=$$fast \
  SDC=$(ECO_CONSTRAINTS)/flow/constraints/$(1).func.sdc OUTPUT=$$folder ROUND=$$round \
  PARTITION_VIEWS=$(ECO_VIEWS) ECO_ROUTE=$(2) ECO_UNWIRE_PINS="$$unwire" $(eco_openroad) eco/$(1).tcl > $$folder/round.log 2>&1
eco_full_round = unwire=; \
  for attempt in 1 2 3 4; do \
    if $(call eco_round,$(1),full); then break; fi; \
    pins=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $$folder/round.log); \
    if test -z "$$pins" || test $$attempt -eq 4; then tail -20 $$folder/round.log; exit 1; fi; \
    echo "eco round $$round: full route attempt $$attempt stopped on pins without access point: $$pins"; \
    mv $$folder/round.log $$folder/round_full_$$attempt.log; \
    unwire="$$unwire $$pins"; \
  done

define eco_rounds
	rm -rf $(ECO_OUT)/$(1)/rounds $(call eco_results,$(1))
	mkdir -p $(ECO_OUT)/$(1)/rounds $(call eco_results,$(1))
	database=$(call eco_base,$(1))/6_final.odb; slow=$(ECO_SPEF_SLOW_$(1)); fast=$(ECO_SPEF_FAST_$(1)); \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  folder=$(ECO_OUT)/$(1)/rounds/$$round; \
	  mkdir -p $$folder; \
	  unwire=; \
	  if ! $(call eco_round,$(1),held); then \
	    tail -5 $$folder/round.log; \
	    mv $$folder/round.log $$folder/round_held.log; \
	    $(call eco_full_round,$(1)); \
	  fi; \
	  BLOCK=$(1) DATABASE=$$folder/6_final.odb LIMIT_PCT=28 $(eco_openroad) flow/reports/vt_share.tcl > $$folder/vt_share.log \
	    || { cat $$folder/vt_share.log; exit 1; }; \
	  grep "^SLVT" $$folder/vt_share.log >> $$folder/summary.txt; \
	  cat $$folder/summary.txt; \
	  database=$$folder/6_final.odb; slow=$$folder/6_final.spef; fast=$$folder/6_final.spef; \
	  if grep -q "^eco round $$round: closed" $$folder/round.log; then break; fi; \
	done; \
	for file in odb def v spef sdc; do cp $$folder/6_final.$$file $(call eco_results,$(1))/; done
	(head -1 $(ECO_OUT)/$(1)/rounds/1/touched.tsv; tail -q -n +2 $(ECO_OUT)/$(1)/rounds/*/touched.tsv) \
	  > $(ECO_OUT)/$(1)/touched.tsv
endef

eco_gds = mkdir -p $(ECO_OUT)/$(1)/logs/asap7/$(1)/eco $(ECO_OUT)/$(1)/reports/asap7/$(1)/eco && \
  $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/backend.mk \
  WORK_HOME=$(ECO_OUT)/$(1) FLOW_VARIANT=eco NUM_CORES=$(ECO_CORES) 'DONT_USE_CELLS=$(DONT_USE)'

# PARTITION
# Under make signoff the partition's round waits for the partition's sign-off run, so that with two
# job slots the top's flow, the longest chain, never waits for a slot.
ECO_PARTITION_AFTER = $(if $(filter signoff,$(MAKECMDGOALS)),signoff-partition)

$(ECO_OUT)/egs_partition/eco.hash: FORCE | $(call eco_base_build,egs_partition) eco-constraints $(ECO_PARTITION_AFTER)
	$(call hash,$(call eco_base,egs_partition)/6_final.odb $(sort $(ECO_SPEF_SLOW_egs_partition) \
	  $(ECO_SPEF_FAST_egs_partition)) eco/round.tcl eco/egs_partition.tcl flow/lib/held_wires.tcl flow/lib/set_rc.tcl \
	  flow/reports/vt_share.tcl $(ECO_OUT)/constraints.hash)

$(call eco_results,egs_partition)/6_final.gds: $(ECO_OUT)/egs_partition/eco.hash
	$(call eco_rounds,egs_partition)
	$(call eco_gds,egs_partition) do-gds

eco-partition: $(call eco_results,egs_partition)/6_final.gds

# PARTITION VIEWS
# flow/lib/write_views.tcl on the ECO database and its parasitics, one session a view, in the copy
# of the constraints, so that it reads the partition's SDC at 1000 ps.
eco_view = cd $(ECO_CONSTRAINTS) && FLOW_HOME=$(FLOW_HOME) DATABASE=$(abspath $(call eco_results,egs_partition))/6_final.odb \
  SPEF=$(abspath $(call eco_results,egs_partition))/6_final.spef VIEW=$(1) OUTPUT=$(abspath $@) \
  $(eco_openroad) $(CURDIR)/flow/lib/write_views.tcl > $(abspath $(ECO_VIEWS))/$(1).log || { rm -f $(abspath $@); exit 1; }

$(ECO_OUT)/egs_partition/views.hash: FORCE | $(call eco_results,egs_partition)/6_final.gds
	$(call hash,$(ECO_OUT)/egs_partition/eco.hash flow/lib/write_views.tcl flow/lib/view_arcs.tcl)

$(ECO_VIEWS)/egs_partition.lef: $(ECO_OUT)/egs_partition/views.hash
	@mkdir -p $(dir $@)
	$(call eco_view,lef)

$(ECO_VIEWS)/egs_partition_%.lib: $(ECO_OUT)/egs_partition/views.hash
	@mkdir -p $(dir $@)
	$(call eco_view,$*)

eco-partition-views: $(ECO_VIEW_FILES)

# TOP
# The top's GDS takes in the partition's ECO GDS, and its layout the ECO views, which replace the
# flow's views among the LEFs (the other Vt flavours are listed again, since a list on make's command
# line replaces the platform's additions).
ECO_TOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef $(abspath $(ECO_VIEWS))/egs_partition.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

$(ECO_OUT)/egs_top/eco.hash: FORCE | $(call eco_base_build,egs_top) $(ECO_VIEW_FILES)
	$(call hash,$(call eco_base,egs_top)/6_final.odb $(sort $(ECO_SPEF_SLOW_egs_top) $(ECO_SPEF_FAST_egs_top)) \
	  eco/round.tcl eco/egs_top.tcl flow/lib/held_wires.tcl flow/lib/set_rc.tcl flow/reports/vt_share.tcl \
	  $(ECO_OUT)/constraints.hash $(ECO_OUT)/egs_partition/eco.hash $(ECO_VIEW_FILES))

$(call eco_results,egs_top)/6_final.gds: $(ECO_OUT)/egs_top/eco.hash
	$(call eco_rounds,egs_top)
	$(call eco_gds,egs_top) 'ADDITIONAL_LEFS=$(ECO_TOP_LEFS)' \
	  ADDITIONAL_GDS=$(abspath $(call eco_results,egs_partition))/6_final.gds do-gds

eco-top: $(call eco_results,egs_top)/6_final.gds

# SIGN-OFF
# One run for each ECO configuration, the partition's as soon as its views are written, the top's
# after it, since the top's levels check reads the partition's run. A run that fails leaves no stamp,
# so that it is repeated.
ECO_SIGNOFF = $(ECO_OUT)/signoff
eco_signoff_vars = -D eco=$(ECO_OUT) -D base=$(call eco_base,$(1))

$(ECO_OUT)/signoff_partition.hash: FORCE | $(ECO_VIEW_FILES)
	$(call hash,$(ECO_OUT)/egs_partition/eco.hash $(ECO_VIEW_FILES) signoff/egs_partition_eco.toml \
	  signoff/egs_partition.limits.toml signoff/egs_partition.feeds.toml tb/pending \
	  designs/egs_partition.json designs/egs_partition_eco.json)

$(ECO_SIGNOFF)/egs_partition_eco.passed: $(ECO_OUT)/signoff_partition.hash
	rm -f $@
	python3 eco/checks/design_copy.py designs/egs_partition.json designs/egs_partition_eco.json
	signoff run signoff/egs_partition_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	  --out $(ECO_SIGNOFF)/egs_partition_eco $(call eco_signoff_vars,egs_partition)
	touch $@

$(ECO_OUT)/signoff.hash: FORCE | $(call eco_results,egs_top)/6_final.gds $(ECO_SIGNOFF)/egs_partition_eco.passed
	$(call hash,$(ECO_OUT)/signoff_partition.hash $(ECO_OUT)/egs_top/eco.hash signoff/egs_top_eco.toml \
	  signoff/egs_top.limits.toml tb/pending designs/egs_top.json designs/egs_top_eco.json)

$(ECO_SIGNOFF)/passed: $(ECO_OUT)/signoff.hash
	rm -f $@
	python3 eco/checks/design_copy.py designs/egs_top.json designs/egs_top_eco.json
	signoff run signoff/egs_top_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	  --out $(ECO_SIGNOFF)/egs_top_eco $(call eco_signoff_vars,egs_top)
	touch $@

eco-signoff: $(ECO_SIGNOFF)/passed

# OWN CHECKS
$(ECO_OUT)/checks.hash: FORCE | $(ECO_SIGNOFF)/passed
	$(call hash,$(ECO_OUT)/signoff.hash $(ECO_OUT)/egs_partition/touched.tsv $(ECO_OUT)/egs_top/touched.tsv \
	  $(wildcard eco/checks/*) flow/reports/vt_share.tcl flow/reports/ir_sum.py flow/lib/flat_timing.tcl)

$(ECO_OUT)/checks/passed: $(ECO_OUT)/checks.hash
	rm -f $@
	FLOW_HOME=$(FLOW_HOME) ECO_OUT=$(ECO_OUT) ECO_BASE=$(ECO_BASE) eco/checks/run.sh
	touch $@

eco-checks: $(ECO_OUT)/checks/passed
