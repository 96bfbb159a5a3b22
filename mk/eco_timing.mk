# ----------------------------------------------------------------------
# eco_timing.mk: timing ECO on a routed database
# ----------------------------------------------------------------------

# Blocks that each level's extraction reads beside the kit, and the tile
# views that time the top, which hold each tile pin to its budget
ECO_TIMING_LEFS_ffe_lane  :=
ECO_TIMING_LEFS_ffe_array  = $(BUILD)/ffe_array/tile/ffe_lane.lef
ECO_TIMING_VIEWS           = $(BUILD)/ffe_array/budget_views

# Every ECO is judged on a fresh extraction by hold at FF and SS in both
# modes and setup at SS in functional mode.
ECO_TIMING_CHECKS := func:ss func:ff shift:ff func:ss:hold shift:ss:hold

# Hold buffers keep off the pins of the paths at SS in this mode whose
# slack lies less than the guard in ps above the setup margin.
ECO_TIMING_GUARD_MODE  := func
ECO_TIMING_SETUP_GUARD ?= 35

# One session a mode and corner, each on the database that the one
# before wrote. Each session exports its input as DEF, extracts it as
# sign-off does, lists the setup guard and repairs on that SPEF. The
# result is extracted again and checked, and every check runs before the
# recipe fails on a miss.
# $(call eco_timing,LEVEL,IN_ODB,OUT_ODB,SESSIONS,HOLD_MARGIN,SETUP_MARGIN,KIND,ENDPOINTS)
define eco_timing
	@rm -rf $(basename $(3)).eco && mkdir -p $(basename $(3)).eco
	@work=$(basename $(3)).eco; input=$(2); lists=""; step=0; \
	for session in $(4); do \
	    mode=$${session%%:*}; corner=$${session#*:}; check=$${corner#*:}; corner=$${corner%%:*}; \
	    [ "$$check" != "$$corner" ] || check=""; step=$$((step + 1)); name=$$step.$$mode.$$corner$${check:+.$$check}; \
	    ECO_IN=$$input ECO_DEF=$$work/$$step.in.def ECO_LOG=eco_export \
	        $(PNR) -exit -no_splash flow/eco/timing_export.tcl > $$work/$$step.export.log 2>&1 \
	        || { tail -20 $$work/$$step.export.log; exit 1; }; \
	    EXTRACT_DEF=$$work/$$step.in.def EXTRACT_LEFS="$(ECO_TIMING_LEFS_$(1))" EXTRACT_SPEF=$$work/$$step.in.spef \
	        openroad -no_splash -exit -threads $(THREADS) flow/views/extract.tcl > $$work/$$step.extract.log 2>&1 \
	        || { tail -20 $$work/$$step.extract.log; exit 1; }; \
	    ECO_LEVEL=$(1) ECO_MODE=$(ECO_TIMING_GUARD_MODE) ECO_SETUP_MARGIN=$(6) ECO_SETUP_GUARD=$(ECO_TIMING_SETUP_GUARD) ECO_IN=$$input \
	        ECO_SPEF=$$work/$$step.in.spef ECO_GUARD=$$work/$$step.guard ECO_LOG=eco_guard \
	        TILE_VIEWS=$(ECO_TIMING_VIEWS) $(PNR) -exit -no_splash -threads $(THREADS) flow/eco/timing_guard.tcl \
	        > $$work/$$step.guard.log 2>&1 || { tail -20 $$work/$$step.guard.log; exit 1; }; \
	    ECO_LEVEL=$(1) ECO_MODE=$$mode ECO_CORNER=$$corner ECO_CHECK=$$check ECO_KIND=$(7) ECO_HOLD_MARGIN=$(5) \
	        ECO_SETUP_GUARD=$(ECO_TIMING_SETUP_GUARD) ECO_PORT_HOLD_MARGIN=$(ECO_PORT_HOLD_$(1)) \
	        ECO_SETUP_MARGIN=$(6) ECO_ENDPOINTS="$(8)" ECO_IN=$$input ECO_OUT=$$work/$$name.odb \
	        ECO_GUARD=$$work/$$step.guard \
	        ECO_SPEF=$$work/$$step.in.spef ECO_LOG=eco_timing_$${mode}_$$corner TILE_VIEWS=$(ECO_TIMING_VIEWS) \
	        FLOW_BUILD=$(dir $(3)) $(PNR) -exit -no_splash -threads $(THREADS) flow/eco/timing.tcl \
	        > $$work/$$name.log 2>&1 || { grep "FAIL" $$work/$$name.log || tail -30 $$work/$$name.log; exit 1; }; \
	    grep -h "^eco_timing_" $$work/$$name.log; \
	    input=$$work/$$name.odb; lists="$$lists $$work/$$name.endpoints"; \
	done; \
	cp $$input $(3); cp $${input%.odb}.def $(basename $(3)).def; cp $${input%.odb}.v $(basename $(3)).v; \
	cat $$work/*.changes > $(basename $(3)).changes; \
	EXTRACT_DEF=$(basename $(3)).def EXTRACT_LEFS="$(ECO_TIMING_LEFS_$(1))" EXTRACT_SPEF=$$work/out.spef \
	    openroad -no_splash -exit -threads $(THREADS) flow/views/extract.tcl > $$work/out.extract.log 2>&1 \
	    || { tail -20 $$work/out.extract.log; exit 1; }; \
	failed=0; \
	for check in $(ECO_TIMING_CHECKS); do \
	    mode=$${check%%:*}; corner=$${check#*:}; kind=$${corner#*:}; corner=$${corner%%:*}; \
	    [ "$$kind" != "$$corner" ] || kind=""; tag=$$mode.$$corner$${kind:+.$$kind}; \
	    ECO_LEVEL=$(1) ECO_MODE=$$mode ECO_CORNER=$$corner ECO_CHECK=$$kind ECO_HOLD_MARGIN=$(5) ECO_SETUP_MARGIN=$(6) \
	        ECO_ENDPOINTS_FILES="$$lists" ECO_IN=$(3) ECO_SPEF=$$work/out.spef \
	        ECO_RESULT=$$work/check.$$tag.rpt ECO_LOG=eco_check_$${mode}_$$corner \
	        TILE_VIEWS=$(ECO_TIMING_VIEWS) $(PNR) -exit -no_splash -threads $(THREADS) flow/eco/timing_check.tcl \
	        > $$work/check.$$tag.log 2>&1 || failed=1; \
	    grep -h "^eco_check_" $$work/check.$$tag.log \
	        || { echo "eco_check_$$tag: FAIL no verdict, see $$work/check.$$tag.log"; failed=1; }; \
	done; \
	cat $$work/check.*.rpt > $(basename $(3)).timing; \
	exit $$failed
endef

# ----------------------------------------------------------------------
# On request
# ----------------------------------------------------------------------

# The ECO on any routed database, outside the build's stages, for example
#   make eco-timing ECO_TIMING_LEVEL=ffe_lane ECO_TIMING_IN=X.odb ECO_TIMING_OUT=Y.odb
ECO_TIMING_LEVEL        ?= ffe_array
ECO_TIMING_SESSIONS     ?= shift:ff func:ff
ECO_TIMING_HOLD_MARGIN  ?= 10
ECO_TIMING_SETUP_MARGIN ?= 0
ECO_TIMING_KIND         ?= base
ECO_TIMING_ENDPOINTS    ?=

.PHONY: eco-timing
eco-timing:
	@test -s "$(ECO_TIMING_IN)" || { echo "eco-timing: FAIL no routed database ECO_TIMING_IN=$(ECO_TIMING_IN)"; exit 1; }
	@test -n "$(ECO_TIMING_OUT)" || { echo "eco-timing: FAIL no ECO_TIMING_OUT"; exit 1; }
	$(call eco_timing,$(ECO_TIMING_LEVEL),$(ECO_TIMING_IN),$(ECO_TIMING_OUT),$(ECO_TIMING_SESSIONS),$(ECO_TIMING_HOLD_MARGIN),$(ECO_TIMING_SETUP_MARGIN),$(ECO_TIMING_KIND),$(ECO_TIMING_ENDPOINTS))

# ----------------------------------------------------------------------
# Base flows
# ----------------------------------------------------------------------

# Each level's base flow asks for the ECO by its sessions. Empty sessions
# leave the stage out, and the final stage then reads the routed database.
# Hold is repaired to 14 ps at FF in both modes: flat timing reads hold up
# to 2 ps under a level's own figure, and the layout tool's timer stands
# up to 1.2 ps from sign-off's on port paths, so 14 ps leaves 10 ps in both.
# $(call base_timing_eco,LEVEL,ROUTED_STAGE,SESSIONS,HOLD,SETUP,GUARD)
define base_timing_eco
$(1)_ECO_SESSIONS := $(3)
$(1)_FINAL_INPUT  := $$(if $$(strip $(3)),$(patsubst %_route,%_timing_eco,$(2)),$(2))

$(BUILD)/$(1)/$(patsubst %_route,%_timing_eco,$(2)).stamp: flow/eco/timing.tcl flow/eco/timing_open.tcl \
        flow/eco/timing_check.tcl flow/eco/timing_export.tcl flow/eco/timing_guard.tcl \
        flow/common/setup.tcl $(LAYOUT_HOOKS) \
        flow/views/extract.tcl flow/$(1)/settings.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc \
        $(BUILD)/$(1)/$(2).odb $(if $(filter ffe_array,$(1)),$(ECO_TIMING_VIEWS)/ffe_lane.ff.lib \
        $(ECO_TIMING_VIEWS)/ffe_lane.ss.lib) FORCE
	$$(call stamp,$(TOOL_VERSIONS) $(3) $(4) $(5) $(6) $(ECO_PORT_HOLD_$(1)))

$(BUILD)/$(1)/$(patsubst %_route,%_timing_eco,$(2)).odb: ECO_TIMING_SETUP_GUARD := $(6)
$(BUILD)/$(1)/$(patsubst %_route,%_timing_eco,$(2)).odb: $(BUILD)/$(1)/$(patsubst %_route,%_timing_eco,$(2)).stamp
	$$(call eco_timing,$(1),$(BUILD)/$(1)/$(2).odb,$$@,$(3),$(4),$(5),base,)

.PHONY: timing-eco-$(1)
timing-eco-$(1): $(BUILD)/$(1)/$(patsubst %_route,%_timing_eco,$(2)).odb
endef

# The tile: 30 hold buffers at shift FF lifted its sign-off hold from
# about 8 ps, and the setup margin of 20 ps leaves its 25 ps at SS alone.
# Its input ports carry hold budgets from the routed top, so their paths
# are read at SS as well, where the tile's skew is about 1.9 times that
# at FF while the budget stays.
$(eval $(call base_timing_eco,ffe_lane,8_route,shift:ff func:ff shift:ss:hold func:ss:hold,14,20,35))

# The top: the guard covers two BUFx2 hold buffers at SS, since an
# endpoint's repair may chain two before one pin (57.7 ps at SS on the
# cfg_tx_ready trunk in a trial of release 1.6, which took 19 endpoints
# 5 ps under the setup margin with a guard of one buffer's cost).
# Setup is repaired first, at SS, then hold at both FF modes. A setup
# margin of 21.5 ps left the cfg_ paths no room for their hold at shift FF
# (run 022), so the margin is the flow's 20 ps. A last shift session reads
# the setup guard again after the hold buffers of the first two, so that
# the input-port pass below spends the setup that they left, not the
# estimate of it. Hold at SS is repaired before it, since the tile pins'
# budgets bind at SS for the samples and scan_in in shift mode.
$(eval $(call base_timing_eco,ffe_array,9_route,func:ss shift:ff func:ff shift:ss:hold func:ss:hold shift:ff,14,20,60))

# Flat timing reads the top's input-port paths up to 5.1 ps under the
# top's own hold (run 022: 14.02 against 8.9 ps at shift FF), because its
# port budgets count from the mean over the tiles' registers too. Those
# paths are taken to 17 ps where their setup allows. In run 032 a step
# from 10 to 19 ps on the receive buffer's landing paths cost 3.5 times its
# hold gain in setup at SS, which took them to the margin.
ECO_PORT_HOLD_ffe_array := 17

ARRAY_FINAL_INPUT := $(ffe_array_FINAL_INPUT)
LANE_FINAL_INPUT  := $(ffe_lane_FINAL_INPUT)

# ----------------------------------------------------------------------
# Setup cost of moving gates to spares
# ----------------------------------------------------------------------

# Gates of the tile's worst setup path are moved by each distance in a
# scratch copy, their nets re-routed and the copy extracted and timed at
# SS. make move-cost prints the cost in ps per um of move.
MOVE_LEVEL     ?= ffe_lane
MOVE_DB        ?= $(BUILD)/ffe_lane/final.odb
MOVE_DEF       ?= $(BUILD)/ffe_lane/final.def
MOVE_DISTANCES ?= 5 10 15
MOVE_GATES     ?= 3
MOVE_DIR       := $(BUILD)/checks/move_cost

# $(call move_extract,DEF,SPEF,LOG)
move_extract = EXTRACT_DEF=$(1) EXTRACT_LEFS="$(ECO_TIMING_LEFS_$(MOVE_LEVEL))" EXTRACT_SPEF=$(2) \
    openroad -no_splash -exit -threads $(THREADS) flow/views/extract.tcl > $(3) 2>&1 || { tail -20 $(3); exit 1; }

.PHONY: move-cost
move-cost:
	@rm -rf $(MOVE_DIR) && mkdir -p $(MOVE_DIR)
	@$(call move_extract,$(MOVE_DEF),$(MOVE_DIR)/base.spef,$(MOVE_DIR)/base.extract.log)
	@for distance in $(MOVE_DISTANCES); do \
	    MOVE_LEVEL=$(MOVE_LEVEL) MOVE_DISTANCE=$$distance MOVE_GATES=$(MOVE_GATES) MOVE_OUT=$(MOVE_DIR)/d$$distance \
	        MOVE_DB=$(MOVE_DB) MOVE_SPEF=$(MOVE_DIR)/base.spef FLOW_BUILD=$(dir $(MOVE_DB)) \
	        $(PNR) -exit -no_splash -threads $(THREADS) tests/eco/move_cost.tcl > $(MOVE_DIR)/d$$distance.log 2>&1 \
	        || { grep FAIL $(MOVE_DIR)/d$$distance.log || tail -20 $(MOVE_DIR)/d$$distance.log; exit 1; }; \
	    $(call move_extract,$(MOVE_DIR)/d$$distance.def,$(MOVE_DIR)/d$$distance.spef,$(MOVE_DIR)/d$$distance.extract.log); \
	    base=$$(MOVE_LEVEL=$(MOVE_LEVEL) MOVE_DB=$(MOVE_DB) MOVE_SPEF=$(MOVE_DIR)/base.spef \
	        MOVE_GATES_FILE=$(MOVE_DIR)/d$$distance.gates MOVE_LABEL=0 \
	        $(PNR) -exit -no_splash tests/eco/move_time.tcl 2>&1 | awk '/^move_time: 0 path/ { print $$4 }'); \
	    test -n "$$base" || { echo "move-cost: FAIL no slack of the path before the move"; exit 1; }; \
	    MOVE_LEVEL=$(MOVE_LEVEL) MOVE_DB=$(MOVE_DIR)/d$$distance.odb MOVE_SPEF=$(MOVE_DIR)/d$$distance.spef \
	        MOVE_GATES_FILE=$(MOVE_DIR)/d$$distance.gates MOVE_LABEL=$$distance MOVE_BASE=$$base \
	        $(PNR) -exit -no_splash tests/eco/move_time.tcl > $(MOVE_DIR)/d$$distance.time.log 2>&1 \
	        || { grep FAIL $(MOVE_DIR)/d$$distance.time.log || tail -20 $(MOVE_DIR)/d$$distance.time.log; exit 1; }; \
	    grep -h "^move_cost: .* per um" $(MOVE_DIR)/d$$distance.time.log; \
	done
