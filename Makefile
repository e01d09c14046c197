SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:

include tools/tools.mk

# The levels whose project checks run: the top's design description, the build folders of the strip
# and the top, the names of the constraints that the checks time each with (constraints/NAME_func.sdc
# and NAME_views.sdc), and the suffix of the checks' folders. The 125 MHz grade runs them with
# GRADE_125_CHECKS.
TOP_DESIGN ?= hawkfish
SLICE_DIR ?= bin_slice
TOP_DIR ?= hawkfish
SLICE_SDC ?= bin_slice
TOP_SDC ?= hawkfish
CHECK_SUFFIX ?=

.PHONY: all synth bin_slice hawkfish views pictures equivalence check-floorplan check-floorplan-placed check-floorplan-fault check-floorplan-spare-fault check-floorplan-top check-floorplan-top-fault check-floorplan-final ci-flow clean-layout
all: hawkfish

# SIMULATION


# SYNTHESIS
$(eval $(call synthesis_rules,bin_slice,,,))
$(eval $(call synthesis_rules,hawkfish,$(BUILD)/bin_slice/views/bin_slice_slow.lib,$(BUILD)/bin_slice/views/bin_slice.lef,bin_slice))
synth: $(BUILD)/synth-bin_slice/netlist.v $(BUILD)/synth-hawkfish/netlist.v

# GDS
# block, macro LEF files, macro GDS files. The macros' files come first, so that the standard cells
# inside the strip and those of the top are one set of cells.
define stream_rule
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def scripts/stream_gds.py $(3)
	klayout -zz -r scripts/stream_gds.py -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEF) $(2)" \
	  -rd gds="$(3) $(CELL_GDS)" -rd def=$(BUILD)/$(1)/final.def -rd out=$$@ > $(BUILD)/$(1)/logs/stream.log 2>&1 \
	  || (grep -v BLOCKAGE $(BUILD)/$(1)/logs/stream.log | tail -20; exit 1)
	grep '^stream:' $(BUILD)/$(1)/logs/stream.log
endef

# FILL
# Each level's GDS with its fill, in the level's own cell on the kit's filler datatype. The strip fills
# every layer inside its outline, with the top's TopMetal2 strap pairs kept free; the top fills outside
# the strips. The level's DEF gives the clock wires, which the fill keeps clear of.
# block, top cell, options, inputs
define fill_rule
$(BUILD)/$(1)/filled.gds: $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.def scripts/fill.py $(4)
	klayout -zz -r scripts/fill.py -rd gds=$$< -rd routes=$(BUILD)/$(1)/final.def -rd top=$(2) $(3) -rd out=$$@ \
	  > $(BUILD)/$(1)/logs/fill.log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/logs/fill.log; exit 1)
	grep '^fill:' $(BUILD)/$(1)/logs/fill.log
endef

# PARTITION LAYOUT
$(eval $(call layout_stage,bin_slice,1_floorplan,floorplan,$(BUILD)/synth-bin_slice/netlist.v))
$(eval $(call layout_stage,bin_slice,2_pdn,pdn,$(BUILD)/bin_slice/1_floorplan.odb))
$(eval $(call layout_stage,bin_slice,3_scan,scan,$(BUILD)/bin_slice/2_pdn.odb))
$(eval $(call layout_stage,bin_slice,4_global,global,$(BUILD)/bin_slice/3_scan.odb))
$(eval $(call layout_stage,bin_slice,5_place,place,$(BUILD)/bin_slice/4_global.odb))
$(eval $(call layout_stage,bin_slice,6_cts,cts,$(BUILD)/bin_slice/5_place.odb))
$(eval $(call layout_stage,bin_slice,7_route,route,$(BUILD)/bin_slice/6_cts.odb))
$(eval $(call layout_stage,bin_slice,8_eco,eco,$(BUILD)/bin_slice/7_route.odb))
$(BUILD)/bin_slice/final.def: $(BUILD)/bin_slice/8_eco.odb
	test -s $@
$(eval $(call stream_rule,bin_slice,$(SRAM_LEFS),$(SRAM_GDS)))
bin_slice: $(BUILD)/bin_slice/final.gds
$(eval $(call fill_rule,bin_slice,bin_slice,-rd straps=$(BUILD)/hawkfish/final.def,$(BUILD)/hawkfish/final.def))

# PARTITION VIEWS
$(eval $(call view_rule,bin_slice,views,slow))
$(eval $(call view_rule,bin_slice,views,typ))
$(eval $(call view_rule,bin_slice,views,fast))
$(BUILD)/bin_slice/views/bin_slice.lef: $(BUILD)/bin_slice/views/bin_slice_slow.lib
SLICE_VIEWS := $(foreach corner,slow typ fast,$(BUILD)/bin_slice/views/bin_slice_$(corner).lib) $(BUILD)/bin_slice/views/bin_slice.lef
views: $(SLICE_VIEWS)

