# ============================================================================
# exceptions.mk : proofs and assertions behind the timing exceptions
# ============================================================================

include tools/exceptions.mk

EXCEPTIONS_REV   ?= $(or $(REV),base)
EXCEPTIONS_OUT   ?= build/exceptions$(if $(filter final,$(EXCEPTIONS_REV)),_final)
EXCEPTIONS_SEEDS ?= 1 2 3
EXCEPTIONS_BENCH := tb/cre_exception_checks.sv
EXCEPTIONS_CASES := tests/cases
ASAP7_STDCELL    ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

EXCEPTIONS_LEVELS := cre_top cre_bank cre_replication

exceptions_rtl   := $(if $(filter final,$(EXCEPTIONS_REV)),+define+CRE_FINAL_DROP) \
                    $(sort $(wildcard rtl/common/*.v rtl/macros/*.v rtl/bank/*.v rtl/replication/*.v rtl/top/*.v))
exceptions_cells := $(ASAP7_STDCELL)/asap7sc7p5t_SEQ_RVT_TT_220101.v

exceptions_netlist = $(or $(EXCEPTIONS_NETLIST_$(1)),build/pnr/$(1)/$(EXCEPTIONS_REV)/final_logic.v)

exceptions_clocks_cre_top         := clk pclk
exceptions_clocks_cre_bank        := clk
exceptions_clocks_cre_replication := clk

.PHONY: exceptions exceptions-selftest exceptions-bench exceptions-proof
.PHONY: $(addprefix exceptions-proof-,$(EXCEPTIONS_LEVELS))

# Every proof and every bench run, going on after a failure
exceptions:
	@status=0 ; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) exceptions-bench || status=1 ; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) exceptions-proof || status=1 ; \
	if [ $$status -eq 0 ] ; then echo "exceptions: every proof and assertion passed" ; \
	else echo "exceptions: FAILED" ; fi ; \
	exit $$status

# ----------------------------------------------------------------------------
# Assertions in the simulator
# ----------------------------------------------------------------------------

# exceptions-bench-run LOG, RTL SOURCES, SEED
# The run passes on exit 0 with EXCEPTIONS PASS as its last line.
define exceptions-bench-run
mkdir -p $(dir $(1)) ; \
$(call exceptions-simulate,$(1),$(2) $(exceptions_cells) $(EXCEPTIONS_BENCH),cre_exception_checks,+seed=$(3)) ; \
status=$$? ; \
last=$$(tail -n 1 $(1)) ; \
grep -h '^exception check' $(1) | sed 's/^/  /' ; \
printf 'exceptions: bench seed %s: %s (exit %s)\n' $(3) "$$last" $$status
endef

exceptions-bench:
	@test -f $(exceptions_cells) || { echo "exceptions: no cell models in $(ASAP7_STDCELL)" ; exit 1 ; }
	@failed=0 ; \
	for seed in $(EXCEPTIONS_SEEDS) ; do \
	  $(call exceptions-bench-run,$(EXCEPTIONS_OUT)/bench/seed-$$seed.log,$(exceptions_rtl),$$seed) ; \
	  if [ $$status -ne 0 ] || [ "$$last" != "EXCEPTIONS PASS" ] ; then failed=1 ; fi ; \
	done ; \
	exit $$failed

# ----------------------------------------------------------------------------
# Proof that scan_in is unused in functional mode
# ----------------------------------------------------------------------------

# The golden is the laid-out netlist and the candidate the same netlist with
# every read of a scan_in bit replaced by 0, so their equivalence with scan_en
# held at 0 shows that no register, memory pin or output takes scan_in. At the
# top the partitions are boxes, whose scan_in pins are cut in both designs.
# What lies behind those pins is the partitions' own proof.
#
# exceptions-prepare FOLDER, LEVEL, NETLIST
define exceptions-prepare
	@test -f $(3) || { echo "exceptions: no netlist $(3)" ; exit 1 ; }
	@rm -rf $(1) && mkdir -p $(1)/in
	$(if $(filter cre_top,$(2)),$(call exceptions-prepare-top,$(1),$(3)),@cp $(3) $(1)/in/golden.v)
	@perl -pe 's/(?<![\w\\])scan_in\[\d+\]/1\x27b0/g' $(1)/in/golden.v > $(1)/in/candidate.v
	@reads=$$(diff $(1)/in/golden.v $(1)/in/candidate.v | grep -c '^>') ; \
	  test $$reads -gt 0 || { echo "exceptions: $(2) netlist reads no scan_in bit, so the proof would say nothing" ; exit 1 ; } ; \
	  echo "exceptions: $(2): $$reads netlist lines read scan_in"
endef

# Box declarations are the port lists of the partitions' own netlists.
define exceptions-prepare-top
@for level in cre_bank cre_replication ; do \
	  netlist=$(call exceptions_netlist,$$level) ; \
	  test -f $$netlist || { echo "exceptions: no netlist $$netlist" ; exit 1 ; } ; \
	  echo '(* blackbox *)' ; \
	  awk '/^module/ { keep = 1 } keep { print } keep && /\);/ { exit }' $$netlist ; \
	  grep -E '^ *(input|output) ' $$netlist ; \
	  echo 'endmodule' ; \
	done > $(1)/in/boxes.v
	@perl -0pe 's!(\.scan_in\(\{)([^}]*)\}!my ($$pin, $$bits) = ($$1, $$2); $$pin . ($$bits =~ s/[^,\s]+/1\x27b0/gr) . "}"!ge' \
	  $(2) > $(1)/in/golden.v
	@pins=$$(diff $(2) $(1)/in/golden.v | grep -c '^>') ; \
	  test $$pins -gt 0 || { echo "exceptions: no partition scan_in pin found in $(2)" ; exit 1 ; } ; \
	  echo "exceptions: cre_top: $$pins partition scan_in pins cut in both designs"
endef

exceptions_golden_cre_top         := in/golden.v in/boxes.v
exceptions_golden_cre_bank        := in/golden.v
exceptions_golden_cre_replication := in/golden.v
exceptions_candidate               = $(subst golden,candidate,$(exceptions_golden_$(1)))

exceptions-proof:
	@status=0 ; \
	for level in $(EXCEPTIONS_LEVELS) ; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) exceptions-proof-$$level || status=1 ; \
	done ; \
	exit $$status

$(addprefix exceptions-proof-,$(EXCEPTIONS_LEVELS)): exceptions-proof-%:
	$(call exceptions-prepare,$(EXCEPTIONS_OUT)/proof/$*,$*,$(call exceptions_netlist,$*))
	@if $(call exceptions-equivalence,$(EXCEPTIONS_OUT)/proof/$*,$*,$(exceptions_clocks_$*),$(exceptions_golden_$*),$(call exceptions_candidate,$*)) ; then \
	  echo "exceptions: proof scan_in_unused on $*: proved" ; \
	else \
	  echo "exceptions: proof scan_in_unused on $*: FAILED" ; exit 1 ; \
	fi

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

# Each RTL case is a sed script for one source file, and must make the
# bench fail on its named check.
EXCEPTIONS_RTL_CASES := reset_sync_clocked bank_reset_pin egress_valid_unforced pready_forced_high

exceptions_file_reset_sync_clocked     := rtl/common/cre_reset_sync.v
exceptions_check_reset_sync_clocked    := reset_assertion
exceptions_file_bank_reset_pin         := rtl/top/cre_top.v
exceptions_check_bank_reset_pin        := reset_release
exceptions_file_egress_valid_unforced  := rtl/top/cre_top.v
exceptions_check_egress_valid_unforced := port_forcing
exceptions_file_pready_forced_high     := rtl/top/cre_top.v
exceptions_check_pready_forced_high    := pready_forcing

# Each netlist case is a sed script for one level's netlist, and must make
# that level's proof find a difference.
EXCEPTIONS_NETLIST_CASES := scan_top_pclk scan_top_clk scan_bank scan_replication

exceptions_level_scan_top_pclk    := cre_top
exceptions_level_scan_top_clk     := cre_top
exceptions_level_scan_bank        := cre_bank
exceptions_level_scan_replication := cre_replication

.PHONY: $(addprefix exceptions-selftest-,$(EXCEPTIONS_RTL_CASES) $(EXCEPTIONS_NETLIST_CASES))

exceptions-selftest:
	@status=0 ; \
	for case in $(EXCEPTIONS_RTL_CASES) $(EXCEPTIONS_NETLIST_CASES) ; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) exceptions-selftest-$$case || status=1 ; \
	done ; \
	if [ $$status -eq 0 ] ; then echo "exceptions-selftest: every planted fault failed, as it should" ; \
	else echo "exceptions-selftest: FAILED" ; fi ; \
	exit $$status

# exceptions-patch CASE, SOURCE, COPY
# The case must change the source, or it tests nothing.
define exceptions-patch
	@mkdir -p $(dir $(3))
	@sed -f $(EXCEPTIONS_CASES)/exception_$(1).sed $(2) > $(3)
	@changed=$$(diff $(2) $(3) | grep -c '^>') ; \
	  test $$changed -gt 0 || { echo "exceptions-selftest: $(1) changes nothing in $(2)" ; exit 1 ; } ; \
	  echo "exceptions-selftest: $(1): $$changed lines of $(2) changed"
endef

$(addprefix exceptions-selftest-,$(EXCEPTIONS_RTL_CASES)): exceptions-selftest-%:
	$(call exceptions-patch,$*,$(exceptions_file_$*),$(EXCEPTIONS_OUT)/selftest/$*/$(notdir $(exceptions_file_$*)))
	@$(call exceptions-bench-run,$(EXCEPTIONS_OUT)/selftest/$*/bench.log,\
	  $(filter-out $(exceptions_file_$*),$(exceptions_rtl)) $(EXCEPTIONS_OUT)/selftest/$*/$(notdir $(exceptions_file_$*)),1) ; \
	  if [ $$status -eq 0 ] || [ "$$last" != "EXCEPTIONS FAIL" ] ; then \
	    echo "exceptions-selftest: $* did not fail" ; exit 1 ; \
	  fi ; \
	  if ! grep -q '^exception check $(exceptions_check_$*): [0-9]* checked, [1-9]' $(EXCEPTIONS_OUT)/selftest/$*/bench.log ; then \
	    echo "exceptions-selftest: $* failed, but not on $(exceptions_check_$*)" ; exit 1 ; \
	  fi ; \
	  echo "exceptions-selftest: $* failed on $(exceptions_check_$*), as it should"

$(addprefix exceptions-selftest-,$(EXCEPTIONS_NETLIST_CASES)): exceptions-selftest-%:
	$(call exceptions-patch,$*,$(call exceptions_netlist,$(exceptions_level_$*)),$(EXCEPTIONS_OUT)/selftest/$*/faulty.v)
	$(call exceptions-prepare,$(EXCEPTIONS_OUT)/selftest/$*/proof,$(exceptions_level_$*),$(EXCEPTIONS_OUT)/selftest/$*/faulty.v)
	@$(call exceptions-equivalence,$(EXCEPTIONS_OUT)/selftest/$*/proof,$(exceptions_level_$*),\
	  $(exceptions_clocks_$(exceptions_level_$*)),$(exceptions_golden_$(exceptions_level_$*)),\
	  $(call exceptions_candidate,$(exceptions_level_$*))) ; \
	  status=$$? ; \
	  case $$status in \
	    1) echo "exceptions-selftest: $* gave a difference, as it should" ;; \
	    0) echo "exceptions-selftest: $* was proved unchanged" ; exit 1 ;; \
	    *) echo "exceptions-selftest: $* gave no answer" ; exit 1 ;; \
	  esac
