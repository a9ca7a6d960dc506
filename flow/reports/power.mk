# POWER ESTIMATE
# Workload power of each level at the clock tree and after global routing. The top charges each
# partition the partition's own estimate, so the partition runs first. POWER_BLOCKS=egs_partition
# runs the partition alone.
POWER_BLOCKS ?= egs_partition egs_top
POWER_STAGES = cts grt

# Each estimate's log is written first and shown after, so that its exit status stops make.
power_estimate = mkdir -p build/power && $(foreach stage,$(POWER_STAGES),FLOW_HOME=$(FLOW_HOME) \
  flow/reports/power_estimate.sh $(1) $(stage) > build/power/$(1)_$(stage).log 2>&1; \
  status=$$?; cat build/power/$(1)_$(stage).log; test $$status -eq 0 &&) true

.PHONY: power-estimate power-estimate-egs_partition power-estimate-egs_top
power-estimate: $(addprefix power-estimate-,$(POWER_BLOCKS))

power-estimate-egs_partition: $(foreach stage,$(POWER_STAGES),build/egs_partition/$(stage).odb)
	$(call power_estimate,egs_partition)

power-estimate-egs_top: $(foreach stage,$(POWER_STAGES),build/egs_top/$(stage).odb) \
  $(filter power-estimate-egs_partition,$(addprefix power-estimate-,$(POWER_BLOCKS)))
	$(call power_estimate,egs_top)
