# ----------------------------------------------------------------------
# kept_layout.mk: kept floorplan against a reference commit's layout
# ----------------------------------------------------------------------

KEPT_REF_COMMIT ?= 134c514

# An existing build of the reference commit at THREADS can be given as
# KEPT_REF_BUILD, so that none is made here.
KEPT_REF_BUILD ?=
KEPT_REF_DIR   ?= $(BUILD)/kept_layout
KEPT_OUT       ?= $(BUILD)/checks/kept_layout

KEPT_CLONE     := $(KEPT_REF_DIR)/ref
KEPT_REFERENCE := $(if $(KEPT_REF_BUILD),$(KEPT_REF_BUILD),$(abspath $(KEPT_CLONE))/build)
KEPT_BAD       := $(KEPT_OUT)/bad
COMPARE_KEPT   := tests/layout/compare_kept.py

KEPT_LEVELS := ffe_lane ffe_array
KEPT_STAMPS := ffe_lane/final.stamp ffe_array/10_final.stamp

# Rows take their site sizes from the cell libraries
KEPT_LEFS = $(LANE_LEFS)

# The tile keeps the reference's layout and netlist byte for byte.
KEPT_SAME_FILES := ffe_lane/final.def ffe_lane/final.v

# $(call kept_same,REFERENCE,CURRENT) compares one file; a missing file fails.
kept_same = { [ -f $(1) ] && [ -f $(2) ] && cmp -s $(1) $(2) \
    && echo "kept-layout: $(2) equals $(1) ($$(sha256sum < $(2) | cut -c1-12))"; } \
    || { echo "FAIL kept-layout: $(2) differs from $(1) or is missing"; false; }

# A pin away from the north edge of each level, which move_pin.py moves there
KEPT_BAD_PINS := ffe_lane:adc_data[0] ffe_array:adc_data_0[0]

.PHONY: kept-layout kept-layout-settings kept-layout-ref kept-layout-ref-build kept-layout-bad

# ----------------------------------------------------------------------
# Build settings
# ----------------------------------------------------------------------

# The last line of each final stamp holds the tool versions and, last,
# the thread count, which the layout depends on.
# threads NAME FOLDER
define kept_layout_threads
threads() { \
    for stamp in $(KEPT_STAMPS); do \
        [ -f $$2/$$stamp ] || { echo "FAIL kept-layout: no $$2/$$stamp, so no $$1 layout to compare"; return 1; }; \
        count=$$(tail -1 $$2/$$stamp | awk '{ print $$NF }'); \
        [ "$$count" = "$(THREADS)" ] \
            || { echo "FAIL kept-layout: $$1 $$2/$$stamp was built with $$count threads, not THREADS=$(THREADS)"; return 1; }; \
    done; \
}
endef

# The current build is checked before a reference build starts, since
# that takes as long as a build of this checkout.
kept-layout-settings:
	@[ -n "$(THREADS)" ] || { echo "FAIL kept-layout: THREADS is not set"; exit 1; }
	@$(kept_layout_threads); threads current $(BUILD)

# ----------------------------------------------------------------------
# Reference build
# ----------------------------------------------------------------------