# TOP LAYOUT
# From the patched sources (PATCHED SOURCES below) on the strip's views.
$(eval $(call layout_stage,hawkfish,1_floorplan,floorplan,$(BUILD)/synth-hawkfish/netlist.v $(SLICE_VIEWS)))
$(eval $(call layout_stage,hawkfish,2_pdn,pdn,$(BUILD)/hawkfish/1_floorplan.odb))
$(eval $(call layout_stage,hawkfish,3_scan,scan,$(BUILD)/hawkfish/2_pdn.odb))
$(eval $(call layout_stage,hawkfish,4_global,global,$(BUILD)/hawkfish/3_scan.odb))
$(eval $(call layout_stage,hawkfish,5_place,place,$(BUILD)/hawkfish/4_global.odb))
$(eval $(call layout_stage,hawkfish,6_cts,cts,$(BUILD)/hawkfish/5_place.odb))
$(eval $(call layout_stage,hawkfish,7_route,route,$(BUILD)/hawkfish/6_cts.odb))
$(eval $(call layout_stage,hawkfish,8_eco,eco,$(BUILD)/hawkfish/7_route.odb))
$(BUILD)/hawkfish/final.def: $(BUILD)/hawkfish/8_eco.odb
	test -s $@
$(eval $(call stream_rule,hawkfish,$(SRAM_LEFS) $(BUILD)/bin_slice/views/bin_slice.lef,$(BUILD)/bin_slice/filled.gds $(SRAM_GDS)))
$(eval $(call fill_rule,hawkfish,hawkfish,,))
hawkfish: $(BUILD)/hawkfish/final.gds

# 125 MHZ GRADE
# The same RTL, outline, pins and SRAMs at clk_core 8.0 ns, as a second implementation. Its strip is
# laid out again, and its top is built from the patched sources on that strip's views. No file of
# this grade enters a build of the base grade.
GRADE_125 := 125mhz
SLICE_125 := $(BUILD)/bin_slice_125mhz
TOP_125 := $(BUILD)/hawkfish_125mhz

$(eval $(call synthesis_rules,bin_slice_125mhz,,,,,bin_slice))
$(BUILD)/synth-bin_slice_125mhz/netlist.v: constraints/grade_125mhz.sdc
$(eval $(call layout_stage,bin_slice,1_floorplan,floorplan,$(BUILD)/synth-bin_slice_125mhz/netlist.v,$(GRADE_125)))
$(eval $(call layout_stage,bin_slice,2_pdn,pdn,$(SLICE_125)/1_floorplan.odb,$(GRADE_125)))
$(eval $(call layout_stage,bin_slice,3_scan,scan,$(SLICE_125)/2_pdn.odb,$(GRADE_125)))
$(eval $(call layout_stage,bin_slice,4_global,global,$(SLICE_125)/3_scan.odb,$(GRADE_125)))
$(eval $(call layout_stage,bin_slice,5_place,place,$(SLICE_125)/4_global.odb,$(GRADE_125)))
$(eval $(call layout_stage,bin_slice,6_cts,cts,$(SLICE_125)/5_place.odb,$(GRADE_125)))
$(eval $(call layout_stage,bin_slice,7_route,route,$(SLICE_125)/6_cts.odb,$(GRADE_125)))
$(eval $(call layout_stage,bin_slice,8_eco,eco,$(SLICE_125)/7_route.odb,$(GRADE_125)))
$(SLICE_125)/final.def: $(SLICE_125)/8_eco.odb
	test -s $@
$(eval $(call stream_rule,bin_slice_125mhz,$(SRAM_LEFS),$(SRAM_GDS)))
$(eval $(call fill_rule,bin_slice_125mhz,bin_slice,-rd straps=$(TOP_125)/final.def,$(TOP_125)/final.def))
$(foreach corner,slow typ fast,$(eval $(call view_rule,bin_slice,views,$(corner),$(GRADE_125))))
$(SLICE_125)/views/bin_slice.lef: $(SLICE_125)/views/bin_slice_slow.lib
SLICE_VIEWS_125 := $(foreach corner,slow typ fast,$(SLICE_125)/views/bin_slice_$(corner).lib) $(SLICE_125)/views/bin_slice.lef

$(eval $(call synthesis_rules,hawkfish_125mhz,$(SLICE_125)/views/bin_slice_slow.lib,$(SLICE_125)/views/bin_slice.lef,bin_slice,,hawkfish))
$(BUILD)/synth-hawkfish_125mhz/netlist.v: constraints/grade_125mhz.sdc constraints/hawkfish_ports.sdc
$(eval $(call layout_stage,hawkfish,1_floorplan,floorplan,$(BUILD)/synth-hawkfish_125mhz/netlist.v $(SLICE_VIEWS_125),$(GRADE_125)))
$(eval $(call layout_stage,hawkfish,2_pdn,pdn,$(TOP_125)/1_floorplan.odb,$(GRADE_125)))
$(eval $(call layout_stage,hawkfish,3_scan,scan,$(TOP_125)/2_pdn.odb,$(GRADE_125)))
$(eval $(call layout_stage,hawkfish,4_global,global,$(TOP_125)/3_scan.odb,$(GRADE_125)))
$(eval $(call layout_stage,hawkfish,5_place,place,$(TOP_125)/4_global.odb,$(GRADE_125)))
$(eval $(call layout_stage,hawkfish,6_cts,cts,$(TOP_125)/5_place.odb,$(GRADE_125)))
$(eval $(call layout_stage,hawkfish,7_route,route,$(TOP_125)/6_cts.odb,$(GRADE_125)))
$(eval $(call layout_stage,hawkfish,8_eco,eco,$(TOP_125)/7_route.odb,$(GRADE_125)))
$(foreach stage,1_floorplan 2_pdn 3_scan 4_global 5_place 6_cts 7_route 8_eco,$(eval $(TOP_125)/$(stage).odb: constraints/hawkfish_ports.sdc))
$(TOP_125)/final.def: $(TOP_125)/8_eco.odb
	test -s $@
