# ----------------------------------------------------------------------
# hold.mk: endpoints and clock skew of the tile's hold buffers
# ----------------------------------------------------------------------

.PHONY: hold-cause hold-cause-bad

HOLD         := $(BUILD)/checks/hold
HOLD_SCRIPT  := tests/hold/hold_cause.tcl
HOLD_TABLE   := tests/hold/hold_cause.py
HOLD_TIMEOUT ?= 600

# Hold repair names its buffers hold<n> and the timing ECO eco_hold<n>.
HOLD_NAMES := ^(eco_)?hold[0-9]+$$

HOLD_CORNER  ?= ff
HOLD_NETLIST ?= $(BUILD)/ffe_lane/final.v
HOLD_DEF     ?= $(BUILD)/ffe_lane/final.def
HOLD_SPEF    ?= $(BUILD)/ffe_lane/views/ffe_lane.$(HOLD_CORNER).spef

# Sign-off times func and shift. The layout's own constraints (flow) time
# scan_en as data, and alone time the buffers on the scan_en tree.
HOLD_SIGNOFF_MODES := func shift
HOLD_MODES         := $(HOLD_SIGNOFF_MODES) flow

# $(call hold_session,OUT,MODE,NETLIST,SPEF)
define hold_session
HOLD_MODE=$(2) HOLD_CORNER=$(HOLD_CORNER) HOLD_NETLIST=$(3) HOLD_SPEF=$(4) HOLD_NAMES='$(HOLD_NAMES)' \
    HOLD_OUT=$(1) timeout $(HOLD_TIMEOUT) sta -no_splash -threads 1 -exit $(HOLD_SCRIPT) > $(1).log 2>&1
endef

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

# The layout comes from the tile's own flow, which must not start from
# here, so it is no prerequisite and the table is made anew on each call.
# The three sessions run side by side, one thread each.
hold-cause: $(HOLD_SCRIPT) $(HOLD_TABLE)
	@for file in $(HOLD_NETLIST) $(HOLD_DEF) $(HOLD_SPEF); do \
	    test -s $$file || { echo "FAIL missing input $$file"; exit 1; }; \
	done
	@rm -rf $(HOLD)/sessions $(HOLD)/hold_cause.txt && mkdir -p $(HOLD)/sessions
	@start=$$(date +%s); pids=""; failed=0; \
	for mode in $(HOLD_MODES); do \
	    $(call hold_session,$(HOLD)/sessions/$$mode,$$mode,$(HOLD_NETLIST),$(HOLD_SPEF)) & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for mode in $(HOLD_MODES); do \
	    grep -h "^hold_cause: \|^FAIL" $(HOLD)/sessions/$$mode.log \
	        || { echo "FAIL $$mode: no verdict, see $(HOLD)/sessions/$$mode.log"; failed=1; }; \
	done; \
	test $$failed = 0 || exit 1; \
	python3 $(HOLD_TABLE) --def $(HOLD_DEF) --names '$(HOLD_NAMES)' \
	    $(foreach mode,$(HOLD_MODES),--session $(mode)=$(HOLD)/sessions/$(mode)) \
	    --signoff $(HOLD_SIGNOFF_MODES) --links shift=$(HOLD)/sessions/shift.links.json \
	    --nominal-links $(HOLD)/sessions/shift.links_nominal.json \
	    --corner $(HOLD_CORNER) --output $(HOLD)/hold_cause.txt || exit 1; \
	echo "hold_cause: wall time $$(( $$(date +%s) - start )) s"
	@cat $(HOLD)/hold_cause.txt

# ----------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------

# Both must fail. A copy of the netlist whose hold buffers are renamed:
#   FAIL no cell of .../no_buffers.v matches the hold buffer names ...
# The parasitics cut after their first 2,000 nets:
#   FAIL ... driven nets have no parasitics, first ...
hold-cause-bad: $(HOLD_SCRIPT)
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
