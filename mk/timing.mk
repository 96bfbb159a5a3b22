# ----------------------------------------------------------------------
# timing.mk: setup slack by path group after the clock tree
# ----------------------------------------------------------------------

.PHONY: timing-breakdown test-timing-breakdown

# Run that the tables name, and the stage with a built tree at each level
TIMING_RUN     ?= 040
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

BUDGET_SCRIPT  := flow/reports/tile_budgets.py
BUDGET_CASES   := func.ss func.ff shift.ss shift.ff
BUDGET_EARLY   := $(BUDGET_CASES:%=$(TIMING_DIR)/tile_early.%.tsv)
BUDGET_MINIMUM := $(BUDGET_CASES:%=$(TIMING_DIR)/tile_minimum.%.tsv)
BUDGET_LANE    := $(BUILD)/ffe_lane
BUDGET_BAD     := $(TIMING_DIR)/budgets_bad
comma          := ,

$(TIMING_DIR)/tile_budgets.tsv: flow/reports/tile_budgets.tcl $(ARRAY_TCL) $(ARRAY)/10_final.odb \
                                $(ARRAY)/final.spef $(ARRAY_TILE_LIBS) $(ARRAY_TILE_CLOCKS)
	@mkdir -p $(@D)
	BUDGET_STAGE=10_final BUDGET_SPEF=$(ARRAY)/final.spef BUDGET_OUT=$@ FLOW_BUILD=$(ARRAY) \
	    TILE_VIEWS=$(ARRAY_TILE_VIEWS) TILE_CLOCKS=$(ARRAY_TILE_CLOCK_DIR) \
	    $(PNR) -exit -no_splash -threads $(THREADS) flow/reports/tile_budgets.tcl \
	    > $(@D)/tile_budgets.log 2>&1 || { tail -20 $(@D)/tile_budgets.log; exit 1; }
	@tail -1 $(@D)/tile_budgets.log

# The tile's port budgets as its constraints give them at one mode and
# corner, read on the routed tile
# $(call tile_minimum,MODE,CORNER,SDC,OUT)
define tile_minimum
	BUDGET_MODE=$(1) BUDGET_CORNER=$(2) BUDGET_SPEF=$(BUDGET_LANE)/views/ffe_lane.$(2).spef BUDGET_TILE_SDC=$(3) \
	    BUDGET_TILE_OUT=$(4) BUDGET_THREADS=1 FLOW_BUILD=$(BUDGET_LANE) \
	    $(PNR) -exit -no_splash -threads 1 flow/reports/tile_min_budgets.tcl \
	    > $(basename $(4)).log 2>&1 || { tail -20 $(basename $(4)).log; exit 1; }
	@tail -1 $(basename $(4)).log
endef

# Earliest arrivals at the tile inputs, and the tile's port budgets, at
# one mode and corner. Each session takes one thread, so that the four of
# each run side by side.
# $(call budget_minimum_rules,MODE,CORNER)
define budget_minimum_rules
$(TIMING_DIR)/tile_early.$(1).$(2).tsv: flow/reports/tile_budgets.tcl $(ARRAY_TCL) $(ARRAY)/10_final.odb \
        $(ARRAY)/views/ffe_array.$(2).spef $(ARRAY_TILE_VIEWS)/ffe_lane.$(2).lib constraints/ffe_array.$(1).sdc
	@mkdir -p $$(@D)
	BUDGET_STAGE=10_final BUDGET_SPEF=$(ARRAY)/views/ffe_array.$(2).spef BUDGET_MODE=$(1) BUDGET_CORNER=$(2) \
	    BUDGET_EARLY_OUT=$$@ BUDGET_THREADS=1 FLOW_BUILD=$(ARRAY) TILE_VIEWS=$(ARRAY_TILE_VIEWS) \
	    TILE_CLOCKS=$(ARRAY_TILE_CLOCK_DIR) $(PNR) -exit -no_splash -threads 1 flow/reports/tile_budgets.tcl \
	    > $$(@D)/tile_early.$(1).$(2).log 2>&1 || { tail -20 $$(@D)/tile_early.$(1).$(2).log; exit 1; }
	@tail -1 $$(@D)/tile_early.$(1).$(2).log

