# FLAT TIMING
# Both levels timed as one netlist in a laypnr session, each strip placement with its own parasitics.
FLAT_DIR := $(BUILD)/flat-timing$(CHECK_SUFFIX)
ROUTED := $(BUILD)/$(SLICE_DIR)/final.def $(BUILD)/$(TOP_DIR)/final.def
CORNER_SPEFS := $(foreach block,bin_slice hawkfish,$(foreach corner,slow fast,$(FLAT_DIR)/$(block)_$(corner).spef))

# block, build folder, corner
define corner_spef_rule
$(FLAT_DIR)/$(1)_$(3).spef: $(BUILD)/$(2)/final.def scripts/corner_spef.py
	mkdir -p $(FLAT_DIR)
	python3 scripts/corner_spef.py $(BUILD)/$(2)/final.spef $(3) $$@
endef
$(foreach corner,slow fast,$(eval $(call corner_spef_rule,bin_slice,$(SLICE_DIR),$(corner))))
$(foreach corner,slow fast,$(eval $(call corner_spef_rule,hawkfish,$(TOP_DIR),$(corner))))

# SPEF folder, fault script
define flat_timing
FLOW_THREADS=$(THREADS) FLAT_BUILD=$(BUILD) FLAT_SLICE_DIR=$(SLICE_DIR) FLAT_TOP_DIR=$(TOP_DIR) FLAT_SDC=$(TOP_SDC) FLAT_SPEF_DIR=$(1) FLAT_FAULT=$(2) \
  $(LAYPNR) -exit scripts/flat_timing.tcl
endef

.PHONY: flat-timing flat-timing-fault
flat-timing: $(CORNER_SPEFS) scripts/flat_timing.tcl constraints/$(TOP_SDC)_func.sdc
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
$(POPPY) sim $(SIM_MODELS) -v $(SIM_CELLS) $(BUILD)/$(SLICE_DIR)/final.v $(1) tb/hawkfish_scan_tb.sv --top hawkfish_scan_tb \
	  -nospecify --seed 1 --threads $(THREADS) -f $(SCAN_DIR)/lengths.f > $(SCAN_DIR)/$(2).log 2>&1; \
	  status=$$?; grep -E '^(chain|SCAN)' $(SCAN_DIR)/$(2).log; exit $$status
endef

$(SCAN_DIR)/lengths.f: $(ROUTED) scripts/scan_chains.py
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py hawkfish $(BUILD)/$(SLICE_DIR)/final.v $(BUILD)/$(TOP_DIR)/final.v > $@

.PHONY: scan-check scan-check-fault
scan-check: $(SCAN_DIR)/lengths.f tb/hawkfish_scan_tb.sv
	$(call scan_check,$(BUILD)/$(TOP_DIR)/final.v,netlist)
	grep -q 'SCAN CHECK PASS' $(SCAN_DIR)/netlist.log

# A copy of the top netlist with chain 10 cut halfway must fail on that chain alone.
scan-check-fault: $(SCAN_DIR)/lengths.f tb/hawkfish_scan_tb.sv
	python3 scripts/scan_chains.py hawkfish $(BUILD)/$(SLICE_DIR)/final.v $(BUILD)/$(TOP_DIR)/final.v \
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
	$(call workload_run,$(BUILD)/$(SLICE_DIR)/final.v $(BUILD)/$(TOP_DIR)/final.v,netlist)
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

# FILL TIMING
# Each level alone at each corner, the strip's timing views rewritten and each top flat, on the fill
# parasitics, and the same runs on the flow's corner files. The views and SPEFs of the routed levels
# are tested in the recipes rather than named, since their rules would rebuild the layouts.
FILL_TIMING_SCRIPTS := scripts/fill_timing.tcl flow/common/session.tcl

# level folder, corner, SPEF, strip views folder, record. The strip times with SLICE_SDC, a top with TOP_SDC.
define fill_timing_run
	test -s $(BUILD)/$(1)/final.odb
	FLOW_THREADS=$(THREADS) FILL_BUILD=$(BUILD) FILL_LEVEL=$(1) FILL_CORNER=$(2) FILL_SPEF=$(3) FILL_SLICE_VIEWS=$(4) FILL_RECORD=$(5) \
	  FILL_SLICE_DIR=$(SLICE_DIR) FILL_SDC=$(if $(filter $(SLICE_DIR),$(1)),$(SLICE_SDC),$(TOP_SDC)) \
	  $(LAYPNR) -exit scripts/fill_timing.tcl > $(basename $(5)).log 2>&1 || (tail -20 $(basename $(5)).log; exit 1)
