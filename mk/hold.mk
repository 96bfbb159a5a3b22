# ----------------------------------------------------------------------
# hold.mk: hold buffers and scan links of one level
# ----------------------------------------------------------------------

.PHONY: hold-cause hold-cause-bad

# The tile by default, the top with HOLD_LEVEL=ffe_array. Each level has
# its own output folder, so that both tables can stand side by side.
HOLD_LEVEL   ?= ffe_lane
HOLD         := $(BUILD)/checks/hold$(if $(filter-out ffe_lane,$(HOLD_LEVEL)),_$(HOLD_LEVEL))
HOLD_SCRIPT  := tests/hold/hold_cause.tcl
HOLD_TABLE   := tests/hold/hold_cause.py
HOLD_CHAINS  := tests/hold/scan_chains.tcl
HOLD_LINKS   := tests/hold/scan_chains.py
HOLD_TIMEOUT ?= 600

# Hold repair names its buffers hold<n> and the timing ECO eco_hold<n>.
# Spare flops are named spare_*, and CKINV* are the library's clock
# inverters.
HOLD_NAMES           := ^(eco_)?hold[0-9]+$$
HOLD_SPARES          := ^spare_
HOLD_CLOCK_INVERTERS := CKINV*

HOLD_CORNER  ?= ff
HOLD_NETLIST ?= $(BUILD)/$(HOLD_LEVEL)/final.v
HOLD_DEF     ?= $(BUILD)/$(HOLD_LEVEL)/final.def
HOLD_SPEF    ?= $(BUILD)/$(HOLD_LEVEL)/views/$(HOLD_LEVEL).$(HOLD_CORNER).spef
HOLD_LEFS    := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The constraints go with the layout, so a past release's layout is
# timed with the folder of that release's constraints.
HOLD_CONSTRAINTS ?= constraints

# The top times its tiles by their Liberty views and places them by
# their abstract.
ifeq ($(HOLD_LEVEL),ffe_array)
HOLD_TILE_VIEWS ?= $(BUILD)/ffe_lane/views
HOLD_TILE       := ffe_lane
HOLD_LIBERTY    := $(HOLD_TILE_VIEWS)/ffe_lane.$(HOLD_CORNER).lib
HOLD_LEFS       += $(HOLD_TILE_VIEWS)/ffe_lane.lef
HOLD_CLOCKS     := clk scan_clk
else
HOLD_TILE       :=
HOLD_LIBERTY    :=
HOLD_CLOCKS     := clk
endif

# Sign-off times func and shift. The layout's own constraints (flow) time
# scan_en as data, and alone time the buffers on the scan_en tree.
HOLD_SIGNOFF_MODES := func shift
HOLD_MODES         := $(HOLD_SIGNOFF_MODES) flow

# $(call hold_session,OUT,MODE,NETLIST,SPEF)
define hold_session
HOLD_LEVEL=$(HOLD_LEVEL) HOLD_MODE=$(2) HOLD_CORNER=$(HOLD_CORNER) HOLD_NETLIST=$(3) HOLD_SPEF=$(4) \
    HOLD_LIBERTY='$(HOLD_LIBERTY)' HOLD_CONSTRAINTS=$(HOLD_CONSTRAINTS) HOLD_NAMES='$(HOLD_NAMES)' HOLD_OUT=$(1) \
    timeout $(HOLD_TIMEOUT) sta -no_splash -threads 1 -exit $(HOLD_SCRIPT) > $(1).log 2>&1
endef

# $(call chain_session,OUT,NETLIST)
define chain_session
HOLD_LEVEL=$(HOLD_LEVEL) HOLD_CORNER=$(HOLD_CORNER) HOLD_NETLIST=$(2) HOLD_LIBERTY='$(HOLD_LIBERTY)' \
    HOLD_TILE='$(HOLD_TILE)' HOLD_CLOCK_PORTS='$(HOLD_CLOCKS)' HOLD_CLOCK_INVERTERS='$(HOLD_CLOCK_INVERTERS)' \
    HOLD_OUT=$(1) timeout $(HOLD_TIMEOUT) sta -no_splash -threads 1 -exit $(HOLD_CHAINS) > $(1).log 2>&1
endef

