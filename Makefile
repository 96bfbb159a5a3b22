# ----------------------------------------------------------------------
# Makefile: KOFU-FFE synthesis, layout and flow checks
# ----------------------------------------------------------------------

BUILD ?= build
SHELL := /bin/bash

.DELETE_ON_ERROR:
.PHONY: FORCE all ci

# Each level's include adds its own targets to these two.
all: layout-ffe_lane views-ffe_lane layout-ffe_array views-ffe_array
ci: ci-ffe_lane

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stamp holds the hash of a step's inputs and settings, and is written
# only when that hash changes, so that steps follow content, not dates.
# $(call stamp,SETTINGS) in the recipe of a stamp that depends on FORCE
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

include tools/flow.mk
include $(sort $(wildcard mk/*.mk))

# ----------------------------------------------------------------------
# Lane tile
# ----------------------------------------------------------------------

LANE     := $(BUILD)/ffe_lane
LANE_RTL := rtl/ffe_pkg.sv rtl/clock_gate.sv rtl/ffe_sample_line.sv rtl/ffe_products.sv \
            rtl/ffe_adder_tree.sv rtl/ffe_slicer.sv rtl/ffe_lms_gradient.sv \
            rtl/ffe_lms_accum.sv rtl/ffe_lane_csr.sv rtl/ffe_lane.sv
LANE_SDC := constraints/ffe_lane.func.sdc constraints/ffe_lane.shift.sdc constraints/ffe_lane.flow.sdc \
            constraints/core_clock.sdc
LANE_TCL := flow/ffe_lane/settings.tcl flow/ffe_lane/guides.tcl flow/ffe_lane/corners.tcl \
            $(sort $(wildcard flow/common/*.tcl)) $(LAYOUT_HOOKS) $(LANE_SDC)

.PHONY: synth-ffe_lane place-ffe_lane layout-ffe_lane views-ffe_lane clocks-ffe_lane ci-ffe_lane

synth-ffe_lane: $(LANE)/synth/ffe_lane.v

$(LANE)/synth/inputs.stamp: tools/synth.tcl $(LANE_RTL) constraints/ffe_lane.func.sdc constraints/core_clock.sdc FORCE
	$(call stamp,$(TOOL_VERSIONS) $(THREADS))

$(LANE)/synth/ffe_lane.v: $(LANE)/synth/inputs.stamp
	$(call synthesize,ffe_lane,$(@D),constraints/ffe_lane.func.sdc,$(LANE_RTL),)

# Layout stages: name, script, input
LANE_STAGES := 1_floorplan:floorplan:synth/ffe_lane.v \
               2_scan_swap:scan_swap:1_floorplan.odb \
               3_pdn:pdn:2_scan_swap.odb \
               4_pins:pins:3_pdn.odb \
               4_spares:spares:4_pins.odb \
               5_global_place:global_place:4_spares.odb \
               5_scan_stitch:scan_stitch:5_global_place.odb \
               6_detail_place:detail_place:5_scan_stitch.odb \
               7_cts:cts:6_detail_place.odb \
               8_route:route:7_cts.odb \
               final:final:$(LANE_FINAL_INPUT).odb

define lane_stage
$(LANE)/$(1).stamp: flow/ffe_lane/$(2).tcl $(LANE_TCL) $(LANE)/$(3) FORCE
	$$(call stamp,$(TOOL_VERSIONS) $(THREADS))

$(LANE)/$(1).odb: $(LANE)/$(1).stamp
	$$(call layout_step,$(LANE),flow/ffe_lane/$(2).tcl,$(1))

.PHONY: $(subst _,-,$(2))-ffe_lane
$(subst _,-,$(2))-ffe_lane: $(LANE)/$(1).odb
endef
$(foreach stage,$(LANE_STAGES),$(eval $(call lane_stage,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))


place-ffe_lane: $(LANE)/6_detail_place.odb

# GDS from the final DEF with the kit's cells
PYTHON_EXE    ?= python3
LANE_PLATFORM := $(FLOW_HOME)/platforms/asap7
LANE_LEFS     := $(LANE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(LANE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LANE_CELL_GDS := $(foreach vt,R L SL,$(LANE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The final stage reads the timing ECO's database where the base flow
# asks for one (mk/eco_timing.mk), and the routed one otherwise.
$(LANE)/final.odb: export FINAL_INPUT := $(LANE_FINAL_INPUT)

$(LANE)/final.def $(LANE)/final.v: $(LANE)/final.odb ;

$(LANE)/final.gds: flow/ffe_lane/stream_gds.py $(LANE)/final.def
	$(PYTHON_EXE) flow/ffe_lane/stream_gds.py --def $(LANE)/final.def \
	    --lyt $(LANE_PLATFORM)/KLayout/asap7.lyt --lef $(LANE_LEFS) --gds $(LANE_CELL_GDS) \
	    --out $@ > $(LANE)/logs/stream_gds.log 2>&1 || { tail -20 $(LANE)/logs/stream_gds.log; exit 1; }
	@tail -1 $(LANE)/logs/stream_gds.log

layout-ffe_lane: $(LANE)/final.def $(LANE)/final.gds

# ----------------------------------------------------------------------
# Lane tile views for the top
# ----------------------------------------------------------------------

LANE_CORNERS := ss ff tt
LANE_MODES   := func shift
LANE_VIEWS   := $(LANE)/views/ffe_lane.lef $(LANE)/views/ffe_lane.v $(LANE)/views/ffe_lane.gds \
                $(LANE_CORNERS:%=$(LANE)/views/ffe_lane.%.lib) $(LANE_CORNERS:%=$(LANE)/views/ffe_lane.%.spef)

$(LANE)/views/inputs.stamp: flow/ffe_lane/views.tcl flow/ffe_lane/abstract.tcl $(LANE_TCL) \
                            $(LANE)/final.odb FORCE
	$(call stamp,$(TOOL_VERSIONS) $(THREADS))

# The views are timed from copies of the constraints without the driving
# cell, which the models would count into every input arc.
$(LANE)/views/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# One session a corner, so that no view takes another corner's delays.
$(LANE)/views/ffe_lane.%.lib: $(LANE)/views/inputs.stamp $(LANE)/views/handoff/ffe_lane.spef \
                              $(LANE)/views/sdc/ffe_lane.func.sdc $(LANE)/views/sdc/ffe_lane.flow.sdc \
                              $(LANE)/views/sdc/core_clock.sdc
	$(call layout_run,$(LANE),flow/ffe_lane/views.tcl,views_$*,VIEW_CORNER=$* VIEW_SPEF=$(LANE)/views/handoff/ffe_lane.spef)

$(LANE)/views/ffe_lane.lef: $(LANE)/views/inputs.stamp
	$(call layout_run,$(LANE),flow/ffe_lane/abstract.tcl,abstract)

$(LANE)/views/ffe_lane.v: $(LANE)/final.v
	cp $< $@

$(LANE)/views/ffe_lane.gds: $(LANE)/final.gds
	cp $< $@

views-ffe_lane: $(LANE_VIEWS)

# Skew, insertion delay and port register spread on extracted wires
define lane_clocks
$(LANE)/reports/final.clock_$(1).$(2).rpt: flow/ffe_lane/clocks.tcl $(LANE)/views/ffe_lane.$(2).lib \
                                          $(LANE)/views/ffe_lane.$(2).spef
	$$(call layout_run,$(LANE),flow/ffe_lane/clocks.tcl,clocks_$(1)_$(2),CLOCK_STAGE=final CLOCK_MODE=$(1) CLOCK_CORNER=$(2) CLOCK_SPEF=$(LANE)/views/ffe_lane.$(2).spef)
endef
$(foreach mode,$(LANE_MODES),$(foreach corner,$(LANE_CORNERS),$(eval $(call lane_clocks,$(mode),$(corner)))))

clocks-ffe_lane: $(foreach mode,$(LANE_MODES),$(LANE_CORNERS:%=$(LANE)/reports/final.clock_$(mode).%.rpt))

# ----------------------------------------------------------------------
# Lane tile checks
# ----------------------------------------------------------------------

.PHONY: check-constraints-ffe_lane test-check-constraints-ffe_lane check-tile-ffe_lane \
        test-check-tile-ffe_lane equivalence-ffe_lane

LANE_CHECKED := 5_scan_stitch

check-constraints-ffe_lane: $(LANE)/$(LANE_CHECKED).odb
	$(call layout_check,$(LANE),flow/ffe_lane/check_constraints.tcl,constraints_func,CHECK_STAGE=$(LANE_CHECKED) CHECK_SDC=constraints/ffe_lane.func.sdc)
	$(call layout_check,$(LANE),flow/ffe_lane/check_constraints.tcl,constraints_shift,CHECK_STAGE=$(LANE_CHECKED) CHECK_SDC=constraints/ffe_lane.shift.sdc)
	$(call layout_check,$(LANE),flow/ffe_lane/check_constraints.tcl,constraints_flow,CHECK_STAGE=$(LANE_CHECKED) CHECK_SDC=constraints/ffe_lane.flow.sdc)

# A copy of the functional constraints with one port renamed must fail.
test-check-constraints-ffe_lane: $(LANE)/$(LANE_CHECKED).odb
	@mkdir -p $(LANE)/checks
	sed 's/adc_valid}/adc_valid_lost}/' constraints/ffe_lane.func.sdc > $(LANE)/checks/unmatched.sdc
	$(call layout_check_fails,$(LANE),flow/ffe_lane/check_constraints.tcl,constraints_unmatched,CHECK_STAGE=$(LANE_CHECKED) CHECK_SDC=$(LANE)/checks/unmatched.sdc)

check-tile-ffe_lane: $(LANE)/4_spares.odb $(LANE)/$(LANE_CHECKED).odb
	$(call layout_check,$(LANE),tests/flow/check_tile.tcl,tile_start,CHECK_KIND=start CHECK_DEF=$(LANE)/4_spares.def)
	$(call layout_check,$(LANE),tests/flow/check_tile.tcl,tile_placed,CHECK_KIND=placed CHECK_DEF=$(LANE)/$(LANE_CHECKED).def)

# A copy of the start DEF with one sample pin on the north edge must fail.
test-check-tile-ffe_lane: $(LANE)/4_pins.odb
	@mkdir -p $(LANE)/checks
	python3 tests/flow/move_pin.py $(LANE)/4_pins.def 'adc_data[0]' $(LANE)/checks/moved_pin.def
	$(call layout_check_fails,$(LANE),tests/flow/check_tile.tcl,tile_moved_pin,CHECK_KIND=start CHECK_DEF=$(LANE)/checks/moved_pin.def)

equivalence-ffe_lane: $(LANE)/$(LANE_CHECKED).odb
	$(call equivalence,$(LANE)/equivalence,ffe_lane,$(LANE_RTL),$(LANE)/$(LANE_CHECKED).odb,$(LANE)/synth/stages,scan_out,{scan_en: 0},clk)

ci-ffe_lane: check-constraints-ffe_lane test-check-constraints-ffe_lane check-tile-ffe_lane \
             test-check-tile-ffe_lane equivalence-ffe_lane
