# FLAT TIMING
# Both levels timed as one netlist in a laypnr session, each strip placement with its own parasitics.
FLAT_DIR := $(BUILD)/flat-timing$(CHECK_SUFFIX)
ROUTED := $(BUILD)/bin_slice/final.def $(BUILD)/$(TOP_DIR)/final.def
CORNER_SPEFS := $(foreach block,bin_slice hawkfish,$(foreach corner,slow fast,$(FLAT_DIR)/$(block)_$(corner).spef))

# block, build folder, corner
define corner_spef_rule
$(FLAT_DIR)/$(1)_$(3).spef: $(BUILD)/$(2)/final.def scripts/corner_spef.py
	mkdir -p $(FLAT_DIR)
	python3 scripts/corner_spef.py $(BUILD)/$(2)/final.spef $(3) $$@
endef
$(foreach corner,slow fast,$(eval $(call corner_spef_rule,bin_slice,bin_slice,$(corner))))
$(foreach corner,slow fast,$(eval $(call corner_spef_rule,hawkfish,$(TOP_DIR),$(corner))))

# SPEF folder, fault script
define flat_timing
FLOW_THREADS=$(THREADS) FLAT_BUILD=$(BUILD) FLAT_TOP_DIR=$(TOP_DIR) FLAT_SPEF_DIR=$(1) FLAT_FAULT=$(2) $(LAYPNR) -exit scripts/flat_timing.tcl
endef

.PHONY: flat-timing flat-timing-fault
flat-timing: $(CORNER_SPEFS) scripts/flat_timing.tcl
	$(call flat_timing,$(FLAT_DIR),) > $(FLAT_DIR)/flat_timing.log 2>&1; \
	  status=$$?; grep -E '^(flat|boundary|crossing|FAIL|FLAT|Error)' $(FLAT_DIR)/flat_timing.log; exit $$status

# The check must fail on a tightened clock, and on strip SPEFs that lack one net.
flat-timing-fault: $(CORNER_SPEFS) scripts/flat_timing.tcl tests/cases/flat_timing_fault.tcl
	! $(call flat_timing,$(FLAT_DIR),tests/cases/flat_timing_fault.tcl) > $(FLAT_DIR)/fault_clock.log 2>&1
	grep '^FAIL setup slack at slow is negative' $(FLAT_DIR)/fault_clock.log
	mkdir -p $(FLAT_DIR)/one_net_less
	for corner in slow fast; do \
	  ln -sf ../hawkfish_$$corner.spef $(FLAT_DIR)/one_net_less/hawkfish_$$corner.spef; \
	  awk '/^\*D_NET/ && !done {skip = 1} !skip {print} skip && /^\*END/ {skip = 0; done = 1}' \
	    $(FLAT_DIR)/bin_slice_$$corner.spef > $(FLAT_DIR)/one_net_less/bin_slice_$$corner.spef; \
	done
	! $(call flat_timing,$(FLAT_DIR)/one_net_less,) > $(FLAT_DIR)/fault_spef.log 2>&1
	grep -c 'has no parasitics' $(FLAT_DIR)/fault_spef.log

# SCAN SHIFT
# The chain lengths are traced in the routed netlists, from each scan output back to its scan input.
SCAN_DIR := $(BUILD)/scan-check$(CHECK_SUFFIX)

# top netlist, log
define scan_check
$(POPPY) sim $(SIM_MODELS) -v $(SIM_CELLS) $(BUILD)/bin_slice/final.v $(1) tb/hawkfish_scan_tb.sv --top hawkfish_scan_tb \
	  -nospecify --seed 1 --threads $(THREADS) -f $(SCAN_DIR)/lengths.f > $(SCAN_DIR)/$(2).log 2>&1; \
	  status=$$?; grep -E '^(chain|SCAN)' $(SCAN_DIR)/$(2).log; exit $$status
endef

