# ============================================================================
# exceptions.mk : simulator and eqcheck commands of the exception checks
# ============================================================================

EXCEPTIONS_THREADS ?= 2
EXCEPTIONS_WALL_S  ?= 1800

# The libraries are those of the project's own equivalence runs.
ifndef EQCHECK_LIBS
include $(dir $(lastword $(MAKEFILE_LIST)))synth.mk
endif

exceptions_empty :=
exceptions_space := $(exceptions_empty) $(exceptions_empty)
exceptions_comma := ,
exceptions_libs  := $(subst $(exceptions_space),$(exceptions_comma)$(exceptions_space),$(strip $(EQCHECK_LIBS)))
exceptions_list   = $(subst $(exceptions_space),$(exceptions_comma)$(exceptions_space),$(foreach item,$(1),'$(item)'))

# ----------------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------------

# exceptions-simulate LOG, SOURCES, TOP, PLUSARGS
# A shell command whose exit status is that of the run. poppy exits 1 after
# an error or a failed assertion, and the caller also reads the bench's last
# line.
exceptions-simulate = poppy sim +incdir+rtl $(2) --top $(3) \
  --threads $(EXCEPTIONS_THREADS) --build-threads $(EXCEPTIONS_THREADS) $(4) > $(1) 2>&1

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# exceptions-equivalence FOLDER, TOP, CLOCKS, GOLDEN FILES, CANDIDATE FILES
# A shell command for a folder whose in/ holds both designs. Registers are
# paired by name, since the two designs are one netlist, and scan_en is held
# at 0. The status is 0 for a proof, 1 for a difference and 2 for anything
# else, which eqcheck's other exits (no answer, refused input) all mean.
# eqcheck refuses paths through links, so it runs in the folder's real path.
define exceptions-equivalence
( set -e; work=$$(readlink -f $(1)); cd $$work; \
  { echo "input_paths:"; \
    echo "  - [$(call exceptions_list,$(4))]"; \
    echo "  - [$(call exceptions_list,$(5))]"; \
    echo "verilog_design1_top: '$(2)'"; \
    echo "verilog_design2_top: '$(2)'"; \
    echo "liberty_files: [$(exceptions_libs)]"; \
    echo "clock: [$(call exceptions_list,$(3))]"; \
    echo "constants: {scan_en: 0}"; \
    $(if $(word 2,$(3)),echo "control_rule: off";) \
    echo "budget_wall_s: $(EXCEPTIONS_WALL_S)"; \
    echo "threads: $(EXCEPTIONS_THREADS)"; } > job.yaml; \
  if eqcheck --config job.yaml > equivalence.log 2>&1; then status=0; else status=$$?; fi; \
  grep -h 'Verdict' equivalence.log | tail -n 1 | cut -c1-240 || true; \
  case $$status in 0) exit 0 ;; 1) exit 1 ;; *) echo "eqcheck exit $$status: no answer"; exit 2 ;; esac )
endef
