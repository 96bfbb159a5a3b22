# ----------------------------------------------------------------------
# handoff.mk: self-contained SDC by mode and corner, and its check
# ----------------------------------------------------------------------

HANDOFF_MODES     := func shift
HANDOFF_CORNERS   := ss tt ff
HANDOFF_LEVELS    := ffe_lane ffe_array

# Speed grades by sign-off suffix and core period in ps
HANDOFF_GRADES      := 5g0 4g25
HANDOFF_SUFFIX_5g0  :=
HANDOFF_SUFFIX_4g25 := _4g25
HANDOFF_PERIOD_5g0  := 800
HANDOFF_PERIOD_4g25 := 941
HANDOFF_TIMEOUT   ?= 900

# The layout tool's clock arrivals differ from sign-off's timer by up to
# 0.3 ps, and it may take another register as the nearest to the mean, so
# slacks in ps are allowed this far from the signed-off ones.
HANDOFF_TOLERANCE ?= 3

# $(call handoff_files,LEVEL)
handoff_files = $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),\
    $(HANDOFF_CORNERS:%=$(BUILD)/$(1)/views/$(1)$(HANDOFF_SUFFIX_$(grade)).$(mode).%.sdc)))
HANDOFF_SDC_ffe_lane  := $(call handoff_files,ffe_lane)
HANDOFF_SDC_ffe_array := $(call handoff_files,ffe_array)

# Layout, parasitics and netlist of each level
HANDOFF_DB_ffe_lane       := $(BUILD)/ffe_lane/final.odb
HANDOFF_DB_ffe_array      := $(BUILD)/ffe_array/10_final.odb
HANDOFF_NETLIST_ffe_lane  := $(BUILD)/ffe_lane/final.v
HANDOFF_NETLIST_ffe_array := $(BUILD)/ffe_array/final.v
handoff_spef_ffe_lane      = $(BUILD)/ffe_lane/views/ffe_lane.$(1).spef
handoff_spef_ffe_array     = $(BUILD)/ffe_array/views/ffe_array.$(1).spef

# The top is timed with the tile's view of the same corner.
HANDOFF_TILE_VIEWS := $(BUILD)/ffe_lane/views
handoff_tile_ffe_lane  =
handoff_tile_ffe_array = $(HANDOFF_TILE_VIEWS)/ffe_lane.$(1).lib

.PHONY: handoff-sdc-ffe_lane handoff-sdc-ffe_array check-handoff-sdc test-check-handoff-sdc

handoff-sdc-ffe_lane: $(HANDOFF_SDC_ffe_lane)
handoff-sdc-ffe_array: $(HANDOFF_SDC_ffe_array)

# Both levels' views include these.
views-ffe_lane: $(HANDOFF_SDC_ffe_lane)
views-ffe_array: $(HANDOFF_SDC_ffe_array)

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# The layout tool's own extraction gives 10 to 12% more wire capacitance
# than the extraction that sign-off makes, and the hand-off SDC checks
# below missed the signed-off setup slack by up to 6 ps on it. The hand-off
# SPEF is therefore extracted as sign-off does, by OpenROAD from the final
# DEF with the platform's via resistances. The kit's rules have one corner,
# so each corner's file holds the same parasitics under its own name.
HANDOFF_DEF_ffe_lane   := $(BUILD)/ffe_lane/final.def
HANDOFF_DEF_ffe_array  := $(BUILD)/ffe_array/final.def
HANDOFF_LEFS_ffe_lane  :=
HANDOFF_LEFS_ffe_array := $(BUILD)/ffe_array/tile/ffe_lane.lef

# $(call handoff_spef_rules,LEVEL)
define handoff_spef_rules
$(BUILD)/$(1)/views/handoff/$(1).spef: flow/views/extract.tcl $(HANDOFF_DEF_$(1)) $(HANDOFF_LEFS_$(1))
	@mkdir -p $$(@D)
	EXTRACT_DEF=$(HANDOFF_DEF_$(1)) EXTRACT_LEFS="$(HANDOFF_LEFS_$(1))" EXTRACT_SPEF=$$@ \
	    openroad -no_splash -exit -threads $(THREADS) flow/views/extract.tcl > $$(@D)/extract.log 2>&1 \
	    || { tail -20 $$(@D)/extract.log; exit 1; }
	@grep -h "^extract:" $$(@D)/extract.log

$(BUILD)/$(1)/views/$(1).%.spef: $(BUILD)/$(1)/views/handoff/$(1).spef
	cp $$< $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_spef_rules,$(level))))

# ----------------------------------------------------------------------
# Generation
# ----------------------------------------------------------------------

# The grade sets the core period through the variable that the
# constraints read.
# $(call handoff_sdc_rule,LEVEL,MODE,CORNER,GRADE)
define handoff_sdc_rule
$(BUILD)/$(1)/views/handoff/$(1)$(HANDOFF_SUFFIX_$(4)).$(2).$(3).stamp: flow/views/handoff_sdc.tcl \
        flow/$(1)/settings.tcl flow/$(1)/corners.tcl constraints/$(1).$(2).sdc constraints/core_clock.sdc \
        $(HANDOFF_DB_$(1)) $(call handoff_spef_$(1),$(3)) $(call handoff_tile_$(1),$(3)) FORCE
	$$(call stamp,$(TOOL_VERSIONS) $(HANDOFF_PERIOD_$(4)))

