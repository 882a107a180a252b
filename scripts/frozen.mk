# ============================================================================
# frozen.mk : final drop's floorplan against the base's
# ============================================================================

FROZEN_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_PYTHON   ?= python3
CHECKS_OUT      ?= $(FROZEN_ROOT)/build/checks
FROZEN_LEVELS   := cre_bank cre_replication cre_top
FROZEN_BASE     ?= base
FROZEN_FINAL    ?= final
FROZEN_SELFTEST ?= $(CHECKS_OUT)/selftest/frozen

frozen_def     = $(FROZEN_ROOT)/build/pnr/$(1)/$(2)/final.def
frozen_compare = $(CHECKS_PYTHON) $(FROZEN_ROOT)/scripts/check_same_floorplan.py --level $(1) $(2) $(3)

# ----------------------------------------------------------------------------
# Both revisions of every level
# ----------------------------------------------------------------------------
.PHONY: check-same-floorplan $(addprefix check-same-floorplan-,$(FROZEN_LEVELS))
check-same-floorplan:
	@status=0 ; \
	for level in $(FROZEN_LEVELS) ; do \
	  $(call frozen_compare,$$level,$(call frozen_def,$$level,$(FROZEN_BASE)),$(call frozen_def,$$level,$(FROZEN_FINAL))) \
	    || status=1 ; \
	done ; \
	exit $$status

$(addprefix check-same-floorplan-,$(FROZEN_LEVELS)): check-same-floorplan-%:
	@$(call frozen_compare,$*,$(call frozen_def,$*,$(FROZEN_BASE)),$(call frozen_def,$*,$(FROZEN_FINAL)))

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Copies of the final bank with one SRAM moved by one site (the rows' step),
# with one strap removed and with a cut point in the supply wiring, a missing
# file and a floorplan without macros or straps. Each must fail with its own
# finding, which the copies write next to themselves. The copies are deleted
# once every case has failed as it should.
FROZEN_BANK := $(call frozen_def,cre_bank,$(FROZEN_FINAL))

.PHONY: check-same-floorplan-selftest
check-same-floorplan-selftest:
	@rm -rf $(FROZEN_SELFTEST)
	@mkdir -p $(FROZEN_SELFTEST)
	@test -r $(FROZEN_BANK) || { echo "frozen: FAIL no final bank DEF $(FROZEN_BANK)" ; exit 1 ; }

	@awk -v expect=$(FROZEN_SELFTEST)/moved.expect ' \
	  $$1 == "ROW" && !step { for (i = 1; i <= NF; i++) if ($$i == "STEP") step = $$(i + 1) } \
	  !moved && $$1 == "-" && $$3 ~ /^fakeram/ && $$4 == "+" && $$6 == "(" { \
	    x = $$7 + step ; \
	    printf "macro %s %s + %s ( %s %s ) %s in base, %s + %s ( %d %s ) %s in final\n", \
	      $$2, $$3, $$5, $$7, $$8, $$10, $$3, $$5, x, $$8, $$10 > expect ; \
	    sub("[(] " $$7 " " $$8 " [)]", "( " x " " $$8 " )") ; \
	    moved = 1 \
	  } \
	  { print } \
	  END { exit !(moved && step) }' $(FROZEN_BANK) > $(FROZEN_SELFTEST)/moved.def

	@awk -v expect=$(FROZEN_SELFTEST)/unstrapped.expect ' \
	  $$1 == "SPECIALNETS" { special = 1 } \
	  special && $$1 == "-" { net = $$2 } \
	  special && !removed && $$1 == "NEW" && $$3 > 0 && $$6 == "STRIPE" && $$11 == "(" && $$NF == ")" { \
	    text = net ; \
	    for (i = 2; i <= NF; i++) text = text " " $$i ; \
	    print text " only in base" > expect ; \
	    removed = 1 ; \
	    next \
	  } \
	  { print } \
	  END { exit !removed }' $(FROZEN_BANK) > $(FROZEN_SELFTEST)/unstrapped.def

	@awk -v expect=$(FROZEN_SELFTEST)/cut.expect ' \
	  $$1 == "SPECIALNETS" { special = 1 } \
	  special && $$1 == "-" { net = $$2 } \
	  special && !cut && $$1 == "NEW" && $$11 == "(" && $$NF == ")" { \
	    print "(" net "): unread point ( " $$12 " )" > expect ; \
	    sub("[(] " $$12 " " $$13 " [)]$$", "( " $$12 " )") ; \
	    cut = 1 \
	  } \
	  { print } \
	  END { exit !cut }' $(FROZEN_BANK) > $(FROZEN_SELFTEST)/cut.def

	@for case in \
	  "moved|$(FROZEN_SELFTEST)/moved.def|$$(cat $(FROZEN_SELFTEST)/moved.expect)" \
	  "unstrapped|$(FROZEN_SELFTEST)/unstrapped.def|$$(cat $(FROZEN_SELFTEST)/unstrapped.expect)" \
	  "cut|$(FROZEN_SELFTEST)/cut.def|$$(cat $(FROZEN_SELFTEST)/cut.expect)" \
	  "missing|$(FROZEN_SELFTEST)/missing.def|cannot compare: [Errno 2] No such file" ; do \
	  name=$${case%%|*} ; rest=$${case#*|} ; \
	  final=$${rest%%|*} ; finding=$${rest#*|} ; \
	  $(call frozen_compare,$$name,$(call frozen_def,cre_bank,$(FROZEN_BASE)),$$final) > $(FROZEN_SELFTEST)/$$name.log ; \
	  status=$$? ; \
	  head -n 3 $(FROZEN_SELFTEST)/$$name.log ; \
	  if [ $$status -eq 0 ] || ! grep -qF "$$finding" $(FROZEN_SELFTEST)/$$name.log ; then \
	    echo "frozen: case $$name did not fail with '$$finding'" ; exit 1 ; \
	  fi ; \
	done

	@empty=$(FROZEN_ROOT)/tests/cases/frozen_empty.def ; \
	$(call frozen_compare,empty,$$empty,$$empty) > $(FROZEN_SELFTEST)/empty.log ; \
	status=$$? ; \
	cat $(FROZEN_SELFTEST)/empty.log ; \
	if [ $$status -eq 0 ] || ! grep -q 'FAIL empty comparison, base has no macros, base has no supply wiring' \
	    $(FROZEN_SELFTEST)/empty.log ; then \
	  echo "frozen: case empty did not fail as an empty comparison" ; exit 1 ; \
	fi
	@rm -f $(FROZEN_SELFTEST)/*.def
	@echo "frozen: the five bad inputs failed as they should"
