# ----------------------------------------------------------------------
# ffe_array.mk: synthesis, layout and checks of the top
# ----------------------------------------------------------------------

ARRAY      := $(BUILD)/ffe_array
ARRAY_TILE := $(BUILD)/ffe_lane/6_detail_place.odb
ARRAY_LEF  := $(ARRAY)/tile/ffe_lane.lef
ARRAY_RTL  := rtl/ffe_pkg.sv rtl/clock_gate.sv rtl/clock_mux.sv rtl/reset_sync.sv \
              rtl/cfg_rx_buffer.sv rtl/cfg_stream_decoder.sv rtl/metal_rev_bit.sv \
              rtl/cfg_top_regs.sv rtl/adapt_supervisor.sv rtl/err_stats.sv rtl/lane_spine.sv \
              rtl/pcs_aligner.sv rtl/ffe_lane.sv rtl/ffe_array.sv
ARRAY_SDC  := constraints/ffe_array.func.sdc constraints/ffe_array.shift.sdc \
              constraints/ffe_array.flow.sdc constraints/core_clock.sdc
ARRAY_TCL  := flow/ffe_array/settings.tcl flow/ffe_array/geometry.tcl \
              flow/ffe_array/corners.tcl flow/ffe_array/east_pins.tsv \
              $(sort $(wildcard flow/common/*.tcl)) $(LAYOUT_HOOKS) $(ARRAY_SDC)

.PHONY: synth-ffe_array tile-abstract-ffe_array bumps-ffe_array place-ffe_array \
        layout-ffe_array timing-ffe_array check-constraints-ffe_array check-array-ffe_array \
        test-check-array-ffe_array test-check-chains-ffe_array check-final-ffe_array ci-ffe_array

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# The tile is hardened, so synthesis sees it as a black box.
synth-ffe_array: $(ARRAY)/synth/ffe_array.v

$(ARRAY)/synth/inputs.stamp: tools/synth.tcl $(ARRAY_RTL) constraints/ffe_array.func.sdc constraints/core_clock.sdc FORCE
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
                4_spares:spares:4_pins.odb \
                5_global_place:global_place:4_spares.odb \
                6_scan_stitch:scan_stitch:5_global_place.odb \
                7_detail_place:detail_place:6_scan_stitch.odb \
                8_cts:cts:7_detail_place.odb \
                9_route:route:8_cts.odb \
                10_final:final:$(ARRAY_FINAL_INPUT).odb

define array_stage
$(ARRAY)/$(1).stamp: flow/ffe_array/$(2).tcl $(ARRAY_TCL) $(ARRAY_LEF) $(ARRAY)/$(3) FORCE
	$$(call stamp,$(TOOL_VERSIONS) $(THREADS))

$(ARRAY)/$(1).odb: $(ARRAY)/$(1).stamp
	$$(call layout_step,$(ARRAY),flow/ffe_array/$(2).tcl,$(1))

.PHONY: $(subst _,-,$(2))-ffe_array
$(subst _,-,$(2))-ffe_array: $(ARRAY)/$(1).odb
endef
$(foreach stage,$(ARRAY_STAGES),$(eval $(call array_stage,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))

# From the tree on, the stages time the tiles by the tile's own views.
ARRAY_TILE_VIEWS := $(BUILD)/ffe_lane/views
ARRAY_TILE_LIBS  := $(foreach corner,ss ff tt,$(ARRAY_TILE_VIEWS)/ffe_lane.$(corner).lib)
ARRAY_ROUTED     := $(ARRAY)/8_cts $(ARRAY)/9_route $(ARRAY)/10_final

$(ARRAY_ROUTED:%=%.stamp): $(ARRAY_TILE_LIBS)
$(ARRAY_ROUTED:%=%.odb): export TILE_VIEWS := $(ARRAY_TILE_VIEWS)

# The stages that repair hold time the tiles by views whose input hold
# checks hold each tile pin to the tile's minimum budget, at SS and FF in
# both modes, so that the repair's own hold margin is kept above the
# budget (specification, section 14.1). Reports and sign-off read the
# tile's own views.
ARRAY_BUDGET_VIEWS := $(ARRAY)/budget_views
ARRAY_BUDGET_LIBS  := $(foreach corner,ss ff,$(ARRAY_BUDGET_VIEWS)/ffe_lane.$(corner).lib)
ARRAY_REPAIRED     := $(ARRAY)/8_cts $(ARRAY)/9_route

$(ARRAY_REPAIRED:%=%.stamp): $(ARRAY_BUDGET_LIBS)
$(ARRAY_REPAIRED:%=%.odb): export TILE_VIEWS := $(ARRAY_BUDGET_VIEWS)

$(ARRAY_BUDGET_VIEWS)/ffe_lane.%.lib: flow/common/budget_views.py $(ARRAY_TILE_VIEWS)/ffe_lane.%.lib \
        $(BUILD)/timing_breakdown/tile_minimum.func.%.tsv $(BUILD)/timing_breakdown/tile_minimum.shift.%.tsv \
        constraints/ffe_array.func.sdc constraints/ffe_array.shift.sdc
	@mkdir -p $(@D)
	python3 flow/common/budget_views.py --view $(ARRAY_TILE_VIEWS)/ffe_lane.$*.lib \
	    --minimum $(BUILD)/timing_breakdown/tile_minimum.func.$*.tsv $(BUILD)/timing_breakdown/tile_minimum.shift.$*.tsv \
	    --sdc constraints/ffe_array.func.sdc constraints/ffe_array.shift.sdc --out $@

.PHONY: budget-views test-budget-views
budget-views: $(ARRAY_BUDGET_LIBS)

# A table that lacks a budgeted input, and a view that lacks its hold
# check, must both be refused.
test-budget-views: $(ARRAY_BUDGET_LIBS)
	@rm -rf $(ARRAY_BUDGET_VIEWS)/bad && mkdir -p $(ARRAY_BUDGET_VIEWS)/bad
	grep -v '^rst_n\b' $(BUILD)/timing_breakdown/tile_minimum.func.ff.tsv > $(ARRAY_BUDGET_VIEWS)/bad/func.ff.tsv
	! python3 flow/common/budget_views.py --view $(ARRAY_TILE_VIEWS)/ffe_lane.ff.lib \
	    --minimum $(ARRAY_BUDGET_VIEWS)/bad/func.ff.tsv --sdc constraints/ffe_array.func.sdc \
	    --out $(ARRAY_BUDGET_VIEWS)/bad/no_budget.lib > $(ARRAY_BUDGET_VIEWS)/bad/no_budget.out
	grep 'FAIL .*input rst_n has a hold check and no budget' $(ARRAY_BUDGET_VIEWS)/bad/no_budget.out
	sed '/pin("rst_n")/,/timing_type : hold_rising/s/hold_rising/removal_rising/' $(ARRAY_TILE_VIEWS)/ffe_lane.ff.lib \
	    > $(ARRAY_BUDGET_VIEWS)/bad/no_hold.lib
	! python3 flow/common/budget_views.py --view $(ARRAY_BUDGET_VIEWS)/bad/no_hold.lib \
	    --minimum $(BUILD)/timing_breakdown/tile_minimum.func.ff.tsv --sdc constraints/ffe_array.func.sdc \
	    --out $(ARRAY_BUDGET_VIEWS)/bad/no_hold_view.lib > $(ARRAY_BUDGET_VIEWS)/bad/no_hold.out
	grep 'FAIL .*no hold check for 1 budgeted inputs, first rst_n' $(ARRAY_BUDGET_VIEWS)/bad/no_hold.out
	@echo "test-budget-views: both bad inputs refused"

# The tree sets the tiles' branches by the tile's own insertion delay.
ARRAY_TILE_CLOCK_DIR := $(BUILD)/ffe_lane/reports
ARRAY_TILE_CLOCKS    := $(foreach corner,ss tt ff,$(ARRAY_TILE_CLOCK_DIR)/final.clock_func.$(corner).rpt)

$(ARRAY)/8_cts.stamp: $(ARRAY_TILE_CLOCKS)
$(ARRAY)/8_cts.odb: export TILE_CLOCKS := $(ARRAY_TILE_CLOCK_DIR)

place-ffe_array: $(ARRAY)/7_detail_place.odb bumps-ffe_array

layout-ffe_array: $(ARRAY)/10_final.odb $(ARRAY)/final.gds bumps-ffe_array

# The final stage reads the timing ECO's database where the base flow
# asks for one (mk/eco_timing.mk), and the routed one otherwise.
$(ARRAY)/10_final.odb: export FINAL_INPUT := $(ARRAY_FINAL_INPUT)

$(ARRAY)/final.def $(ARRAY)/final.v $(ARRAY)/final.spef: $(ARRAY)/10_final.odb ;

# GDS from the final DEF with the kit's cells, and the tile's own GDS as
# the layout of every tile instance
ARRAY_PLATFORM := $(FLOW_HOME)/platforms/asap7
ARRAY_LEFS     := $(ARRAY_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,R L SL,$(ARRAY_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ARRAY_LEF)
ARRAY_CELL_GDS := $(foreach vt,R L SL,$(ARRAY_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ARRAY_TILE_GDS := $(ARRAY_TILE_VIEWS)/ffe_lane.gds

.PHONY: gds-ffe_array
gds-ffe_array: $(ARRAY)/final.gds

$(ARRAY)/final.gds: flow/ffe_array/merge_gds.py $(ARRAY)/final.def $(ARRAY_TILE_GDS)
	@mkdir -p $(ARRAY)/logs
	$(PYTHON_EXE) flow/ffe_array/merge_gds.py --def $(ARRAY)/final.def \
	    --lyt $(ARRAY_PLATFORM)/KLayout/asap7.lyt --lef $(ARRAY_LEFS) --gds $(ARRAY_CELL_GDS) \
	    --tile $(ARRAY_TILE_GDS) --out $@ > $(ARRAY)/logs/merge_gds.log 2>&1 \
	    || { tail -20 $(ARRAY)/logs/merge_gds.log; exit 1; }
	@tail -1 $(ARRAY)/logs/merge_gds.log

# ----------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------

# The tile's power comes from a run of its own routed database, until
# sign-off's power check measures the workload.
.PHONY: ir-ffe_array
ir-ffe_array: $(ARRAY)/ir/ir.rpt

$(ARRAY)/ir/tile_power.txt: export TILE_DB := $(BUILD)/ffe_lane/final.odb
$(ARRAY)/ir/tile_power.txt: export TILE_SDC := constraints/ffe_lane.flow.sdc
$(ARRAY)/ir/tile_power.txt: export TILE_VIEWS := $(ARRAY_TILE_VIEWS)
$(ARRAY)/ir/tile_power.txt: flow/ffe_array/tile_power.tcl $(BUILD)/ffe_lane/final.odb \
                            $(ARRAY_TILE_VIEWS)/ffe_lane.tt.spef
	$(call layout_step,$(ARRAY),flow/ffe_array/tile_power.tcl,tile_power)

$(ARRAY)/ir/ir.rpt: export TILE_VIEWS := $(ARRAY_TILE_VIEWS)
$(ARRAY)/ir/ir.rpt: flow/ffe_array/ir.tcl $(ARRAY)/10_final.odb $(ARRAY)/ir/tile_power.txt \
                    $(ARRAY)/bumps/power_sources.toml $(ARRAY_TILE_VIEWS)/ffe_lane.tt.lib
	$(call layout_step,$(ARRAY),flow/ffe_array/ir.tcl,ir)

# ----------------------------------------------------------------------
# Clock figures by mode and corner
# ----------------------------------------------------------------------

ARRAY_MODES   := func shift
ARRAY_CORNERS := ss tt ff
ARRAY_CLOCKS  := $(foreach mode,$(ARRAY_MODES),$(ARRAY_CORNERS:%=$(ARRAY)/reports/10_final.clock_$(mode).%.rpt))

.PHONY: clocks-ffe_array
clocks-ffe_array: $(ARRAY_CLOCKS)

define array_clocks
$(ARRAY)/reports/10_final.clock_$(1).$(2).rpt: export TILE_VIEWS := $(ARRAY_TILE_VIEWS)
$(ARRAY)/reports/10_final.clock_$(1).$(2).rpt: export TILE_CLOCKS := $(ARRAY_TILE_CLOCK_DIR)
$(ARRAY)/reports/10_final.clock_$(1).$(2).rpt: flow/ffe_array/clocks.tcl $(ARRAY)/10_final.odb \
        $(ARRAY_TILE_VIEWS)/ffe_lane.$(2).lib constraints/ffe_array.$(1).sdc $(ARRAY_TILE_CLOCKS)
	$$(call layout_check,$(ARRAY),flow/ffe_array/clocks.tcl,clocks_$(1)_$(2),CLOCK_MODE=$(1) CLOCK_CORNER=$(2))
endef
$(foreach mode,$(ARRAY_MODES),$(foreach corner,$(ARRAY_CORNERS),$(eval $(call array_clocks,$(mode),$(corner)))))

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

# CI holds the top through detailed placement and the chains.
ARRAY_CHECKED := 6_scan_stitch

check-constraints-ffe_array: $(ARRAY)/$(ARRAY_CHECKED).odb
	$(call layout_check,$(ARRAY),flow/ffe_array/check_constraints.tcl,constraints_func,CHECK_STAGE=$(ARRAY_CHECKED) CHECK_SDC=constraints/ffe_array.func.sdc)
	$(call layout_check,$(ARRAY),flow/ffe_array/check_constraints.tcl,constraints_shift,CHECK_STAGE=$(ARRAY_CHECKED) CHECK_SDC=constraints/ffe_array.shift.sdc)

# The placed top is checked once it is legal. A buffer that timing-driven
# global placement inserts late may stand in an edge band until then, and
# legalisation keeps it out of the bands' fence (rebuffer203 at 4.8 um in
# run 037's build).
check-array-ffe_array: $(ARRAY)/4_pins.odb $(ARRAY)/7_detail_place.odb
	$(call layout_check,$(ARRAY),tests/flow/check_array.tcl,array_pins,CHECK_DEF=$(ARRAY)/4_pins.def)
	$(call layout_check,$(ARRAY),tests/flow/check_array.tcl,array_placed,CHECK_DEF=$(ARRAY)/7_detail_place.def CHECK_CHAINS=1)

# The final check with the SLVT cap set to 1% of cells must fail.
test-check-array-slvt-ffe_array: $(ARRAY)/10_final.odb
	$(call layout_check_fails,$(ARRAY),tests/flow/check_array.tcl,array_slvt_cap,CHECK_DEF=$(ARRAY)/final.def CHECK_SLVT_CAP=0.01)
	grep -h "^FAIL SLVT share .* is over 0.01$$" $(ARRAY)/checks/array_slvt_cap.log

# The same check on a copy with u_lane5 turned from MX to R0 must fail,
# and on a copy with the buffer of adc_valid_6 moved out of the north band
# into the spine.
test-check-array-ffe_array: $(ARRAY)/4_pins.odb
	@mkdir -p $(ARRAY)/checks
	sed 's/^\( *- u_lane5 ffe_lane + FIXED ( [0-9]* [0-9]* )\) FS ;/\1 N ;/' \
	    $(ARRAY)/4_pins.def > $(ARRAY)/checks/lane5_r0.def
	$(call layout_check_fails,$(ARRAY),tests/flow/check_array.tcl,array_lane5_r0,CHECK_DEF=$(ARRAY)/checks/lane5_r0.def)
	sed 's/^\( *- adc_valid_6_port [^ ]* + SOURCE TIMING + FIXED ( [0-9]*\) [0-9]* )/\1 100170 )/' \
	    $(ARRAY)/4_pins.def > $(ARRAY)/checks/valid6_buffer.def
	! cmp -s $(ARRAY)/4_pins.def $(ARRAY)/checks/valid6_buffer.def
	$(call layout_check_fails,$(ARRAY),tests/flow/check_array.tcl,array_valid6_buffer,CHECK_DEF=$(ARRAY)/checks/valid6_buffer.def)

# A copy of the stitched DEF with lane 1's chain outputs crossed must fail,
# and a copy of the legal placement with one repair buffer moved into the
# south band.
test-check-chains-ffe_array: $(ARRAY)/$(ARRAY_CHECKED).odb $(ARRAY)/7_detail_place.odb
	@mkdir -p $(ARRAY)/checks
	sed 's/( u_lane1 scan_out\[1\] )/( u_lane1 scan_out[0] )/' \
	    $(ARRAY)/$(ARRAY_CHECKED).def > $(ARRAY)/checks/lane1_crossed.def
	$(call layout_check_fails,$(ARRAY),tests/flow/check_array.tcl,array_lane1_crossed,CHECK_DEF=$(ARRAY)/checks/lane1_crossed.def CHECK_CHAINS=1)
	sed '0,/^\( *- rebuffer[0-9]* [^ ]* + SOURCE TIMING + PLACED ( [0-9]*\) [0-9]* )/s//\1 4810 )/' \
	    $(ARRAY)/7_detail_place.def > $(ARRAY)/checks/band_buffer.def
	! cmp -s $(ARRAY)/7_detail_place.def $(ARRAY)/checks/band_buffer.def
	$(call layout_check_fails,$(ARRAY),tests/flow/check_array.tcl,array_band_buffer,CHECK_DEF=$(ARRAY)/checks/band_buffer.def)
	grep -h "^FAIL rebuffer[0-9]* ([^)]*) lies in an edge band$$" $(ARRAY)/checks/array_band_buffer.log

# The same targets on the routed top, with the routing layers
check-final-ffe_array: $(ARRAY)/final.def
	$(call layout_check,$(ARRAY),tests/flow/check_array.tcl,array_final,CHECK_DEF=$(ARRAY)/final.def CHECK_CHAINS=1)

ci-ffe_array: check-constraints-ffe_array check-array-ffe_array test-check-array-ffe_array \
              test-check-chains-ffe_array

# ----------------------------------------------------------------------
# Hand-off views of the array
# ----------------------------------------------------------------------

ARRAY_CORNERS_VIEW := ss ff tt
ARRAY_VIEWS := $(ARRAY)/views/ffe_array.lef $(ARRAY)/views/ffe_array.v $(ARRAY)/views/ffe_array.gds \
               $(ARRAY_CORNERS_VIEW:%=$(ARRAY)/views/ffe_array.%.lib) \
               $(ARRAY_CORNERS_VIEW:%=$(ARRAY)/views/ffe_array.%.spef)

.PHONY: views-ffe_array
views-ffe_array: $(ARRAY_VIEWS)

$(ARRAY)/views/inputs.stamp: flow/ffe_array/views.tcl flow/ffe_array/abstract.tcl $(ARRAY_TCL) \
                             $(ARRAY)/10_final.odb FORCE
	$(call stamp,$(TOOL_VERSIONS) $(THREADS))

# As for the tile, the views are timed without the driving cell.
$(ARRAY)/views/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(ARRAY)/views/ffe_array.%.lib: export TILE_VIEWS := $(ARRAY_TILE_VIEWS)
$(ARRAY)/views/ffe_array.%.lib: $(ARRAY)/views/inputs.stamp $(ARRAY)/views/sdc/ffe_array.func.sdc \
                               $(ARRAY)/views/sdc/ffe_array.flow.sdc $(ARRAY)/views/sdc/core_clock.sdc
	$(call layout_run,$(ARRAY),flow/ffe_array/views.tcl,views_$*,VIEW_CORNER=$*)

$(ARRAY)/views/ffe_array.lef: $(ARRAY)/views/inputs.stamp
	$(call layout_run,$(ARRAY),flow/ffe_array/abstract.tcl,abstract)

$(ARRAY)/views/ffe_array.v: $(ARRAY)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(ARRAY)/views/ffe_array.gds: $(ARRAY)/final.gds
	@mkdir -p $(@D)
	cp $< $@