$(BUILD)/$(1)/views/$(1)$(HANDOFF_SUFFIX_$(4)).$(2).$(3).sdc: $(BUILD)/$(1)/views/handoff/$(1)$(HANDOFF_SUFFIX_$(4)).$(2).$(3).stamp
	$$(call layout_run,$(BUILD)/$(1),flow/views/handoff_sdc.tcl,handoff_sdc_$(4)_$(2)_$(3),\
	    CORE_PERIOD_PS=$(HANDOFF_PERIOD_$(4)) HANDOFF_LOG=handoff_sdc_$(4)_$(2)_$(3) HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
	    HANDOFF_DB=$(HANDOFF_DB_$(1)) HANDOFF_SPEF=$(call handoff_spef_$(1),$(3)) HANDOFF_SDC=$$@ \
	    TILE_VIEWS=$(HANDOFF_TILE_VIEWS))
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner),$(grade)))))))

# ----------------------------------------------------------------------
# Check against sign-off
# ----------------------------------------------------------------------

# The timer reads the hand-off files alone and must give the worst slacks
# of the mode and corner that the grade's sign-off signed off, from
# build/signoff/NAME/report.json, so it runs after the sign-off steps of
# make signoff.
# $(call handoff_check,LEVEL,MODE,CORNER,SDC,LOG[,GRADE])
handoff_check = CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_SDC=$(4) \
    CHECK_TOLERANCE=$(HANDOFF_TOLERANCE) CHECK_REPORT=$(BUILD)/signoff/$(1)$(HANDOFF_SUFFIX_$(or $(6),5g0))/report.json \
    CHECK_NETLIST=$(HANDOFF_NETLIST_$(1)) CHECK_SPEF=$(call handoff_spef_$(1),$(3)) \
    CHECK_TILE_LIB=$(call handoff_tile_$(1),$(3)) \
    timeout $(HANDOFF_TIMEOUT) sta -no_splash -exit tests/views/check_sdc.tcl > $(5) 2>&1

HANDOFF_CHECKS := $(BUILD)/checks/handoff_sdc
HANDOFF_CASES  := $(foreach grade,$(HANDOFF_GRADES),$(foreach level,$(HANDOFF_LEVELS),\
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(level).$(mode).%.$(grade)))))

# $(call handoff_case,LEVEL,MODE,CORNER,GRADE)
handoff_case = \
    if $(call handoff_check,$(1),$(2),$(3),$(BUILD)/$(1)/views/$(1)$(HANDOFF_SUFFIX_$(4)).$(2).$(3).sdc,$(HANDOFF_CHECKS)/$(1).$(2).$(3).$(4).log,$(4)); \
    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
    if grep -q "^PASS \|^FAIL " $(HANDOFF_CHECKS)/$(1).$(2).$(3).$(4).log; \
    then grep -h "^PASS \|^FAIL " $(HANDOFF_CHECKS)/$(1).$(2).$(3).$(4).log | sed 's/$$/, $(4)/'; \
    else echo "FAIL $(1) $(2) $(3) $(4) no verdict, see $(HANDOFF_CHECKS)/$(1).$(2).$(3).$(4).log"; fi;

# Every case runs, and the last line counts them. A case that prints no
# verdict, such as one that timed out, counts as failed.
check-handoff-sdc: $(HANDOFF_SDC_ffe_lane) $(HANDOFF_SDC_ffe_array)
	@mkdir -p $(HANDOFF_CHECKS)
	@passed=0; failed=0; \
	$(foreach case,$(HANDOFF_CASES),$(call handoff_case,$(word 1,$(subst ., ,$(case))),$(word 2,$(subst ., ,$(case))),$(word 3,$(subst ., ,$(case))),$(word 4,$(subst ., ,$(case))))) \
	echo "check-handoff-sdc: $$passed passed, $$failed failed"; \
	[ "$$failed" -eq 0 ]

# A copy of the tile's functional FF constraints with the sample input
# budget raised by 200 ps must fail, since the sample path then sets the
# worst setup slack:
#   FAIL ffe_lane func ff setup 222.7 ps (signed off 349.6) ...
HANDOFF_BAD := $(HANDOFF_CHECKS)/bad

test-check-handoff-sdc: $(BUILD)/ffe_lane/views/ffe_lane.func.ff.sdc
	@mkdir -p $(HANDOFF_BAD)
	awk '/^set_input_delay .*adc_data/ { for (i = 1; i < NF; i++) if ($$i == "-max") $$(i + 1) = sprintf("%.3f", $$(i + 1) + 200) } { print }' \
	    $< > $(HANDOFF_BAD)/ffe_lane.func.ff.sdc
	! cmp -s $< $(HANDOFF_BAD)/ffe_lane.func.ff.sdc
	if $(call handoff_check,ffe_lane,func,ff,$(HANDOFF_BAD)/ffe_lane.func.ff.sdc,$(HANDOFF_BAD)/adc_late.log); \
	then echo "test-check-handoff-sdc: the check passed a bad input"; exit 1; fi
	@grep -h "^FAIL ffe_lane func ff setup" $(HANDOFF_BAD)/adc_late.log
