# ----------------------------------------------------------------------
# capture.mk: scan capture simulation and scan enable sources
# ----------------------------------------------------------------------

ifeq ($(filter tools/sim.mk,$(MAKEFILE_LIST)),)
include tools/sim.mk
endif

.PHONY: scan-capture scan-capture-bad scan-enable-ffe_lane scan-enable-ffe_array scan-enable-bad

# This file is read before checks.mk, so names from there (CHECKS, the
# cell models, the chain count) are used only where make expands them
# late: in recipes and in .EXTRA_PREREQS.
CAPTURE            = $(CHECKS)/capture
CAPTURE_BAD        = $(CAPTURE)/bad
CAPTURE_ENABLE_BAD = $(CAPTURE)/enable_bad

CAPTURE_TOP     := scan_capture_tb
CAPTURE_BENCH   := tests/capture/scan_capture_tb.sv
CAPTURE_TIE     := tests/capture/tie_scan_enable.py
SCAN_ENABLE     := tests/scan/scan_enable.py
CAPTURE_SCRIPTS := tests/scan/scan_chains.py $(SCAN_ENABLE) $(CAPTURE_TIE)

CAPTURE_SEEDS ?= 1 2 3

# Final netlists of both levels
CAPTURE_TOP_NETLIST  ?= $(BUILD)/ffe_array/final.v
CAPTURE_TILE_NETLIST ?= $(BUILD)/ffe_lane/final.v
CAPTURE_NETLISTS     := $(CAPTURE_TOP_NETLIST) $(CAPTURE_TILE_NETLIST)

scan-capture scan-capture-bad: .EXTRA_PREREQS = $(OTHER_MODELS)

# ----------------------------------------------------------------------
# Netlists for the simulator
# ----------------------------------------------------------------------

# The final netlists hold fill and tap cells of every Vt, and the kit
# models only the RVT ones. They have no pins, so the runs leave them out.
# $(call capture_copy,NETLIST,COPY)
define capture_copy
	@mkdir -p $(dir $(2))
	sed -E '/^ *(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_\w+ \S+ \(\);$$/d' $(1) > $(2)
endef

# Chain lengths, the file list and the copies of one top and tile netlist
# $(call capture_files,DIR,TOP_NETLIST,TILE_NETLIST)
define capture_files
	@mkdir -p $(1)
	python3 $(SCAN_TRACE) --top ffe_array --chains $(SCAN_CHAINS_ffe_array) --include $(1)/chains.svh \
	    $(2) $(3) > $(1)/chains.log || { cat $(1)/chains.log; exit 1; }
	$(call capture_copy,$(2),$(1)/netlists/ffe_array.v)
	$(call capture_copy,$(3),$(1)/netlists/ffe_lane.v)
	$(call sim_file_list,$(1)/files.f,$(CELL_MODELS),$(1),$(1)/netlists/ffe_array.v $(1)/netlists/ffe_lane.v $(CAPTURE_BENCH))
endef

# The top's copy with the scan enable of one ungated flop on test_mode
# $(call capture_tie,DIR)
define capture_tie
	@mkdir -p $(1)
	python3 $(CAPTURE_TIE) --top ffe_array --chains $(SCAN_CHAINS_ffe_array) --include $(1)/tied_flop.svh \
	    --output $(1)/ffe_array.v $(CAPTURE_NETLISTS) > $(1)/tie.log || { cat $(1)/tie.log; exit 1; }
	@cat $(1)/tie.log
endef

# ----------------------------------------------------------------------
# Capture
# ----------------------------------------------------------------------

# Each seed loads its own pattern and input values, and captures once by
# scan_clk and once by clk.
define capture_seed
	$(call simulate,$(CAPTURE)/seed_$(1).log,$(CAPTURE_TOP),$(CAPTURE)/files.f,$(SIM_NETLIST) +seed=$(1))

endef

scan-capture: $(CAPTURE_NETLISTS) $(CAPTURE_BENCH) $(CAPTURE_SCRIPTS)
	$(call capture_files,$(CAPTURE),$(CAPTURE_TOP_NETLIST),$(CAPTURE_TILE_NETLIST))
	$(foreach seed,$(CAPTURE_SEEDS),$(call capture_seed,$(seed)))

# The run on the tied copy must fail at the tied flop, with its D and SI
# shown to differ before the capture edge.
scan-capture-bad: $(CAPTURE_NETLISTS) $(CAPTURE_BENCH) $(CAPTURE_SCRIPTS)
	$(call capture_tie,$(CAPTURE_BAD))
	$(call capture_files,$(CAPTURE_BAD),$(CAPTURE_BAD)/ffe_array.v,$(CAPTURE_TILE_NETLIST))
	$(call simulate_fails,$(CAPTURE_BAD)/capture.log,$(CAPTURE_TOP),$(CAPTURE_BAD)/files.f,$(SIM_NETLIST) $(SIM_DEFINE)TIED_FLOP +seed=$(firstword $(CAPTURE_SEEDS)))
	@grep -h 'alike\|before the' $(CAPTURE_BAD)/capture.log
	@grep -q '(the tied flop)' $(CAPTURE_BAD)/capture.log \
	    || { echo "$(CAPTURE_TOP) failed elsewhere than at the tied flop"; exit 1; }

# ----------------------------------------------------------------------
# Scan enable sources
# ----------------------------------------------------------------------

# $(call scan_enable,LOG,TOP,NETLISTS)
define scan_enable
	@mkdir -p $(dir $(1))
	python3 $(SCAN_ENABLE) --top $(2) $(3) > $(1) || { cat $(1); exit 1; }
	@cat $(1)
endef

scan-enable-ffe_lane: $(CAPTURE_TILE_NETLIST) $(CAPTURE_SCRIPTS)
	$(call scan_enable,$(CAPTURE)/scan_enable_ffe_lane.log,ffe_lane,$(CAPTURE_TILE_NETLIST))

scan-enable-ffe_array: $(CAPTURE_NETLISTS) $(CAPTURE_SCRIPTS)
	$(call scan_enable,$(CAPTURE)/scan_enable_ffe_array.log,ffe_array,$(CAPTURE_NETLISTS))

# The tied copy, written again in a folder of its own, must fail at the
# tied flop's scan enable.
scan-enable-bad: $(CAPTURE_NETLISTS) $(CAPTURE_SCRIPTS)
	$(call capture_tie,$(CAPTURE_ENABLE_BAD))
	if python3 $(SCAN_ENABLE) --top ffe_array $(CAPTURE_ENABLE_BAD)/ffe_array.v $(CAPTURE_TILE_NETLIST) \
	    > $(CAPTURE_ENABLE_BAD)/scan_enable.log; then echo "scan_enable passed a bad input"; exit 1; fi
	@cat $(CAPTURE_ENABLE_BAD)/scan_enable.log
	@grep -q '^scan_enable: FAIL: ffe_array: SE of scan flop .* comes from port test_mode$$' \
	    $(CAPTURE_ENABLE_BAD)/scan_enable.log || { echo "scan_enable failed for another cause"; exit 1; }