$(eval $(call stream_rule,hawkfish_125mhz,$(SRAM_LEFS) $(SLICE_125)/views/bin_slice.lef,$(SLICE_125)/filled.gds $(SRAM_GDS)))
$(eval $(call fill_rule,hawkfish_125mhz,hawkfish,,))
$(foreach corner,slow typ fast,$(eval $(call view_rule,hawkfish,views,$(corner),$(GRADE_125))))
$(TOP_125)/views/hawkfish.lef: $(TOP_125)/views/hawkfish_slow.lib
$(foreach block,bin_slice hawkfish,$(foreach mode,func shift,$(eval $(call constraints_rule,$(block),$(mode),$(GRADE_125)))))
$(TOP_125)/views/hawkfish_shift.sdc: constraints/hawkfish_shift.sdc

.PHONY: bin_slice_125mhz hawkfish_125mhz grade-125mhz grade-125mhz-views
bin_slice_125mhz: $(SLICE_125)/final.gds
hawkfish_125mhz: $(TOP_125)/final.gds
grade-125mhz: $(SLICE_125)/filled.gds $(TOP_125)/filled.gds $(SLICE_VIEWS_125)
grade-125mhz-views: $(foreach corner,slow typ fast,$(TOP_125)/views/hawkfish_$(corner).lib) $(TOP_125)/views/hawkfish.lef \
                    $(foreach block,bin_slice hawkfish,$(foreach mode,func shift,$(BUILD)/$(block)_125mhz/views/$(block)_$(mode).sdc))

# HAND-OFF VIEWS
# The top's abstract and timing views, one corner a session, beside its GDS, netlist, SPEF and SDC.
$(eval $(call view_rule,hawkfish,views,slow))
$(eval $(call view_rule,hawkfish,views,typ))
$(eval $(call view_rule,hawkfish,views,fast))
$(BUILD)/hawkfish/views/hawkfish.lef: $(BUILD)/hawkfish/views/hawkfish_slow.lib
HANDOFF_VIEWS := $(foreach corner,slow typ fast,$(BUILD)/$(TOP_DIR)/views/hawkfish_$(corner).lib) $(BUILD)/$(TOP_DIR)/views/hawkfish.lef
HANDOFF_SLICE_VIEWS := $(foreach corner,slow typ fast,$(BUILD)/$(SLICE_DIR)/views/bin_slice_$(corner).lib) $(BUILD)/$(SLICE_DIR)/views/bin_slice.lef
$(foreach block,bin_slice hawkfish,$(foreach mode,func shift,$(eval $(call constraints_rule,$(block),$(mode)))))

# Each level's set in a folder of its own, with the checksums and the commit that built it. The strip
# goes as a hardened partition with its port budgets.
# cell, build folder, constraints' name (default: the cell's)
HANDOFF_DIR_OUT := $(BUILD)/handoff
define handoff_set
$(HANDOFF_DIR_OUT)/$(2)/MANIFEST: $(BUILD)/$(2)/filled.gds $(BUILD)/$(2)/views/$(1).lef $(foreach corner,slow typ fast,$(BUILD)/$(2)/views/$(1)_$(corner).lib) \
                                 $(foreach mode,func shift,$(BUILD)/$(2)/views/$(1)_$(mode).sdc) constraints/$(or $(3),$(1))_ports.sdc
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp $(BUILD)/$(2)/filled.gds $$(@D)/$(1).gds
	cp $(BUILD)/$(2)/final.v $$(@D)/$(1).v
	cp $(BUILD)/$(2)/views/$(1).lef $(BUILD)/$(2)/views/$(1)_*.lib $(BUILD)/$(2)/views/$(1)_func.sdc $(BUILD)/$(2)/views/$(1)_shift.sdc $$(@D)/
	for corner in slow typ fast; do cp $(BUILD)/$(2)/final_$$$$corner.spef $$(@D)/$(1)_$$$$corner.spef; done
	cp constraints/$(or $(3),$(1))_ports.sdc $$(@D)/$(1)_budgets.sdc
	(echo "commit $$$$(git rev-parse HEAD)$$$$(git diff --quiet HEAD -- . ':!runs' || echo ' with uncommitted changes')"; \
	  cd $$(@D) && sha256sum $$$$(ls | grep -v MANIFEST)) > $$@.tmp
	mv $$@.tmp $$@
endef
$(eval $(call handoff_set,bin_slice,bin_slice))
$(eval $(call handoff_set,hawkfish,hawkfish))

.PHONY: handoff
handoff: $(HANDOFF_DIR_OUT)/bin_slice/MANIFEST $(HANDOFF_DIR_OUT)/hawkfish/MANIFEST
	cat $^