# As for same-layout, the reference is a clone of this repository's own
# history. Its build lies inside the clone, where the clone's .gitignore
# keeps it out of the status check, as in a release checkout.
kept-layout-ref-build: kept-layout-settings
	@mkdir -p $(KEPT_REF_DIR)
	@commit=$$(git rev-parse --verify --quiet '$(KEPT_REF_COMMIT)^{commit}') \
	    || { echo "FAIL kept-layout: no commit $(KEPT_REF_COMMIT) in this repository"; exit 1; }; \
	if [ ! -d $(KEPT_CLONE)/.git ] \
	   || [ "$$(git -C $(KEPT_CLONE) rev-parse HEAD)" != "$$commit" ] \
	   || [ -n "$$(git -C $(KEPT_CLONE) status --porcelain)" ]; then \
	    rm -rf $(KEPT_CLONE); \
	    git clone --quiet --no-checkout "$(CURDIR)" $(KEPT_CLONE) \
	        && git -C $(KEPT_CLONE) checkout --quiet --detach $$commit || exit 1; \
	fi; \
	echo "kept-layout: reference $$(git -C $(KEPT_CLONE) log -1 --format='%h %s')"
	@start=$$(date +%s); \
	$(MAKE) -C $(KEPT_CLONE) --no-print-directory BUILD=$(KEPT_REFERENCE) THREADS=$(THREADS) all \
	    > $(KEPT_REF_DIR)/build.log 2>&1 || { tail -30 $(KEPT_REF_DIR)/build.log; echo "FAIL kept-layout: reference build"; exit 1; }; \
	echo "kept-layout: make all of the reference took $$(( $$(date +%s) - start )) s at $(THREADS) threads"
	@[ -z "$$(git -C $(KEPT_CLONE) status --porcelain)" ] \
	    || { echo "FAIL kept-layout: the reference build changed its checkout"; git -C $(KEPT_CLONE) status --short | head; exit 1; }

# A given reference build that lies in a checkout must be of the
# reference commit. One outside any checkout is taken as named.
kept-layout-ref: kept-layout-settings $(if $(KEPT_REF_BUILD),,kept-layout-ref-build)
	@[ -d $(KEPT_REFERENCE) ] || { echo "FAIL kept-layout: no reference build $(KEPT_REFERENCE)"; exit 1; }
	@[ "$$(realpath $(KEPT_REFERENCE))" != "$$(realpath $(BUILD))" ] \
	    || { echo "FAIL kept-layout: the reference build is the current build $(BUILD)"; exit 1; }
	@$(kept_layout_threads); threads reference $(KEPT_REFERENCE)
	@commit=$$(git rev-parse --verify --quiet '$(KEPT_REF_COMMIT)^{commit}') \
	    || { echo "FAIL kept-layout: no commit $(KEPT_REF_COMMIT) in this repository"; exit 1; }; \
	checkout=$$(realpath $(KEPT_REFERENCE)/..); \
	if [ "$$(git -C $$checkout rev-parse --show-toplevel 2>/dev/null)" = "$$checkout" ]; then \
	    head=$$(git -C $$checkout rev-parse HEAD); \
	    [ "$$head" = "$$commit" ] \
	        || { echo "FAIL kept-layout: $(KEPT_REFERENCE) lies in a checkout of $${head:0:7}, not $(KEPT_REF_COMMIT)"; exit 1; }; \
	    echo "kept-layout: reference build $(KEPT_REFERENCE) of $$(git -C $$checkout log -1 --format='%h %s')"; \
	else \
	    echo "kept-layout: reference build $(KEPT_REFERENCE), taken as $(KEPT_REF_COMMIT) since it lies in no checkout"; \
	fi
	@for stamp in $(KEPT_STAMPS); do \
	    [ "$$(tail -1 $(KEPT_REFERENCE)/$$stamp)" = "$$(tail -1 $(BUILD)/$$stamp)" ] \
	        && echo "kept-layout: $$stamp same tool versions, $(THREADS) threads" \
	        || echo "kept-layout: $$stamp tool versions differ: $$(tail -1 $(KEPT_REFERENCE)/$$stamp)"; \
	done

# ----------------------------------------------------------------------
# Kept layout
# ----------------------------------------------------------------------

