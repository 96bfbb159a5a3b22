# ----------------------------------------------------------------------
# timing.mk: setup slack by path group after the clock tree
# ----------------------------------------------------------------------

.PHONY: timing-breakdown test-timing-breakdown

# Run that the tables name, and the stage with a built tree at each level
TIMING_RUN     ?= 030
TIMING_OUT     ?= doc/tables
TIMING_DIR     := $(BUILD)/timing_breakdown
TIMING_SCRIPT  := flow/reports/timing_breakdown.py
TIMING_STAGE_ffe_lane  := $(BUILD)/ffe_lane/7_cts
TIMING_STAGE_ffe_array := $(BUILD)/ffe_array/8_cts

# Worst setup path of every endpoint at SS, propagated clocks
$(TIMING_DIR)/%.paths.tsv: flow/reports/timing_paths.tcl $(LANE_TCL) $(ARRAY_TCL)
	@mkdir -p $(@D)
	@test -s $(TIMING_STAGE_$*).odb || { echo "FAIL no database $(TIMING_STAGE_$*).odb"; exit 1; }
	PATHS_LEVEL=$* PATHS_STAGE=$(notdir $(TIMING_STAGE_$*)) PATHS_OUT=$@ FLOW_BUILD=$(BUILD)/$* \
	    $(if $(filter ffe_array,$*),TILE_VIEWS=$(ARRAY_TILE_VIEWS)) \
	    $(PNR) -exit -no_splash -threads $(THREADS) flow/reports/timing_paths.tcl \
	    > $(@D)/$*.paths.log 2>&1 || { tail -20 $(@D)/$*.paths.log; exit 1; }
	@tail -1 $(@D)/$*.paths.log

$(TIMING_DIR)/ffe_lane.paths.tsv: $(TIMING_STAGE_ffe_lane).odb
$(TIMING_DIR)/ffe_array.paths.tsv: $(TIMING_STAGE_ffe_array).odb $(ARRAY_TILE_LIBS)

$(TIMING_OUT)/timing_breakdown_$(TIMING_RUN)_%.rst: $(TIMING_SCRIPT) $(TIMING_DIR)/%.paths.tsv
	python3 $(TIMING_SCRIPT) --level $* --paths $(TIMING_DIR)/$*.paths.tsv --run $(TIMING_RUN) --out $@

timing-breakdown: $(foreach level,ffe_lane ffe_array,$(TIMING_OUT)/timing_breakdown_$(TIMING_RUN)_$(level).rst)

# A table with an endpoint of no group, or with parts that do not add up
# to the slack, must not be written.
# $(call timing_fails,NAME,SED,MESSAGE)
define timing_fails
	sed '$(2)' $(TIMING_DIR)/ffe_lane.paths.tsv > $(TIMING_DIR)/bad/$(1).tsv
	if python3 $(TIMING_SCRIPT) --level ffe_lane --paths $(TIMING_DIR)/bad/$(1).tsv --run bad \
	    --out $(TIMING_DIR)/bad/$(1).rst > $(TIMING_DIR)/bad/$(1).out; then \
	    echo "$(1): the breakdown was written from a bad input"; exit 1; fi
	grep -q '$(3)' $(TIMING_DIR)/bad/$(1).out || { cat $(TIMING_DIR)/bad/$(1).out; exit 1; }
	@echo "$(1): refused as it should be"
endef

test-timing-breakdown: $(TIMING_DIR)/ffe_lane.paths.tsv
	@rm -rf $(TIMING_DIR)/bad && mkdir -p $(TIMING_DIR)/bad
	$(call timing_fails,stray,3s/^[^\t]*/stray_logic\/D/,FAIL no path group for .* -> stray_logic/D)
	$(call timing_fails,cell,3s/\tsetup\t\([^\t]*\)\t/\tsetup\t\1\t9/,FAIL .*:3: delays do not add up)
	$(call timing_fails,short,3s/\t[^\t]*$$//,FAIL .*:3: 13 fields)

# ----------------------------------------------------------------------
# Tile port budgets against the routed top
# ----------------------------------------------------------------------

.PHONY: tile-budgets test-tile-budgets

BUDGET_SCRIPT := flow/reports/tile_budgets.py
comma         := ,

$(TIMING_DIR)/tile_budgets.tsv: flow/reports/tile_budgets.tcl $(ARRAY_TCL) $(ARRAY)/10_final.odb \
                                $(ARRAY)/final.spef $(ARRAY_TILE_LIBS) $(ARRAY_TILE_CLOCKS)
	@mkdir -p $(@D)
	BUDGET_STAGE=10_final BUDGET_SPEF=$(ARRAY)/final.spef BUDGET_OUT=$@ FLOW_BUILD=$(ARRAY) \
	    TILE_VIEWS=$(ARRAY_TILE_VIEWS) TILE_CLOCKS=$(ARRAY_TILE_CLOCK_DIR) \
	    $(PNR) -exit -no_splash -threads $(THREADS) flow/reports/tile_budgets.tcl \
	    > $(@D)/tile_budgets.log 2>&1 || { tail -20 $(@D)/tile_budgets.log; exit 1; }
	@tail -1 $(@D)/tile_budgets.log

$(TIMING_OUT)/tile_budgets_$(TIMING_RUN).rst: $(BUDGET_SCRIPT) $(TIMING_DIR)/tile_budgets.tsv
	python3 $(BUDGET_SCRIPT) --times $(TIMING_DIR)/tile_budgets.tsv --run $(TIMING_RUN) --out $@

tile-budgets: $(TIMING_OUT)/tile_budgets_$(TIMING_RUN).rst

# A sample pin that arrives after its budget, and a line that does not
# parse, must both fail.
# $(call budget_fails,NAME,SED,MESSAGE)
define budget_fails
	sed '$(2)' $(TIMING_DIR)/tile_budgets.tsv > $(TIMING_DIR)/bad/$(1).tsv
	if python3 $(BUDGET_SCRIPT) --times $(TIMING_DIR)/bad/$(1).tsv --run bad \
	    --out $(TIMING_DIR)/bad/$(1).rst > $(TIMING_DIR)/bad/$(1).out; then \
	    echo "$(1): the budgets were passed from a bad input"; exit 1; fi
	grep -q '$(3)' $(TIMING_DIR)/bad/$(1).out || { cat $(TIMING_DIR)/bad/$(1).out; exit 1; }
	@echo "$(1): refused as it should be"
endef

test-tile-budgets: $(TIMING_DIR)/tile_budgets.tsv
	@mkdir -p $(TIMING_DIR)/bad
	$(call budget_fails,late_sample,0$(comma)/\tadc_data/s/\tinput\t[0-9.]*$$/\tinput\t420.0/,FAIL adc_data.*undercut)
	$(call budget_fails,unparsed,3s/\t[^\t]*$$/\tsoon/,FAIL .*:3: cannot read)