# The 125 MHz grade's set: its strip with the grade's port budgets, and its top.
$(eval $(call handoff_set,bin_slice,bin_slice_125mhz,bin_slice_125mhz))
$(eval $(call handoff_set,hawkfish,hawkfish_125mhz,hawkfish_125mhz))
.PHONY: handoff-125mhz
handoff-125mhz: $(HANDOFF_DIR_OUT)/bin_slice_125mhz/MANIFEST $(HANDOFF_DIR_OUT)/hawkfish_125mhz/MANIFEST
	cat $^

# KIT'S EXTRA DRC RULES
# The top's sign-off leaves the kit's extra rules out, as a release of over 10,000 cells does. They run
# here on the top's GDS with the kit's own deck; the extra rules take over an hour on one core.
DRC_DECK_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
.PHONY: drc-extra
drc-extra: $(BUILD)/hawkfish/filled.gds scripts/drc_markers.py
	rm -rf $(BUILD)/drc-extra
	mkdir -p $(BUILD)/drc-extra
	python3 $(DRC_DECK_DIR)/run_drc.py --path=$(abspath $<) --topcell=hawkfish --run_dir=$(abspath $(BUILD)/drc-extra) \
	  --mp=2 > $(BUILD)/drc-extra/run.log 2>&1 || true
	python3 scripts/drc_markers.py $(BUILD)/drc-extra

# DENSITY FIGURES
# The kit's density deck run on a level's GDS with its fill, with the global density of each layer and
# the worst window of each rule that has markers. The sign-off judges the rules.
DENSITY_DIR := $(BUILD)/density
define density_rule
$(DENSITY_DIR)/$(1)_$(3).txt: $(BUILD)/$(1)/$(3).gds scripts/density_figures.py
	mkdir -p $(DENSITY_DIR)
	cd $(DENSITY_DIR) && klayout -b -r $(DRC_DECK_DIR)/rule_decks/density.drc -rd input=$(abspath $(BUILD)/$(1)/$(3).gds) -rd topcell=$(2) \
	  -rd report=$(abspath $(DENSITY_DIR))/$(1)_$(3).lyrdb -rd log=$(abspath $(DENSITY_DIR))/$(1)_$(3).log -rd threads=4 \
	  > $(abspath $(DENSITY_DIR))/$(1)_$(3).out 2>&1 || (tail -20 $(abspath $(DENSITY_DIR))/$(1)_$(3).out; exit 1)
	python3 scripts/density_figures.py $(DENSITY_DIR)/$(1)_$(3).out $(DENSITY_DIR)/$(1)_$(3).lyrdb > $$@
	cat $$@
endef
$(eval $(call density_rule,bin_slice,bin_slice,filled))
$(eval $(call density_rule,hawkfish,hawkfish,filled))
.PHONY: density-figures
density-figures: $(foreach block,bin_slice hawkfish,$(DENSITY_DIR)/$(block)_filled.txt)

# PICTURES
# The TopMetal1 and TopMetal2 straps (GDS layers 126 and 134) are left out of the pictures.
runs/%_layout.png: $(BUILD)/%/final.gds scripts/layout_picture.py
	klayout -zz -r scripts/layout_picture.py -rd gds=$< -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp -rd out=$@ \
	  -rd width=1200 -rd hide="126 134"
# Spare clusters as red squares over the placed cells (GDS layers 1 and 189: Activ and the cells' outlines).
runs/%_spares.png: $(BUILD)/%/final.gds $(BUILD)/%/final.def scripts/spare_picture.py
	klayout -zz -r scripts/spare_picture.py -rd gds=$< -rd spares_def=$(BUILD)/$*/final.def \
	  -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp -rd out=$@ -rd width=1200 -rd show="1 189"
# Fill round the south-east corner of the strip's first SRAM: Metal3 and Activ, drawn and fill.
runs/bin_slice_fill.png: $(BUILD)/bin_slice/filled.gds scripts/fill_picture.py
	klayout -zz -r scripts/fill_picture.py -rd gds=$< -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp -rd out=$@ -rd width=600 \
	  -rd span=60 -rd show="30/0 30/22 1/0 1/22"
pictures: runs/bin_slice_125mhz_layout.png runs/bin_slice_fill.png runs/bin_slice_layout.png runs/hawkfish_layout.png runs/bin_slice_spares.png runs/hawkfish_spares.png

# EQUIVALENCE
$(eval $(call equivalence_rules,bin_slice,$(BUILD)/bin_slice/4_global.v,clk))
$(BUILD)/bin_slice/4_global.v: $(BUILD)/bin_slice/4_global.odb
equivalence: $(BUILD)/equivalence-bin_slice/verdict.txt

# FLOORPLAN CHECKS
check-floorplan: $(BUILD)/bin_slice/4_global.odb
	$(call run_check,bin_slice,$(BUILD)/bin_slice/4_global.odb)

# Spare cells exist from the legal placement on, and are judged there.
check-floorplan-placed: $(BUILD)/bin_slice/5_place.odb $(BUILD)/hawkfish/5_place.odb
	CHECK_SPARES=1 $(call run_check,bin_slice,$(BUILD)/bin_slice/5_place.odb)
	CHECK_SPARES=1 $(call run_check,hawkfish,$(BUILD)/hawkfish/5_place.odb)

