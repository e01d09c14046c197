SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:

include tools/tools.mk

.PHONY: all synth bin_slice hawkfish views equivalence check-floorplan check-floorplan-placed check-floorplan-fault ci-flow clean-layout
all: hawkfish

# SIMULATION


# SYNTHESIS
$(eval $(call synthesis_rules,bin_slice,,,))
$(eval $(call synthesis_rules,hawkfish,$(BUILD)/bin_slice/views/bin_slice_slow.lib,$(BUILD)/bin_slice/views/bin_slice.lef,bin_slice))
synth: $(BUILD)/synth-bin_slice/netlist.v $(BUILD)/synth-hawkfish/netlist.v

# PARTITION LAYOUT
$(eval $(call layout_stage,bin_slice,1_floorplan,floorplan,$(BUILD)/synth-bin_slice/netlist.v))
$(eval $(call layout_stage,bin_slice,2_pdn,pdn,$(BUILD)/bin_slice/1_floorplan.odb))
$(eval $(call layout_stage,bin_slice,3_scan,scan,$(BUILD)/bin_slice/2_pdn.odb))
$(eval $(call layout_stage,bin_slice,4_global,global,$(BUILD)/bin_slice/3_scan.odb))
$(eval $(call layout_stage,bin_slice,5_place,place,$(BUILD)/bin_slice/4_global.odb))
bin_slice: $(BUILD)/bin_slice/5_place.odb

# PARTITION VIEWS
$(eval $(call view_rule,bin_slice,views,slow))
$(eval $(call view_rule,bin_slice,views,typ))
$(eval $(call view_rule,bin_slice,views,fast))
$(BUILD)/bin_slice/views/bin_slice.lef: $(BUILD)/bin_slice/views/bin_slice_slow.lib
SLICE_VIEWS := $(foreach corner,slow typ fast,$(BUILD)/bin_slice/views/bin_slice_$(corner).lib) $(BUILD)/bin_slice/views/bin_slice.lef
views: $(SLICE_VIEWS)

# TOP LAYOUT
$(eval $(call layout_stage,hawkfish,1_floorplan,floorplan,$(BUILD)/synth-hawkfish/netlist.v $(SLICE_VIEWS)))
$(eval $(call layout_stage,hawkfish,2_pdn,pdn,$(BUILD)/hawkfish/1_floorplan.odb))
$(eval $(call layout_stage,hawkfish,3_scan,scan,$(BUILD)/hawkfish/2_pdn.odb))
$(eval $(call layout_stage,hawkfish,4_global,global,$(BUILD)/hawkfish/3_scan.odb))
$(eval $(call layout_stage,hawkfish,5_place,place,$(BUILD)/hawkfish/4_global.odb))
hawkfish: $(BUILD)/hawkfish/5_place.odb

# EQUIVALENCE
$(eval $(call equivalence_rules,bin_slice,$(BUILD)/bin_slice/4_global.v,clk))
$(BUILD)/bin_slice/4_global.v: $(BUILD)/bin_slice/4_global.odb
equivalence: $(BUILD)/equivalence-bin_slice/verdict.txt

# FLOORPLAN CHECKS
check-floorplan: $(BUILD)/bin_slice/4_global.odb
	$(call run_check,bin_slice,$(BUILD)/bin_slice/4_global.odb)

check-floorplan-placed: $(BUILD)/bin_slice/5_place.odb $(BUILD)/hawkfish/5_place.odb
	$(call run_check,bin_slice,$(BUILD)/bin_slice/5_place.odb)
	$(call run_check,hawkfish,$(BUILD)/hawkfish/5_place.odb)

# The check must fail on the faulted copy and name both faults.
check-floorplan-fault: $(BUILD)/bin_slice/4_global.odb
	mkdir -p $(BUILD)/checks
	! $(call run_check,bin_slice,$(BUILD)/bin_slice/4_global.odb,tests/cases/floorplan_fault.tcl) > $(BUILD)/checks/floorplan_fault.log 2>&1
	grep -E '^FAIL' $(BUILD)/checks/floorplan_fault.log
	grep -q 'is MX, not R0' $(BUILD)/checks/floorplan_fault.log
	grep -q 'port out_valid is on the west edge' $(BUILD)/checks/floorplan_fault.log

# CONTINUOUS INTEGRATION
ci-flow: $(BUILD)/bin_slice/4_global.odb check-floorplan equivalence

clean-layout:
	rm -rf $(BUILD)/bin_slice $(BUILD)/hawkfish $(BUILD)/equivalence-bin_slice
