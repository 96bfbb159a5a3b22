# ----------------------------------------------------------------------
# eco.mk: metal-only functional ECO variants and their judging
# ----------------------------------------------------------------------

# A variant is built under ECO_DIR with the layout of a build folder of
# its own, so that the base rules make its GDS, views, hand-off files and
# flat timing when called with BUILD=$(ECO_DIR). Nothing here runs unless
# an eco target is asked for.
ECO      ?= tests/cases/eco_sat_sticky
ECO_NAME ?= $(notdir $(ECO))
ECO_DIR  := $(BUILD)/eco/$(ECO_NAME)

# Change list of each level. A level without one keeps its base layout,
# and is still re-merged and judged with the tile's ECO views.
ECO_LIST_ffe_lane  ?= $(wildcard $(ECO)/ffe_lane.eco)
ECO_LIST_ffe_array ?= $(wildcard $(ECO)/ffe_array.eco)
ECO_PATCHES        ?= $(sort $(wildcard $(ECO)/*.patch))
# Bench defines of the variant, one a line in the case's bench.defines
ECO_DEFINES ?= $(if $(wildcard $(ECO)/bench.defines),$(strip $(shell sed 's/#.*//' $(ECO)/bench.defines)))

# Only the demonstration of a bad list may set this to 1.
ECO_ALLOW_BASE ?= 0

ECO_LEVELS     := ffe_lane ffe_array
ECO_BASE_ffe_lane  := $(BUILD)/ffe_lane/final.odb
ECO_BASE_ffe_array := $(BUILD)/ffe_array/10_final.odb
ECO_TILE_LEF       := $(BUILD)/ffe_array/tile/ffe_lane.lef
ECO_FINAL_ffe_lane  := final
ECO_FINAL_ffe_array := 10_final

# Sign-off of a variant. ECO_SIGNOFF_ONLY narrows it while working. The
# tile's own bench takes the first bench define, which is the tile's.
# $(call eco_signoff,LEVEL,NAME,OUT,OPTIONS)
ECO_SIGNOFF_ONLY ?=
eco_signoff = $(SIGNOFF) run signoff/$(1).toml -D variant=eco -D eco=$(2) -D build=$(BUILD) \
              $(if $(filter ffe_lane%,$(1)),-D bench_define=$(or $(firstword $(ECO_DEFINES)),ECO_NONE)) \
              --out $(3) -j $(SIGNOFF_JOBS) $(4)

.PHONY: eco eco-rtl eco-layout eco-views eco-signoff-ffe_lane eco-signoff-ffe_array \
        eco-signoff-ffe_lane_4g25 eco-signoff-ffe_array_4g25 \
        eco-frozen-ffe_lane eco-frozen-ffe_array eco-equiv-ffe_lane eco-equiv-ffe_array eco-levels \
        eco-flat-timing eco-chains-ffe_lane eco-chains-ffe_array eco-shift-ffe_lane eco-shift-ffe_array \
        eco-bad-unnamed-si eco-bad-si eco-bad-base eco-bad-move eco-summary eco-rehearsal

eco: eco-views

# ----------------------------------------------------------------------
# Changed RTL and its synthesis
# ----------------------------------------------------------------------

# The patches apply to a copy, and the design files of each level name
# the copy in place of rtl/.
ECO_SOURCE := $(ECO_DIR)/source

$(ECO_SOURCE)/patched: $(wildcard rtl/*.sv) $(ECO_PATCHES)
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl $(ECO_SOURCE)/rtl
	for patch in $(ECO_PATCHES); do patch -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	touch $@

$(ECO_DIR)/designs/%.json: $(ECO_SOURCE)/patched
	@mkdir -p $(@D)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    swap = lambda files: [sys.argv[3] + "/" + name if name.startswith("rtl/") else name for name in files]; \
	    design["files"] = swap(design["files"]); design["bench"]["files"] = swap(design["bench"]["files"]); \
	    design["bench"]["defines"] = sys.argv[4].split(); json.dump(design, open(sys.argv[2], "w"), indent=2)' \
	    $(if $(filter ffe_lane,$*),designs/ffe_lane.json,design.json) $@ $(ECO_SOURCE) "$(ECO_DEFINES)"

# The 4.25 GBd grade's descriptions follow the variant's own.
$(ECO_DIR)/designs/ffe_lane_4g25.json: $(ECO_DIR)/designs/ffe_lane.json flow/common/grade_design.py
	$(call grade_design,$<,$@)

$(ECO_DIR)/designs/ffe_array_4g25.json: $(ECO_DIR)/designs/ffe_array.json flow/common/grade_design.py
	$(call grade_design,$<,$@)

eco-rtl: $(ECO_DIR)/designs/ffe_lane.json $(ECO_DIR)/designs/ffe_array.json \
         $(ECO_DIR)/designs/ffe_lane_4g25.json $(ECO_DIR)/designs/ffe_array_4g25.json

$(ECO_DIR)/ffe_lane/synth/ffe_lane.v: $(ECO_SOURCE)/patched tools/synth.tcl constraints/ffe_lane.func.sdc \
                                     constraints/core_clock.sdc
	$(call synthesize,ffe_lane,$(@D),constraints/ffe_lane.func.sdc,$(LANE_RTL:rtl/%=$(ECO_SOURCE)/rtl/%),)

$(ECO_DIR)/ffe_array/synth/ffe_array.v: $(ECO_SOURCE)/patched tools/synth.tcl constraints/ffe_array.func.sdc \
                                       constraints/core_clock.sdc
	$(call synthesize,ffe_array,$(@D),constraints/ffe_array.func.sdc,$(ARRAY_RTL:rtl/%=$(ECO_SOURCE)/rtl/%),ffe_lane)

# ----------------------------------------------------------------------
# Change lists on the base databases
# ----------------------------------------------------------------------

# The base layouts come from their own flows and are no prerequisites, so
# that no ECO target can start the base flow. A content stamp hashes them.
# $(call eco_level,LEVEL)
define eco_level
$(ECO_DIR)/$(1)/eco_base.stamp: FORCE
	$$(call flat_stamp,$(ECO_BASE_$(1)) $(if $(filter ffe_array,$(1)),$(ECO_TILE_LEF)) $(ECO_LIST_$(1)),$(ECO_ALLOW_BASE))

$(ECO_DIR)/$(1)/eco_base.odb: $(ECO_DIR)/$(1)/eco_base.stamp
	cp $(ECO_BASE_$(1)) $$@

$(ECO_DIR)/$(1)/$(ECO_FINAL_$(1)).odb: flow/eco/functional.tcl flow/$(1)/settings.tcl flow/$(1)/corners.tcl \
                                       $(ECO_DIR)/$(1)/eco_base.odb $(ECO_LIST_$(1))
	$(if $(ECO_LIST_$(1)),$$(call eco_changed,$(1)),$$(call eco_unchanged,$(1)))
endef

eco_changed = $(call layout_run,$(ECO_DIR)/$(1),flow/eco/functional.tcl,eco,ECO_LEVEL=$(1) \
                  ECO_LIST=$(ECO_LIST_$(1)) ECO_ALLOW_BASE=$(ECO_ALLOW_BASE) TILE_VIEWS=$(ECO_DIR)/ffe_lane/views)

# A level without a list takes its base files as they are.
eco_unchanged = cp $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(wildcard $(BUILD)/$(1)/final.spef) $(ECO_DIR)/$(1)/ \
                && cp $(ECO_DIR)/$(1)/eco_base.odb $@

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_level,$(level))))

# The top's variant is timed with the tile's ECO views, and its tile
# abstract is the base one, since pins and outline are kept.
$(ECO_DIR)/ffe_array/10_final.odb: $(ECO_DIR)/ffe_lane/views/ffe_lane.ss.lib $(ECO_DIR)/ffe_lane/views/ffe_lane.ff.lib

$(ECO_DIR)/ffe_array/tile/ffe_lane.lef: $(ECO_DIR)/ffe_array/eco_base.stamp
	@mkdir -p $(@D)
	cp $(ECO_TILE_LEF) $@

# ----------------------------------------------------------------------
# GDS, views and hand-off files
# ----------------------------------------------------------------------

# The base rules run on the variant's folder, with its final database
# taken as built so that nothing before it is remade.
eco_build = $(MAKE) --no-print-directory BUILD=$(ECO_DIR) -o $(ECO_DIR)/ffe_lane/final.odb \
            -o $(ECO_DIR)/ffe_array/10_final.odb -o $(ECO_DIR)/ffe_array/tile/ffe_lane.lef

$(ECO_DIR)/ffe_lane/views/ffe_lane.ss.lib $(ECO_DIR)/ffe_lane/views/ffe_lane.ff.lib &: $(ECO_DIR)/ffe_lane/final.odb
	$(eco_build) layout-ffe_lane views-ffe_lane

eco-layout: $(ECO_DIR)/ffe_lane/final.odb $(ECO_DIR)/ffe_array/10_final.odb

eco-views: $(ECO_DIR)/ffe_lane/views/ffe_lane.ss.lib $(ECO_DIR)/ffe_array/10_final.odb \
           $(ECO_DIR)/ffe_array/tile/ffe_lane.lef
	$(eco_build) layout-ffe_lane views-ffe_lane gds-ffe_array views-ffe_array

# ----------------------------------------------------------------------
# Sign-off of the variants
# ----------------------------------------------------------------------

# Each grade's tile runs first, since its top's levels check reads the
# tile's report. Each configuration has its own folder and run name.
eco-signoff-ffe_lane eco-signoff-ffe_lane_4g25: eco-signoff-%: eco-views $(ECO_DIR)/ffe_lane/synth/ffe_lane.v \
                                                $(ECO_DIR)/designs/%.json
	$(call eco_signoff,$*,$(ECO_NAME),$(ECO_DIR)/signoff/$*,$(ECO_SIGNOFF_ONLY:%=--only %) $(SIGNOFF_RECORD))

eco-signoff-ffe_array eco-signoff-ffe_array_4g25: eco-signoff-%: eco-views $(ECO_DIR)/ffe_array/synth/ffe_array.v \
                                                  $(ECO_DIR)/designs/%.json
	$(call eco_signoff,$*,$(ECO_NAME),$(ECO_DIR)/signoff/$*,$(ECO_SIGNOFF_ONLY:%=--only %) $(SIGNOFF_RECORD))

# Single judging steps, each with its own folder
eco-frozen-ffe_lane eco-equiv-ffe_lane: $(ECO_DIR)/ffe_lane/final.odb
eco-frozen-ffe_array eco-equiv-ffe_array: $(ECO_DIR)/ffe_array/10_final.odb
eco-equiv-ffe_lane: $(ECO_DIR)/ffe_lane/synth/ffe_lane.v
eco-equiv-ffe_array: $(ECO_DIR)/ffe_array/synth/ffe_array.v

$(foreach level,$(ECO_LEVELS),eco-frozen-$(level)): eco-frozen-%: $(ECO_DIR)/designs/%.json
	$(call eco_signoff,$*,$(ECO_NAME),$(ECO_DIR)/signoff/$*.frozen,--only frozen)

$(foreach level,$(ECO_LEVELS),eco-equiv-$(level)): eco-equiv-%: $(ECO_DIR)/designs/%.json
	$(call eco_signoff,$*,$(ECO_NAME),$(ECO_DIR)/signoff/$*.equiv,--only equiv)

eco-levels: eco-views $(ECO_DIR)/designs/ffe_array.json
	@test -s $(ECO_DIR)/signoff/ffe_lane/report.json \
	    || { echo "FAIL no sign-off of the tile variant, run make eco-signoff-ffe_lane"; exit 1; }
	$(call eco_signoff,ffe_array,$(ECO_NAME),$(ECO_DIR)/signoff/ffe_array.levels,--only levels)

# ----------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------

# Both modes at SS and FF, by the flat rules on the variant's folder
eco-flat-timing: eco-views
	$(eco_build) flat-timing flat-timing-941

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# The chains of the ECO netlists must equal those of the base layout in
# length and inversion, and the shift runs with the base's figures.
ECO_SCAN := $(ECO_DIR)/checks/scan

ECO_SCAN_BASE_ffe_lane  := $(BUILD)/ffe_lane/final.v
ECO_SCAN_BASE_ffe_array := $(BUILD)/ffe_array/final.v $(BUILD)/ffe_lane/final.v
ECO_SCAN_ffe_lane       := $(ECO_DIR)/ffe_lane/final.v
ECO_SCAN_ffe_array      := $(ECO_DIR)/ffe_array/final.v $(ECO_DIR)/ffe_lane/final.v
ECO_SCAN_DEFINES_ffe_array := SCAN_TOP

# $(call eco_chains,DIR,TOP,CHAINS,BASE_NETLISTS,NETLISTS)
define eco_chains
	@mkdir -p $(1)/stated
	python3 $(SCAN_TRACE) --top $(2) --chains $(3) --include $(1)/stated/chains.svh $(4) > $(1)/stated/chains.log \
	    || { cat $(1)/stated/chains.log; exit 1; }
	python3 $(SCAN_TRACE) --top $(2) --chains $(3) --include $(1)/chains.svh $(5) > $(1)/chains.log \
	    || { cat $(1)/chains.log; exit 1; }
	@diff $(1)/stated/chains.log $(1)/chains.log > $(1)/chains.diff \
	    || { echo "FAIL $(2) chains differ from the base layout's:"; grep '^[<>]' $(1)/chains.diff; exit 1; }
	@echo "$(2): $(3) chains as in the base layout"
endef

# The final netlists hold fill and tap cells of every Vt, which have no
# model but the RVT one. They have no pins, so the shift runs without them.
# $(call eco_shift_files,DIR,NETLISTS)
define eco_shift_files
	@mkdir -p $(1)/netlists
	for netlist in $(2); do \
	    sed -E '/^ *(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_\w+ \S+ \(\);$$/d' $$netlist \
	        > $(1)/netlists/$$(basename $$(dirname $$netlist)).v || exit 1; \
	done
	$(call sim_file_list,$(1)/files.f,$(CELL_MODELS),$(1)/stated,$(foreach netlist,$(2),$(1)/netlists/$(notdir $(patsubst %/,%,$(dir $(netlist)))).v) $(SCAN_BENCH))
endef

eco-chains-ffe_lane: $(ECO_DIR)/ffe_lane/final.odb $(SCAN_TRACE)
	$(call eco_chains,$(ECO_SCAN)/ffe_lane,ffe_lane,$(SCAN_CHAINS_ffe_lane),$(ECO_SCAN_BASE_ffe_lane),$(ECO_SCAN_ffe_lane))

eco-chains-ffe_array: eco-layout $(SCAN_TRACE)
	$(call eco_chains,$(ECO_SCAN)/ffe_array,ffe_array,$(SCAN_CHAINS_ffe_array),$(ECO_SCAN_BASE_ffe_array),$(ECO_SCAN_ffe_array))

$(foreach level,$(ECO_LEVELS),eco-shift-$(level)): eco-shift-%: eco-chains-% $(SCAN_BENCH) $(OTHER_MODELS)
	$(call eco_shift_files,$(ECO_SCAN)/$*,$(ECO_SCAN_$*))
	$(call simulate,$(ECO_SCAN)/$*/shift.log,$(SCAN_TOP),$(ECO_SCAN)/$*/files.f,$(SIM_NETLIST) $(ECO_SCAN_DEFINES_$*:%=$(SIM_DEFINE)%))

# ----------------------------------------------------------------------
# Bad change lists
# ----------------------------------------------------------------------

# A list that moves a scan input must fail the chain checks. It names the
# pin, so the script lets it through:
#   FAIL ffe_lane chains differ from the base layout's
#   scan_shift_tb: FAIL chain 0, 256 of 256 bits wrong
ECO_BAD_SI   := $(ECO)/bad_si.ffe_lane.eco
ECO_BAD_MOVE := $(ECO)/bad_move.ffe_lane.eco
ECO_BAD      := $(BUILD)/eco/$(ECO_NAME)-bad

eco_bad = $(MAKE) --no-print-directory ECO=$(ECO) ECO_NAME=$(ECO_NAME)-$(1) ECO_LIST_ffe_lane=$(2) \
          ECO_ALLOW_BASE=$(3)

eco-bad-si: $(SCAN_TRACE) $(SCAN_BENCH) $(OTHER_MODELS)
	@mkdir -p $(ECO_BAD)
	$(call eco_bad,bad_si,$(ECO_BAD_SI),0) $(BUILD)/eco/$(ECO_NAME)-bad_si/ffe_lane/final.odb
	if $(call eco_bad,bad_si,$(ECO_BAD_SI),0) eco-chains-ffe_lane > $(ECO_BAD)/si_chains.log 2>&1; \
	    then echo "eco-bad-si: the chain walk passed a moved scan input"; exit 1; fi
	@grep -h "^FAIL ffe_lane chains differ\|^[<>]" $(ECO_BAD)/si_chains.log
	$(call eco_shift_files,$(BUILD)/eco/$(ECO_NAME)-bad_si/checks/scan/ffe_lane,$(BUILD)/eco/$(ECO_NAME)-bad_si/ffe_lane/final.v)
	$(call simulate_fails,$(ECO_BAD)/si_shift.log,$(SCAN_TOP),$(BUILD)/eco/$(ECO_NAME)-bad_si/checks/scan/ffe_lane/files.f,$(SIM_NETLIST))

# The same list without its scan line must be refused by the script:
#   eco: FAIL held pin ... is driven by {...} before, {...} after, and the list doesn't name it
eco-bad-unnamed-si:
	@mkdir -p $(ECO_BAD)
	grep -v '^scan ' $(ECO_BAD_SI) > $(ECO_BAD)/unnamed_si.eco
	! cmp -s $(ECO_BAD_SI) $(ECO_BAD)/unnamed_si.eco
	if $(call eco_bad,unnamed_si,$(ECO_BAD)/unnamed_si.eco,0) $(BUILD)/eco/$(ECO_NAME)-unnamed_si/ffe_lane/final.odb \
	    > $(ECO_BAD)/unnamed_si.log 2>&1; then echo "eco-bad-unnamed-si: the script passed a moved scan input"; exit 1; fi
	@grep -h "eco: FAIL held pin" $(ECO_BAD)/unnamed_si.log

# A list that moves a cell is refused unless the base layers may change,
# and with that allowed its layout must fail [frozen]:
#   eco: FAIL line N: move changes the base layers
#   FAIL  frozen       5 of 7 items passed
eco-bad-base:
	@mkdir -p $(ECO_BAD)
	if $(call eco_bad,bad_base,$(ECO_BAD_MOVE),0) $(BUILD)/eco/$(ECO_NAME)-bad_base/ffe_lane/final.odb \
	    > $(ECO_BAD)/bad_base.log 2>&1; then echo "eco-bad-base: the script passed a moved cell"; exit 1; fi
	@grep -h "eco: FAIL .*base layers" $(ECO_BAD)/bad_base.log

eco-bad-move:
	@mkdir -p $(ECO_BAD)
	$(call eco_bad,bad_move,$(ECO_BAD_MOVE),1) $(BUILD)/eco/$(ECO_NAME)-bad_move/ffe_lane/final.odb \
	    $(BUILD)/eco/$(ECO_NAME)-bad_move/designs/ffe_lane.json
	if $(call eco_signoff,ffe_lane,$(ECO_NAME)-bad_move,$(ECO_BAD)/move_frozen,--only frozen) \
	    > $(ECO_BAD)/move_frozen.log 2>&1; then echo "eco-bad-move: [frozen] passed a moved cell"; exit 1; fi
	@python3 -c 'import json, sys; check = json.load(open(sys.argv[1]))["checks"]["frozen"]; \
	    print("frozen:", check["status"]); sys.exit(check["status"] != "fail")' $(ECO_BAD)/move_frozen/report.json
	@grep -h "frozen" $(ECO_BAD)/move_frozen.log | head -5

# ----------------------------------------------------------------------
# Rehearsal
# ----------------------------------------------------------------------

# Cells used, nets re-routed and slack of each level, and flat timing
# before and after
eco-summary:
	@for level in $(ECO_LEVELS); do \
	    echo "== $$level"; \
	    cat $(ECO_DIR)/$$level/reports/eco.rpt 2>/dev/null || echo "no change list, base layout kept"; \
	    for run in $(BUILD)/signoff/$$level $(ECO_DIR)/signoff/$$level $(BUILD)/signoff/$${level}_4g25 \
	               $(ECO_DIR)/signoff/$${level}_4g25; do \
	        python3 -c 'import json, sys; figures = json.load(open(sys.argv[1] + "/report.json"))["figures"]; \
	            print(sys.argv[1], "verdict", json.load(open(sys.argv[1] + "/report.json"))["verdict"], \
	                  "setup", figures.get("setup_slack_ns"), "hold", figures.get("hold_slack_ns"))' $$run 2>/dev/null \
	        || echo "$$run: no sign-off report"; \
	    done; \
	done
	@echo "== flat, base then ECO"
	@for case in func_SS func_FF shift_SS shift_FF 941_func_SS 941_func_FF 941_shift_SS 941_shift_FF; do \
	    for flat in $(BUILD)/flat $(ECO_DIR)/flat; do \
	        if [ -s $$flat/checks/timing_$$case.log ]; then echo "$$flat: $$(tail -1 $$flat/checks/timing_$$case.log)"; \
	        else echo "$$flat: no $$case run"; fi; \
	    done; \
	done

# Every step runs even after a failure, and the last line counts them.
# The variants' sign-offs record their figures in runs/signoff.csv, which
# has no row for them before the first rehearsal, so their record check
# would fail and the top's levels check with it.
ECO_RECORD ?= --record
ECO_STEPS  := eco-views eco-signoff-ffe_lane eco-signoff-ffe_array eco-signoff-ffe_lane_4g25 \
             eco-signoff-ffe_array_4g25 eco-flat-timing \
             eco-chains-ffe_lane eco-shift-ffe_lane eco-chains-ffe_array eco-shift-ffe_array \
             eco-bad-si eco-bad-unnamed-si eco-bad-base eco-bad-move

eco-rehearsal:
	@mkdir -p $(ECO_DIR)/steps
	@passed=0; failed=0; failures=""; \
	for step in $(ECO_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ECO=$(ECO) SIGNOFF_RECORD=$(ECO_RECORD) $$step \
	      > $(ECO_DIR)/steps/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); verdict=PASS; \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; verdict=FAIL; \
	  fi; \
	  echo "$$verdict $$step, $$(( $$(date +%s) - start )) s"; \
	  grep -h "^SIGNOFF\|^[A-Z]* *\(frozen\|equiv\|levels\) \|^FAIL \|^eco:\|^flat_timing:\|chains as in\|^scan_shift_tb: \(PASS\|FAIL\)\|^frozen:" \
	      $(ECO_DIR)/steps/$$step.log | tail -8 | sed 's/^/    /'; \
	done; \
	$(MAKE) --no-print-directory ECO=$(ECO) eco-summary > $(ECO_DIR)/steps/summary.log 2>&1; \
	echo "summary in $(ECO_DIR)/steps/summary.log"; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "eco-rehearsal: $$passed passed, $$failed failed"; \
	[ "$$failed" -eq 0 ]
