# SIMULATION
POPPY ?= poppy
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS := $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
              $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
              $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v
SIM_CELLS := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hawkfish.json"))["files"]))')

# Four-state reset check: RTL, the synthesized netlists, and a faulted copy that must fail.
# design files, log
define reset_check
$(POPPY) sim $(SIM_MODELS) -v $(SIM_CELLS) $(1) tb/hawkfish_reset_tb.sv --top hawkfish_reset_tb -nospecify --seed 1 \
	  > $(BUILD)/reset-check/$(2).log 2>&1; status=$$?; tail -3 $(BUILD)/reset-check/$(2).log; exit $$status
endef

.PHONY: reset-check reset-check-netlist reset-check-fault
reset-check:
	mkdir -p $(BUILD)/reset-check
	$(call reset_check,$(RTL_FILES),rtl)
	grep -q 'RESET CHECK PASS' $(BUILD)/reset-check/rtl.log

reset-check-netlist: $(BUILD)/synth-bin_slice/netlist.v $(BUILD)/synth-hawkfish/netlist.v
	mkdir -p $(BUILD)/reset-check
	$(call reset_check,$^,netlist)
	grep -q 'RESET CHECK PASS' $(BUILD)/reset-check/netlist.log

reset-check-fault:
	mkdir -p $(BUILD)/reset-check
	! $(call reset_check,$(filter-out rtl/hf_merge.sv,$(RTL_FILES)) tests/cases/hf_merge_unreset.sv,fault)
	grep -q 'RESET CHECK FAIL' $(BUILD)/reset-check/fault.log
