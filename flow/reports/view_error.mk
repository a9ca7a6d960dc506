# VIEW ERROR
# Each input arc of the partition's and the top's Liberty views against flat timing: hold at FF and
# setup at SS, in the functional mode. The netlists, parasitics and constraints are those of the
# flat timing in flow/checks/run.sh, and the views those the top was built on and the hand-off's.
# Every source is a variable, so that another build can be measured from this checkout.
VIEW_ERROR_OUT ?= build/reports/view_error
VIEW_ERROR_SIGNOFF ?= build/signoff
VIEW_ERROR_SDC ?= build/checks/egs_top.func.resolved.sdc
VIEW_ERROR_PARTITION_VIEWS ?= build/egs_partition/views
VIEW_ERROR_TOP_VIEWS ?= build/handoff/base/egs_top
STA ?= sta
view_error_sta = $(STA) -no_init -no_splash -exit flow/reports/view_error.tcl

# $(1) level, $(2) corner, $(3) extraction
define view_error_rules
$(VIEW_ERROR_OUT)/$(1)_view_$(2).txt: FORCE
	@mkdir -p $$(@D)
	STEP=view LEVEL=$(1) CORNER=$(2) FLOW_HOME=$(FLOW_HOME) TOP_NETLIST=$(VIEW_ERROR_SIGNOFF)/egs_top/layout/final.v \
	  TOP_SPEF=$(VIEW_ERROR_SIGNOFF)/egs_top/parasitics/$(3).spef RESOLVED_SDC=$(VIEW_ERROR_SDC) \
	  PARTITION_VIEW=$(VIEW_ERROR_PARTITION_VIEWS)/egs_partition_$(2).lib TOP_VIEW=$(VIEW_ERROR_TOP_VIEWS)/egs_top_$(2).lib \
	  OUTPUT=$$@ $(view_error_sta) > $$(basename $$@).log 2>&1 || { tail -3 $$(basename $$@).log; false; }

$(VIEW_ERROR_OUT)/$(1)_flat_$(2).txt: FORCE
	@mkdir -p $$(@D)
	STEP=flat LEVEL=$(1) CORNER=$(2) FLOW_HOME=$(FLOW_HOME) TOP_NETLIST=$(VIEW_ERROR_SIGNOFF)/egs_top/layout/final.v \
	  TOP_SPEF=$(VIEW_ERROR_SIGNOFF)/egs_top/parasitics/$(3).spef RESOLVED_SDC=$(VIEW_ERROR_SDC) \
	  PARTITION_NETLIST=$(VIEW_ERROR_SIGNOFF)/egs_partition/layout/final.v \
	  PARTITION_SPEF=$(VIEW_ERROR_SIGNOFF)/egs_partition/parasitics/$(3).spef \
	  OUTPUT=$$@ $(view_error_sta) > $$(basename $$@).log 2>&1 || { tail -3 $$(basename $$@).log; false; }

$(VIEW_ERROR_OUT)/$(1)_error_$(2).csv: $(VIEW_ERROR_OUT)/$(1)_view_$(2).txt $(VIEW_ERROR_OUT)/$(1)_flat_$(2).txt
	STEP=compare VIEW_TABLE=$$(word 1,$$^) FLAT_TABLE=$$(word 2,$$^) OUTPUT=$$@ $(view_error_sta) \
	  > $$(basename $$@).log 2>&1 || { cat $$(basename $$@).log; false; }
endef

$(foreach level,partition top,$(eval $(call view_error_rules,$(level),slow,SS)) \
  $(eval $(call view_error_rules,$(level),fast,FF)))

.PHONY: view-error
view-error: $(foreach level,partition top,$(foreach corner,fast slow,$(VIEW_ERROR_OUT)/$(level)_error_$(corner).csv))
	@cat $(foreach level,partition top,$(foreach corner,fast slow,$(VIEW_ERROR_OUT)/$(level)_error_$(corner).log))