# $(call chain_table,CHAINS,OUTPUT,MORE)
define chain_table
python3 $(HOLD_LINKS) --chains $(1).chains.tsv --clock-cells $(1).clock_cells.tsv --def $(HOLD_DEF) \
    --lef $(HOLD_LEFS) --names '$(HOLD_NAMES)' --spares '$(HOLD_SPARES)' \
    --clock-inverters '$(HOLD_CLOCK_INVERTERS)' --output $(2) $(3)
endef

hold_inputs := $(HOLD_NETLIST) $(HOLD_DEF) $(HOLD_SPEF) $(HOLD_LIBERTY) $(HOLD_LEFS)

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

# The layout comes from the level's own flow, which must not start from
# here, so it is no prerequisite and the table is made anew on each call.
# The four sessions run side by side, one thread each.
hold-cause: $(HOLD_SCRIPT) $(HOLD_TABLE) $(HOLD_CHAINS) $(HOLD_LINKS)
	@case "$(HOLD_LEVEL)" in ffe_lane|ffe_array) ;; *) echo "FAIL unknown HOLD_LEVEL $(HOLD_LEVEL)"; exit 1;; esac
	@for file in $(hold_inputs); do \
	    test -s $$file || { echo "FAIL missing input $$file"; exit 1; }; \
	done
	@rm -rf $(HOLD)/sessions $(HOLD)/hold_cause.txt $(HOLD)/scan_chains.txt && mkdir -p $(HOLD)/sessions
	@start=$$(date +%s); pids=""; failed=0; \
	for mode in $(HOLD_MODES); do \
	    $(call hold_session,$(HOLD)/sessions/$$mode,$$mode,$(HOLD_NETLIST),$(HOLD_SPEF)) & pids="$$pids $$!"; \
	done; \
	$(call chain_session,$(HOLD)/sessions/chains,$(HOLD_NETLIST)) & pids="$$pids $$!"; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for mode in $(HOLD_MODES); do \
	    grep -h "^hold_cause: \|^FAIL" $(HOLD)/sessions/$$mode.log \
	        || { echo "FAIL $$mode: no verdict, see $(HOLD)/sessions/$$mode.log"; failed=1; }; \
	done; \
	grep -h "^scan_chains: \|^FAIL" $(HOLD)/sessions/chains.log \
	    || { echo "FAIL chains: no verdict, see $(HOLD)/sessions/chains.log"; failed=1; }; \
	test $$failed = 0 || exit 1; \
	python3 $(HOLD_TABLE) --def $(HOLD_DEF) --level $(HOLD_LEVEL) $(if $(HOLD_TILE),--tile $(HOLD_TILE)) \
	    --names '$(HOLD_NAMES)' $(foreach mode,$(HOLD_MODES),--session $(mode)=$(HOLD)/sessions/$(mode)) \
	    --signoff $(HOLD_SIGNOFF_MODES) --links shift=$(HOLD)/sessions/shift.links.json \
	    --nominal-links $(HOLD)/sessions/shift.links_nominal.json \
	    --corner $(HOLD_CORNER) --output $(HOLD)/hold_cause.txt || exit 1; \
	$(call chain_table,$(HOLD)/sessions/chains,$(HOLD)/scan_chains.txt,--links $(HOLD)/sessions/shift.links.json) \
	    || { rm -f $(HOLD)/hold_cause.txt; exit 1; }; \
	{ echo; cat $(HOLD)/scan_chains.txt; } >> $(HOLD)/hold_cause.txt; \
	echo "hold_cause: wall time $$(( $$(date +%s) - start )) s"
	@cat $(HOLD)/hold_cause.txt

# ----------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------

