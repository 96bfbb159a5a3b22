# ----------------------------------------------------------------------
# ffe_array.mk: synthesis, layout and checks of the top
# ----------------------------------------------------------------------

ARRAY      := $(BUILD)/ffe_array
ARRAY_TILE := $(BUILD)/ffe_lane/6_detail_place.odb
ARRAY_LEF  := $(ARRAY)/tile/ffe_lane.lef
ARRAY_RTL  := rtl/ffe_pkg.sv rtl/clock_gate.sv rtl/clock_mux.sv rtl/reset_sync.sv \
              rtl/cfg_rx_buffer.sv rtl/cfg_stream_decoder.sv rtl/cfg_top_regs.sv \
              rtl/adapt_supervisor.sv rtl/err_stats.sv rtl/lane_spine.sv rtl/pcs_aligner.sv \
              rtl/ffe_lane.sv rtl/ffe_array.sv
ARRAY_SDC  := constraints/ffe_array.func.sdc constraints/ffe_array.shift.sdc \
              constraints/ffe_array.flow.sdc
ARRAY_TCL  := flow/ffe_array/settings.tcl flow/ffe_array/geometry.tcl \
              $(sort $(wildcard flow/common/*.tcl)) $(ARRAY_SDC)

.PHONY: synth-ffe_array tile-abstract-ffe_array bumps-ffe_array place-ffe_array \
        timing-ffe_array check-constraints-ffe_array check-array-ffe_array \
        test-check-array-ffe_array ci-ffe_array

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# The tile is hardened, so synthesis sees it as a black box.
synth-ffe_array: $(ARRAY)/synth/ffe_array.v

$(ARRAY)/synth/inputs.stamp: tools/synth.tcl $(ARRAY_RTL) constraints/ffe_array.func.sdc FORCE
	$(call stamp,$(TOOL_VERSIONS) $(THREADS))

$(ARRAY)/synth/ffe_array.v: $(ARRAY)/synth/inputs.stamp
	$(call synthesize,ffe_array,$(@D),constraints/ffe_array.func.sdc,$(ARRAY_RTL),ffe_lane)

# ----------------------------------------------------------------------
# Tile abstract and bumps
# ----------------------------------------------------------------------

tile-abstract-ffe_array: $(ARRAY_LEF)

$(ARRAY)/tile/inputs.stamp: flow/ffe_array/tile_abstract.tcl flow/ffe_array/settings.tcl $(ARRAY_TILE) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(ARRAY_LEF): export TILE_DB := $(ARRAY_TILE)
$(ARRAY_LEF): $(ARRAY)/tile/inputs.stamp
	$(call layout_step,$(ARRAY),flow/ffe_array/tile_abstract.tcl,tile_abstract)

bumps-ffe_array: $(ARRAY)/bumps/power_sources.toml

$(ARRAY)/bumps/power_sources.toml: export FLOW_BUILD := $(ARRAY)
$(ARRAY)/bumps/power_sources.toml: flow/ffe_array/bumps.tcl flow/ffe_array/settings.tcl \
                                   flow/ffe_array/geometry.tcl $(ARRAY_LEF)
	tclsh flow/ffe_array/bumps.tcl

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------

# Stage, script, input
ARRAY_STAGES := 1_floorplan:floorplan:synth/ffe_array.v \
                2_scan_swap:scan_swap:1_floorplan.odb \
                3_power_grid:power_grid:2_scan_swap.odb \
                4_pins:pins:3_power_grid.odb \
                5_global_place:global_place:4_pins.odb \
                6_scan_stitch:scan_stitch:5_global_place.odb \
                7_detail_place:detail_place:6_scan_stitch.odb

define array_stage
$(ARRAY)/$(1).stamp: flow/ffe_array/$(2).tcl $(ARRAY_TCL) $(ARRAY_LEF) $(ARRAY)/$(3) FORCE
	$$(call stamp,$(TOOL_VERSIONS) $(THREADS))

$(ARRAY)/$(1).odb: $(ARRAY)/$(1).stamp
	$$(call layout_step,$(ARRAY),flow/ffe_array/$(2).tcl,$(1))

.PHONY: $(subst _,-,$(2))-ffe_array
$(subst _,-,$(2))-ffe_array: $(ARRAY)/$(1).odb
endef
$(foreach stage,$(ARRAY_STAGES),$(eval $(call array_stage,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))

place-ffe_array: $(ARRAY)/7_detail_place.odb bumps-ffe_array

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

timing-ffe_array: $(ARRAY)/reports/timing_func.rpt $(ARRAY)/reports/timing_shift.rpt

$(ARRAY)/reports/timing_%.rpt: export TIMING_MODE = $*
$(ARRAY)/reports/timing_%.rpt: $(ARRAY)/7_detail_place.odb flow/ffe_array/timing.tcl constraints/ffe_array.%.sdc
	$(call layout_step,$(ARRAY),flow/ffe_array/timing.tcl,timing)

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# CI holds the top through global placement and the chains.
ARRAY_CHECKED := 6_scan_stitch

check-constraints-ffe_array: $(ARRAY)/$(ARRAY_CHECKED).odb
	$(call layout_check,$(ARRAY),flow/ffe_array/check_constraints.tcl,constraints_func,CHECK_STAGE=$(ARRAY_CHECKED) CHECK_SDC=constraints/ffe_array.func.sdc)
	$(call layout_check,$(ARRAY),flow/ffe_array/check_constraints.tcl,constraints_shift,CHECK_STAGE=$(ARRAY_CHECKED) CHECK_SDC=constraints/ffe_array.shift.sdc)

check-array-ffe_array: $(ARRAY)/4_pins.odb $(ARRAY)/$(ARRAY_CHECKED).odb
	$(call layout_check,$(ARRAY),tests/flow/check_array.tcl,array_pins,CHECK_DEF=$(ARRAY)/4_pins.def)
	$(call layout_check,$(ARRAY),tests/flow/check_array.tcl,array_placed,CHECK_DEF=$(ARRAY)/$(ARRAY_CHECKED).def CHECK_CHAINS=1)

# The same check on a copy with u_lane5 turned from MX to R0 must fail.
test-check-array-ffe_array: $(ARRAY)/4_pins.odb
	@mkdir -p $(ARRAY)/checks
	sed 's/^\( *- u_lane5 ffe_lane + FIXED ( [0-9]* [0-9]* )\) FS ;/\1 N ;/' \
	    $(ARRAY)/4_pins.def > $(ARRAY)/checks/lane5_r0.def
	$(call layout_check_fails,$(ARRAY),tests/flow/check_array.tcl,array_lane5_r0,CHECK_DEF=$(ARRAY)/checks/lane5_r0.def)

ci-ffe_array: check-constraints-ffe_array check-array-ffe_array test-check-array-ffe_array
