# ----------------------------------------------------------------------
# bench.mk: build and run the array and tile testbenches
# ----------------------------------------------------------------------

BENCH_DIR    := $(BUILD)/bench
BENCH_TOP    := ffe_array_tb
BENCH_PERIOD := 0.800
BENCH_TESTS  := workload reset_traffic idle_adc framing saturation backpressure \
                valid_gaps modes aligner convergence registers

# The clock wrappers instantiate kit cells, so the kit's cell models are
# read as libraries.
BENCH_KIT    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_CELLS  := $(wildcard $(BENCH_KIT)/asap7sc7p5t_*_RVT_TT_*.v)

BENCH_RTL    := rtl/ffe_pkg.sv $(filter-out rtl/ffe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODEL  := model/ffe_lane_model.sv model/ffe_top_model.sv
BENCH_FILES  := tb/ffe_array_tb.sv tb/ffe_lane_gating.sv tb/ffe_array_gating.sv
# The bench's defines are those of design.json, which sign-off reads too.
BENCH_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"].get("defines", [])))')
BENCH_BIN    := $(BENCH_DIR)/obj/$(BENCH_TOP)

.PHONY: bench bench-build bench-lint-model $(addprefix bench-,$(BENCH_TESTS))

bench-build: $(BENCH_BIN)

# $(call bench_compile,DIR,RTL)
define bench_compile
	mkdir -p $(1)
	verilator --binary --timing -j 4 --top-module $(BENCH_TOP) -Wno-fatal -Wno-lint -Wno-style \
	  $(foreach define,$(BENCH_DEFINES),"+define+$(define)") \
	  --output-groups 4 --output-split-cfuncs 1000 \
	  --Mdir $(1)/obj -o $(BENCH_TOP) \
	  $(addprefix -v ,$(BENCH_CELLS)) $(2) $(BENCH_MODEL) $(BENCH_FILES) > $(1)/build.log 2>&1 \
	  || { tail -30 $(1)/build.log; exit 1; }
endef

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_MODEL) $(BENCH_FILES) mk/bench.mk design.json
	$(call bench_compile,$(BENCH_DIR),$(BENCH_RTL))

# A run passes when its last line before the simulator's own report is
# BENCH PASS and no line reports a failure.
$(addprefix bench-,$(BENCH_TESTS)): bench-%: $(BENCH_BIN)
	@$(BENCH_BIN) +test=$* +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$*.log 2>&1; \
	  verdict=$$(awk '/^- (.*: Verilog [$$]finish|S i m u l a t i o n)/ { exit } { last = $$0 } END { print last }' $(BENCH_DIR)/$*.log); \
	  if [ "$$verdict" = "BENCH PASS" ] \
	     && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $(BENCH_DIR)/$*.log; then \
	    echo "PASS $*"; \
	  else \
	    echo "FAIL $* (see $(BENCH_DIR)/$*.log)"; grep -m 5 "BENCH FAIL\|%Error" $(BENCH_DIR)/$*.log; exit 1; \
	  fi

# ----------------------------------------------------------------------
# Tile testbench
# ----------------------------------------------------------------------

TILE_BENCH_TOP   := ffe_lane_tb
TILE_BENCH_TESTS := registers adaptation reset_traffic samples write_timing
TILE_BENCH_RTL   := rtl/ffe_pkg.sv rtl/clock_gate.sv rtl/ffe_sample_line.sv rtl/ffe_products.sv \
                    rtl/ffe_adder_tree.sv rtl/ffe_slicer.sv rtl/ffe_lms_gradient.sv \
                    rtl/ffe_lms_accum.sv rtl/ffe_lane_csr.sv rtl/ffe_lane.sv
TILE_BENCH_FILES := model/ffe_lane_model.sv tb/ffe_lane_tb.sv tb/ffe_lane_gating.sv
TILE_BENCH_BIN   := $(BENCH_DIR)/tile_obj/$(TILE_BENCH_TOP)

.PHONY: $(addprefix bench-tile-,$(TILE_BENCH_TESTS))

$(TILE_BENCH_BIN): $(TILE_BENCH_RTL) $(TILE_BENCH_FILES) mk/bench.mk
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 --top-module $(TILE_BENCH_TOP) -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(BENCH_DIR)/tile_obj -o $(TILE_BENCH_TOP) \
	  $(addprefix -v ,$(BENCH_CELLS)) $(TILE_BENCH_RTL) $(TILE_BENCH_FILES) > $(BENCH_DIR)/tile_build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/tile_build.log; exit 1; }

