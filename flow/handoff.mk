# HAND-OFF
# Each revision goes to a folder of its own (HANDOFF_OUT/base, HANDOFF_OUT/eco), one folder per level
# inside it, with a manifest.csv. Every source below is a variable, so that a revision built elsewhere
# can be handed off from this checkout.
.PHONY: handoff handoff-base handoff-eco handoff-files-base handoff-files-eco

# The files are made by a make that reads this file alone, so that a missing or stale database is
# reported and never rebuilt: top.mk has a rule for the base revision's partition views.
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
NUM_CORES ?= 4
openroad_run ?= $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit

HANDOFF_OUT ?= build/handoff
HANDOFF_CHECKOUT ?= .
handoff_levels = egs_partition egs_top
handoff_corners = slow typ fast
handoff_libs = $(foreach corner,$(handoff_corners),$(1)/$(1)_$(corner).lib)
handoff_files = $(foreach level,$(handoff_levels),$(addprefix $(level)/$(level),.gds .lef .v .spef .func.sdc \
  .scan_shift.sdc) $(call handoff_libs,$(level)))
handoff_logs = $(HANDOFF_OUT)/logs/$(1)
HANDOFF_PERIOD_base = 1041.6
HANDOFF_PERIOD_eco = 1000

# BASE REVISION SOURCES
HANDOFF_BASE_BUILD ?= build
handoff_base_results = $(HANDOFF_BASE_BUILD)/$(1)/results/asap7/$(1)/base
HANDOFF_BASE_VIEWS ?= $(HANDOFF_BASE_BUILD)/egs_partition/views
HANDOFF_BASE_ODB_egs_partition ?= $(call handoff_base_results,egs_partition)/6_final.odb
HANDOFF_BASE_GDS_egs_partition ?= $(call handoff_base_results,egs_partition)/6_final.gds
HANDOFF_BASE_NETLIST_egs_partition ?= $(call handoff_base_results,egs_partition)/6_final.v
HANDOFF_BASE_SPEF_egs_partition ?= $(call handoff_base_results,egs_partition)/6_final.spef
HANDOFF_BASE_FUNC_SDC_egs_partition ?= flow/constraints/egs_partition.func.sdc
HANDOFF_BASE_ODB_egs_top ?= $(call handoff_base_results,egs_top)/6_final.odb
HANDOFF_BASE_GDS_egs_top ?= $(call handoff_base_results,egs_top)/6_final.gds
HANDOFF_BASE_NETLIST_egs_top ?= $(call handoff_base_results,egs_top)/6_final.v
HANDOFF_BASE_SPEF_egs_top ?= $(call handoff_base_results,egs_top)/6_final.spef
HANDOFF_BASE_FUNC_SDC_egs_top ?= flow/constraints/egs_top.func.sdc

# ECO REVISION SOURCES
# As eco/eco.mk writes them: the last round's database under its flow variant, the partition views
# written from it, and the functional SDCs patched to 1000 ps.
ECO_OUT ?= build/eco
handoff_eco_results = $(ECO_OUT)/$(1)/results/asap7/$(1)/eco
HANDOFF_ECO_VIEWS ?= $(ECO_OUT)/egs_partition/views
HANDOFF_ECO_ODB_egs_partition ?= $(call handoff_eco_results,egs_partition)/6_final.odb
HANDOFF_ECO_GDS_egs_partition ?= $(call handoff_eco_results,egs_partition)/6_final.gds
HANDOFF_ECO_NETLIST_egs_partition ?= $(call handoff_eco_results,egs_partition)/6_final.v
HANDOFF_ECO_SPEF_egs_partition ?= $(call handoff_eco_results,egs_partition)/6_final.spef
HANDOFF_ECO_FUNC_SDC_egs_partition ?= $(ECO_OUT)/constraints/flow/constraints/egs_partition.func.sdc
HANDOFF_ECO_ODB_egs_top ?= $(call handoff_eco_results,egs_top)/6_final.odb
HANDOFF_ECO_GDS_egs_top ?= $(call handoff_eco_results,egs_top)/6_final.gds
HANDOFF_ECO_NETLIST_egs_top ?= $(call handoff_eco_results,egs_top)/6_final.v
HANDOFF_ECO_SPEF_egs_top ?= $(call handoff_eco_results,egs_top)/6_final.spef
HANDOFF_ECO_FUNC_SDC_egs_top ?= $(ECO_OUT)/constraints/flow/constraints/egs_top.func.sdc

# A copy lands under its final name only once it is whole.
define handoff_copy
	@mkdir -p $(@D)
	cp $< $@.partial
	mv $@.partial $@
endef

# FILES TAKEN AS THEY ARE
# $(1) revision, $(2) its variable prefix, $(3) level
define handoff_copies
$(HANDOFF_OUT)/$(1)/$(3)/$(3).gds: $$($(2)_GDS_$(3))
	$$(handoff_copy)

