# KIT
# The views are those that the sign-off reads: the flow's copy of the kit where it has one, else the kit's own.
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2)) $(KIT_DIR)/$(3)/$(1)/$(2))
TECH_LEF := $(call view,lef,sg13g2_tech.lef,sg13g2_stdcell)
CELL_LEF := $(call view,lef,sg13g2_stdcell.lef,sg13g2_stdcell)
SRAM_MASTERS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
SRAM_LEFS := $(foreach master,$(SRAM_MASTERS),$(call view,lef,$(master).lef,sg13g2_sram))
CELL_GDS := $(call view,gds,sg13g2_stdcell.gds,sg13g2_stdcell)
SRAM_GDS := $(foreach master,$(SRAM_MASTERS),$(call view,gds,$(master).gds,sg13g2_sram))
KLAYOUT_TECH := $(PLATFORM_DIR)/sg13g2.lyt
SLOW_LIBS := $(call view,lib,sg13g2_stdcell_slow_1p08V_125C.lib,sg13g2_stdcell) \
             $(foreach master,$(SRAM_MASTERS),$(call view,lib,$(master)_slow_1p08V_125C.lib,sg13g2_sram))
TYPICAL_LIBS := $(call view,lib,sg13g2_stdcell_typ_1p20V_25C.lib,sg13g2_stdcell) \
                $(foreach master,$(SRAM_MASTERS),$(call view,lib,$(master)_typ_1p20V_25C.lib,sg13g2_sram))

THREADS ?= 8
BUILD ?= build

# SYNTHESIS
GATESYN ?= gatesyn
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* \
                  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*

$(BUILD)/synth-%/files.f: designs/%.json
	mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

# design, extra Liberty files, black boxes, constraints (default: the design's name), top module
# (default: the constraints' name)
define synthesis_rules
$(BUILD)/synth-$(1)/netlist.v: $(BUILD)/synth-$(1)/files.f $$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))' 2>/dev/null) \
                               constraints/$(or $(5),$(1))_func.sdc constraints/$(or $(5),$(1))_ports.sdc constraints/derates.sdc tools/synth.tcl $(2)
	rm -rf $(BUILD)/synth-$(1)/stages
	SYNTH_LIBS="$(SLOW_LIBS) $(2)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEF) $(SRAM_LEFS) $(3)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(GATESYN) tools/synth.tcl $(or $(6),$(5),$(1)) $(BUILD)/synth-$(1)/files.f constraints/$(or $(5),$(1))_func.sdc $(BUILD)/synth-$(1) $(THREADS) "$(4)" \
	  > $(BUILD)/synth-$(1)/synth.log 2>&1 || (tail -20 $(BUILD)/synth-$(1)/synth.log; exit 1)
	grep -E 'FLOW-040|PROOF-001' $(BUILD)/synth-$(1)/synth.log
endef

