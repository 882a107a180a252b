# ============================================================================
# checks.mk : router and simulator calls of the project's own checks
# ============================================================================

CHECKS_ROUTER    ?= laypnr
CHECKS_SIMULATOR ?= poppy

# checks_router: script, threads, log
checks_router = $(CHECKS_ROUTER) -threads $(2) -no_splash -exit $(1) > $(3) 2>&1

# checks_shift_run: file list, seed, threads, log. The netlists carry no
# delays, so the cells' specify blocks are left out.
checks_shift_run = $(CHECKS_SIMULATOR) sim -f $(1) --top scan_shift_tb --seed $(2) -nospecify \
  --threads $(3) --build-threads $(3) > $(4) 2>&1