$(SCAN_DIR)/lengths.f: $(ROUTED) scripts/scan_chains.py
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py hawkfish $(BUILD)/bin_slice/final.v $(BUILD)/$(TOP_DIR)/final.v > $@

.PHONY: scan-check scan-check-fault
scan-check: $(SCAN_DIR)/lengths.f tb/hawkfish_scan_tb.sv
	$(call scan_check,$(BUILD)/$(TOP_DIR)/final.v,netlist)
	grep -q 'SCAN CHECK PASS' $(SCAN_DIR)/netlist.log

# A copy of the top netlist with chain 10 cut halfway must fail on that chain alone.
scan-check-fault: $(SCAN_DIR)/lengths.f tb/hawkfish_scan_tb.sv
	python3 scripts/scan_chains.py hawkfish $(BUILD)/bin_slice/final.v $(BUILD)/$(TOP_DIR)/final.v \
	  --break-chain 10 --out $(SCAN_DIR)/hawkfish_chain10_cut.v > /dev/null
	! $(call scan_check,$(SCAN_DIR)/hawkfish_chain10_cut.v,fault)
	grep -q 'SCAN CHECK FAIL' $(SCAN_DIR)/fault.log
	grep -Eq '^chain 10: .*, [1-9][0-9]* wrong' $(SCAN_DIR)/fault.log
	test $$(grep -Ec '^chain [0-9]+: .*, 0 wrong, 0 unknown' $(SCAN_DIR)/fault.log) -eq 11

# LATENCY
# The workload run on the RTL and on the routed netlists, with the latency of each slice from both.
LATENCY_DIR := $(BUILD)/latency$(CHECK_SUFFIX)
LATENCY_CYCLES := 34
BENCH_FILES = $(call design_files,$(TOP_DESIGN),["bench"]["files"])

# design files, log
define workload_run
$(POPPY) sim $(SIM_MODELS) -v $(SIM_CELLS) $(1) $(BENCH_FILES) --top hawkfish_tb -nospecify --seed 1 \
	  --threads $(THREADS) +test=workload > $(LATENCY_DIR)/$(2).log 2>&1 || (tail -20 $(LATENCY_DIR)/$(2).log; exit 1)
	grep -q 'BENCH PASS' $(LATENCY_DIR)/$(2).log
endef

.PHONY: latency-netlist
latency-netlist: $(ROUTED) $(BENCH_FILES)
	mkdir -p $(LATENCY_DIR)
	$(call workload_run,$(RTL_FILES),rtl)
	$(call workload_run,$(BUILD)/bin_slice/final.v $(BUILD)/$(TOP_DIR)/final.v,netlist)
	for run in rtl netlist; do \
	  sed -n "s/^slice \([0-3]\) latency_cycles \([0-9]*\)$$/$$run slice \1 \2/p" $(LATENCY_DIR)/$$run.log; \
	done > $(LATENCY_DIR)/latency.txt
	cat $(LATENCY_DIR)/latency.txt
	test $$(wc -l < $(LATENCY_DIR)/latency.txt) -eq 8
	test $$(grep -c ' $(LATENCY_CYCLES)$$' $(LATENCY_DIR)/latency.txt) -eq 8

# BUS REPORT
# Ends, repeaters, layers and regions of every top-level bus, read from the routed top.
BUS_DIR := $(BUILD)/bus-report

.PHONY: bus-report
bus-report: $(BUILD)/hawkfish/final.odb scripts/bus_report.tcl
	mkdir -p $(BUS_DIR)
	FLOW_THREADS=$(THREADS) BUS_BUILD=$(BUILD) BUS_REPORT=$(BUS_DIR)/bus_report.txt $(LAYPNR) -exit scripts/bus_report.tcl \
	  > $(BUS_DIR)/bus_report.log 2>&1 || (tail -20 $(BUS_DIR)/bus_report.log; exit 1)
	grep '^bus report:' $(BUS_DIR)/bus_report.log
