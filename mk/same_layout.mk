# ----------------------------------------------------------------------
# same_layout.mk: final layouts against those of a reference commit
# ----------------------------------------------------------------------

REF_COMMIT ?= ccb6fe4

SAME_LAYOUT       := $(BUILD)/same_layout
SAME_LAYOUT_REF   := $(SAME_LAYOUT)/ref
SAME_LAYOUT_BUILD := $(abspath $(SAME_LAYOUT))/build
SAME_LAYOUT_BAD   := $(SAME_LAYOUT)/bad
COMPARE_GDS       := tests/layout/compare_gds.py

# Compared files by level. The last line of each final stage's stamp
# holds the tool versions and the thread count of its build.
SAME_LAYOUT_LEVELS   := ffe_lane ffe_array
SAME_LAYOUT_STAMPS   := ffe_lane/final.stamp ffe_array/10_final.stamp
SAME_LAYOUT_COMPARED := $(foreach level,$(SAME_LAYOUT_LEVELS),$(filter $(level)/%,$(SAME_LAYOUT_STAMPS)) \
                        $(level)/final.def $(level)/final.v $(level)/final.gds)

.PHONY: same-layout same-layout-ref same-layout-settings same-layout-bad

# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

# A shell function that prints one line a pair and returns 1 on any
# difference. DEF and netlist must be byte-equal, stamps must end in the
# same settings, and GDS files must show no layout difference, since the
# writer puts the date into every GDS file.
# compare LEVEL NAME REFERENCE CANDIDATE
define same_layout_compare
compare() { \
    for file in $$3 $$4; do \
        [ -f $$file ] || { printf '%-9s %-14s differ: no file %s\n' $$1 $$2 $$file; return 1; }; \
    done; \
    case $$2 in \
    *.gds) \
        detail=$$($(PYTHON_EXE) $(COMPARE_GDS) $$3 $$4 2>&1); status=$$? ;; \
    *.stamp) \
        reference=$$(tail -1 $$3); candidate=$$(tail -1 $$4); \
        if [ "$$reference" = "$$candidate" ]; then \
            status=0; detail="same tool versions, $${candidate##* } threads"; \
        else \
            status=1; \
            detail=$$(printf 'settings differ, threads %s against %s\n  %s\n  %s' \
                "$${reference##* }" "$${candidate##* }" "$$reference" "$$candidate"); \
        fi ;; \
    *) \
        detail=$$(cmp $$3 $$4 2>&1); status=$$?; \
        if [ $$status -eq 0 ]; then \
            detail="byte-equal, $$(wc -l < $$4) lines"; \
        else \
            detail="$$detail, changed lines: $$(diff $$3 $$4 | grep -c '^>')"; \
        fi ;; \
    esac; \
    if [ $$status -eq 0 ]; then \
        printf '%-9s %-14s equal: %s\n' $$1 $$2 "$${detail#compare_gds: }"; \
    else \
        summary=$$(echo "$$detail" | head -1); \
        printf '%-9s %-14s differ: %s\n' $$1 $$2 "$${summary#FAIL compare_gds: }"; \
        echo "$$detail" | tail -n +2; \
    fi; \
    return $$status; \
}
endef

# ----------------------------------------------------------------------
# Reference build
# ----------------------------------------------------------------------

# The thread count is one of the settings in every stamp, so both builds
# must run at THREADS. This build is checked before the reference build
# starts, since that takes as long as a build of this checkout.
same-layout-settings:
	@for stamp in $(SAME_LAYOUT_STAMPS); do \
	    [ -f $(BUILD)/$$stamp ] || { echo "same-layout: no $(BUILD)/$$stamp, so no final layout to compare"; exit 1; }; \
	    threads=$$(tail -1 $(BUILD)/$$stamp | awk '{ print $$NF }'); \
	    [ "$$threads" = "$(THREADS)" ] \
	        || { echo "same-layout: $(BUILD)/$$stamp was built with $$threads threads, not THREADS=$(THREADS)"; exit 1; }; \
	done