endef

# top folder, SPEF folder. A negative slack ends the script with exit 1, which the summary judges; a run
# that stops before its verdict fails here.
define fill_flat_run
	test -s $(BUILD)/$(SLICE_DIR)/final.v
	test -s $(BUILD)/$(1)/final.v
	FLOW_THREADS=$(THREADS) FLAT_BUILD=$(BUILD) FLAT_SLICE_DIR=$(SLICE_DIR) FLAT_TOP_DIR=$(1) FLAT_SDC=$(TOP_SDC) FLAT_SPEF_DIR=$(2) FLAT_FAULT= \
	  $(LAYPNR) -exit scripts/flat_timing.tcl > $(dir $(2))flat.log 2>&1; grep -q '^FLAT TIMING ' $(dir $(2))flat.log || (tail -20 $(dir $(2))flat.log; exit 1)
endef

# With fill: the strip alone and its views
$(FILL_DIR)/fill/$(SLICE_DIR)/%.txt: $(FILL_DIR)/fill/$(SLICE_DIR)/bin_slice_%.spef $(FILL_TIMING_SCRIPTS)
	$(call fill_timing_run,$(SLICE_DIR),$*,$<,,$@)

$(FILL_DIR)/fill/views/bin_slice_%.lib: $(FILL_DIR)/fill/$(SLICE_DIR)/bin_slice_%.spef scripts/fill_views.tcl constraints/$(SLICE_SDC)_views.sdc
	mkdir -p $(@D)
	FLOW_THREADS=$(THREADS) FILL_BUILD=$(BUILD) FILL_SLICE_DIR=$(SLICE_DIR) FILL_SDC=$(SLICE_SDC) FILL_CORNER=$* FILL_SPEF=$< FILL_VIEW=$@ \
	  $(LAYPNR) -exit scripts/fill_views.tcl > $(@D)/bin_slice_$*.log 2>&1 || (tail -20 $(@D)/bin_slice_$*.log; exit 1)

# top folder
define fill_top_rules
$(FILL_DIR)/fill/$(1)/%.txt: $(FILL_DIR)/fill/$(1)/hawkfish_%.spef $(FILL_DIR)/fill/views/bin_slice_%.lib $(FILL_TIMING_SCRIPTS)
	$$(call fill_timing_run,$(1),$$*,$$<,$(FILL_DIR)/fill/views,$$@)

$(FILL_DIR)/fill/$(1)/flat.log: $(foreach corner,slow fast,$(FILL_DIR)/fill/$(SLICE_DIR)/bin_slice_$(corner).spef $(FILL_DIR)/fill/$(1)/hawkfish_$(corner).spef) \
                                scripts/flat_timing.tcl
	mkdir -p $(FILL_DIR)/fill/$(1)/flat
	for corner in slow fast; do \
	  ln -sf $(abspath $(FILL_DIR)/fill/$(SLICE_DIR)/bin_slice_$$$$corner.spef) $(FILL_DIR)/fill/$(1)/flat/bin_slice_$$$$corner.spef; \
	  ln -sf $(abspath $(FILL_DIR)/fill/$(1)/hawkfish_$$$$corner.spef) $(FILL_DIR)/fill/$(1)/flat/hawkfish_$$$$corner.spef; \
	done
	$$(call fill_flat_run,$(1),$(FILL_DIR)/fill/$(1)/flat)

$(FILL_DIR)/no-fill/$(1)/%.txt: $(BUILD)/$(1)/final_%.spef $(FILL_TIMING_SCRIPTS)
	test -s $(BUILD)/$(SLICE_DIR)/views/bin_slice_$$*.lib
	mkdir -p $$(@D)
	$$(call fill_timing_run,$(1),$$*,$$<,$(BUILD)/$(SLICE_DIR)/views,$$@)

