# ============================================================================
# sim.mk : testbench runs in the simulator poppy
# ============================================================================

SIM_DIR        := build/sim
SIM_THREADS    ?= 2
SIM_PERIOD_NS  ?= 0.8
SIM_SEED       ?= 1
ASAP7_STDCELL  ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

SIM_RUNS      := rounds multicast reset_core reset_apb stall onebank starve workload reconfig errors random-1 random-2
SIM_LANES     := 4 2
SIM_PORT_RUNS := random-1 random-2

SIM_SOURCES := model/cre_model.sv tb/cre_tb.sv \
               $(sort $(wildcard rtl/common/*.v rtl/macros/*.v rtl/bank/*.v rtl/replication/*.v rtl/top/*.v)) \
               $(ASAP7_STDCELL)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# run name to plusargs: random-N is +test=random +seed=N
sim_plusargs = $(if $(filter random-%,$(1)),+test=random +seed=$(patsubst random-%,%,$(1)),+test=$(1)) +period_ns=$(SIM_PERIOD_NS)

# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------

# bench-run LANES REVISION-DEFINES FOLDER RUN
# The log goes to build/sim/FOLDER/RUN.log, and the run fails when its last
# line is not BENCH PASS.
define bench-run
	@mkdir -p $(SIM_DIR)/$(3)
	@poppy sim +incdir+rtl $(2) +define+CRE_COPY_LANES=$(1) $(SIM_SOURCES) --top cre_tb \
	    --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(call sim_plusargs,$(4)) > $(SIM_DIR)/$(3)/$(4).log 2>&1 ; \
	  last=$$(tail -n 1 $(SIM_DIR)/$(3)/$(4).log) ; \
	  printf '%-12s %-12s %s\n' $(3) $(4) "$$last" ; \
	  test "$$last" = "BENCH PASS"
endef

# ----------------------------------------------------------------------------
# Runs at eight lanes
# ----------------------------------------------------------------------------

.PHONY: bench $(addprefix bench-,$(SIM_RUNS))

bench: $(addprefix bench-,$(SIM_RUNS))

$(addprefix bench-,$(SIM_RUNS)): bench-%:
	$(call bench-run,8,,8-base,$*)

# ----------------------------------------------------------------------------
# Runs at four and two lanes
# ----------------------------------------------------------------------------

# bench-lanes runs every run at each lane count and goes on after a failure.
# bench-ports runs only the random runs, whose bitmaps cover all 64 ports,
# so that a copy sent to a wrong link or port fails the scoreboard.
.PHONY: bench-lanes bench-ports bench-lanes-one

bench-lanes:
	@status=0 ; \
	for lanes in $(SIM_LANES) ; do \
	  for run in $(SIM_RUNS) ; do \
	    $(MAKE) -f tools/sim.mk --no-print-directory bench-lanes-one LANES=$$lanes RUN=$$run || status=1 ; \
	  done ; \
	done ; \
	exit $$status

bench-ports:
	@status=0 ; \
	for lanes in $(SIM_LANES) ; do \
	  for run in $(SIM_PORT_RUNS) ; do \
	    $(MAKE) -f tools/sim.mk --no-print-directory bench-lanes-one LANES=$$lanes RUN=$$run || status=1 ; \
	  done ; \
	done ; \
	exit $$status

bench-lanes-one:
	$(call bench-run,$(LANES),,$(LANES)-base,$(RUN))

# ----------------------------------------------------------------------------
# Runs of the final drop
# ----------------------------------------------------------------------------

# The class run comes first; it is not one of the sign-off runs.
SIM_FINAL_RUNS := final $(SIM_RUNS)

.PHONY: bench-final bench-final-one

bench-final:
	@status=0 ; \
	for run in $(SIM_FINAL_RUNS) ; do \
	  $(MAKE) -f tools/sim.mk --no-print-directory bench-final-one RUN=$$run || status=1 ; \
	done ; \
	exit $$status

bench-final-one:
	$(call bench-run,8,+define+CRE_FINAL_DROP,8-final,$(RUN))

# The final drop at four and two lanes. The final run fails at both counts
# and the workload run's notification rate lies under its goal at every
# count; the misses are listed, not waived.
.PHONY: bench-final-lanes bench-final-lanes-one

bench-final-lanes:
	@status=0 ; \
	for lanes in $(SIM_LANES) ; do \
	  for run in $(SIM_FINAL_RUNS) ; do \
	    $(MAKE) -f tools/sim.mk --no-print-directory bench-final-lanes-one LANES=$$lanes RUN=$$run || status=1 ; \
	  done ; \
	done ; \
	exit $$status

bench-final-lanes-one:
	$(call bench-run,$(LANES),+define+CRE_FINAL_DROP,$(LANES)-final,$(RUN))
