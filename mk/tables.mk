# ----------------------------------------------------------------------
# tables.mk: workload power by corner and hand-off tables
# ----------------------------------------------------------------------

.PHONY: power-corners handoff-tables test-handoff-tables

# Run whose build the tables are read from, named in every table title
TABLES_RUN    ?= 040
TABLES_OUT    ?= doc/tables
TABLES        := $(BUILD)/tables
TABLES_SCRIPT := flow/common/handoff_tables.py

POWER_LEVELS  := ffe_lane ffe_array
POWER_CORNERS := ss tt ff

# Each grade's power comes from its own sign-off's workload run at its own
# core period. Grades by folder suffix, sign-off suffix and period in ps.
POWER_GRADES       := 5g0 4g25
POWER_FOLDER_5g0   := power
POWER_FOLDER_4g25  := power_4g25
POWER_SIGNOFF_5g0  :=
POWER_SIGNOFF_4g25 := _4g25
POWER_PERIOD_5g0   := 800
POWER_PERIOD_4g25  := 941

# ----------------------------------------------------------------------
# Workload power by corner
# ----------------------------------------------------------------------

# Activity and parasitics come from sign-off's workload run, so that the
# TT figures match sign-off's. The layouts' own SPEF (POWER_PARASITICS=views)
# holds about a tenth more wire capacitance and gives 1.1% more power.
POWER_PARASITICS ?= signoff

upper_corner   = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
power_activity = $(BUILD)/signoff/$(1)$(POWER_SIGNOFF_$(2))/activity/activity.tcl
power_views    = $(if $(filter ffe_lane,$(1)),$(BUILD)/ffe_lane/views/ffe_lane.$(2).spef,$(BUILD)/ffe_array/final.spef)
power_spef     = $(if $(filter views,$(POWER_PARASITICS)),$(call power_views,$(1),$(2)),$(BUILD)/signoff/$(1)/parasitics/$(call upper_corner,$(2)).spef)

POWER_INPUTS_ffe_lane  := $(BUILD)/ffe_lane/final.odb
POWER_INPUTS_ffe_array := $(BUILD)/ffe_array/10_final.odb $(POWER_CORNERS:%=$(BUILD)/ffe_lane/views/ffe_lane.%.lib)

# The layouts and sign-off's files must not be rebuilt from here, so they
# are no prerequisites. A content stamp hashes them instead.
# $(call power_stamp,FILES)
define power_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -s $$file || { echo "FAIL missing input $$file"; exit 1; }; done
	@{ sha256sum $(1); echo '$(TOOL_VERSIONS) $(POWER_PARASITICS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call power_level,LEVEL,GRADE)
define power_level
$(BUILD)/$(1)/$(POWER_FOLDER_$(2))/inputs.stamp: FORCE
	$$(call power_stamp,$(POWER_INPUTS_$(1)) $(call power_activity,$(1),$(2)) \
	    $(foreach corner,$(POWER_CORNERS),$(call power_spef,$(1),$(corner))))

$(BUILD)/$(1)/$(POWER_FOLDER_$(2))/workload.%.rpt: flow/$(1)/power.tcl flow/views/workload_power.tcl \
        flow/$(1)/settings.tcl flow/$(1)/corners.tcl constraints/$(1).func.sdc constraints/core_clock.sdc \
        $(BUILD)/$(1)/$(POWER_FOLDER_$(2))/inputs.stamp
	$$(call layout_run,$(BUILD)/$(1),flow/$(1)/power.tcl,power_$(2)_$$*,TILE_VIEWS=$(BUILD)/ffe_lane/views \
	    POWER_CORNER=$$* POWER_ACTIVITY=$(call power_activity,$(1),$(2)) POWER_SPEF=$$(call power_spef,$(1),$$*) \
	    POWER_DIR=$(BUILD)/$(1)/$(POWER_FOLDER_$(2)) POWER_LOG=power_$(2)_$$* CORE_PERIOD_PS=$(POWER_PERIOD_$(2)))
endef
$(foreach level,$(POWER_LEVELS),$(foreach grade,$(POWER_GRADES),$(eval $(call power_level,$(level),$(grade)))))

POWER_REPORTS := $(foreach level,$(POWER_LEVELS),$(foreach grade,$(POWER_GRADES),\
    $(POWER_CORNERS:%=$(BUILD)/$(level)/$(POWER_FOLDER_$(grade))/workload.%.rpt)))

power-corners: $(POWER_REPORTS)

# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

handoff-tables: $(POWER_REPORTS)
	python3 $(TABLES_SCRIPT) --build $(BUILD) --run $(TABLES_RUN) --out $(TABLES_OUT)

# $(call tables_fail,NAME,OPTIONS,MESSAGE)
define tables_fail
	if python3 $(TABLES_SCRIPT) --build $(BUILD) --run $(TABLES_RUN) --out $(TABLES)/bad/$(1) $(2) \
	    > $(TABLES)/bad/$(1).out; then echo "$(1): the tables were written from a bad input"; exit 1; fi
	@grep '^FAIL $(3)' $(TABLES)/bad/$(1).out
endef

# Both copies must fail. The array's chain list has one line broken:
#   FAIL .../broken_chains.log:5: cannot read '3    1x28  same'
# The tile's DEF has the layer of adc_data[0] taken out:
#   FAIL pin adc_data[0] in .../no_layer.def has no layer
test-handoff-tables: $(POWER_REPORTS)
	@mkdir -p $(TABLES)/bad
	sed '5s/ 1028 / 1x28 /' $(BUILD)/checks/scan/ffe_array/chains.log > $(TABLES)/bad/broken_chains.log
	! cmp -s $(BUILD)/checks/scan/ffe_array/chains.log $(TABLES)/bad/broken_chains.log
	$(call tables_fail,chains,--chains-array $(TABLES)/bad/broken_chains.log,.*broken_chains.log:5: cannot read)
	sed '/^ *- adc_data\[0\] /,/;/{/+ LAYER/d}' $(BUILD)/ffe_lane/final.def > $(TABLES)/bad/no_layer.def
	! cmp -s $(BUILD)/ffe_lane/final.def $(TABLES)/bad/no_layer.def
	$(call tables_fail,layer,--def-tile $(TABLES)/bad/no_layer.def,pin adc_data\[0\] .* has no layer)