# The check must fail on the faulted copy and name both faults.
check-floorplan-fault: $(BUILD)/bin_slice/4_global.odb
	mkdir -p $(BUILD)/checks
	! $(call run_check,bin_slice,$(BUILD)/bin_slice/4_global.odb,tests/cases/floorplan_fault.tcl) > $(BUILD)/checks/floorplan_fault.log 2>&1
	grep -E '^FAIL' $(BUILD)/checks/floorplan_fault.log
	grep -q 'is MX, not R0' $(BUILD)/checks/floorplan_fault.log
	grep -q 'port out_valid is on the west edge' $(BUILD)/checks/floorplan_fault.log

# The check must fail on a spare cluster short of its MUX2, an open spare input and a spare flip-flop
# under dont_touch.
check-floorplan-spare-fault: $(BUILD)/bin_slice/5_place.odb
	mkdir -p $(BUILD)/checks
	! CHECK_SPARES=1 $(call run_check,bin_slice,$<,tests/cases/spare_fault_floorplan.tcl) > $(BUILD)/checks/floorplan_spare_fault.log 2>&1
	grep -E '^FAIL' $(BUILD)/checks/floorplan_spare_fault.log
	grep -q 'spare cluster lanes_0 has no mux2' $(BUILD)/checks/floorplan_spare_fault.log
	grep -q 'spare_write_0_nand2/B is floating' $(BUILD)/checks/floorplan_spare_fault.log
	grep -q 'spare_control_0_flop is dont_touch' $(BUILD)/checks/floorplan_spare_fault.log

# The top's floorplan at its starting netlist, with the partition's synthesized area in each slice.
# Scan chains are judged after global placement, where they are stitched.
check-floorplan-top: $(BUILD)/hawkfish/1_floorplan.odb $(BUILD)/hawkfish/4_global.odb
	$(call run_check,hawkfish,$(BUILD)/hawkfish/1_floorplan.odb,,$(call partition_area,1.0),floorplan)
	$(call run_check,hawkfish,$(BUILD)/hawkfish/4_global.odb,,,placed)

# The routed top that TOP_DIR names, with its spares: an ECO's spares in use are listed.
check-floorplan-final: $(BUILD)/$(TOP_DIR)/final.odb
	CHECK_SPARES=1 $(call run_check,hawkfish,$(BUILD)/$(TOP_DIR)/final.odb,,,placed)

# The check must fail on a widened channel and on a partition area taken at half.
check-floorplan-top-fault: $(BUILD)/hawkfish/1_floorplan.odb
	mkdir -p $(BUILD)/checks
	! $(call run_check,hawkfish,$(BUILD)/hawkfish/1_floorplan.odb,tests/cases/floorplan_fault_top.tcl,$(call partition_area,0.5),floorplan) > $(BUILD)/checks/floorplan_fault_top.log 2>&1
	grep -E '^FAIL' $(BUILD)/checks/floorplan_fault_top.log
	grep -q 'channel of 42.68 um' $(BUILD)/checks/floorplan_fault_top.log
	grep -q 'flat starting utilization .* is not within' $(BUILD)/checks/floorplan_fault_top.log

# The 125 MHz grade's strip at global placement and its top at the floorplan, with the same targets.
.PHONY: check-floorplan-125mhz check-floorplan-placed-125mhz
check-floorplan-125mhz: $(SLICE_125)/4_global.odb
	$(call run_check,bin_slice,$(SLICE_125)/4_global.odb)

check-floorplan-placed-125mhz: $(SLICE_125)/5_place.odb $(TOP_125)/5_place.odb $(TOP_125)/1_floorplan.odb $(TOP_125)/4_global.odb
	CHECK_SPARES=1 $(call run_check,bin_slice,$(SLICE_125)/5_place.odb)
	CHECK_SPARES=1 $(call run_check,hawkfish,$(TOP_125)/5_place.odb)
	$(call run_check,hawkfish,$(TOP_125)/1_floorplan.odb,,$(call partition_area_of,bin_slice_125mhz,1.0),floorplan)
	$(call run_check,hawkfish,$(TOP_125)/4_global.odb,,,placed)

# CONTINUOUS INTEGRATION
ci-flow: $(BUILD)/bin_slice/4_global.odb check-floorplan check-floorplan-top check-floorplan-top-fault equivalence \
         $(SLICE_125)/4_global.odb check-floorplan-125mhz

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

.PHONY: ci ci-signoff ci-early signoff
ci: ci-signoff ci-flow check-floorplan-fault reset-check reset-check-fault reset-edge reset-edge-fault reset-edge-whole-fault \
    reset-edge-events-fault ci-early ci-early-125mhz

ci-signoff: sources
	$(SIGNOFF) run signoff/hawkfish.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-hawkfish
	$(SIGNOFF) run signoff/bin_slice.toml --only lock,design -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-bin_slice
	$(SIGNOFF) run signoff/bin_slice_125mhz.toml --only lock,design -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-bin_slice_125mhz
	$(SIGNOFF) run signoff/hawkfish_125mhz.toml --only lock,design -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-hawkfish_125mhz