$(addprefix bench-tile-,$(TILE_BENCH_TESTS)): bench-tile-%: $(TILE_BENCH_BIN)
	@$(TILE_BENCH_BIN) +test=$* +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/tile_$*.log 2>&1; \
	  verdict=$$(awk '/^- (.*: Verilog [$$]finish|S i m u l a t i o n)/ { exit } { last = $$0 } END { print last }' $(BENCH_DIR)/tile_$*.log); \
	  if [ "$$verdict" = "BENCH PASS" ] \
	     && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $(BENCH_DIR)/tile_$*.log; then \
	    echo "PASS tile $*"; \
	  else \
	    echo "FAIL tile $* (see $(BENCH_DIR)/tile_$*.log)"; grep -m 5 "BENCH FAIL\|%Error" $(BENCH_DIR)/tile_$*.log; exit 1; \
	  fi

bench: $(BENCH_BIN) $(TILE_BENCH_BIN)
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  $(MAKE) --no-print-directory bench-$$test || failed=1; \
	done; \
	for test in $(TILE_BENCH_TESTS); do \
	  $(MAKE) --no-print-directory bench-tile-$$test || failed=1; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------
# Gate checks on a bad design
# ----------------------------------------------------------------------

GATING_BAD := $(BENCH_DIR)/gating_bad

.PHONY: bench-gating-bad

# $(call gating_bad,NAME,FILE,SED,MESSAGE)
# A copy of the RTL has one gate's enable tied high, which no port shows,
# and its workload run must stop on the gate checker's message.
define gating_bad
	rm -rf $(GATING_BAD)/$(1)
	mkdir -p $(GATING_BAD)/$(1)
	cp -r rtl $(GATING_BAD)/$(1)/
	sed -i '$(3)' $(GATING_BAD)/$(1)/rtl/$(2)
	! cmp -s rtl/$(2) $(GATING_BAD)/$(1)/rtl/$(2)
	$(call bench_compile,$(GATING_BAD)/$(1),$(addprefix $(GATING_BAD)/$(1)/,$(BENCH_RTL)))
	-$(GATING_BAD)/$(1)/obj/$(BENCH_TOP) +test=workload +period_ns=$(BENCH_PERIOD) > $(GATING_BAD)/$(1)/workload.log 2>&1
	@if grep -q '^BENCH PASS' $(GATING_BAD)/$(1)/workload.log; then \
	  echo "$(1): the workload passed on a bad design"; exit 1; fi
	@grep -m 1 '^$(4)' $(GATING_BAD)/$(1)/workload.log
	@grep -m 1 '%Error' $(GATING_BAD)/$(1)/workload.log
endef

# The tile's edge 1 products and the statistics snapshot are clocked in
# every cycle.
bench-gating-bad: $(BENCH_RTL) $(BENCH_MODEL) $(BENCH_FILES)
	$(call gating_bad,products,ffe_lane.sv,s/(reset | window_valid)/(1)/,ffe_lane_gating: FAIL .* with its gate closed)
	$(call gating_bad,snapshot,err_stats.sv,s/(reset || snapshot)/(1)/,ffe_array_gating: FAIL .* with its gate closed)

# Sign-off's surviving mutant 25 of the array in release 1.3, bit 5 of
# tap 8's reset copy inverted, in a copy of the RTL and so in every lane.
# No port shows it, since the copy takes the coefficient one edge later,
# and the gate checkers must stop the workload on it. Mutant 22 of the
# tile is judged by the four-state reset run (checks.mk).
.PHONY: bench-survivors
bench-survivors: $(BENCH_RTL) $(BENCH_MODEL) $(BENCH_FILES)
	$(call gating_bad,survivor_25,ffe_products.sv,s/coef_copy\[p\] <= default_coef(k);/coef_copy[p] <= default_coef(k) ^ ((k == 8) ? 32 : 0);/,ffe_lane_gating: FAIL .* coefficient copies is .* expected)

# The model alone, with a parameter package of its own.
bench-lint-model:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL rtl/ffe_pkg.sv $(BENCH_MODEL)
