# ----------------------------------------------------------------------
# sim.mk: simulator command lines
# ----------------------------------------------------------------------

SIM               ?= poppy
SIM_SEED          ?= 1
SIM_THREADS       ?= 1
SIM_BUILD_THREADS ?= 4

# Netlists run with the cells' timing checks and paths off.
SIM_NETLIST := -nospecify
SIM_DEFINE  := +define+

# $(call sim_file_list,FILE,LIBRARIES,INCLUDE_DIRS,SOURCES)
define sim_file_list
	@mkdir -p $(dir $(1))
	@printf '%s\n' $(2:%=-v %) $(3:%=+incdir+%) $(4) > $(1)
endef

# A run passes when the simulator exits 0 and the bench's last line is
# "TOP: PASS".
# $(call simulate,LOG,TOP,FILE,OPTIONS)
define simulate
	$(SIM) sim -f $(3) --top $(2) --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_BUILD_THREADS) $(4) > $(1) 2>&1 \
	    || { tail -20 $(1); exit 1; }
	@tail -1 $(1) | grep -qx '$(2): PASS' || { tail -20 $(1); exit 1; }
	@grep -h '^$(2):' $(1)
endef

# Exits 0 only where the bench itself reports a failure, so that a
# compile error is never taken for the failure that a bad input must give.
# $(call simulate_fails,LOG,TOP,FILE,OPTIONS)
define simulate_fails
	if $(SIM) sim -f $(3) --top $(2) --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_BUILD_THREADS) $(4) > $(1) 2>&1; then \
	    echo "$(2) passed a bad input"; exit 1; fi
	@grep -q '^$(2): FAIL' $(1) || { echo "$(2) ended without a failure of its own"; tail -20 $(1); exit 1; }
	@grep -h '^$(2): FAIL' $(1) | head -5
endef
