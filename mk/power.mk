# ----------------------------------------------------------------------
# power.mk: workload power breakdown and register change counts
# ----------------------------------------------------------------------

.PHONY: power-changes power-breakdown test-power-breakdown

# Run whose sign-off the breakdown is read from, named in its tables
BREAKDOWN_RUN    ?= 040
BREAKDOWN_OUT    ?= doc/tables
BREAKDOWN_SCRIPT := flow/common/power_breakdown.py
BREAKDOWN_NAMES  := ffe_lane ffe_array ffe_lane_4g25 ffe_array_4g25

CHANGES_DIR     := $(BUILD)/power
CHANGES_MONITOR := tests/power/change_monitor.sv
CHANGES_BIN     := $(CHANGES_DIR)/obj/$(BENCH_TOP)
CHANGES         := $(CHANGES_DIR)/changes.tsv

# ----------------------------------------------------------------------
# Change counts of the workload run
# ----------------------------------------------------------------------

# The array testbench with the monitor bound in, in a folder of its own so
# that the plain bench stays as it is.
$(CHANGES_BIN): $(BENCH_RTL) $(BENCH_MODEL) $(BENCH_FILES) $(CHANGES_MONITOR) mk/power.mk design.json
	mkdir -p $(CHANGES_DIR)
	verilator --binary --timing -j 4 --top-module $(BENCH_TOP) -Wno-fatal -Wno-lint -Wno-style \
	  $(foreach define,$(BENCH_DEFINES),"+define+$(define)") \
	  --output-groups 4 --output-split-cfuncs 1000 \
	  --Mdir $(CHANGES_DIR)/obj -o $(BENCH_TOP) \
	  $(addprefix -v ,$(BENCH_CELLS)) $(BENCH_RTL) $(BENCH_MODEL) $(BENCH_FILES) $(CHANGES_MONITOR) \
	  > $(CHANGES_DIR)/build.log 2>&1 || { tail -30 $(CHANGES_DIR)/build.log; exit 1; }
	@touch $@

# The counts print after the simulator's finish line, so the verdict is
# read as the bench's own targets read it.
$(CHANGES): $(CHANGES_BIN)
	@$(CHANGES_BIN) +test=workload +period_ns=$(BENCH_PERIOD) > $(CHANGES_DIR)/workload.log 2>&1; \
	  verdict=$$(awk '/^- (.*: Verilog [$$]finish|S i m u l a t i o n)/ { exit } { last = $$0 } END { print last }' $(CHANGES_DIR)/workload.log); \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL\|%Error\|Assertion failed" $(CHANGES_DIR)/workload.log; then \
	    echo "FAIL workload with the change monitor (see $(CHANGES_DIR)/workload.log)"; exit 1; \
	  fi
	@{ printf 'instance\tgroup\tbits\tchanged\tcycles\n'; \
	   awk '$$1 == "CHANGE" { print $$2 "\t" $$3 "\t" $$4 "\t" $$5 "\t" $$6 }' $(CHANGES_DIR)/workload.log; } > $@.new
	@test $$(wc -l < $@.new) -gt 1 || { echo "FAIL no change counts in $(CHANGES_DIR)/workload.log"; exit 1; }
	@mv $@.new $@
	@echo "PASS workload, $$(($$(wc -l < $@) - 1)) change counts in $@"

power-changes: $(CHANGES)

# ----------------------------------------------------------------------
# Whole-run power and the energy goals
# ----------------------------------------------------------------------

# The power check of each configuration alone on the whole workload run.
# Sign-off's own power takes the sustained window. The energy goals, set
# on the whole run, are judged by the breakdown below on these runs; a
# run of the power check alone counts no tile power at the top.
POWER_WHOLE_NAMES := ffe_lane ffe_array ffe_lane_4g25 ffe_array_4g25

.PHONY: power-whole
power-whole: grade-designs
	@mkdir -p $(BUILD)/signoff; failed=0; for name in $(POWER_WHOLE_NAMES); do \
	  echo "== $$name, whole run"; \
	  $(SIGNOFF) run signoff/$$name.toml --only power -D window_file=signoff/$$name.whole.toml \
	      -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$${name}_whole > $(BUILD)/signoff/$${name}_whole.log 2>&1 \
	    || failed=1; \
	  grep -h "^SIGNOFF\|^figures:\|fail\|error" $(BUILD)/signoff/$${name}_whole.log | cut -c1-300; \
	done; test $$failed = 0

# ----------------------------------------------------------------------
# Breakdown tables
# ----------------------------------------------------------------------

# Energy goals on the whole workload run at TT, targets of the releases
# and not limits of the specification: the tile no higher than release
# 1.4's 8.148 and 6.924 mW (run 030), the top's own cells than release
# 1.4's 6.003 and 5.101 mW, and the array than release 1.5's 70.088 and
# 59.562 mW (run 033), at 0.800 and 0.941 ns.
BREAKDOWN_GOAL_ffe_lane       := --goal-mw 8.148
BREAKDOWN_GOAL_ffe_lane_4g25  := --goal-mw 6.924
BREAKDOWN_GOAL_ffe_array      := --goal-mw 6.003 --array-goal-mw 70.088
BREAKDOWN_GOAL_ffe_array_4g25 := --goal-mw 5.101 --array-goal-mw 59.562

# Sign-off names of a grade: the level and the grade's suffix
breakdown_level  = $(patsubst %_4g25,%,$(1))
breakdown_grade  = $(if $(filter %_4g25,$(1)),_4g25)
breakdown_period = $(if $(filter %_4g25,$(1)),0.941,0.800)