$(FILL_DIR)/no-fill/$(1)/flat.log: $(foreach corner,slow fast,$(BUILD)/$(SLICE_DIR)/final_$(corner).spef $(BUILD)/$(1)/final_$(corner).spef) \
                                   scripts/flat_timing.tcl
	mkdir -p $(FILL_DIR)/no-fill/$(1)/flat
	for corner in slow fast; do \
	  ln -sf $(abspath $(BUILD)/$(SLICE_DIR)/final_$$$$corner.spef) $(FILL_DIR)/no-fill/$(1)/flat/bin_slice_$$$$corner.spef; \
	  ln -sf $(abspath $(BUILD)/$(1)/final_$$$$corner.spef) $(FILL_DIR)/no-fill/$(1)/flat/hawkfish_$$$$corner.spef; \
	done
	$$(call fill_flat_run,$(1),$(FILL_DIR)/no-fill/$(1)/flat)
endef
$(foreach top,$(FILL_TOPS),$(eval $(call fill_top_rules,$(top))))

# Without fill: the strip alone
$(FILL_DIR)/no-fill/$(SLICE_DIR)/%.txt: $(BUILD)/$(SLICE_DIR)/final_%.spef $(FILL_TIMING_SCRIPTS)
	mkdir -p $(@D)
	$(call fill_timing_run,$(SLICE_DIR),$*,$<,,$@)

FILL_LEVELS := $(SLICE_DIR) $(FILL_TOPS)
FILL_RECORDS := $(foreach case,fill no-fill,$(foreach level,$(FILL_LEVELS),$(foreach corner,slow fast,$(FILL_DIR)/$(case)/$(level)/$(corner).txt)) \
                  $(foreach top,$(FILL_TOPS),$(FILL_DIR)/$(case)/$(top)/flat.log))
comma := ,
fill_list = $(subst $() ,$(comma),$(strip $(1)))

# Run with -j2 THREADS=4 to keep two sessions of four threads.
.PHONY: fill-timing fill-timing-fault
fill-timing: fill-spef-zero $(FILL_RECORDS) scripts/fill_summary.py
	python3 scripts/fill_summary.py --folder $(FILL_DIR) --build $(BUILD) --levels $(call fill_list,$(FILL_LEVELS)) --flat $(call fill_list,$(FILL_TOPS)) \
	  > $(FILL_DIR)/summary.txt; \
	  status=$$?; cat $(FILL_DIR)/summary.txt; exit $$status

# The check must fail on a fill log whose shares no fill can reach (setup goes negative), on a log
# that lacks a layer's line and on one with an unparsed line.
FILL_FAULT_DIR := $(FILL_DIR)/fault
$(eval $(call fill_spef_rule,$(SLICE_DIR),bin_slice,tests/cases/fill_absurd.log,$(FILL_FAULT_DIR)/$(SLICE_DIR)))

$(FILL_FAULT_DIR)/$(SLICE_DIR)/%.txt: $(FILL_FAULT_DIR)/$(SLICE_DIR)/bin_slice_%.spef $(FILL_TIMING_SCRIPTS)
	$(call fill_timing_run,$(SLICE_DIR),$*,$<,,$@)

fill-timing-fault: $(FILL_FAULT_DIR)/$(SLICE_DIR)/slow.txt scripts/fill_summary.py tests/cases/fill_test.log
	! python3 scripts/fill_summary.py --folder $(FILL_DIR) --build $(BUILD) --cases fault --levels $(SLICE_DIR) --corners slow --flat none \
	  > $(FILL_FAULT_DIR)/summary.txt
	grep -A3 '^FAIL fault $(SLICE_DIR) slow: setup -' $(FILL_FAULT_DIR)/summary.txt
	grep -v 'coupling Metal3 ' tests/cases/fill_test.log > $(FILL_FAULT_DIR)/no_metal3.log
	! python3 scripts/fill_spef.py --stack $(FILL_STACK) --log $(FILL_FAULT_DIR)/no_metal3.log --level bin_slice --terms-only \
	  > $(FILL_FAULT_DIR)/no_metal3.txt 2>&1
	grep 'no coupling line for Metal3' $(FILL_FAULT_DIR)/no_metal3.txt
	sed 's/^fill: coupling Metal4 .*/fill: coupling Metal4 beside 0.1 below 0.1/' tests/cases/fill_test.log > $(FILL_FAULT_DIR)/unparsed.log
	! python3 scripts/fill_spef.py --stack $(FILL_STACK) --log $(FILL_FAULT_DIR)/unparsed.log --level bin_slice --terms-only \
	  > $(FILL_FAULT_DIR)/unparsed.txt 2>&1
	grep 'unparsed line: fill: coupling Metal4' $(FILL_FAULT_DIR)/unparsed.txt
