# ============================================================================
# pnr.mk : invocation of the place-and-route tool
# ============================================================================

PNR_EXE    ?= laypnr
PNR_EFFORT ?= normal
PNR_FLAGS  ?= -no_splash -exit

# pnr_run: script, log, threads, cpus (empty cpus: no pinning)
pnr_run = $(call pin_cpus,$(4)) $(PNR_EXE) -threads $(3) -effort $(PNR_EFFORT) $(PNR_FLAGS) $(1) > $(2) 2>&1
