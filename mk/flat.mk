# ----------------------------------------------------------------------
# flat.mk: flat timing and flat IR drop of the array
# ----------------------------------------------------------------------

FLAT := $(BUILD)/flat

.PHONY: flat-timing test-flat-timing flat-ir test-flat-ir

# The levels' layouts and netlists come from their own flows, which must
# not start from here. So they are no prerequisites: a content stamp
# hashes them, and every check runs again on each call.
# $(call flat_stamp,FILES,SETTINGS)
define flat_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -s $$file || { echo "FAIL missing input $$file"; exit 1; }; done
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------

# Each level is taken at its latest stage that has a DEF.
FLAT_TOP_STAGE  ?= $(firstword $(foreach stage,final 8_cts 7_detail_place,$(if $(wildcard $(BUILD)/ffe_array/$(stage).def),$(stage))))
FLAT_TILE_STAGE ?= $(firstword $(foreach stage,final 6_detail_place,$(if $(wildcard $(BUILD)/ffe_lane/$(stage).def),$(stage))))

FLAT_TOP_DEF      ?= $(BUILD)/ffe_array/$(FLAT_TOP_STAGE).def
FLAT_TOP_NETLIST  ?= $(BUILD)/ffe_array/$(FLAT_TOP_STAGE).v
FLAT_TILE_DEF     ?= $(BUILD)/ffe_lane/$(FLAT_TILE_STAGE).def
FLAT_TILE_NETLIST ?= $(BUILD)/ffe_lane/$(FLAT_TILE_STAGE).v
FLAT_TILE_LEF     ?= $(BUILD)/ffe_array/tile/ffe_lane.lef

# Clocks are propagated once both levels have their trees.
FLAT_CLOCKS ?= $(if $(filter %_detail_place,$(FLAT_TOP_STAGE) $(FLAT_TILE_STAGE)),ideal,propagated)

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# A routed level is extracted and a placed one estimated, unless its own
# flow gives a SPEF of the final layout: the top one for every corner and
# the tile one for each.
parasitics_method = $(if $(filter final,$(1)),extract,estimate)

FLAT_TOP_SPEF ?= $(or $(if $(filter final,$(FLAT_TOP_STAGE)),$(wildcard $(BUILD)/ffe_array/final.spef)),$(FLAT)/parasitics/ffe_array.spef)
FLAT_TILE_VIEWS := $(if $(filter final,$(FLAT_TILE_STAGE)),$(BUILD)/ffe_lane/views)
tile_spef = $(or $(wildcard $(FLAT_TILE_VIEWS:%=%/ffe_lane.$(1).spef)),$(FLAT)/parasitics/ffe_lane.spef)
FLAT_TILE_SPEF_SS ?= $(call tile_spef,ss)
FLAT_TILE_SPEF_FF ?= $(call tile_spef,ff)
FLAT_TILE_SPEF_TT ?= $(call tile_spef,tt)

$(FLAT)/parasitics/ffe_array.stamp: FORCE
	$(call flat_stamp,$(FLAT_TOP_DEF) $(FLAT_TILE_LEF),$(call parasitics_method,$(FLAT_TOP_STAGE)))

$(FLAT)/parasitics/ffe_lane.stamp: FORCE
	$(call flat_stamp,$(FLAT_TILE_DEF),$(call parasitics_method,$(FLAT_TILE_STAGE)))

$(FLAT)/parasitics/ffe_array.spef: tests/flat/level_parasitics.tcl $(FLAT)/parasitics/ffe_array.stamp
	$(call layout_check,$(FLAT),tests/flat/level_parasitics.tcl,parasitics_ffe_array,FLAT_DEF=$(FLAT_TOP_DEF) \
	    FLAT_BLOCK_LEFS=$(FLAT_TILE_LEF) FLAT_SPEF=$@ FLAT_PARASITICS=$(call parasitics_method,$(FLAT_TOP_STAGE)))

$(FLAT)/parasitics/ffe_lane.spef: tests/flat/level_parasitics.tcl $(FLAT)/parasitics/ffe_lane.stamp
	$(call layout_check,$(FLAT),tests/flat/level_parasitics.tcl,parasitics_ffe_lane,FLAT_DEF=$(FLAT_TILE_DEF) \
	    FLAT_SPEF=$@ FLAT_PARASITICS=$(call parasitics_method,$(FLAT_TILE_STAGE)))