# The strip is judged on its placed DEF, the top on its synthesized netlist.
ci-early: $(BUILD)/bin_slice/4_global.odb $(BUILD)/synth-hawkfish/netlist.v $(SLICE_VIEWS)
	$(SIGNOFF) run signoff/bin_slice.toml --early $(BUILD)/bin_slice/4_global.def -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early-bin_slice
	$(SIGNOFF) run signoff/hawkfish.toml --early $(BUILD)/synth-hawkfish/netlist.v -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early-hawkfish

.PHONY: ci-early-125mhz
ci-early-125mhz: $(SLICE_125)/4_global.odb $(BUILD)/synth-hawkfish_125mhz/netlist.v $(SLICE_VIEWS_125)
	$(SIGNOFF) run signoff/bin_slice_125mhz.toml --early $(SLICE_125)/4_global.def -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early-bin_slice_125mhz
	$(SIGNOFF) run signoff/hawkfish_125mhz.toml --early $(BUILD)/synth-hawkfish_125mhz/netlist.v -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early-hawkfish_125mhz

# SIGN-OFF
# Every level from its sources to GDS, the sign-off of each, then the project's own checks.
# SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=
FILLED := $(foreach block,bin_slice hawkfish,$(BUILD)/$(block)/filled.gds)
.PHONY: fill
fill: $(FILLED)

# The two grades' sign-off runs go side by side, seven cores each.
SIGNOFF_PAIR_CORES ?= 7

.PHONY: signoff-base signoff-125mhz
signoff: bin_slice views hawkfish top-views fill grade-125mhz grade-125mhz-views
	$(MAKE) -j2 SIGNOFF_CORES=$(SIGNOFF_PAIR_CORES) signoff-base signoff-125mhz
	$(MAKE) reset-check reset-check-netlist reset-check-routed reset-edge reset-edge-fault reset-edge-whole-fault reset-edge-events-fault \
	  flat-timing scan-check latency-netlist handoff-check handoff-check-fault check-floorplan-final cell-budget cell-budget-fault \
	  spare-report spare-report-fault scan-offchain-fault survivor-proofs records fill-timing fill-timing-fault
	$(MAKE) grade-125mhz-checks

signoff-base:
	$(SIGNOFF) run signoff/bin_slice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/hawkfish.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-125mhz:
	$(SIGNOFF) run signoff/bin_slice_125mhz.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/hawkfish_125mhz.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The top's abstract, timing views and constraints per mode, as handed off.
.PHONY: top-views
top-views: $(HANDOFF_VIEWS) $(foreach mode,func shift,$(BUILD)/hawkfish/views/hawkfish_$(mode).sdc)

# The project's checks on the 125 MHz grade, with its own cell budget, fill timing of its strip and
# top in a folder of their own, and its top's abstract held to the base grade's outline and pins.
GRADE_125_CHECKS := SLICE_DIR=bin_slice_125mhz TOP_DIR=hawkfish_125mhz TOP_DESIGN=hawkfish_125mhz CHECK_SUFFIX=-125mhz \
                    SLICE_SDC=bin_slice_125mhz TOP_SDC=hawkfish_125mhz
CELL_BUDGET_125MHZ := --placed-max 106650 --delay-max 150
.PHONY: grade-125mhz-checks
grade-125mhz-checks: sources
	$(MAKE) $(GRADE_125_CHECKS) reset-check reset-check-netlist reset-check-routed reset-edge flat-timing scan-check latency-netlist \
	  handoff-check check-floorplan-final spare-report records
	$(MAKE) $(GRADE_125_CHECKS) FILL_TOPS=hawkfish_125mhz fill-timing
	$(MAKE) lef-compare-125mhz lef-compare-125mhz-fault
	$(MAKE) $(GRADE_125_CHECKS) CELL_BUDGET="$(CELL_BUDGET_125MHZ)" cell-budget

# The two grades must fit one place in the chip: the 125 MHz top's abstract against the base grade's.
LEF_BASE := $(BUILD)/hawkfish/views/hawkfish.lef
LEF_125MHZ := $(BUILD)/hawkfish_125mhz/views/hawkfish.lef
.PHONY: lef-compare-125mhz lef-compare-125mhz-fault
lef-compare-125mhz: $(LEF_BASE) $(LEF_125MHZ) scripts/compare_lef.py
	python3 scripts/compare_lef.py $(LEF_BASE) $(LEF_125MHZ)

# The comparison must fail on a copy of the base grade's abstract with pin hist_out_valid moved, and name it alone.
lef-compare-125mhz-fault: $(LEF_BASE) scripts/compare_lef.py tests/cases/lef_pin_moved.py
	mkdir -p $(BUILD)/checks
	python3 tests/cases/lef_pin_moved.py hist_out_valid < $(LEF_BASE) > $(BUILD)/checks/lef_pin_moved.lef
	! python3 scripts/compare_lef.py $(LEF_BASE) $(BUILD)/checks/lef_pin_moved.lef > $(BUILD)/checks/lef_compare_fault.log
	grep '^FAIL' $(BUILD)/checks/lef_compare_fault.log
	test $$(grep -c '^FAIL pin hist_out_valid: shape Metal[0-9] ' $(BUILD)/checks/lef_compare_fault.log) -eq 2
	test $$(grep -c '^FAIL' $(BUILD)/checks/lef_compare_fault.log) -eq 2