breakdown = python3 $(BREAKDOWN_SCRIPT) --build $(BUILD) --level $(call breakdown_level,$(1)) \
    --grade "$(call breakdown_grade,$(1))" --period-ns $(call breakdown_period,$(1)) --run $(BREAKDOWN_RUN) \
    --changes $(CHANGES) $(BREAKDOWN_GOAL_$(1)) $(2)
breakdown_inputs = $(foreach file,power/instances.tsv report.json layout/final.v,$(BUILD)/signoff/$(1)_whole/$(file)) \
                   $(BUILD)/signoff/ffe_lane$(call breakdown_grade,$(1))_whole/report.json

# Sign-off's files must not be rebuilt from here, so a content stamp
# hashes them instead of naming them as prerequisites.
.PRECIOUS: $(CHANGES_DIR)/signoff_%.stamp

$(CHANGES_DIR)/signoff_%.stamp: FORCE
	@mkdir -p $(@D)
	@for file in $(call breakdown_inputs,$*); do test -s $$file || { echo "FAIL missing input $$file"; exit 1; }; done
	@{ sha256sum $(call breakdown_inputs,$*); echo 'run $(BREAKDOWN_RUN)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

BREAKDOWN_VERDICTS := $(BREAKDOWN_NAMES:%=$(CHANGES_DIR)/breakdown_%.out)

# A missed goal still leaves the table written, so the table's rule passes
# on it and power-breakdown fails once every table is made. Any other
# failure writes no table and stops the rule with the old table in place.
$(BREAKDOWN_OUT)/power_breakdown_$(BREAKDOWN_RUN)_%.rst: $(BREAKDOWN_SCRIPT) $(CHANGES) $(CHANGES_DIR)/signoff_%.stamp mk/power.mk
	@rm -f $@.new
	@$(call breakdown,$*,--out $@.new) > $(CHANGES_DIR)/breakdown_$*.out; status=$$?; \
	  sed -i 's|$@.new|$@|' $(CHANGES_DIR)/breakdown_$*.out; cat $(CHANGES_DIR)/breakdown_$*.out; \
	  test -s $@.new && mv $@.new $@ && \
	  { test $$status = 0 || grep -q '^FAIL .* over the goal of ' $(CHANGES_DIR)/breakdown_$*.out; }

power-breakdown: $(BREAKDOWN_NAMES:%=$(BREAKDOWN_OUT)/power_breakdown_$(BREAKDOWN_RUN)_%.rst)
	@grep -h '^FAIL' $(BREAKDOWN_VERDICTS); test $$? = 1
	@echo "PASS power breakdown of $(BREAKDOWN_NAMES), run $(BREAKDOWN_RUN)"

# $(call breakdown_fail,NAME,LEVEL,OPTIONS,MESSAGE)
define breakdown_fail
	rm -f $(CHANGES_DIR)/bad/$(1).rst
	if $(call breakdown,$(2),--out $(CHANGES_DIR)/bad/$(1).rst $(3)) > $(CHANGES_DIR)/bad/$(1).out; then \
	    echo "$(1): the breakdown passed a bad input"; exit 1; fi
	@grep '^FAIL $(4)' $(CHANGES_DIR)/bad/$(1).out
endef

# Both copies of the tile's list must fail without a table and the list
# itself must pass, the top's cells must fail a goal of 1 mW after
# writing all three of their tables, and the array a goal of 10 mW:
#   FAIL .../truncated.tsv:20000: cannot read 'FILLER_157_36  FILLERxp5_ASAP7_75t_R  0.0  0.0'
#   FAIL no unit for instance stray_logic.product[0]$_SDFF_PP0_ (SDFHx1_ASAP7_75t_R)
#   FAIL the top cells draw 5.814 mW, over the goal of 1.000 mW
#   FAIL the array draws 69.882 mW, over the goal of 10.000 mW
test-power-breakdown: $(CHANGES)
	@mkdir -p $(CHANGES_DIR)/bad
	head -n 20000 $(BUILD)/signoff/ffe_lane_whole/power/instances.tsv | sed '$$s/\t[^\t]*\t[^\t]*$$//' \
	    > $(CHANGES_DIR)/bad/truncated.tsv
	$(call breakdown_fail,truncated,ffe_lane,--instances $(CHANGES_DIR)/bad/truncated.tsv,.*truncated.tsv:20000: cannot read)
	test ! -e $(CHANGES_DIR)/bad/truncated.rst
	sed '0,/^u_products\.product\[/s//stray_logic.product[/' $(BUILD)/signoff/ffe_lane_whole/power/instances.tsv \
	    > $(CHANGES_DIR)/bad/stray.tsv
	! cmp -s $(BUILD)/signoff/ffe_lane_whole/power/instances.tsv $(CHANGES_DIR)/bad/stray.tsv
	$(call breakdown_fail,stray,ffe_lane,--instances $(CHANGES_DIR)/bad/stray.tsv,no unit for instance stray_logic)
	test ! -e $(CHANGES_DIR)/bad/stray.rst
	$(call breakdown,ffe_lane,--out $(CHANGES_DIR)/bad/good.rst)
	$(call breakdown_fail,goal,ffe_array,--goal-mw 1.0,the top cells draw .* over the goal of 1.000 mW)
	test "$$(grep -c '^\.\. table:: ' $(CHANGES_DIR)/bad/goal.rst)" = 3
	grep -q '^   u_decoder\.buffer ' $(CHANGES_DIR)/bad/goal.rst
	$(call breakdown_fail,array_goal,ffe_array,--array-goal-mw 10.0,the array draws .* over the goal of 10.000 mW)