# The final DEF of each level is compared, which the final stage writes
# from its database. The layout is no prerequisite, so nothing is rebuilt.
kept-layout: kept-layout-ref
	@mkdir -p $(KEPT_OUT)
	@failed=0; \
	for level in $(KEPT_LEVELS); do \
	    $(PYTHON_EXE) $(COMPARE_KEPT) --level $$level --lef $(KEPT_LEFS) \
	        -- $(KEPT_REFERENCE)/$$level/final.def $(BUILD)/$$level/final.def | tee $(KEPT_OUT)/$$level.rpt; \
	    [ $${PIPESTATUS[0]} -eq 0 ] || failed=$$((failed + 1)); \
	done; \
	for file in $(KEPT_SAME_FILES); do \
	    $(call kept_same,$(KEPT_REFERENCE)/$$file,$(BUILD)/$$file) || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -eq 0 ]; then \
	    echo "kept-layout: both levels keep the outline, pins, grid and spares of $(KEPT_REF_COMMIT), and the tile its layout and netlist"; \
	else \
	    echo "FAIL kept-layout: $$failed of $(words $(KEPT_LEVELS) $(KEPT_SAME_FILES)) comparisons differ from $(KEPT_REF_COMMIT)"; exit 1; \
	fi

# Changed copies of this build's final DEFs, each compared with the
# original, must fail: one pin moved to the north edge, one spare moved,
# one vertical strap moved, and every spare renamed, which leaves both
# sides without spares. A missing DEF must fail too. Nothing is rebuilt.
kept-layout-bad:
	@failed=0; cases=0; \
	for entry in $(KEPT_BAD_PINS); do \
	    level=$${entry%%:*}; pin=$${entry#*:}; \
	    current=$(BUILD)/$$level/final.def; bad=$(KEPT_BAD)/$$level; \
	    [ -f $$current ] || { echo "FAIL kept-layout-bad: no $$current"; exit 1; }; \
	    rm -rf $$bad && mkdir -p $$bad; \
	    $(PYTHON_EXE) tests/flow/move_pin.py $$current "$$pin" $$bad/moved_pin.def || exit 1; \
	    sed '0,/^\( *- spare_[^ ]* [^ ]* .*+ \(FIXED\|PLACED\) ( \)/s//\11/' $$current > $$bad/moved_spare.def; \
	    sed '0,/\(+ SHAPE STRIPE ( \)\([0-9]*\) \([0-9]*\) ) ( \2 /s//\11\2 \3 ) ( 1\2 /' $$current > $$bad/moved_strap.def; \
	    sed 's/\bspare_/extra_/g' $$current > $$bad/no_spares.def; \
	    for name in moved_pin moved_spare moved_strap no_spares; do \
	        ! cmp -s $$current $$bad/$$name.def || { echo "FAIL kept-layout-bad: $$level $$name.def is unchanged"; exit 1; }; \
	    done; \
	    for pair in final:moved_pin final:moved_spare final:moved_strap no_spares:no_spares final:missing; do \
	        reference=$$bad/$${pair%:*}.def; [ $${pair%:*} = final ] && reference=$$current; \
	        cases=$$((cases + 1)); \
	        echo "== $$level $${pair#*:}"; \
	        if $(PYTHON_EXE) $(COMPARE_KEPT) --level $$level --lef $(KEPT_LEFS) --limit 2 \
	               -- $$reference $$bad/$${pair#*:}.def; then \
	            echo "kept-layout-bad: $$level $${pair#*:} passed the comparison"; \
	        else \
	            failed=$$((failed + 1)); \
	        fi; \
	    done; \
	done; \
	for file in $(KEPT_SAME_FILES); do \
	    bad=$(KEPT_BAD)/same/$$file; mkdir -p $$(dirname $$bad); cases=$$((cases + 2)); \
	    sed '$$s/.$$/&#/' $(BUILD)/$$file > $$bad; \
	    echo "== $$file changed in its last line"; \
	    $(call kept_same,$(BUILD)/$$file,$$bad) || failed=$$((failed + 1)); \
	    echo "== $$file missing"; \
	    $(call kept_same,$(BUILD)/$$file,$$bad.missing) || failed=$$((failed + 1)); \
	done; \
	echo "kept-layout-bad: $$failed of $$cases changed inputs fail"; \
	[ $$failed -eq $$cases ] || { echo "FAIL kept-layout-bad: $$((cases - failed)) changed inputs passed"; exit 1; }
