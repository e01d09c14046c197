# PATH CLASSES AT 8.0 NS
# A strip and top timed with the 125 MHz grade's constraints, without fill and with the fill
# estimate: the strip alone, the top alone on the strip's views, and both flat. By default these are
# the base grade's strip and top; PATHS_SLICE, PATHS_TOP and PATHS_FILL name the 125 MHz
# grade's. The layouts, parasitics and views are only tested here, never made, so that a release's
# build folder can be read without a rebuild. Run with -j2 THREADS=4 to keep two sessions of four threads.
PATHS_DIR ?= $(BUILD)/path-classes
PATHS_TOP ?= hawkfish
PATHS_SLICE ?= bin_slice
PATHS_FILL ?= $(BUILD)/fill-timing/fill
PATHS_SCRIPTS := scripts/path_classes.tcl flow/common/session.tcl
PATHS_SDC_bin_slice := constraints/bin_slice_125mhz_func.sdc
PATHS_SDC_top := constraints/hawkfish_125mhz_func.sdc
PATHS_SDC_FILES := $(PATHS_SDC_bin_slice) $(PATHS_SDC_top) constraints/grade_125mhz.sdc constraints/derates.sdc \
                   constraints/bin_slice_125mhz_ports.sdc constraints/hawkfish_ports.sdc

# The top's worst setup path lies beyond +1 ns at 8.0 ns, so its list reaches further.
PATHS_SLACK_bin_slice := 1.0
PATHS_SLACK_top := 2.0
PATHS_SLACK_flat := 1.5

# case, record folder, level folder, corner, SPEF, SDC, strip views, strip SPEF (flat only), setup slack listed
define path_classes_rule
$(PATHS_DIR)/$(1)/$(2)/$(4).txt: $(PATHS_SCRIPTS) $(PATHS_SDC_FILES)
	$(if $(8),test -s $(BUILD)/$(PATHS_SLICE)/final.v && test -s $(BUILD)/$(3)/final.v,test -s $(BUILD)/$(3)/final.odb)
	test -s $(5)
	$(if $(7),test -s $(7)/bin_slice_$(4).lib)
	$(if $(8),test -s $(8))
	mkdir -p $$(@D)
	FLOW_THREADS=$(THREADS) PATHS_BUILD=$(BUILD) PATHS_LEVEL=$(3) PATHS_CORNER=$(4) PATHS_SPEF=$(5) PATHS_SDC=$(6) \
	  PATHS_SLICE_VIEWS=$(7) PATHS_FLAT=$(if $(8),1) PATHS_SLICE_DIR=$(PATHS_SLICE) PATHS_SLICE_SPEF=$(8) PATHS_COUNT=4000 \
	  PATHS_SLACK_MAX=$(if $(filter fast,$(4)),,$(9)) PATHS_RECORD=$$@ \
	  $(LAYPNR) -exit scripts/path_classes.tcl > $$(basename $$@).log 2>&1 || (tail -20 $$(basename $$@).log; exit 1)
endef

# corner
define path_classes_corner
$(eval $(call path_classes_rule,no-fill,bin_slice,$(PATHS_SLICE),$(1),$(BUILD)/$(PATHS_SLICE)/final_$(1).spef,$(PATHS_SDC_bin_slice),,,$(PATHS_SLACK_bin_slice)))
$(eval $(call path_classes_rule,fill,bin_slice,$(PATHS_SLICE),$(1),$(PATHS_FILL)/$(PATHS_SLICE)/bin_slice_$(1).spef,$(PATHS_SDC_bin_slice),,,$(PATHS_SLACK_bin_slice)))
$(eval $(call path_classes_rule,no-fill,$(PATHS_TOP),$(PATHS_TOP),$(1),$(BUILD)/$(PATHS_TOP)/final_$(1).spef,$(PATHS_SDC_top),$(BUILD)/$(PATHS_SLICE)/views,,$(PATHS_SLACK_top)))
$(eval $(call path_classes_rule,fill,$(PATHS_TOP),$(PATHS_TOP),$(1),$(PATHS_FILL)/$(PATHS_TOP)/hawkfish_$(1).spef,$(PATHS_SDC_top),$(PATHS_FILL)/views,,$(PATHS_SLACK_top)))
$(eval $(call path_classes_rule,no-fill,flat,$(PATHS_TOP),$(1),$(BUILD)/$(PATHS_TOP)/final_$(1).spef,$(PATHS_SDC_top),,$(BUILD)/$(PATHS_SLICE)/final_$(1).spef,$(PATHS_SLACK_flat)))
$(eval $(call path_classes_rule,fill,flat,$(PATHS_TOP),$(1),$(PATHS_FILL)/$(PATHS_TOP)/hawkfish_$(1).spef,$(PATHS_SDC_top),,$(PATHS_FILL)/$(PATHS_SLICE)/bin_slice_$(1).spef,$(PATHS_SLACK_flat)))
endef
$(foreach corner,slow fast,$(eval $(call path_classes_corner,$(corner))))

PATHS_RECORDS := $(foreach case,no-fill fill,$(foreach level,bin_slice $(PATHS_TOP) flat,$(foreach corner,slow fast,$(PATHS_DIR)/$(case)/$(level)/$(corner).txt)))

.PHONY: path-classes
path-classes: $(PATHS_RECORDS)
	grep -h ' class ' $(PATHS_RECORDS) > $(PATHS_DIR)/classes.txt
	cat $(PATHS_DIR)/classes.txt
