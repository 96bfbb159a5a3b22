# ----------------------------------------------------------------------
# flow.mk: tool commands for synthesis, layout and equivalence
# ----------------------------------------------------------------------

# Tools
SYNTH   := gatesyn
PNR     := laypnr
EQUIV   := eqcheck
SIM     := poppy
THREADS ?= 4

# The layout scripts source these in place of the router's own commands.
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# A new tool version changes every stamp, so every step runs again.
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR) --version 2>&1 | head -1; \
                         $(EQUIV) --version 2>&1 | head -1)

# Tool check
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH) $(PNR) $(EQUIV) $(SIM); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	    echo "$$($$tool --version 2>&1 | head -1)"; \
	done

# Slow-corner Liberty for the equivalence checks
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY_SS := $(foreach vt,RVT LVT SLVT, \
    $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# $(call synthesize,TOP,OUT_DIR,SDC,SOURCES,BLACKBOXES)
define synthesize
	@mkdir -p $(2)
	$(SYNTH) tools/synth.tcl top $(1) out $(2) sdc $(3) sources "$(4)" blackbox "$(5)" \
	    threads $(THREADS) > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(2)/synth.log
endef

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# $(call layout_step,BUILD_DIR,SCRIPT,STAGE)
define layout_step
	@mkdir -p $(1)/logs
	FLOW_BUILD=$(1) $(PNR) -exit -no_splash -threads $(THREADS) $(2) \
	    > $(1)/logs/$(3).log 2>&1 || { tail -30 $(1)/logs/$(3).log; exit 1; }
	@grep -h "^$(3):" $(1)/logs/$(3).log
endef

# $(call layout_check,BUILD_DIR,SCRIPT,LOG,VARIABLES)
define layout_check
	@mkdir -p $(1)/checks
	$(4) FLOW_BUILD=$(1) $(PNR) -exit -no_splash -threads $(THREADS) $(2) \
	    > $(1)/checks/$(3).log 2>&1 || { tail -40 $(1)/checks/$(3).log; exit 1; }
	@tail -1 $(1)/checks/$(3).log
endef

# Exits 0 only where the check fails, for the demonstrations on bad input.
# $(call layout_check_fails,BUILD_DIR,SCRIPT,LOG,VARIABLES)
define layout_check_fails
	@mkdir -p $(1)/checks
	if $(4) FLOW_BUILD=$(1) $(PNR) -exit -no_splash -threads $(THREADS) $(2) \
	    > $(1)/checks/$(3).log 2>&1; then echo "$(3): the check passed a bad input"; exit 1; fi
	@grep -h "FAIL" $(1)/checks/$(3).log | head -5
endef

# A layout session with its own variables, for runs that write more than
# one file or one file a corner.
# $(call layout_run,BUILD_DIR,SCRIPT,LOG,VARIABLES)
define layout_run
	@mkdir -p $(1)/logs
	$(4) FLOW_BUILD=$(1) $(PNR) -exit -no_splash -threads $(THREADS) $(2) \
	    > $(1)/logs/$(3).log 2>&1 || { tail -30 $(1)/logs/$(3).log; exit 1; }
	@grep -h "^$(3):" $(1)/logs/$(3).log
endef

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder,
# so it runs in the resolved folder with the inputs one level below.
# $(call equivalence,DIR,TOP,SOURCES,ODB,STAGES,REMOVED_PORTS,CONSTANTS,CLOCKS)
define equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH) ref --top $(2) $(LIBERTY_SS:%=--lib %) $(6:%=--remove-port %) \
	    --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 \
	    || { tail -20 $(1)/ref.log; exit 1; }
	IN_ODB=$(4) OUT_NETLIST=$(1)/in/net.v REMOVED_PORTS="$(6)" \
	    $(PNR) -exit -no_splash flow/common/drop_ports.tcl > $(1)/drop.log 2>&1 \
	    || { tail -20 $(1)/drop.log; exit 1; }
	cp -r $(5) $(1)/in/stages
	sed -e 's|@TOP@|$(2)|g' -e 's|@CONSTANTS@|$(7)|g' -e 's|@THREADS@|$(THREADS)|g' \
	    -e "s|@CLOCKS@|$(call yaml_list,$(8))|" -e "s|@LIBERTY@|$(call yaml_list,$(LIBERTY_SS))|" \
	    tools/eqcheck/job.yaml.in > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV) --config job.yaml > run.log 2>&1 \
	    || { tail -20 run.log; exit 1; }
	@grep -h "Verdict" $(1)/run.log
endef

# Two designs compared from a reset: the reference from RTL, the candidate
# a synthesized netlist with the hints of its synthesis in STAGES.
# $(call equivalence_reset,DIR,TOP,SOURCES,NETLIST,STAGES,RESET,CYCLES,CONSTANTS,CLOCKS)
define equivalence_reset
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH) ref --top $(2) $(LIBERTY_SS:%=--lib %) --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(3) \
	    > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	cp $(4) $(1)/in/net.v
	cp -r $(5) $(1)/in/stages
	sed -e 's|@TOP@|$(2)|g' -e 's|@RESET@|$(6)|g' -e 's|@RESET_CYCLES@|$(7)|g' -e 's|@CONSTANTS@|$(8)|g' \
	    -e 's|@THREADS@|$(THREADS)|g' -e "s|@CLOCKS@|$(call yaml_list,$(9))|" \
	    -e "s|@LIBERTY@|$(call yaml_list,$(LIBERTY_SS))|" tools/eqcheck/reset.yaml.in > $(1)/job.yaml
	cd $$(realpath $(1)) && { $(EQUIV) --config job.yaml > run.log 2>&1; echo $$? > exit; }
	@grep -h "Verdict" $(1)/run.log || { tail -20 $(1)/run.log; exit 1; }
endef

empty :=
space := $(empty) $(empty)
comma := ,
yaml_list = [$(subst $(space),$(comma)$(space),$(strip $(foreach word,$(1),'$(word)')))]
