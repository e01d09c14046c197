# HAND-OFF VIEWS CHECK
# Each level's Liberty arcs against the timer on its routed database, corner by corner, and its
# abstract against the routed DEF.
HANDOFF_DIR := $(BUILD)/handoff-check$(CHECK_SUFFIX)
HANDOFF_BLOCKS := bin_slice hawkfish
HANDOFF_CORNERS := slow typ fast
HANDOFF_THREADS := 4
HANDOFF_ARCS := $(foreach block,$(HANDOFF_BLOCKS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(block)_$(corner).arcs))

# Build folder and constraints of a block: the top's are TOP_DIR and TOP_SDC, the strip's SLICE_DIR and SLICE_SDC.
block_dir = $(if $(filter hawkfish,$(1)),$(TOP_DIR),$(SLICE_DIR))
block_sdc = $(if $(filter hawkfish,$(1)),$(TOP_SDC),$(SLICE_SDC))

# Parasitics by block and corner, as the flow writes them.
handoff_spef = $(BUILD)/$(call block_dir,$(1))/final_$(2).spef

# The timing runs take seconds and are redone every time.
.PHONY: $(HANDOFF_ARCS)

# block, corner
define handoff_timing
$(HANDOFF_DIR)/$(1)_$(2).arcs: $(call handoff_spef,$(1),$(2)) scripts/check_handoff_views.tcl constraints/$(call block_sdc,$(1))_views.sdc
	mkdir -p $(HANDOFF_DIR)
	FLOW_THREADS=$(HANDOFF_THREADS) HANDOFF_BUILD=$(BUILD) HANDOFF_BLOCK=$(1) HANDOFF_CORNER=$(2) \
	  HANDOFF_SLICE_DIR=$(SLICE_DIR) HANDOFF_SDC=$(call block_sdc,$(1)) \
	  HANDOFF_DB=$(BUILD)/$(call block_dir,$(1))/final.odb HANDOFF_SPEF=$(call handoff_spef,$(1),$(2)) HANDOFF_ARCS=$$@ $(LAYPNR) -exit scripts/check_handoff_views.tcl \
	  > $(HANDOFF_DIR)/$(1)_$(2).log 2>&1 || (tail -20 $(HANDOFF_DIR)/$(1)_$(2).log; exit 1)
endef
$(foreach block,$(HANDOFF_BLOCKS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing,$(block),$(corner)))))

.PHONY: handoff-check handoff-check-fault
handoff-check: $(HANDOFF_SLICE_VIEWS) $(HANDOFF_VIEWS) $(HANDOFF_ARCS) scripts/check_handoff_views.py
	status=0; \
	for block in $(HANDOFF_BLOCKS); do \
	  dir=$$(test $$block = hawkfish && echo $(TOP_DIR) || echo $(SLICE_DIR)); \
	  python3 scripts/check_handoff_views.py abstract $$block $(BUILD)/$$dir/views/$$block.lef $(BUILD)/$$dir/final.def || status=1; \
	  for corner in $(HANDOFF_CORNERS); do \
	    python3 scripts/check_handoff_views.py timing $$block $$corner $(BUILD)/$$dir/views/$${block}_$$corner.lib \
	      $(HANDOFF_DIR)/$${block}_$$corner.arcs || status=1; \
	  done; \
	done > $(HANDOFF_DIR)/handoff_check.log 2>&1; \
	grep -E '^(handoff|HANDOFF|FAIL)' $(HANDOFF_DIR)/handoff_check.log; exit $$status

# The check must fail on a copy of the strip's views with pin out_valid moved and its late clock-to-output
# arc scaled, and name these two alone. One corner, the typical one, is enough.
FAULT_DIR := $(HANDOFF_DIR)/fault

handoff-check-fault: $(HANDOFF_DIR)/bin_slice_typ.arcs scripts/check_handoff_views.py tests/cases/handoff_fault_pin.py tests/cases/handoff_fault_arc.py
	mkdir -p $(FAULT_DIR)
	python3 tests/cases/handoff_fault_pin.py < $(BUILD)/$(SLICE_DIR)/views/bin_slice.lef > $(FAULT_DIR)/bin_slice.lef
	python3 tests/cases/handoff_fault_arc.py < $(BUILD)/$(SLICE_DIR)/views/bin_slice_typ.lib > $(FAULT_DIR)/bin_slice_typ.lib
	! python3 scripts/check_handoff_views.py abstract bin_slice $(FAULT_DIR)/bin_slice.lef $(BUILD)/$(SLICE_DIR)/final.def > $(FAULT_DIR)/abstract.log
	! python3 scripts/check_handoff_views.py timing bin_slice typ $(FAULT_DIR)/bin_slice_typ.lib $(HANDOFF_DIR)/bin_slice_typ.arcs > $(FAULT_DIR)/timing.log
	grep '^FAIL' $(FAULT_DIR)/abstract.log $(FAULT_DIR)/timing.log
	test $$(grep -c '^FAIL bin_slice abstract: pin out_valid on Metal[0-9] at the east edge: LEF shape' $(FAULT_DIR)/abstract.log) -eq 1
	test $$(grep -c '^FAIL bin_slice typ out_valid rising_edge_max \(rise\|fall\) from clk: view' $(FAULT_DIR)/timing.log) -eq 2
	test $$(cat $(FAULT_DIR)/abstract.log $(FAULT_DIR)/timing.log | grep -c '^FAIL') -eq 3
