# SIMULATION
POPPY ?= poppy
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS := $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
              $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
              $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v
SIM_CELLS := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
design_files = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d$(2)))' designs/$(1).json)
RTL_FILES = $(call design_files,$(TOP_DESIGN),["files"])
RESET_DIR := $(BUILD)/reset-check$(CHECK_SUFFIX)

# Four-state reset check: RTL, the synthesized netlists, and a faulted copy that must fail.
# design files, log
define reset_check
$(POPPY) sim $(SIM_MODELS) -v $(SIM_CELLS) $(1) tb/hawkfish_reset_tb.sv --top hawkfish_reset_tb -nospecify --seed 1 \
	  > $(RESET_DIR)/$(2).log 2>&1; status=$$?; tail -3 $(RESET_DIR)/$(2).log; exit $$status
endef

.PHONY: reset-check reset-check-netlist reset-check-routed reset-check-fault
reset-check: sources
	mkdir -p $(RESET_DIR)
	$(call reset_check,$(RTL_FILES),rtl)
	grep -q 'RESET CHECK PASS' $(RESET_DIR)/rtl.log

reset-check-netlist: $(BUILD)/synth-$(SLICE_DIR)/netlist.v $(BUILD)/synth-$(TOP_DESIGN)/netlist.v
	mkdir -p $(RESET_DIR)
	$(call reset_check,$^,netlist)
	grep -q 'RESET CHECK PASS' $(RESET_DIR)/netlist.log

# The routed netlists of both levels, scan flip-flops held in functional mode.
reset-check-routed: $(BUILD)/$(SLICE_DIR)/final.v $(BUILD)/$(TOP_DIR)/final.v
	mkdir -p $(RESET_DIR)
	$(call reset_check,$^,routed)
	grep -q 'RESET CHECK PASS' $(RESET_DIR)/routed.log

reset-check-fault: sources
	mkdir -p $(RESET_DIR)
	! $(call reset_check,$(filter-out %/hf_merge.sv,$(RTL_FILES)) tests/cases/hf_merge_unreset.sv,fault)
	grep -q 'RESET CHECK FAIL' $(RESET_DIR)/fault.log

# Bench run reset_edge under hawkfish_reset_edge_tb, which emulates a reset fall that reaches two
# synchronously reset registers of the register file at different edges, and asserts that both
# clocked resets change only at edges of their own clock. The faulted copy, whose clocked reset
# falls at once, must fail on both counts.
EDGE_DIR := $(BUILD)/reset-edge$(CHECK_SUFFIX)
# design files, log, options, and the folder of the bench and model when it is not the patched copy.
# The bench prints BENCH PASS or BENCH FAIL, which the targets read.
define reset_edge
$(POPPY) sim $(SIM_MODELS) -v $(SIM_CELLS) $(1) $(subst $(SRC)/,$(or $(4),$(SRC))/,$(BENCH_FILES)) \
	  $(or $(4),$(SRC))/tb/hawkfish_reset_edge_tb.sv --top hawkfish_reset_edge_tb \
	  -nospecify --seed 1 +test=reset_edge $(3) > $(EDGE_DIR)/$(2).log 2>&1; grep -m 4 ERROR $(EDGE_DIR)/$(2).log; \
	  tail -1 $(EDGE_DIR)/$(2).log
endef

.PHONY: reset-edge reset-edge-fault reset-edge-whole-fault reset-edge-events-fault
reset-edge: sources
	mkdir -p $(EDGE_DIR)
	$(call reset_edge,$(RTL_FILES),rtl,)
	grep -q '^BENCH PASS' $(EDGE_DIR)/rtl.log

reset-edge-fault: sources tests/cases/hf_reset_sync_unclocked.sv
	mkdir -p $(EDGE_DIR)
	$(call reset_edge,$(filter-out %/hf_reset_sync.sv,$(RTL_FILES)) tests/cases/hf_reset_sync_unclocked.sv,fault,+max_errors=1000000)
	grep -q '^BENCH FAIL' $(EDGE_DIR)/fault.log
	grep -q 'u_regs.rst_n changed to 0 between clk_axi edges' $(EDGE_DIR)/fault.log
	grep -q 'u_config.rst_n changed to 0 between clk_core edges' $(EDGE_DIR)/fault.log
	grep -q 's_axi_rdata 00000200, expected 00000204' $(EDGE_DIR)/fault.log