$(TIMING_DIR)/tile_minimum.$(1).$(2).tsv: flow/reports/tile_min_budgets.tcl flow/ffe_lane/settings.tcl \
        flow/ffe_lane/corners.tcl $(BUDGET_LANE)/final.odb $(BUDGET_LANE)/views/ffe_lane.$(2).spef \
        constraints/ffe_lane.$(1).sdc constraints/core_clock.sdc
	@mkdir -p $$(@D)
	$$(call tile_minimum,$(1),$(2),constraints/ffe_lane.$(1).sdc,$$@)
endef
$(foreach case,$(BUDGET_CASES),$(eval $(call budget_minimum_rules,$(basename $(case)),$(subst .,,$(suffix $(case))))))

# The table is written before the check fails, and make deletes a target
# whose recipe fails, so the table is no target of its own.
tile-budgets: $(BUDGET_SCRIPT) $(TIMING_DIR)/tile_budgets.tsv $(BUDGET_EARLY) $(BUDGET_MINIMUM)
	@mkdir -p $(TIMING_OUT)
	python3 $(BUDGET_SCRIPT) --times $(TIMING_DIR)/tile_budgets.tsv --early $(BUDGET_EARLY) \
	    --minimum $(BUDGET_MINIMUM) --run $(TIMING_RUN) --out $(TIMING_OUT)/tile_budgets_$(TIMING_RUN).rst

# Every case below must fail: a sample pin that arrives after its budget,
# a line that does not parse, a sample budget above the earliest arrival,
# sample ports with no minimum budget, a mode and corner left out, and a
# sample maximum in the tile's constraints below the top's arrival. Each
# must still write the table that TABLE matches.
# $(call budget_fails,NAME,TIMES,EARLY,MINIMUM,MESSAGE,TABLE)
define budget_fails
	if python3 $(BUDGET_SCRIPT) --times $(2) --early $(3) --minimum $(4) --run bad \
	    --out $(BUDGET_BAD)/$(1).rst > $(BUDGET_BAD)/$(1).out; then \
	    echo "$(1): the budgets were passed from a bad input"; exit 1; fi
	grep -q '$(strip $(5))' $(BUDGET_BAD)/$(1).out || { cat $(BUDGET_BAD)/$(1).out; exit 1; }
	grep -q '$(strip $(6))' $(BUDGET_BAD)/$(1).rst || { echo "$(1): no table of '$(strip $(6))'"; exit 1; }
	@echo "$(1): refused as it should be"
endef

# Sample budget lines of a tile SDC, -min or -max
samples_delay = \(-$(1)  *\)[^ ]*\( *\[get_ports {adc_data\[\*\] adc_valid}\]\)