# CELL BUDGET AND RECORDS
# Placed and delay cells of the whole design against the targets of release 1.1, from both levels'
# sign-off, and the power and cell records of each level.
CELL_BUDGET := --placed-max 104560 --delay-max 150
RECORDS_DIR := $(BUILD)/records

.PHONY: cell-budget cell-budget-fault records
cell-budget:
	python3 scripts/cell_budget.py $(BUILD)/signoff/$(SLICE_DIR) $(BUILD)/signoff/$(TOP_DIR) $(CELL_BUDGET)

cell-budget-fault:
	rm -rf $(BUILD)/cell-budget-fault
	! python3 scripts/cell_budget.py $$(python3 tests/cases/cell_budget_fault.py $(BUILD)/signoff/bin_slice $(BUILD)/cell-budget-fault) \
	  $(BUILD)/signoff/hawkfish $(CELL_BUDGET) 2> $(BUILD)/cell-budget-fault.log
	grep -q 'delay cells over' $(BUILD)/cell-budget-fault.log

# SCAN FLIP-FLOPS OFF THE CHAINS
# The chain tracer lists the spare flip-flops, which stay off the chains, and must fail on any other
# scan flip-flop that no chain holds: here a strip's spare renamed.
.PHONY: scan-offchain-fault
scan-offchain-fault: $(BUILD)/bin_slice/final.v $(BUILD)/hawkfish/final.v scripts/scan_chains.py
	mkdir -p $(BUILD)/checks
	sed 's/\bspare_lanes_0_flop\b/lanes_0_flop/' $(BUILD)/bin_slice/final.v > $(BUILD)/checks/offchain_fault.v
	! python3 scripts/scan_chains.py hawkfish $(BUILD)/checks/offchain_fault.v $(BUILD)/hawkfish/final.v \
	  > /dev/null 2> $(BUILD)/checks/offchain_fault.log
	grep -q 'lanes_0_flop is on no chain' $(BUILD)/checks/offchain_fault.log

# SPARE CELLS
# Spares of each level by kind and region, and the worst distance from a logic cell to the nearest
# free spare of each kind.
SPARE_BOUND := 100
spare_report = python3 scripts/spare_report.py $(1) --lef $(CELL_LEF) --bound $(SPARE_BOUND)

.PHONY: spare-report spare-report-fault
spare-report: $(BUILD)/$(SLICE_DIR)/final.def $(BUILD)/$(TOP_DIR)/final.def scripts/spare_report.py
	$(call spare_report,$(BUILD)/$(SLICE_DIR)/final.def)
	$(call spare_report,$(BUILD)/$(TOP_DIR)/final.def)

# The report must fail on a strip without the lanes' MUX2 spares and with one spare input open.
spare-report-fault: $(BUILD)/bin_slice/final.def scripts/spare_report.py tests/cases/spare_fault.py
	mkdir -p $(BUILD)/checks
	python3 tests/cases/spare_fault.py $< $(BUILD)/checks/spare_fault.def lanes
	! $(call spare_report,$(BUILD)/checks/spare_fault.def) > $(BUILD)/checks/spare_fault.log
	grep -E '^FAIL' $(BUILD)/checks/spare_fault.log
	grep -q 'region lanes holds no mux2' $(BUILD)/checks/spare_fault.log
	grep -q 'spare_write_0_nand2/B is floating' $(BUILD)/checks/spare_fault.log

records:
	mkdir -p $(RECORDS_DIR)
	for block in $(SLICE_DIR) $(TOP_DIR); do \
	  POWER_SLICE_DIR=$(SLICE_DIR) python3 scripts/power_record.py $(BUILD)/signoff/$$block > $(RECORDS_DIR)/power_$$block.rst && \
	  python3 scripts/cell_accounting.py $(BUILD)/signoff/$$block > $(RECORDS_DIR)/cells_$$block.rst || exit 1; \
	done

# SURVIVOR PROOFS
# Strip mutants that the bench cannot catch, each proved to change no register that is read, with a
# fault case per harness that must fail.
.PHONY: survivor-proofs
survivor-proofs:
	scripts/prove_survivors.sh $(BUILD)/survivor-proofs

# ECO ROUND ON A RELEASED DATABASE
# One round of the ECO stage on a level's final database, timed with the parasitics that its
# sign-off wrote (make eco-round-bin_slice ECO_PARASITICS=DIR with slow_*, typ_* and fast_*.spef).
eco-round-%:
	test -n "$(ECO_PARASITICS)" && test -d "$(ECO_PARASITICS)"
	test -s $(BUILD)/$*/final.odb
	$(MAKE) -W $(BUILD)/$*/7_route.odb $(BUILD)/$*/final.gds

# PATCHED SOURCES
# The patches in eco/ applied to a copy of the RTL, the bench and the model: ECO 1's commit handshake,
# the clocked resets, writes and copies whole at a reset's fall, and the start of frame and status
# events from edge-only registers. rtl/, tb/ and model/ stay as released; both grades' tops and their
# benches take the copy. Each patch is made against the tree that the ones before it leave, so the
# order is listed, not taken from the names; a listed patch that is missing stops the build.
SRC := $(BUILD)/src
SRC_PATCHES := eco/bench.patch eco/bench_reset.patch eco/bench_whole.patch eco/bench_events.patch \
               eco/rtl.patch eco/rtl_reset.patch eco/rtl_whole.patch eco/rtl_events.patch