# The same run on a copy with every patch in eco/ but rtl_whole.patch, rtl_events.patch, which
# applies only on top of it, and bench_events.patch, whose emulation reads sof_accepted, a register
# that rtl_whole.patch adds. A write and a copy are there decided from registers that the reset
# clears at once. It must fail on the write and the copy that meet a reset fall, in each split that
# the wrapper emulates.
WHOLE_FAULT_SRC := $(EDGE_DIR)/whole-fault-src
WHOLE_FAULT_PATCHES := $(filter-out eco/rtl_whole.patch eco/rtl_events.patch eco/bench_events.patch,$(SRC_PATCHES))

reset-edge-whole-fault:
	rm -rf $(WHOLE_FAULT_SRC)
	mkdir -p $(WHOLE_FAULT_SRC)
	cp -r rtl tb model $(WHOLE_FAULT_SRC)/
	for patch in $(WHOLE_FAULT_PATCHES); do patch -p1 -F0 -s -d $(WHOLE_FAULT_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	$(call reset_edge,$(subst $(SRC)/,$(WHOLE_FAULT_SRC)/,$(RTL_FILES)),whole-fault,+max_errors=1000000,$(WHOLE_FAULT_SRC))
	grep -q '^BENCH FAIL' $(EDGE_DIR)/whole-fault.log
	grep -q 'clear_toggle takes 1 from before the reset' $(EDGE_DIR)/whole-fault.log
	grep -q 's_axi_rdata 00000001, expected 00000004' $(EDGE_DIR)/whole-fault.log
	grep -q 's_axi_rdata 00000005, expected 00000004' $(EDGE_DIR)/whole-fault.log
	grep -q 'commit_ack takes 1 from before the reset' $(EDGE_DIR)/whole-fault.log
	grep -q 'STATUS read at n0 + 2 or n0 + 3 gave 00000100, COMMIT_DONE expected 1' $(EDGE_DIR)/whole-fault.log
	grep -q 'status_flags take 001 from before the reset' $(EDGE_DIR)/whole-fault.log
	grep -q 's_axi_rdata 00000300, expected 00000200' $(EDGE_DIR)/whole-fault.log
	grep -q ': hist_out$$' $(EDGE_DIR)/whole-fault.log

# The same run on a copy with every patch in eco/ but rtl_events.patch, where the start of frame and
# the status events are decided from the input register and the raster timer, which the reset clears
# at once. It must fail where the timer takes the fall an edge before the input register: a start of
# frame inside a frame and in the flush (copy made, irq, the commit lost, the next frame's output),
# and a beat of a running line seen as dropped.
EVENTS_FAULT_SRC := $(EDGE_DIR)/events-fault-src
EVENTS_FAULT_PATCHES := $(filter-out eco/rtl_events.patch,$(SRC_PATCHES))

reset-edge-events-fault:
	rm -rf $(EVENTS_FAULT_SRC)
	mkdir -p $(EVENTS_FAULT_SRC)
	cp -r rtl tb model $(EVENTS_FAULT_SRC)/
	for patch in $(EVENTS_FAULT_PATCHES); do patch -p1 -F0 -s -d $(EVENTS_FAULT_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	$(call reset_edge,$(subst $(SRC)/,$(EVENTS_FAULT_SRC)/,$(RTL_FILES)),events-fault,+max_errors=1000000,$(EVENTS_FAULT_SRC))
	grep -q '^BENCH FAIL' $(EDGE_DIR)/events-fault.log
	grep -q 'sof_accepted takes 1 from before the reset' $(EDGE_DIR)/events-fault.log
	grep -q 'STATUS read at r + 2 gave 00000505, expected 500' $(EDGE_DIR)/events-fault.log
	grep -q 'STATUS read at r + 2 gave 00000501, expected 500' $(EDGE_DIR)/events-fault.log
	grep -q 'irq high after the ignored start of frame' $(EDGE_DIR)/events-fault.log
	grep -q 'read of 004 gave 00000200, test expects 00000300' $(EDGE_DIR)/events-fault.log
	grep -q 'read of 004 gave 00000600, test expects 00000401' $(EDGE_DIR)/events-fault.log
	grep -q ': hist_out$$' $(EDGE_DIR)/events-fault.log
	grep -q 'STATUS read at a + 1 gave 00000604, expected 600' $(EDGE_DIR)/events-fault.log
	grep -q 'STATUS read at a + 2 gave 00000604, expected 600' $(EDGE_DIR)/events-fault.log
	grep -q 'irq high at a core reset across a line' $(EDGE_DIR)/events-fault.log