$(HANDOFF_OUT)/$(1)/$(3)/$(3).v: $$($(2)_NETLIST_$(3))
	$$(handoff_copy)

$(HANDOFF_OUT)/$(1)/$(3)/$(3).spef: $$($(2)_SPEF_$(3))
	$$(handoff_copy)
endef

# SDC
# The flow's SDCs take their port budgets' reference pins from at_mean_arrival, a procedure of the
# sign-off installation, which chip integration does not have. Each mode's SDC is therefore written
# by write_sdc from the routed database with its clocks propagated, which names every reference pin,
# and is then read in a plain OpenSTA session on the delivered netlist. An error or warning in that
# read fails the file.
STA ?= sta
sta_run ?= $(STA) -no_init -no_splash -exit
handoff_sdc_source = $(if $(filter func,$(3)),$($(1)_FUNC_SDC_$(2)),flow/constraints/$(2).scan_shift.sdc)
handoff_memory_egs_partition = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
handoff_memory_egs_top = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib

# The top's macros at a corner are its memory and the revision's partition view of that corner.
# $(1) revision, $(2) level, $(3) corner
handoff_macros = $(strip $(handoff_memory_$(2)) \
  $(if $(filter egs_top,$(2)),$(HANDOFF_OUT)/$(1)/egs_partition/egs_partition_$(3).lib))

# The SDC is written and read in the logs folder, where a rejected one stays.
# $(1) revision, $(2) its variable prefix, $(3) level, $(4) mode
define handoff_sdc
$(HANDOFF_OUT)/$(1)/$(3)/$(3).$(4).sdc: $$($(2)_ODB_$(3)) $$($(2)_SPEF_$(3)) $$(call handoff_sdc_source,$(2),$(3),$(4)) \
  $(HANDOFF_OUT)/$(1)/$(3)/$(3).v $$(call handoff_macros,$(1),$(3),slow) $$(call handoff_macros,$(1),$(3),fast) \
  flow/lib/write_handoff_sdc.tcl flow/lib/read_handoff_sdc.tcl
	@mkdir -p $$(@D) $$(call handoff_logs,$(1))
	FLOW_HOME=$$(FLOW_HOME) DATABASE=$$< SPEF=$$(word 2,$$^) SDC=$$(word 3,$$^) \
	  MACRO_LIBS_SLOW="$$(call handoff_macros,$(1),$(3),slow)" MACRO_LIBS_FAST="$$(call handoff_macros,$(1),$(3),fast)" \
	  OUTPUT=$$(call handoff_logs,$(1))/$$(@F) $$(openroad_run) flow/lib/write_handoff_sdc.tcl \
	  > $$(call handoff_logs,$(1))/$(3)_$(4)_sdc.log || { tail -5 $$(call handoff_logs,$(1))/$(3)_$(4)_sdc.log; false; }
	FLOW_HOME=$$(FLOW_HOME) NETLIST=$$(word 4,$$^) BLOCK=$(3) SDC=$$(call handoff_logs,$(1))/$$(@F) \
	  MACRO_LIBS="$$(call handoff_macros,$(1),$(3),slow)" $$(sta_run) flow/lib/read_handoff_sdc.tcl \
	  > $$(call handoff_logs,$(1))/$(3)_$(4)_sdc_read.log \
	  || { grep -E "^(Error|Warning|FAIL)" $$(call handoff_logs,$(1))/$(3)_$(4)_sdc_read.log; false; }
	tail -1 $$(call handoff_logs,$(1))/$(3)_$(4)_sdc_read.log
	mv $$(call handoff_logs,$(1))/$$(@F) $$@
endef

# PARTITION VIEWS
# Each revision's partition views are the ones its top was built against, written by
# flow/lib/write_views.tcl (make partition-views, make eco-partition-views).
# $(1) revision, $(2) its variable prefix
define handoff_partition_views
$(addprefix $(HANDOFF_OUT)/$(1)/,egs_partition/egs_partition.lef $(call handoff_libs,egs_partition)): \
  $(HANDOFF_OUT)/$(1)/egs_partition/%: $$($(2)_VIEWS)/%
	$$(handoff_copy)
endef

# TOP VIEWS
# Written like the partition's, one openroad run a view, and each corner of the top is modelled
# on the partition's view of the same corner and revision.
# $(1) revision, $(2) its variable prefix
define handoff_top_views
$(HANDOFF_OUT)/$(1)/egs_top/egs_top.lef: $$($(2)_ODB_egs_top) flow/lib/write_top_views.tcl
	@mkdir -p $$(@D) $$(call handoff_logs,$(1))
	FLOW_HOME=$$(FLOW_HOME) DATABASE=$$< VIEW=lef SUPPLY_LAYER=M9 OUTPUT=$$@.partial $$(openroad_run) \
	  flow/lib/write_top_views.tcl > $$(call handoff_logs,$(1))/egs_top_lef.log
	mv $$@.partial $$@

