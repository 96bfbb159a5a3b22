# ----------------------------------------------------------------------
# checks.mk: reset and scan shift simulations
# ----------------------------------------------------------------------

ifeq ($(filter tools/sim.mk,$(MAKEFILE_LIST)),)
include tools/sim.mk
endif

CHECKS := $(BUILD)/checks

.PHONY: reset-x reset-x-netlist reset-x-bad scan-shift-ffe_lane scan-shift-ffe_array scan-shift-bad

ci: reset-x reset-x-bad scan-shift-ffe_lane scan-shift-bad

# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

# The kit has models for RVT only. The LVT and SLVT models are copies
# with the suffix changed, since the three share their functions.
KIT_MODELS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RVT_MODELS   := $(sort $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_TT_*.v))
OTHER_MODELS := $(foreach vt,LVT SLVT,$(patsubst $(KIT_MODELS)/%,$(CHECKS)/cells/%,$(subst _RVT_,_$(vt)_,$(RVT_MODELS))))
CELL_MODELS  := $(KIT_MODELS)/empty.v $(RVT_MODELS) $(OTHER_MODELS)

$(OTHER_MODELS) &: $(RVT_MODELS)
	@mkdir -p $(CHECKS)/cells
	for model in $(RVT_MODELS); do \
	    name=$$(basename $$model); \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(CHECKS)/cells/$${name/_RVT_/_LVT_}; \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(CHECKS)/cells/$${name/_RVT_/_SLVT_}; \
	done

# ----------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------

