# ----------------------------------------------------------------------
# ci.mk: the test command and early sign-off
# ----------------------------------------------------------------------

SIGNOFF      := signoff
SIGNOFF_JOBS ?= 8

.PHONY: test function-ffe_array function-ffe_lane early-ffe_lane early-ffe_array grades-ffe_lane grades-ffe_array

# ----------------------------------------------------------------------
# Sign-off's function group on the RTL
# ----------------------------------------------------------------------

# Coverage joins with the RTL freeze.
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

function-ffe_array:
	$(SIGNOFF) run signoff/ffe_array.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/function_ffe_array

function-ffe_lane:
	$(SIGNOFF) run signoff/ffe_lane.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/function_ffe_lane

# The 4.25 GBd grade's configurations read, with their design descriptions
grades-ffe_lane grades-ffe_array: grades-%: grade-designs
	$(SIGNOFF) run signoff/$*_4g25.toml --only lock,design -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/grade_$*

# ----------------------------------------------------------------------
# Early sign-off on the placed databases
# ----------------------------------------------------------------------

# The DEF is written with the stage's database.
early-ffe_lane: $(BUILD)/ffe_lane/5_scan_stitch.odb
	$(SIGNOFF) run signoff/ffe_lane.toml --early $(BUILD)/ffe_lane/5_scan_stitch.def -j $(SIGNOFF_JOBS)

early-ffe_array: $(BUILD)/ffe_array/7_detail_place.odb
	$(SIGNOFF) run signoff/ffe_array.toml --early $(BUILD)/ffe_array/7_detail_place.def -j $(SIGNOFF_JOBS)

# ----------------------------------------------------------------------
# Scan capture on the placed netlists
# ----------------------------------------------------------------------

# The test builds no routed layout, so the capture and scan enable checks
# run on the placed netlists, which hold the same scan flops and chains.
CAPTURE_PLACED := CAPTURE_TOP_NETLIST=$(BUILD)/ffe_array/7_detail_place.v \
                  CAPTURE_TILE_NETLIST=$(BUILD)/ffe_lane/6_detail_place.v

.PHONY: capture-placed
capture-placed: $(BUILD)/ffe_array/7_detail_place.odb $(BUILD)/ffe_lane/6_detail_place.odb
	$(MAKE) --no-print-directory $(CAPTURE_PLACED) scan-capture scan-capture-bad scan-enable-ffe_lane \
	    scan-enable-ffe_array scan-enable-bad

# ----------------------------------------------------------------------
# Test command
# ----------------------------------------------------------------------

# Every step runs even after a failure, and the last line counts them.
# Sign-off's function runs need nothing that make builds, so they run
# beside the other steps: their 8 jobs and the flow's 4 threads keep to
# the machine's cores, and the test takes about as long as the longer
# list alone.
TEST_SIGNOFF_STEPS := function-ffe_array function-ffe_lane grades-ffe_lane grades-ffe_array
TEST_FLOW_STEPS    := ci-ffe_lane ci-ffe_array early-ffe_lane early-ffe_array reset-x reset-x-bad copy-reset copy-reset-bad \
                      scan-shift-ffe_lane scan-shift-bad stats-wrap stats-wrap-bad bench bench-gating-bad bench-survivors \
                      cfg-proof cfg-proof-bad capture-placed
TEST_STEPS := $(TEST_SIGNOFF_STEPS) $(TEST_FLOW_STEPS)

# One list in order, each step's verdict written beside its log
.PHONY: test-list
test-list:
	@for step in $(TEST_LIST); do \
	  echo "== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(BUILD)/test/$$step.log 2>&1; then \
	    echo PASS > $(BUILD)/test/$$step.result; echo "PASS $$step"; \
	  else \
	    echo FAIL > $(BUILD)/test/$$step.result; echo "FAIL $$step"; \
	    tail -25 $(BUILD)/test/$$step.log; \
	  fi; \
	  echo "   $$(( $$(date +%s) - start )) s"; \
	  grep -h "^SIGNOFF\|^FAIL \|^PASS \|^figures:" $(BUILD)/test/$$step.log | tail -12; \
	done

# A step without a verdict counts as failed.
test:
	@mkdir -p $(BUILD)/test
	@rm -f $(BUILD)/test/*.result $(BUILD)/test/list_*.out
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory test-list TEST_LIST="$(TEST_SIGNOFF_STEPS)" > $(BUILD)/test/list_signoff.out 2>&1 & \
	$(MAKE) --no-print-directory test-list TEST_LIST="$(TEST_FLOW_STEPS)" 2>&1 | tee $(BUILD)/test/list_flow.out; \
	wait; \
	cat $(BUILD)/test/list_signoff.out; \
	passed=0; failed=0; failures=""; \
	for step in $(TEST_STEPS); do \
	  if [ "$$(cat $(BUILD)/test/$$step.result 2>/dev/null)" = PASS ]; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; \
	  fi; \
	done; \
	echo "test: both lists took $$(( $$(date +%s) - start )) s"; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "test: $$passed passed, $$failed failed"; \
	[ "$$failed" -eq 0 ]
