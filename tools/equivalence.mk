# ----------------------------------------------------------------------
# equivalence.mk: RTL against RTL from reset
# ----------------------------------------------------------------------

# The checker reads word-level cells in the golden design only, so the
# candidate's RTL is lowered to Yosys's gate cells with no optimization.
# The undefined arms that proc leaves behind a reset branch are dropped,
# because the checker refuses an x on a cell pin.
EQUIV_LOWER := proc; flatten; memory; opt_expr -mux_undef; opt_clean; techmap; opt_clean

# A clock gate wrapper holds the kit's ICG. The lowering keeps it as a cell
# of the sequential Liberty, and the checker reads its latch from the same
# file, so that a gated register is compared with its gate in place.
EQUIV_RTL_LIBERTY := $(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# The checker keeps about twice as many threads busy as its threads key
# asks for (3.5 cores at 2), so it gets half of THREADS.
EQUIV_RTL_THREADS := $(shell echo $$(( ($(THREADS) + 1) / 2 )))

# Both designs start from RESET held for CYCLES ticks, and every port is
# compared at every tick after it. The exit status lands in DIR/exit.
# $(call equivalence_rtl_run,DIR,GOLDEN_TOP,GOLDEN_SOURCES,CANDIDATE_TOP,CANDIDATE_SOURCES,RESET,CYCLES,CLOCKS)
define equivalence_rtl_run
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH) ref --top $(2) --findings $(1)/in/golden.findings -o $(1)/in/golden.v $(3) \
	    > $(1)/golden.log 2>&1 || { tail -20 $(1)/golden.log; exit 1; }
	yosys -q -l $(1)/candidate.log -p 'read_liberty -lib $(EQUIV_RTL_LIBERTY); read_slang --top $(4) $(5); hierarchy -top $(4); $(EQUIV_LOWER); write_verilog -noattr -noexpr $(1)/in/candidate.v' \
	    > /dev/null 2>&1 || { tail -20 $(1)/candidate.log; exit 1; }
	sed -e 's|@GOLDEN_TOP@|$(2)|' -e 's|@CANDIDATE_TOP@|$(4)|' -e 's|@RESET@|$(6)|' -e 's|@RESET_CYCLES@|$(7)|' \
	    -e 's|@THREADS@|$(EQUIV_RTL_THREADS)|' -e "s|@CLOCKS@|$(call yaml_list,$(8))|" \
	    -e "s|@LIBERTY@|$(call yaml_list,$(EQUIV_RTL_LIBERTY))|" tools/eqcheck/rtl.yaml.in > $(1)/job.yaml
	cd $$(realpath $(1)) && { $(EQUIV) --config job.yaml > run.log 2>&1; echo $$? > exit; }
	@grep -h "Verdict" $(1)/run.log || { tail -20 $(1)/run.log; exit 1; }
endef

# Passes on a proof alone. A difference, no answer within the budget and
# a refused input all fail.
# $(call equivalence_rtl,DIR,GOLDEN_TOP,GOLDEN_SOURCES,CANDIDATE_TOP,CANDIDATE_SOURCES,RESET,CYCLES,CLOCKS)
define equivalence_rtl
	$(call equivalence_rtl_run,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8))
	@test "$$(cat $(1)/exit)" = 0 || { echo "$(1): not proved"; exit 1; }
endef

# Passes only where a port is found to differ, so that no answer or a
# refused input is never taken for the failure that a bad input must give.
# The waves of the difference go to DIR/difference.vcd.
# $(call equivalence_rtl_differs,DIR,GOLDEN_TOP,GOLDEN_SOURCES,CANDIDATE_TOP,CANDIDATE_SOURCES,RESET,CYCLES,CLOCKS)
define equivalence_rtl_differs
	$(call equivalence_rtl_run,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8))
	@test "$$(cat $(1)/exit)" = 1 || { echo "$(1): no difference found"; exit 1; }
	@grep -h "Found difference for PO" $(1)/run.log || { echo "$(1): no differing port named"; exit 1; }
	@test -s $(1)/difference.vcd || { echo "$(1): no waves of the difference"; exit 1; }
endef