# LAYOUT
LAYPNR ?= laypnr
LAYPNR_FLAGS := --no-guess
# The strip's timing model cannot tell which of its pins switch together, or what its tied pins hold.
# The top's resets are asynchronous inputs under a delay limit with no input delay; the flow's own
# constraint check still names any other port without one.
LAYPNR_ALLOW_hawkfish := --allow STA-3792,STA-3793,STA-9760
# The tree builds the latency set on the SRAMs' clock pins as skew, and says that it took that latency off.
# Stages that load the slow and fast corners together end with checks that time the first, the slow one.
LAYPNR_ALLOW_cts := --allow CTS-9357,STA-1556
# The router holds no step for the technology LEF's density, current density and preferred via
# enclosure rules, which the sign-off's decks and grid check judge instead.
LAYPNR_ALLOW_route := --allow STA-1556,DRT-9890
LAYPNR_ALLOW_eco := $(LAYPNR_ALLOW_route)
FLOW_COMMON := $(filter-out flow/common/constraints.tcl,$(wildcard flow/common/*.tcl))

# The hook names the checks by which a stage passes. Before the tree, setup and hold are not judged,
# scan inputs are open from the swap until the chains are stitched, and the rails reach
# the cells only once they are legal. Limits wait for the clock trees, since an unbuffered clock net
# breaks slew and pulse width. After the tree they are still left to the sign-off, since laypnr reads
# the 512x64 SRAM view's output load limit ("6.4e-14") as zero and fails all 192 read-data pins.
STAGE_CHECKS_floorplan := clocked timed
STAGE_CHECKS_pdn := power_grid clocked timed
STAGE_CHECKS_scan := power_grid clocked
STAGE_CHECKS_global := clocked timed
STAGE_CHECKS_place := placement power_grid clocked timed
STAGE_CHECKS_cts := placement power_grid clocked timed
STAGE_CHECKS_route := placement power_grid clocked timed routed route_violations antennas
STAGE_CHECKS_eco := $(STAGE_CHECKS_route)

# SPEED GRADES
# A grade other than the base one (125mhz) builds each level in a folder of its own, LEVEL_GRADE, from
# the same scripts with the grade's constraint files. The scripts take the grade from FLOW_GRADE.
level_name = $(1)$(if $(2),_$(2))
grade_constraints = constraints/$(call level_name,$(1),$(2))_$(3).sdc $(if $(2),constraints/grade_$(2).sdc)

# block, stage, script, inputs, grade (empty for the base grade)
define layout_stage
$(BUILD)/$(call level_name,$(1),$(5))/$(2).odb: $(4) flow/$(1)/$(3).tcl flow/$(1)/setup.tcl $(FLOW_COMMON) \
    $(call grade_constraints,$(1),$(5),func) constraints/$(call level_name,$(1),$(5))_ports.sdc constraints/derates.sdc tools/layout_stage.tcl
	mkdir -p $(BUILD)/$(call level_name,$(1),$(5))/logs
	FLOW_THREADS=$(THREADS) FLOW_GRADE=$(5) FLOW_SCRIPT=flow/$(1)/$(3).tcl FLOW_CHECKS="$(STAGE_CHECKS_$(3))" \
	  $(LAYPNR) $(LAYPNR_FLAGS) $(LAYPNR_ALLOW_$(1)) $(LAYPNR_ALLOW_$(3)) -exit tools/layout_stage.tcl > $(BUILD)/$(call level_name,$(1),$(5))/logs/$(2).log 2>&1 \
	  || (tail -30 $(BUILD)/$(call level_name,$(1),$(5))/logs/$(2).log; exit 1)
endef

# block, view script, corner, grade. The views keep the block's name.
define view_rule
$(BUILD)/$(call level_name,$(1),$(4))/views/$(1)_$(3).lib: $(BUILD)/$(call level_name,$(1),$(4))/final.def flow/$(1)/$(2).tcl flow/$(1)/setup.tcl $(FLOW_COMMON) \
    $(call grade_constraints,$(1),$(4),views) tools/layout_stage.tcl
	mkdir -p $(BUILD)/$(call level_name,$(1),$(4))/views $(BUILD)/$(call level_name,$(1),$(4))/logs
	FLOW_THREADS=$(THREADS) FLOW_GRADE=$(4) FLOW_CORNER=$(3) FLOW_SCRIPT=flow/$(1)/$(2).tcl FLOW_CHECKS="" \
	  $(LAYPNR) $(LAYPNR_FLAGS) $(LAYPNR_ALLOW_$(1)) -exit tools/layout_stage.tcl > $(BUILD)/$(call level_name,$(1),$(4))/logs/$(2)_$(3).log 2>&1 \
	  || (tail -30 $(BUILD)/$(call level_name,$(1),$(4))/logs/$(2)_$(3).log; exit 1)
endef

# block, mode, grade
define constraints_rule
$(BUILD)/$(call level_name,$(1),$(3))/views/$(1)_$(2).sdc: $(BUILD)/$(call level_name,$(1),$(3))/final.def flow/common/constraints.tcl flow/$(1)/setup.tcl $(FLOW_COMMON) \
    $(call grade_constraints,$(1),$(3),$(2)) constraints/$(call level_name,$(1),$(3))_ports.sdc constraints/derates.sdc tools/layout_stage.tcl
	mkdir -p $(BUILD)/$(call level_name,$(1),$(3))/views $(BUILD)/$(call level_name,$(1),$(3))/logs
	FLOW_THREADS=$(THREADS) FLOW_GRADE=$(3) FLOW_BLOCK=$(1) FLOW_MODE=$(2) FLOW_CORNER=slow FLOW_SCRIPT=flow/common/constraints.tcl FLOW_CHECKS="" \
	  $(LAYPNR) $(LAYPNR_FLAGS) $(LAYPNR_ALLOW_$(1)) -exit tools/layout_stage.tcl > $(BUILD)/$(call level_name,$(1),$(3))/logs/constraints_$(2).log 2>&1 \
	  || (tail -30 $(BUILD)/$(call level_name,$(1),$(3))/logs/constraints_$(2).log; exit 1)
endef

# block, database, fault script
define run_check
CHECK_BLOCK=$(1) CHECK_DB=$(2) CHECK_FAULT=$(3) CHECK_PARTITION_AREA=$(4) CHECK_STAGE=$(5) $(LAYPNR) -exit scripts/check_floorplan.tcl
endef

# Cells and SRAMs of one partition at synthesis, scaled by a factor, from the synthesis results.
partition_area = $$(awk -v scale=$(1) '$$1 == "area" { print $$2 * scale }' $(BUILD)/synth-bin_slice/results.txt)
partition_area_of = $$(awk -v scale=$(2) '$$1 == "area" { print $$2 * scale }' $(BUILD)/synth-$(1)/results.txt)

# EQUIVALENCE
EQCHECK ?= eqcheck
EQUIVALENCE_WALL_S ?= 1800

# block, netlist, clocks
define equivalence_rules
$(BUILD)/equivalence-$(1)/verdict.txt: $(2) $(BUILD)/synth-$(1)/netlist.v tools/equivalence_job.sh
	rm -rf $(BUILD)/equivalence-$(1)
	mkdir -p $(BUILD)/equivalence-$(1)/in
	$(GATESYN) ref --top $(1) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out --threads $(THREADS) \
	  -o $(BUILD)/equivalence-$(1)/in/reference.v $$$$(cat $(BUILD)/synth-$(1)/files.f) > $(BUILD)/equivalence-$(1)/reference.log 2>&1 \
	  || (tail -20 $(BUILD)/equivalence-$(1)/reference.log; exit 1)
	cp -r $(BUILD)/synth-$(1)/stages $(BUILD)/equivalence-$(1)/in/stages
	python3 tools/remove_ports.py scan_out < $(2) > $(BUILD)/equivalence-$(1)/in/netlist.v
	sh tools/equivalence_job.sh $(1) "$(TYPICAL_LIBS)" "$(3)" $(THREADS) $(EQUIVALENCE_WALL_S) > $(BUILD)/equivalence-$(1)/job.yaml
	cd $$$$(realpath $(BUILD)/equivalence-$(1)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$$$?; tail -5 eqcheck.log; echo "eqcheck exit $$$$status" > verdict.txt; exit $$$$status
endef

