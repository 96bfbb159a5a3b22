# ----------------------------------------------------------------------
# signoff.mk: whole sign-off of both levels and the project's checks
# ----------------------------------------------------------------------

.PHONY: signoff signoff-ffe_lane signoff-ffe_array signoff-ffe_lane_4g25 signoff-ffe_array_4g25 \
        grade-designs pictures

# SIGNOFF_RECORD=--record writes the figures to runs/signoff.csv.
SIGNOFF_RECORD ?=

# ----------------------------------------------------------------------
# Design descriptions of the 4.25 GBd grade
# ----------------------------------------------------------------------

# Each level's own description with the core clock at 0.941 ns, so that
# the grade's sign-off runs its benches, power and drop at that period.
GRADE_PERIOD_NS := 0.941
GRADE_DESIGNS   := $(BUILD)/designs/ffe_lane_4g25.json $(BUILD)/designs/ffe_array_4g25.json
grade_design     = python3 flow/common/grade_design.py $(1) $(2) --period-ns $(GRADE_PERIOD_NS)

$(BUILD)/designs/ffe_lane_4g25.json: designs/ffe_lane.json flow/common/grade_design.py
	$(call grade_design,$<,$@)

$(BUILD)/designs/ffe_array_4g25.json: design.json flow/common/grade_design.py
	$(call grade_design,$<,$@)

grade-designs: $(GRADE_DESIGNS)

# ----------------------------------------------------------------------
# Sign-off of each level and grade
# ----------------------------------------------------------------------

# Each grade's tile is signed off before its top, since the top's levels
# check reads the tile run of its grade.
signoff-ffe_lane signoff-ffe_lane_4g25: signoff-%: layout-ffe_lane views-ffe_lane grade-designs
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

signoff-ffe_array signoff-ffe_array_4g25: signoff-%: layout-ffe_array grade-designs
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------

PICTURE_LEFS    := $(BUILD)/ffe_lane/views/ffe_lane.lef
PICTURE_SESSION := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/picture.tcl

# The picture session only warns when it can't write, so the file is checked.
doc/images/ffe_lane.png: flow/common/picture.tcl $(BUILD)/ffe_lane/final.def
	@mkdir -p $(@D) && rm -f $@
	PICTURE_DEF=$(BUILD)/ffe_lane/final.def PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=0.2 \
	    $(PICTURE_SESSION) > $(BUILD)/ffe_lane/logs/picture.log 2>&1 || { tail -5 $(BUILD)/ffe_lane/logs/picture.log; exit 1; }
	@test -s $@ || { echo "FAIL no picture written to $@"; exit 1; }

doc/images/ffe_array.png: flow/common/picture.tcl $(BUILD)/ffe_array/final.def $(PICTURE_LEFS)
	@mkdir -p $(@D) && rm -f $@
	EXTRA_LEF=$(PICTURE_LEFS) PICTURE_DEF=$(BUILD)/ffe_array/final.def PICTURE_PNG=$(abspath $@) \
	    PICTURE_RESOLUTION=0.6 $(PICTURE_SESSION) > $(BUILD)/ffe_array/logs/picture.log 2>&1 \
	    || { tail -5 $(BUILD)/ffe_array/logs/picture.log; exit 1; }
	@test -s $@ || { echo "FAIL no picture written to $@"; exit 1; }

# The drop map comes from the last flat-ir-map, which must have run.
.PHONY: picture-ir
picture-ir:
	@test -s $(FLAT_IR_MAP) || { echo "FAIL no drop map at $(FLAT_IR_MAP), run make flat-ir-map"; exit 1; }
	cp $(FLAT_IR_MAP) doc/images/ffe_array_ir.png

pictures: doc/images/ffe_lane.png doc/images/ffe_array.png picture-ir

# ----------------------------------------------------------------------
# Sign-off run
# ----------------------------------------------------------------------

# Each level's sign-off, then the checks that the command does not make.
# Every step runs even after a failure, and the last line counts them.
SIGNOFF_STEPS := signoff-ffe_lane signoff-ffe_array signoff-ffe_lane_4g25 signoff-ffe_array_4g25 kept-layout kept-layout-bad \
                 power-whole power-breakdown test-power-breakdown \
                 timing-breakdown test-timing-breakdown tile-budgets test-tile-budgets test-budget-views flat-timing-941 test-flat-timing \
                 check-handoff-sdc test-check-handoff-sdc \
                 load-proof load-proof-bad cfg-proof cfg-proof-bad flat-timing flat-ir-map test-flat-ir-map \
                 flat-ir-941 scan-shift-ffe_lane scan-shift-ffe_array scan-capture scan-capture-bad \
                 scan-enable-ffe_lane scan-enable-ffe_array scan-enable-bad hold-cause hold-cause-bad \
                 hold-cause-ffe_array hold-cause-bad-ffe_array hold-targets hold-targets-bad reset-x-netlist \
                 check-final-ffe_array test-check-array-slvt-ffe_array check-final-ffe_lane \
                 test-check-tile-slvt-ffe_lane test-pins-table clocks-ffe_lane clocks-ffe_array \
                 handoff-tables test-handoff-tables spare-map test-spare-map move-cost pictures

signoff:
	@mkdir -p $(BUILD)/signoff_steps
	@passed=0; failed=0; failures=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(BUILD)/signoff_steps/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS $$step"; \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; echo "FAIL $$step"; \
	    tail -15 $(BUILD)/signoff_steps/$$step.log; \
	  fi; \
	  echo "   $$(( $$(date +%s) - start )) s"; \
	  grep -h "^SIGNOFF\|^FAIL \|^figures:" $(BUILD)/signoff_steps/$$step.log | tail -6; \
	done; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ "$$failed" -eq 0 ]