# ----------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------

# Setup and hold at SS, hold at FF, one corner a session
FLAT_TIMING := func_SS func_FF shift_SS shift_FF
FLAT_LANES  := 0 1 2 3 4 5 6 7

flat_checks = $(if $(filter SS,$(1)),setup hold,hold)
flat_inputs = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
              FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_CLOCKS=$(FLAT_CLOCKS)

# The reports are no targets, so that make keeps those of a failing case.
# $(call flat_timing_case,CASE,REPORT_DIR,LOG,VARIABLES)
define flat_timing_case
	$(call layout_check,$(FLAT),tests/flat/flat_timing.tcl,$(3),$(flat_inputs) $(4) \
	    FLAT_MODE=$(word 1,$(subst _, ,$(1))) FLAT_CORNER=$(word 2,$(subst _, ,$(1))) \
	    FLAT_CHECKS="$(call flat_checks,$(word 2,$(subst _, ,$(1))))" FLAT_REPORT=$(2)/$(1).rpt \
	    FLAT_TILE_SPEFS="$(foreach lane,$(FLAT_LANES),$(FLAT_TILE_SPEF_$(word 2,$(subst _, ,$(1)))))")
endef

FLAT_SPEFS := $(filter $(FLAT)/%,$(FLAT_TOP_SPEF) $(FLAT_TILE_SPEF_SS) $(FLAT_TILE_SPEF_FF))

flat-timing: $(FLAT_TIMING:%=flat-timing-%)

.PHONY: $(FLAT_TIMING:%=flat-timing-%)
$(FLAT_TIMING:%=flat-timing-%): flat-timing-%: $(FLAT_SPEFS)
	$(call flat_timing_case,$*,$(FLAT)/timing,timing_$*,)

# The 4.25 GBd grade times the same layout with the core period that its
# sign-off sets, in both modes at SS and FF.
FLAT_SLOW_PERIOD := 941

flat-timing-941: $(FLAT_TIMING:%=flat-timing-941-%)

.PHONY: $(FLAT_TIMING:%=flat-timing-941-%)
$(FLAT_TIMING:%=flat-timing-941-%): flat-timing-941-%: $(FLAT_SPEFS)
	$(call flat_timing_case,$*,$(FLAT)/grade_941,timing_941_$*,CORE_PERIOD_PS=$(FLAT_SLOW_PERIOD))
	@grep -q '^core period *$(FLAT_SLOW_PERIOD) ps$$' $(FLAT)/grade_941/$*.rpt \
	    || { echo "FAIL $(FLAT)/grade_941/$*.rpt is not timed at $(FLAT_SLOW_PERIOD) ps"; exit 1; }

# Both must fail. The first reads for u_lane5 a copy of the tile's SPEF
# cut after its first 2,000 nets:
#   FAIL 13258 driven nets have no parasitics, first u_lane5/_1800_/Y ...
# The second times the functional constraints at a period of 700 ps:
#   FAIL setup worst ... ps under the 20.0 ps margin in func at SS
test-flat-timing: $(filter $(FLAT)/%,$(FLAT_TOP_SPEF) $(FLAT_TILE_SPEF_SS))
	@mkdir -p $(FLAT)/checks
	awk '/^\*D_NET/ { nets++ } nets <= 2000' $(FLAT_TILE_SPEF_SS) > $(FLAT)/checks/lane5_cut.spef
	$(call layout_check_fails,$(FLAT),tests/flat/flat_timing.tcl,timing_lane5_spef,$(flat_inputs) \
	    FLAT_MODE=func FLAT_CORNER=SS FLAT_CHECKS="setup hold" FLAT_REPORT=$(FLAT)/checks/timing_lane5_spef.rpt \
	    FLAT_TILE_SPEFS="$(foreach lane,$(FLAT_LANES),$(if $(filter 5,$(lane)),$(FLAT)/checks/lane5_cut.spef,$(FLAT_TILE_SPEF_SS)))")
	@grep -q '^FAIL .* have no parasitics' $(FLAT)/checks/timing_lane5_spef.log
	$(call layout_check_fails,$(FLAT),tests/flat/flat_timing.tcl,timing_700ps,$(flat_inputs) CORE_PERIOD_PS=700 \
	    FLAT_MODE=func FLAT_CORNER=SS FLAT_CHECKS="setup hold" FLAT_REPORT=$(FLAT)/checks/timing_700ps.rpt \
	    FLAT_TILE_SPEFS="$(foreach lane,$(FLAT_LANES),$(FLAT_TILE_SPEF_SS))")
	@grep -q '^FAIL setup worst' $(FLAT)/checks/timing_700ps.log