# All must fail. A copy of the netlist whose hold buffers are renamed:
#   FAIL no cell of .../no_buffers.v matches the hold buffer names ...
# The parasitics cut after their first 2,000 nets:
#   FAIL ... driven nets have no parasitics, first ...
# A copy of the netlist whose first scan input is moved onto scan_en:
#   FAIL chain ... stops at ...
# The chain walk of the real netlist less one link:
#   FAIL the link classes sum to ...
hold-cause-bad: $(HOLD_SCRIPT) $(HOLD_CHAINS) $(HOLD_LINKS)
	@rm -rf $(HOLD)/bad && mkdir -p $(HOLD)/bad
	sed -E 's/\b(eco_)?hold([0-9]+)\b/\1repair\2/g' $(HOLD_NETLIST) > $(HOLD)/bad/no_buffers.v
	! grep -qE '\b(eco_)?hold[0-9]+\b' $(HOLD)/bad/no_buffers.v
	if $(call hold_session,$(HOLD)/bad/no_buffers,func,$(HOLD)/bad/no_buffers.v,$(HOLD_SPEF)); then \
	    echo "hold-cause-bad: a netlist without hold buffers passed"; exit 1; fi
	@grep -h '^FAIL no cell of .* matches the hold buffer names' $(HOLD)/bad/no_buffers.log
	awk '/^\*D_NET/ { nets++ } nets <= 2000' $(HOLD_SPEF) > $(HOLD)/bad/cut.spef
	if $(call hold_session,$(HOLD)/bad/cut_spef,func,$(HOLD_NETLIST),$(HOLD)/bad/cut.spef); then \
	    echo "hold-cause-bad: parasitics cut short passed"; exit 1; fi
	@grep -h '^FAIL .* driven nets have no parasitics' $(HOLD)/bad/cut_spef.log
	sed -E '0,/\.SI\([^)]*\)/s//.SI(scan_en)/' $(HOLD_NETLIST) > $(HOLD)/bad/broken_chain.v
	! cmp -s $(HOLD_NETLIST) $(HOLD)/bad/broken_chain.v
	if $(call chain_session,$(HOLD)/bad/broken_chain,$(HOLD)/bad/broken_chain.v); then \
	    echo "hold-cause-bad: a broken scan chain passed"; exit 1; fi
	@grep -h '^FAIL chain .* stops at' $(HOLD)/bad/broken_chain.log
	$(call chain_session,$(HOLD)/bad/chains,$(HOLD_NETLIST))
	awk -F '\t' '$$2 == "link" && !cut { cut = 1; next } { print }' $(HOLD)/bad/chains.chains.tsv \
	    > $(HOLD)/bad/unsummed.chains.tsv
	cp $(HOLD)/bad/chains.clock_cells.tsv $(HOLD)/bad/unsummed.clock_cells.tsv
	if $(call chain_table,$(HOLD)/bad/unsummed,$(HOLD)/bad/unsummed.txt,) > $(HOLD)/bad/unsummed.log 2>&1; then \
	    echo "hold-cause-bad: link classes short of the link count passed"; exit 1; fi
	@grep -h '^FAIL the link classes sum to' $(HOLD)/bad/unsummed.log

# ----------------------------------------------------------------------
# Top and targets
# ----------------------------------------------------------------------

.PHONY: hold-cause-ffe_array hold-cause-bad-ffe_array hold-targets hold-targets-bad

hold-cause-ffe_array:
	$(MAKE) --no-print-directory HOLD_LEVEL=ffe_array hold-cause

hold-cause-bad-ffe_array:
	$(MAKE) --no-print-directory HOLD_LEVEL=ffe_array hold-cause-bad

# Release 1.5 targets: 250 hold buffers in the tile, and on the scan links
# between flops at most a quarter of release 1.4's (579 in the tile and
# 721 at the top, run 030).
HOLD_TARGET_TILE  := 250
HOLD_TARGET_SCAN  := ffe_lane:144 ffe_array:180
HOLD_TARGETS      := tests/hold/hold_targets.py

# $(call hold_targets,TILE_LIMIT,SCAN_LIMITS)
hold_targets = python3 $(HOLD_TARGETS) \
    --level ffe_lane $(BUILD)/checks/hold/hold_cause.txt $(1) $(patsubst ffe_lane:%,%,$(filter ffe_lane:%,$(2))) \
    --level ffe_array $(BUILD)/checks/hold_ffe_array/hold_cause.txt - $(patsubst ffe_array:%,%,$(filter ffe_array:%,$(2)))

hold-targets: $(HOLD_TARGETS)
	$(call hold_targets,$(HOLD_TARGET_TILE),$(HOLD_TARGET_SCAN))

# Limits below zero must fail at every count checked.
hold-targets-bad: $(HOLD_TARGETS)
	@if $(call hold_targets,-1,ffe_lane:-1 ffe_array:-1) > $(BUILD)/checks/hold/targets_bad.log; then \
	    echo "hold-targets-bad: limits below zero passed"; exit 1; fi
	@cat $(BUILD)/checks/hold/targets_bad.log
	@test $$(grep -c '^FAIL ' $(BUILD)/checks/hold/targets_bad.log) -eq 3 \
	    || { echo "hold-targets-bad: not every limit failed"; exit 1; }