RESET_X       := $(CHECKS)/reset_x
RESET_X_TOP   := reset_x_tb
RESET_X_BENCH := tests/reset_x/reset_x_tb.sv
RESET_X_RTL   := rtl/ffe_pkg.sv $(filter-out rtl/ffe_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Design files of the RTL run and of the netlist run
RESET_X_FILES    ?= $(RESET_X_RTL)
RESET_X_NETLISTS ?= $(BUILD)/ffe_array/synth/ffe_array.v $(BUILD)/ffe_lane/synth/ffe_lane.v

reset-x: $(RESET_X_FILES) $(RESET_X_BENCH)
	$(call sim_file_list,$(RESET_X)/rtl.f,$(RVT_MODELS),,$(RESET_X_FILES) $(RESET_X_BENCH))
	$(call simulate,$(RESET_X)/rtl.log,$(RESET_X_TOP),$(RESET_X)/rtl.f,)

reset-x-netlist: $(RESET_X_NETLISTS) $(RESET_X_BENCH) $(OTHER_MODELS)
	$(call sim_file_list,$(RESET_X)/netlist.f,$(CELL_MODELS),,$(RESET_X_NETLISTS) $(RESET_X_BENCH))
	$(call simulate,$(RESET_X)/netlist.log,$(RESET_X_TOP),$(RESET_X)/netlist.f,$(SIM_NETLIST))

# A copy of the tile whose accumulator gate leaves reset out of its enable
# must fail. Its lanes keep their loaded presets through the second reset,
# and the reads of ACC_k fail (read 0300 at 0x20, expected 0000).
RESET_X_BAD := $(RESET_X)/bad

reset-x-bad: $(RESET_X_RTL) $(RESET_X_BENCH)
	@mkdir -p $(RESET_X_BAD)
	sed 's/(reset | load_in | (enable_in & err_valid))/(load_in | (enable_in \& err_valid))/' \
	    rtl/ffe_lane.sv > $(RESET_X_BAD)/ffe_lane.sv
	! cmp -s rtl/ffe_lane.sv $(RESET_X_BAD)/ffe_lane.sv
	$(call sim_file_list,$(RESET_X_BAD)/rtl.f,$(RVT_MODELS),,$(subst rtl/ffe_lane.sv,$(RESET_X_BAD)/ffe_lane.sv,$(RESET_X_RTL)) $(RESET_X_BENCH))
	$(call simulate_fails,$(RESET_X_BAD)/rtl.log,$(RESET_X_TOP),$(RESET_X_BAD)/rtl.f,)

# ----------------------------------------------------------------------
# Coefficient copies from a power-up state
# ----------------------------------------------------------------------

# Sign-off's mutant 22 of release 1.3 takes reset out of tap 11's copy
# gate. Two-state runs start the copies at tap 11's default and four-state
# runs clock them on the unknown enable, so neither the benches nor the
# gate checkers see it. This bench starts every tap where only the reset
# term loads the copies, and the mutant must fail it.
COPY_RESET       := $(CHECKS)/copy_reset
COPY_RESET_TOP   := copy_reset_tb
COPY_RESET_BENCH := tests/copy_reset/copy_reset_tb.sv

.PHONY: copy-reset copy-reset-bad

copy-reset: $(RESET_X_RTL) $(COPY_RESET_BENCH)
	$(call sim_file_list,$(COPY_RESET)/rtl.f,$(RVT_MODELS),,$(RESET_X_RTL) $(COPY_RESET_BENCH))
	$(call simulate,$(COPY_RESET)/rtl.log,$(COPY_RESET_TOP),$(COPY_RESET)/rtl.f,)

copy-reset-bad: $(RESET_X_RTL) $(COPY_RESET_BENCH)
	@mkdir -p $(COPY_RESET)/bad
	sed 's/(reset | (coef\[k\] != coef_copy\[0\]))/(((k != 11) \&\& reset) | (coef[k] != coef_copy[0]))/' \
	    rtl/ffe_products.sv > $(COPY_RESET)/bad/ffe_products.sv
	! cmp -s rtl/ffe_products.sv $(COPY_RESET)/bad/ffe_products.sv
	$(call sim_file_list,$(COPY_RESET)/bad/rtl.f,$(RVT_MODELS),,$(subst rtl/ffe_products.sv,$(COPY_RESET)/bad/ffe_products.sv,$(RESET_X_RTL)) $(COPY_RESET_BENCH))
	$(call simulate_fails,$(COPY_RESET)/bad/rtl.log,$(COPY_RESET_TOP),$(COPY_RESET)/bad/rtl.f,)

# ----------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------

SCAN          := $(CHECKS)/scan
SCAN_TOP      := scan_shift_tb
SCAN_BENCH    := tests/scan/scan_shift_tb.sv
SCAN_TRACE    := tests/scan/scan_chains.py

# The tile is checked as stitched, the top with the hardened tile.
SCAN_NETLISTS_ffe_lane  ?= $(BUILD)/ffe_lane/5_scan_stitch.v
SCAN_NETLISTS_ffe_array ?= $(BUILD)/ffe_array/6_scan_stitch.v $(BUILD)/ffe_lane/6_detail_place.v
SCAN_CHAINS_ffe_lane    := 2
SCAN_CHAINS_ffe_array   := 18

# $(call scan_shift,DIR,TOP,CHAINS,NETLISTS,DEFINES)
define scan_shift
	@mkdir -p $(1)
	python3 $(SCAN_TRACE) --top $(2) --chains $(3) --include $(1)/chains.svh $(4) > $(1)/chains.log \
	    || { cat $(1)/chains.log; exit 1; }
	@cat $(1)/chains.log
	$(call sim_file_list,$(1)/files.f,$(CELL_MODELS),$(1),$(4) $(SCAN_BENCH))
	$(call simulate,$(1)/shift.log,$(SCAN_TOP),$(1)/files.f,$(SIM_NETLIST) $(5:%=$(SIM_DEFINE)%))
endef

scan-shift-ffe_lane: $(BUILD)/ffe_lane/5_scan_stitch.odb $(SCAN_TRACE) $(SCAN_BENCH) $(OTHER_MODELS)
	$(call scan_shift,$(SCAN)/ffe_lane,ffe_lane,$(SCAN_CHAINS_ffe_lane),$(SCAN_NETLISTS_ffe_lane),)

scan-shift-ffe_array: $(BUILD)/ffe_array/6_scan_stitch.odb $(BUILD)/ffe_lane/6_detail_place.odb \
                      $(SCAN_TRACE) $(SCAN_BENCH) $(OTHER_MODELS)
	$(call scan_shift,$(SCAN)/ffe_array,ffe_array,$(SCAN_CHAINS_ffe_array),$(SCAN_NETLISTS_ffe_array),SCAN_TOP)

# Two copies of the stitched tile must fail. With the scan input of a flop
# in chain 1 left open, the trace stops there (chain 1 after 682 flops,
# the chain is broken). With the scan enable of that flop tied to 0 the
# trace passes and the shift fails (chain 1, 195 of 256 bits wrong).
SCAN_BAD := $(SCAN)/bad

scan-shift-bad: $(BUILD)/ffe_lane/5_scan_stitch.odb $(SCAN_TRACE) $(SCAN_BENCH) $(OTHER_MODELS)
	@mkdir -p $(SCAN_BAD)/open_si $(SCAN_BAD)/tied_se
	python3 tests/scan/break_chain.py --pin SI $(SCAN_NETLISTS_ffe_lane) $(SCAN_BAD)/open_si/ffe_lane.v
	if python3 $(SCAN_TRACE) --top ffe_lane --chains 2 --include $(SCAN_BAD)/open_si/chains.svh \
	    $(SCAN_BAD)/open_si/ffe_lane.v > $(SCAN_BAD)/open_si/chains.log; then \
	    echo "the trace passed a cut chain"; exit 1; fi
	@grep -h 'FAIL' $(SCAN_BAD)/open_si/chains.log
	python3 tests/scan/break_chain.py --pin SE $(SCAN_NETLISTS_ffe_lane) $(SCAN_BAD)/tied_se/ffe_lane.v
	python3 $(SCAN_TRACE) --top ffe_lane --chains 2 --include $(SCAN_BAD)/tied_se/chains.svh \
	    $(SCAN_BAD)/tied_se/ffe_lane.v > $(SCAN_BAD)/tied_se/chains.log
	$(call sim_file_list,$(SCAN_BAD)/tied_se/files.f,$(CELL_MODELS),$(SCAN_BAD)/tied_se,$(SCAN_BAD)/tied_se/ffe_lane.v $(SCAN_BENCH))
	$(call simulate_fails,$(SCAN_BAD)/tied_se/shift.log,$(SCAN_TOP),$(SCAN_BAD)/tied_se/files.f,$(SIM_NETLIST))
