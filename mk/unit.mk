# ----------------------------------------------------------------------
# unit.mk: statistics wrap test and load_in mutant proof
# ----------------------------------------------------------------------

ifeq ($(filter tools/sim.mk,$(MAKEFILE_LIST)),)
include tools/sim.mk
endif

.PHONY: stats-wrap stats-wrap-bad load-proof load-proof-bad

# ----------------------------------------------------------------------
# Statistics counter wrap
# ----------------------------------------------------------------------

STATS_WRAP       := $(BUILD)/checks/stats_wrap
STATS_WRAP_TOP   := stats_wrap_tb
STATS_WRAP_BENCH := tests/stats_wrap/stats_wrap_tb.sv
STATS_WRAP_RTL   := rtl/clock_gate.sv rtl/err_stats.sv
STATS_WRAP_CELLS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))

stats-wrap: $(STATS_WRAP_RTL) $(STATS_WRAP_BENCH)
	$(call sim_file_list,$(STATS_WRAP)/rtl.f,$(STATS_WRAP_CELLS),,$(STATS_WRAP_RTL) $(STATS_WRAP_BENCH))
	$(call simulate,$(STATS_WRAP)/rtl.log,$(STATS_WRAP_TOP),$(STATS_WRAP)/rtl.f,)

# A copy whose word count stops at 2^32 - 1 must fail. From the wrap on,
# both halves of its word count read ffff.
STATS_WRAP_BAD := $(STATS_WRAP)/bad

stats-wrap-bad: $(STATS_WRAP_RTL) $(STATS_WRAP_BENCH)
	@mkdir -p $(STATS_WRAP_BAD)
	sed "s/words      <= words + 32'd1;/words      <= (\&words) ? words : words + 32'd1;/" \
	    rtl/err_stats.sv > $(STATS_WRAP_BAD)/err_stats.sv
	! cmp -s rtl/err_stats.sv $(STATS_WRAP_BAD)/err_stats.sv
	$(call sim_file_list,$(STATS_WRAP_BAD)/rtl.f,$(STATS_WRAP_CELLS),,$(subst rtl/err_stats.sv,$(STATS_WRAP_BAD)/err_stats.sv,$(STATS_WRAP_RTL)) $(STATS_WRAP_BENCH))
	$(call simulate_fails,$(STATS_WRAP_BAD)/rtl.log,$(STATS_WRAP_TOP),$(STATS_WRAP_BAD)/rtl.f,)

# ----------------------------------------------------------------------
# Equivalence proof of the load_in reset mutant
# ----------------------------------------------------------------------

# The tile with load_in reset to 1 loads the presets at the first edge
# after reset, when they hold the default coefficients that the
# accumulators hold already. The equivalence checker proves the mutant
# synthesized against the RTL from two reset cycles on, with scan_en at 0.
LOAD_PROOF     := $(BUILD)/checks/load_proof
LOAD_PROOF_RTL := rtl/ffe_pkg.sv rtl/clock_gate.sv rtl/ffe_sample_line.sv rtl/ffe_products.sv \
                  rtl/ffe_adder_tree.sv rtl/ffe_slicer.sv rtl/ffe_lms_gradient.sv \
                  rtl/ffe_lms_accum.sv rtl/ffe_lane_csr.sv rtl/ffe_lane.sv

# Synthesis of a copy of the tile's RTL with one file changed, then the
# proof in DIR/proof, whose exit status lands in DIR/proof/exit.
# $(call mutant_proof,DIR,FILE,CHANGED_FILE)
define mutant_proof
	! cmp -s $(2) $(3)
	$(call synthesize,ffe_lane,$(1)/synth,constraints/ffe_lane.func.sdc,$(subst $(2),$(3),$(LOAD_PROOF_RTL)),)
	$(call equivalence_reset,$(1)/proof,ffe_lane,$(LOAD_PROOF_RTL),$(1)/synth/ffe_lane.v,$(1)/synth/stages,{rst_n: 0},2,{scan_en: 0},clk)
endef

load-proof: $(LOAD_PROOF_RTL)
	@mkdir -p $(LOAD_PROOF)
	sed "s/load_in   <= 1'b0;/load_in   <= 1'b1;/" rtl/ffe_lane.sv > $(LOAD_PROOF)/ffe_lane.sv
	$(call mutant_proof,$(LOAD_PROOF),rtl/ffe_lane.sv,$(LOAD_PROOF)/ffe_lane.sv)
	@test "$$(cat $(LOAD_PROOF)/proof/exit)" = 0 || { echo "load-proof: not proved"; exit 1; }
	@echo "load-proof: proved, the tile with load_in reset to 1 is equivalent to the original"

# A copy of the register bank whose request_valid resets to 1 gives a
# spurious csr_rvalid after reset, and must be found different.
LOAD_PROOF_BAD := $(LOAD_PROOF)/bad

load-proof-bad: $(LOAD_PROOF_RTL)
	@mkdir -p $(LOAD_PROOF_BAD)
	sed "s/request_valid <= 1'b0;/request_valid <= 1'b1;/" rtl/ffe_lane_csr.sv > $(LOAD_PROOF_BAD)/ffe_lane_csr.sv
	$(call mutant_proof,$(LOAD_PROOF_BAD),rtl/ffe_lane_csr.sv,$(LOAD_PROOF_BAD)/ffe_lane_csr.sv)
	@test "$$(cat $(LOAD_PROOF_BAD)/proof/exit)" != 0 || { echo "load-proof-bad: a different tile was proved equal"; exit 1; }
	@grep -q "Found difference for PO: csr_rvalid" $(LOAD_PROOF_BAD)/proof/run.log \
	    || { echo "load-proof-bad: no difference found"; tail -5 $(LOAD_PROOF_BAD)/proof/run.log; exit 1; }
	@echo "load-proof-bad: the tile with request_valid reset to 1 differs"