# The copy is made in $(SRC).new and only files whose content differs replace those in $(SRC), so that
# a patch of the bench alone leaves the RTL's dates, and the synthesis and layout made from them, as
# they are.
$(SRC)/applied: $(wildcard rtl/*.sv tb/*.sv model/*.sv) $(SRC_PATCHES)
	rm -rf $(SRC).new
	mkdir -p $(SRC).new $(SRC)
	cp -r rtl tb model $(SRC).new/
	for patch in $(SRC_PATCHES); do patch -p1 -F0 -d $(SRC).new --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(SRC) && find . -type f ! -name applied | while read -r file; do \
	  test -f ../$(notdir $(SRC)).new/$$file || rm -f $$file; done
	cd $(SRC).new && find . -type f | while read -r file; do mkdir -p ../$(notdir $(SRC))/$$(dirname $$file); \
	  cmp -s $$file ../$(notdir $(SRC))/$$file || cp $$file ../$(notdir $(SRC))/$$file || exit 1; done
	rm -rf $(SRC).new
	touch $@

.PHONY: sources
sources: $(SRC)/applied
$(shell python3 -c 'import json; d = json.load(open("designs/hawkfish.json")); print(" ".join(d["files"] + d["bench"]["files"]))'): $(SRC)/applied ;

# FILL PARASITICS
# Each level's nets with the capacitance that its metal fill adds, from the figures in its fill log.
# A level's routed files are named here by its SPEF, which no rule remakes, so that a build is timed
# as it stands and never rebuilt on account of a newer script. The fill log comes with the filled GDS.
FILL_DIR := $(BUILD)/fill-timing$(CHECK_SUFFIX)
FILL_TOPS ?= hawkfish
FILL_STACK := scripts/layer_stack.toml
FILL_SCRIPTS := scripts/fill_spef.py scripts/corner_spef.py $(FILL_STACK)

$(BUILD)/%/logs/fill.log: $(BUILD)/%/filled.gds
	test -s $@

# A test log can stand in for each, as make fill-timing FILL_DIR=build/fill-timing-test
# FILL_LOG_bin_slice=tests/cases/fill_test.log and so on, by level folder.
fill_log = $(or $(FILL_LOG_$(1)),$(BUILD)/$(1)/logs/fill.log)

# level folder, stack level, fill log, output folder. The SPEFs take the stack level's name.
define fill_spef_rule
$(4)/$(2)_slow.spef $(4)/$(2)_fast.spef &: $(3) $(BUILD)/$(1)/final.spef $(FILL_SCRIPTS)
	test -s $(BUILD)/$(1)/final.def
	mkdir -p $(4)
	python3 scripts/fill_spef.py --stack $(FILL_STACK) --log $(3) --level $(2) $(BUILD)/$(1)/final.spef $(BUILD)/$(1)/final.def \
	  $(4) $(2) > $(4)/spef.log 2>&1 || (cat $(4)/spef.log; exit 1)
	grep -E '^($(2) |plane )' $(4)/spef.log
endef
$(eval $(call fill_spef_rule,$(SLICE_DIR),bin_slice,$(call fill_log,$(SLICE_DIR)),$(FILL_DIR)/fill/$(SLICE_DIR)))
$(foreach top,$(FILL_TOPS),$(eval $(call fill_spef_rule,$(top),hawkfish,$(call fill_log,$(top)),$(FILL_DIR)/fill/$(top))))

# With every share zero, the fill SPEFs must be the flow's corner files byte for byte.
$(eval $(call fill_spef_rule,$(SLICE_DIR),bin_slice,tests/cases/fill_zero.log,$(FILL_DIR)/zero/$(SLICE_DIR)))
$(eval $(call fill_spef_rule,$(TOP_DIR),hawkfish,tests/cases/fill_zero.log,$(FILL_DIR)/zero/$(TOP_DIR)))

# level folder, stack level
define fill_zero_compare
	for corner in slow fast; do \
	  cmp $(FILL_DIR)/zero/$(1)/$(2)_$$corner.spef $(BUILD)/$(1)/final_$$corner.spef || exit 1; \
	  echo "fill SPEF of $(1) at $$corner with no fill: the corner file"; \
	done
endef

.PHONY: fill-spef-zero
fill-spef-zero: $(FILL_DIR)/zero/$(SLICE_DIR)/bin_slice_slow.spef $(FILL_DIR)/zero/$(TOP_DIR)/hawkfish_slow.spef
	$(call fill_zero_compare,$(SLICE_DIR),bin_slice)
	$(call fill_zero_compare,$(TOP_DIR),hawkfish)

clean-layout:
	rm -rf $(BUILD)/bin_slice $(BUILD)/hawkfish $(BUILD)/equivalence-bin_slice
include tools/simulation.mk
include tools/checks.mk
include tools/handoff.mk
include tools/paths.mk