# ----------------------------------------------------------------------
# Flat IR drop
# ----------------------------------------------------------------------

# The static drop at 1.25 times the peak workload's power must stay
# within 3% on each rail (KOFU-FFE Receive Equalizer Array Specification,
# section 8), at the typical corner's 0.7 V.
FLAT_IR_SCALE ?= 1.25
FLAT_IR_LIMIT ?= 3.0
FLAT_SUPPLY   ?= 0.7
FLAT_SOURCES  ?= $(BUILD)/ffe_array/bumps/power_sources.toml

# Power of each instance. Once a whole sign-off of both levels has run,
# its tables of the workload are taken, the tile's for every copy.
# Until then every net toggles at FLAT_ACTIVITY per cycle, and the
# result is provisional.
FLAT_SIGNOFF_POWER ?= $(wildcard $(BUILD)/signoff/ffe_array/power/instances.tsv)
FLAT_SIGNOFF_TILE  ?= $(wildcard $(BUILD)/signoff/ffe_lane/power/instances.tsv)
FLAT_ACTIVITY      ?= 0.2
FLAT_OWN_POWER     := $(FLAT)/power/instances.tsv
FLAT_TOP_POWER     ?= $(if $(and $(FLAT_SIGNOFF_POWER),$(FLAT_SIGNOFF_TILE)),$(FLAT_SIGNOFF_POWER),$(FLAT_OWN_POWER))
FLAT_TILE_POWER    ?= $(if $(and $(FLAT_SIGNOFF_POWER),$(FLAT_SIGNOFF_TILE)),$(FLAT_SIGNOFF_TILE))
FLAT_POWER_ORIGIN  ?= $(if $(FLAT_TILE_POWER),sign-off workload over the sustained window,provisional at $(FLAT_ACTIVITY) toggles per cycle on every net)

$(FLAT)/power/inputs.stamp: FORCE
	$(call flat_stamp,$(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) \
	    $(filter-out $(FLAT)/%,$(FLAT_TOP_SPEF) $(FLAT_TILE_SPEF_TT)),$(FLAT_ACTIVITY) $(FLAT_CLOCKS))

$(FLAT_OWN_POWER): tests/flat/flat_power.tcl tests/flat/flat_design.tcl constraints/ffe_array.func.sdc \
                   $(FLAT)/power/inputs.stamp $(filter $(FLAT)/%,$(FLAT_TOP_SPEF) $(FLAT_TILE_SPEF_TT))
	$(call layout_check,$(FLAT),tests/flat/flat_power.tcl,power,$(flat_inputs) FLAT_POWER=$@ \
	    FLAT_ACTIVITY=$(FLAT_ACTIVITY) FLAT_TILE_SPEFS="$(foreach lane,$(FLAT_LANES),$(FLAT_TILE_SPEF_TT))")

# The top with every tile's cells and grid in place
FLAT_CELL_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(FLAT)/ir/inputs.stamp: FORCE
	$(call flat_stamp,$(FLAT_TOP_DEF) $(FLAT_TILE_DEF),)

$(FLAT)/ir/ffe_array_flat.def: tests/flat/flatten_def.py $(FLAT)/ir/inputs.stamp
	python3 tests/flat/flatten_def.py --top $(FLAT_TOP_DEF) --tile $(FLAT_TILE_DEF) \
	    $(FLAT_CELL_LEFS:%=--lef %) --output $@

flat_ir_inputs = FLAT_IR_DEF=$(FLAT)/ir/ffe_array_flat.def FLAT_SOURCES=$(FLAT_SOURCES) \
                 FLAT_TOP_POWER=$(FLAT_TOP_POWER) FLAT_TILE_POWER="$(FLAT_TILE_POWER)" \
                 FLAT_POWER_ORIGIN="$(FLAT_POWER_ORIGIN)" \
                 FLAT_IR_LIMIT=$(FLAT_IR_LIMIT) FLAT_SUPPLY=$(FLAT_SUPPLY)