$(addprefix $(HANDOFF_OUT)/$(1)/,$(call handoff_libs,egs_top)): $(HANDOFF_OUT)/$(1)/egs_top/egs_top_%.lib: \
  $$($(2)_ODB_egs_top) $$($(2)_SPEF_egs_top) $$($(2)_FUNC_SDC_egs_top) \
  $(HANDOFF_OUT)/$(1)/egs_partition/egs_partition_%.lib flow/lib/write_top_views.tcl flow/lib/view_arcs.tcl
	@mkdir -p $$(@D) $$(call handoff_logs,$(1))
	FLOW_HOME=$$(FLOW_HOME) DATABASE=$$< SPEF=$$(word 2,$$^) SDC=$$(word 3,$$^) VIEW=$$* OUTPUT=$$@.partial \
	  MACRO_LIBS="$$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib $$(word 4,$$^)" \
	  $$(openroad_run) flow/lib/write_top_views.tcl > $$(call handoff_logs,$(1))/egs_top_$$*.log
	mv $$@.partial $$@
endef

$(foreach level,$(handoff_levels),$(eval $(call handoff_copies,base,HANDOFF_BASE,$(level))))
$(foreach level,$(handoff_levels),$(eval $(call handoff_copies,eco,HANDOFF_ECO,$(level))))
$(foreach level,$(handoff_levels),$(foreach mode,func scan_shift, \
  $(eval $(call handoff_sdc,base,HANDOFF_BASE,$(level),$(mode))) \
  $(eval $(call handoff_sdc,eco,HANDOFF_ECO,$(level),$(mode)))))
$(eval $(call handoff_partition_views,base,HANDOFF_BASE))
$(eval $(call handoff_partition_views,eco,HANDOFF_ECO))
$(eval $(call handoff_top_views,base,HANDOFF_BASE))
$(eval $(call handoff_top_views,eco,HANDOFF_ECO))

# MANIFEST
# Rows are file, kind and what it is made from, and every level names its source database.
# $(1) variable prefix
handoff_rows = $(foreach level,$(handoff_levels), \
  --database $(level) $($(1)_ODB_$(level)) \
  --file $(level)/$(level).gds gds $($(1)_GDS_$(level)) \
  --file $(level)/$(level).v netlist $($(1)_NETLIST_$(level)) \
  --file $(level)/$(level).spef spef $($(1)_SPEF_$(level)) \
  --file $(level)/$(level).func.sdc sdc_func $($(1)_FUNC_SDC_$(level)) \
  --file $(level)/$(level).scan_shift.sdc sdc_scan_shift flow/constraints/$(level).scan_shift.sdc) \
  --file egs_partition/egs_partition.lef lef $($(1)_VIEWS)/egs_partition.lef \
  $(foreach corner,$(handoff_corners), \
    --file egs_partition/egs_partition_$(corner).lib lib_$(corner) $($(1)_VIEWS)/egs_partition_$(corner).lib) \
  --file egs_top/egs_top.lef lef $($(1)_ODB_egs_top) \
  $(foreach corner,$(handoff_corners),--file egs_top/egs_top_$(corner).lib lib_$(corner) $($(1)_ODB_egs_top))
handoff_rows_base = $(call handoff_rows,HANDOFF_BASE)
handoff_rows_eco = $(call handoff_rows,HANDOFF_ECO)

handoff-files-base: $(addprefix $(HANDOFF_OUT)/base/,$(handoff_files))
handoff-files-eco: $(addprefix $(HANDOFF_OUT)/eco/,$(handoff_files))

# The files are made with -k, so that everything that can be made is, and the manifest then names
# each file that is missing. The target fails if any is, or if any file failed to be made again.
# make -n runs the first line too, since it starts a make, and so writes the status file.
handoff-base handoff-eco: handoff-%:
	mkdir -p $(call handoff_logs,$*); $(MAKE) --no-print-directory -k -f flow/handoff.mk handoff-files-$*; \
	  echo $$? > $(call handoff_logs,$*)/files.status
	python3 flow/lib/handoff_manifest.py --folder $(HANDOFF_OUT)/$* --revision $* --period $(HANDOFF_PERIOD_$*) \
	  --checkout $(HANDOFF_CHECKOUT) $(handoff_rows_$*)
	@test "$$(cat $(call handoff_logs,$*)/files.status)" -eq 0 || { echo "handoff: $* files failed to be made, see above"; false; }

# Both revisions are tried, so that both manifests are written, whichever fails.
handoff:
	$(MAKE) --no-print-directory -f flow/handoff.mk handoff-base; base_status=$$?; \
	$(MAKE) --no-print-directory -f flow/handoff.mk handoff-eco; eco_status=$$?; \
	test $$base_status -eq 0 && test $$eco_status -eq 0