test-tile-budgets: $(TIMING_DIR)/tile_budgets.tsv $(BUDGET_EARLY) $(BUDGET_MINIMUM)
	@rm -rf $(BUDGET_BAD) && mkdir -p $(BUDGET_BAD)
	sed '0,/\tadc_data/s/\tinput\t[0-9.]*$$/\tinput\t420.0/' $(TIMING_DIR)/tile_budgets.tsv > $(BUDGET_BAD)/late_sample.tsv
	$(call budget_fails,late_sample,$(BUDGET_BAD)/late_sample.tsv,$(BUDGET_EARLY),$(BUDGET_MINIMUM), \
	    FAIL adc_data.*undercut,arrives 420.0)
	sed '3s/\t[^\t]*$$/\tsoon/' $(TIMING_DIR)/tile_budgets.tsv > $(BUDGET_BAD)/unparsed.tsv
	$(call budget_fails,unparsed,$(BUDGET_BAD)/unparsed.tsv,$(BUDGET_EARLY),$(BUDGET_MINIMUM), \
	    FAIL .*:3: cannot read,scan_in *-25)
	cp constraints/core_clock.sdc $(BUDGET_BAD)/
	sed 's/$(call samples_delay,min)/\160\2/' constraints/ffe_lane.func.sdc > $(BUDGET_BAD)/ffe_lane.func.sdc
	grep -q -- '-min 60 \[get_ports {adc_data' $(BUDGET_BAD)/ffe_lane.func.sdc
	$(call tile_minimum,func,ff,$(BUDGET_BAD)/ffe_lane.func.sdc,$(BUDGET_BAD)/high_minimum.func.ff.tsv)
	$(call budget_fails,high_minimum,$(TIMING_DIR)/tile_budgets.tsv,$(BUDGET_EARLY), \
	    $(subst $(TIMING_DIR)/tile_minimum.func.ff.tsv,$(BUDGET_BAD)/high_minimum.func.ff.tsv,$(BUDGET_MINIMUM)), \
	    FAIL adc_data$(comma) adc_valid: u_lane.* ahead of its minimum budget of 60 ps,adc_data$(comma) adc_valid *-30 / 60)
	sed '/$(call samples_delay,min)/d' constraints/ffe_lane.shift.sdc > $(BUDGET_BAD)/ffe_lane.shift.sdc
	$(call tile_minimum,shift,ss,$(BUDGET_BAD)/ffe_lane.shift.sdc,$(BUDGET_BAD)/no_minimum.shift.ss.tsv)
	$(call budget_fails,no_minimum,$(TIMING_DIR)/tile_budgets.tsv,$(BUDGET_EARLY), \
	    $(subst $(TIMING_DIR)/tile_minimum.shift.ss.tsv,$(BUDGET_BAD)/no_minimum.shift.ss.tsv,$(BUDGET_MINIMUM)), \
	    FAIL adc_data$(comma) adc_valid: u_lane.* has no minimum input budget,adc_data$(comma) adc_valid .* no budget)
	sed '4s/\t[^\t]*$$/\tsoon/' $(TIMING_DIR)/tile_early.func.ss.tsv > $(BUDGET_BAD)/unparsed_early.tsv
	$(call budget_fails,unparsed_early,$(TIMING_DIR)/tile_budgets.tsv, \
	    $(subst $(TIMING_DIR)/tile_early.func.ss.tsv,$(BUDGET_BAD)/unparsed_early.tsv,$(BUDGET_EARLY)), \
	    $(BUDGET_MINIMUM),FAIL .*:4: cannot read,rst_n *38 *not read)
	$(call budget_fails,no_shift_ff,$(TIMING_DIR)/tile_budgets.tsv,$(filter-out %shift.ff.tsv,$(BUDGET_EARLY)), \
	    $(BUDGET_MINIMUM),FAIL no earliest arrivals at shift FF,rst_n .* not read)
	sed 's/$(call samples_delay,max)/\1300\2/' constraints/ffe_lane.func.sdc > $(BUDGET_BAD)/low_maximum.func.sdc
	grep -q -- '-max 300 \[get_ports {adc_data' $(BUDGET_BAD)/low_maximum.func.sdc
	$(call tile_minimum,func,ss,$(BUDGET_BAD)/low_maximum.func.sdc,$(BUDGET_BAD)/low_maximum.func.ss.tsv)
	$(call budget_fails,low_maximum,$(TIMING_DIR)/tile_budgets.tsv,$(BUDGET_EARLY), \
	    $(subst $(TIMING_DIR)/tile_minimum.func.ss.tsv,$(BUDGET_BAD)/low_maximum.func.ss.tsv,$(BUDGET_MINIMUM)), \
	    FAIL adc_data$(comma) adc_valid: budget 300 ps undercut,adc_data$(comma) adc_valid *input *300)