flat-ir: $(FLAT)/ir/ffe_array_flat.def $(filter $(FLAT)/%,$(FLAT_TOP_POWER))
	$(call layout_check,$(FLAT),tests/flat/flat_ir.tcl,ir,$(flat_ir_inputs) FLAT_IR_SCALE=$(FLAT_IR_SCALE) \
	    FLAT_REPORT=$(FLAT)/ir/flat_ir.rpt)

# The 4.25 GBd grade draws less, so its drop is judged at 1.25 times its
# own sign-off's workload power, on the same grid.
FLAT_SLOW_POWER := $(BUILD)/signoff/ffe_array_4g25/power/instances.tsv
FLAT_SLOW_TILE  := $(BUILD)/signoff/ffe_lane_4g25/power/instances.tsv

.PHONY: flat-ir-941
flat-ir-941: $(FLAT)/ir/ffe_array_flat.def
	@for file in $(FLAT_SLOW_POWER) $(FLAT_SLOW_TILE); do \
	    test -s $$file || { echo "FAIL no workload power at $$file, run the 4.25 GBd sign-off first"; exit 1; }; done
	$(call layout_check,$(FLAT),tests/flat/flat_ir.tcl,ir_941,$(flat_ir_inputs) FLAT_IR_SCALE=$(FLAT_IR_SCALE) \
	    FLAT_TOP_POWER=$(FLAT_SLOW_POWER) FLAT_TILE_POWER=$(FLAT_SLOW_TILE) \
	    FLAT_POWER_ORIGIN="sign-off workload of the 4.25 GBd grade over the sustained window" FLAT_REPORT=$(FLAT)/grade_941/flat_ir.rpt)

# Ten times the power must fail:
#   FAIL VDD drops 26.606% at 10.00 times the power, over 3.00%
test-flat-ir: $(FLAT)/ir/ffe_array_flat.def $(filter $(FLAT)/%,$(FLAT_TOP_POWER))
	$(call layout_check_fails,$(FLAT),tests/flat/flat_ir.tcl,ir_10x,$(flat_ir_inputs) FLAT_IR_SCALE=10 \
	    FLAT_REPORT=$(FLAT)/checks/ir_10x/flat_ir.rpt)
	@grep -q '^FAIL V.. drops' $(FLAT)/checks/ir_10x.log

# ----------------------------------------------------------------------
# Drop map
# ----------------------------------------------------------------------

.PHONY: flat-ir-map test-flat-ir-map

FLAT_IR_MAP := $(FLAT)/ir/drop_map.png

drop_map_inputs = --def $(FLAT_TOP_DEF) --tile-lef $(FLAT_TILE_LEF) --report $(FLAT)/ir/flat_ir.rpt \
                  --supply $(FLAT_SUPPLY) --limit $(FLAT_IR_LIMIT)

# The map is drawn from the voltages that flat-ir has just written.
flat-ir-map: flat-ir
	python3 tests/flat/drop_map.py --vdd $(FLAT)/ir/VDD.voltage.csv --vss $(FLAT)/ir/VSS.voltage.csv \
	    $(drop_map_inputs) --output $(FLAT_IR_MAP)

# A VDD node whose voltage is cut off must fail:
#   FAIL VDD: .../VDD_broken.voltage.csv line 1000 does not parse: ...
test-flat-ir-map:
	@mkdir -p $(FLAT)/checks
	sed '1000s/,[^,]*$$/,/' $(FLAT)/ir/VDD.voltage.csv > $(FLAT)/checks/VDD_broken.voltage.csv
	if python3 tests/flat/drop_map.py --vdd $(FLAT)/checks/VDD_broken.voltage.csv --vss $(FLAT)/ir/VSS.voltage.csv \
	    $(drop_map_inputs) --output $(FLAT)/checks/drop_map_broken.png > $(FLAT)/checks/drop_map_broken.log 2>&1; \
	    then echo "drop_map: the check passed a bad input"; exit 1; fi
	@grep -h '^FAIL VDD: .* line 1000 does not parse' $(FLAT)/checks/drop_map_broken.log
