# ----------------------------------------------------------------------
# Makefile: KOFU-FFE synthesis, layout and flow checks
# ----------------------------------------------------------------------

BUILD ?= build
SHELL := /bin/bash

.DELETE_ON_ERROR:
.PHONY: FORCE all ci

# Each level's include adds its own targets to these two.
all: place-ffe_lane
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
LANE_SDC := constraints/ffe_lane.func.sdc constraints/ffe_lane.shift.sdc constraints/ffe_lane.flow.sdc
LANE_TCL := flow/ffe_lane/settings.tcl flow/ffe_lane/guides.tcl $(sort $(wildcard flow/common/*.tcl)) $(LANE_SDC)

.PHONY: synth-ffe_lane place-ffe_lane ci-ffe_lane

synth-ffe_lane: $(LANE)/synth/ffe_lane.v

$(LANE)/synth/inputs.stamp: tools/synth.tcl $(LANE_RTL) constraints/ffe_lane.func.sdc FORCE
	$(call stamp,$(TOOL_VERSIONS) $(THREADS))

$(LANE)/synth/ffe_lane.v: $(LANE)/synth/inputs.stamp
	$(call synthesize,ffe_lane,$(@D),constraints/ffe_lane.func.sdc,$(LANE_RTL),)

# Layout stages: name, script, input
LANE_STAGES := 1_floorplan:floorplan:synth/ffe_lane.v \
               2_scan_swap:scan_swap:1_floorplan.odb \
               3_pdn:pdn:2_scan_swap.odb \
               4_pins:pins:3_pdn.odb \
               5_global_place:global_place:4_pins.odb \
               5_scan_stitch:scan_stitch:5_global_place.odb \
               6_detail_place:detail_place:5_scan_stitch.odb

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

check-tile-ffe_lane: $(LANE)/4_pins.odb $(LANE)/$(LANE_CHECKED).odb
	$(call layout_check,$(LANE),tests/flow/check_tile.tcl,tile_start,CHECK_KIND=start CHECK_DEF=$(LANE)/4_pins.def)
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
