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
flat-timing: $(FLAT_TIMING:%=flat-timing-%)

.PHONY: $(FLAT_TIMING:%=flat-timing-%)
$(FLAT_TIMING:%=flat-timing-%): flat-timing-%: $(filter $(FLAT)/%,$(FLAT_TOP_SPEF) $(FLAT_TILE_SPEF_SS) $(FLAT_TILE_SPEF_FF))
	$(call layout_check,$(FLAT),tests/flat/flat_timing.tcl,timing_$*,$(flat_inputs) \
	    FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	    FLAT_CHECKS="$(call flat_checks,$(word 2,$(subst _, ,$*)))" FLAT_REPORT=$(FLAT)/timing/$*.rpt \
	    FLAT_TILE_SPEFS="$(foreach lane,$(FLAT_LANES),$(FLAT_TILE_SPEF_$(word 2,$(subst _, ,$*))))")

# Both must fail. The first reads for u_lane5 a copy of the tile's SPEF
# cut after its first 2,000 nets:
#   FAIL 13258 driven nets have no parasitics, first u_lane5/_1800_/Y ...
# The second times a copy of the functional constraints at 700 ps:
#   FAIL setup WNS ... ps in func at SS
test-flat-timing: $(filter $(FLAT)/%,$(FLAT_TOP_SPEF) $(FLAT_TILE_SPEF_SS))
	@mkdir -p $(FLAT)/checks
	awk '/^\*D_NET/ { nets++ } nets <= 2000' $(FLAT_TILE_SPEF_SS) > $(FLAT)/checks/lane5_cut.spef
	$(call layout_check_fails,$(FLAT),tests/flat/flat_timing.tcl,timing_lane5_spef,$(flat_inputs) \
	    FLAT_MODE=func FLAT_CORNER=SS FLAT_CHECKS="setup hold" FLAT_REPORT=$(FLAT)/checks/timing_lane5_spef.rpt \
	    FLAT_TILE_SPEFS="$(foreach lane,$(FLAT_LANES),$(if $(filter 5,$(lane)),$(FLAT)/checks/lane5_cut.spef,$(FLAT_TILE_SPEF_SS)))")
	@grep -q '^FAIL .* have no parasitics' $(FLAT)/checks/timing_lane5_spef.log
	sed 's/-period 800 /-period 700 /' constraints/ffe_array.func.sdc > $(FLAT)/checks/func_700ps.sdc
	$(call layout_check_fails,$(FLAT),tests/flat/flat_timing.tcl,timing_700ps,$(flat_inputs) \
	    FLAT_MODE=func FLAT_CORNER=SS FLAT_CHECKS="setup hold" FLAT_REPORT=$(FLAT)/checks/timing_700ps.rpt \
	    FLAT_SDC=$(FLAT)/checks/func_700ps.sdc FLAT_TILE_SPEFS="$(foreach lane,$(FLAT_LANES),$(FLAT_TILE_SPEF_SS))")
	@grep -q '^FAIL setup WNS' $(FLAT)/checks/timing_700ps.log

# The 4.25 GBd grade runs the same layout at 0.941 ns. Its constraints
# are those of 0.800 ns with the period, and the reset bound that follows
# it, set to 941 ps. Both modes are timed once at SS.
FLAT_SLOW_GRADE := func shift

.PHONY: flat-timing-941
flat-timing-941: $(filter $(FLAT)/%,$(FLAT_TOP_SPEF) $(FLAT_TILE_SPEF_SS))
	@mkdir -p $(FLAT)/grade_941
	@for mode in $(FLAT_SLOW_GRADE); do \
	    sed 's/-period 800 /-period 941 /; s/^set_max_delay 800 /set_max_delay 941 /' constraints/ffe_array.$$mode.sdc \
	        > $(FLAT)/grade_941/ffe_array.$$mode.sdc; \
	    grep -q 'set_max_delay 941 ' $(FLAT)/grade_941/ffe_array.$$mode.sdc \
	        || { echo "FAIL the reset bound of $$mode did not follow the period"; exit 1; }; \
	done
	$(call layout_check,$(FLAT),tests/flat/flat_timing.tcl,timing_941_func,$(flat_inputs) \
	    FLAT_MODE=func FLAT_CORNER=SS FLAT_CHECKS="setup hold" FLAT_REPORT=$(FLAT)/grade_941/func_SS.rpt \
	    FLAT_SDC=$(FLAT)/grade_941/ffe_array.func.sdc FLAT_TILE_SPEFS="$(foreach lane,$(FLAT_LANES),$(FLAT_TILE_SPEF_SS))")
	$(call layout_check,$(FLAT),tests/flat/flat_timing.tcl,timing_941_shift,$(flat_inputs) \
	    FLAT_MODE=shift FLAT_CORNER=SS FLAT_CHECKS="setup hold" FLAT_REPORT=$(FLAT)/grade_941/shift_SS.rpt \
	    FLAT_SDC=$(FLAT)/grade_941/ffe_array.shift.sdc FLAT_TILE_SPEFS="$(foreach lane,$(FLAT_LANES),$(FLAT_TILE_SPEF_SS))")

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
FLAT_POWER_ORIGIN  ?= $(if $(FLAT_TILE_POWER),sign-off workload,provisional at $(FLAT_ACTIVITY) toggles per cycle on every net)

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