# The reference is a clone of this repository's own history, so that no
# network is needed and nothing in this checkout changes. Its make gets a
# build folder of its own, given in full because it runs in the clone.
same-layout-ref: same-layout-settings
	@mkdir -p $(SAME_LAYOUT)
	@commit=$$(git rev-parse --verify --quiet '$(REF_COMMIT)^{commit}') \
	    || { echo "same-layout: no commit $(REF_COMMIT) in this repository"; exit 1; }; \
	if [ ! -d $(SAME_LAYOUT_REF)/.git ] \
	   || [ "$$(git -C $(SAME_LAYOUT_REF) rev-parse HEAD)" != "$$commit" ] \
	   || [ -n "$$(git -C $(SAME_LAYOUT_REF) status --porcelain)" ]; then \
	    rm -rf $(SAME_LAYOUT_REF); \
	    git clone --quiet --no-checkout "$(CURDIR)" $(SAME_LAYOUT_REF) \
	        && git -C $(SAME_LAYOUT_REF) checkout --quiet --detach $$commit || exit 1; \
	fi; \
	echo "same-layout: reference $$(git -C $(SAME_LAYOUT_REF) log -1 --format='%h %s')"
	@start=$$(date +%s); \
	$(MAKE) -C $(SAME_LAYOUT_REF) --no-print-directory BUILD=$(SAME_LAYOUT_BUILD) THREADS=$(THREADS) all \
	    > $(SAME_LAYOUT)/build.log 2>&1 || { tail -30 $(SAME_LAYOUT)/build.log; exit 1; }; \
	echo "same-layout: make all of the reference took $$(( $$(date +%s) - start )) s at $(THREADS) threads"
	@[ -z "$$(git -C $(SAME_LAYOUT_REF) status --porcelain)" ] \
	    || { echo "same-layout: the reference build changed its checkout"; git -C $(SAME_LAYOUT_REF) status --short | head; exit 1; }

# ----------------------------------------------------------------------
# Same layout
# ----------------------------------------------------------------------

same-layout: same-layout-ref
	@$(same_layout_compare); \
	equal=0; differ=0; \
	for path in $(SAME_LAYOUT_COMPARED); do \
	    if compare $${path%%/*} $${path#*/} $(SAME_LAYOUT_BUILD)/$$path $(BUILD)/$$path; then \
	        equal=$$((equal + 1)); \
	    else \
	        differ=$$((differ + 1)); \
	    fi; \
	done; \
	echo "same-layout: $$equal equal, $$differ differ"; \
	[ $$differ -eq 0 ]

# Changed copies of this build's final files must each fail, as must a
# cut GDS file and a missing one. The stamp gets another thread count, the
# DEF one placement coordinate changed, the netlist one cell's threshold
# voltage, and the GDS files one shape moved by a database unit or one
# small box added. Nothing is rebuilt.
same-layout-bad:
	@$(same_layout_compare); \
	failed=0; cases=0; \
	for entry in $(SAME_LAYOUT_STAMPS); do \
	    level=$${entry%%/*}; stamp=$${entry#*/}; \
	    current=$(BUILD)/$$level; bad=$(SAME_LAYOUT_BAD)/$$level; \
	    for name in $$stamp final.def final.v final.gds; do \
	        [ -f $$current/$$name ] || { echo "same-layout-bad: no $$current/$$name"; exit 1; }; \
	    done; \
	    rm -rf $$bad && mkdir -p $$bad; \
	    sed '$$s/$$/0/' $$current/$$stamp > $$bad/threads.stamp; \
	    sed '0,/ + PLACED ( /s// + PLACED ( 1/' $$current/final.def > $$bad/moved.def; \
	    sed '0,/_ASAP7_75t_R /s//_ASAP7_75t_L /' $$current/final.v > $$bad/other_vt.v; \
	    $(PYTHON_EXE) tests/layout/change_gds.py --change move $$current/final.gds $$bad/moved.gds || exit 1; \
	    $(PYTHON_EXE) tests/layout/change_gds.py --change add $$current/final.gds $$bad/added.gds || exit 1; \
	    head -c 100000 $$current/final.gds > $$bad/cut.gds; \
	    for pair in $$stamp:threads.stamp final.def:moved.def final.v:other_vt.v final.gds:moved.gds final.gds:added.gds \
	                final.gds:cut.gds final.gds:missing.gds; do \
	        cases=$$((cases + 1)); \
	        if compare $$level $${pair#*:} $$current/$${pair%:*} $$bad/$${pair#*:}; then \
	            echo "same-layout-bad: $$level $${pair#*:} passed the comparison"; \
	        else \
	            failed=$$((failed + 1)); \
	        fi; \
	    done; \
	done; \
	echo "same-layout-bad: $$failed of $$cases changed inputs differ"; \
	[ $$failed -eq $$cases ]
