# ============================================================================
# synth.mk : synthesis and equivalence targets for every level
# ============================================================================

SYNTH_LEVELS    := cre_top cre_bank cre_replication
SYNTH_REVISIONS := base final
SYNTH_DIR       := build/synth
SYNTH_THREADS   ?= 4
EQCHECK_WALL_S  ?= 3600

SYNTH_TARGETS   := $(foreach level,$(SYNTH_LEVELS),$(foreach revision,$(SYNTH_REVISIONS),synth-$(level)-$(revision)))
EQCHECK_TARGETS := $(subst synth-,eqcheck-,$(SYNTH_TARGETS))

SYNTH_TOOLS := tools/synth.tcl tools/synth.mk tools/gate_test_enable.py tools/synth_summary.py

synth_rtl_cre_bank        := rtl/bank
synth_rtl_cre_replication := rtl/replication
synth_rtl_cre_top         := rtl/bank rtl/replication rtl/top

synth_level    = $(word 1,$(subst -, ,$(1)))
synth_revision = $(word 2,$(subst -, ,$(1)))
synth_sources  = $(sort $(wildcard rtl/common/*.v $(addsuffix /*.v,$(synth_rtl_$(1)))))
synth_inputs   = rtl/cre_defines.vh $(call synth_sources,$(1)) constraints/$(1)_func.sdc $(SYNTH_TOOLS)

EQCHECK_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_LIBS    := $(foreach flavour,RVT LVT SLVT,\
                     $(EQCHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
                     $(EQCHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
                     $(EQCHECK_LIB_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
                     $(EQCHECK_LIB_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
                     $(EQCHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
                   $(EQCHECK_LIB_DIR)/fakeram_256x64.lib \
                   $(EQCHECK_LIB_DIR)/fakeregfile_128x64.lib

eqcheck_boxes_cre_top := --blackbox cre_bank --blackbox cre_replication
eqcheck_lib_list       = $(subst $(space),$(comma) ,$(strip $(EQCHECK_LIBS)))
empty :=
space := $(empty) $(empty)
comma := ,
eqcheck_define_final  := -D CRE_FINAL_DROP

.PHONY: synth eqcheck $(SYNTH_TARGETS) $(EQCHECK_TARGETS)

synth: $(SYNTH_TARGETS)

eqcheck: $(EQCHECK_TARGETS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# A run is redone when the content of its inputs changes, whatever their
# dates, so the SHA-256 sum of the inputs is kept beside the netlist.
$(SYNTH_TARGETS): synth-%:
	@set -e; \
	level=$(call synth_level,$*); \
	revision=$(call synth_revision,$*); \
	out=$(SYNTH_DIR)/$$level/$$revision; \
	hash=$$( { gatesyn --version; echo $$level $$revision; sha256sum $(call synth_inputs,$(call synth_level,$*)); } | sha256sum | cut -c1-64 ); \
	if [ -f $$out/netlist.v ] && [ "$$(cat $$out/inputs.sha256 2>/dev/null)" = "$$hash" ]; then \
	    echo "$@: inputs unchanged"; exit 0; \
	fi; \
	rm -rf $$out; \
	mkdir -p $$out; \
	echo "$@: synthesizing into $$out"; \
	if ! SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl $$level $$revision $$out > $$out/synth.log 2>&1; then \
	    tail -20 $$out/synth.log; exit 1; \
	fi; \
	python3 tools/gate_test_enable.py $$out/gates.v $$out/netlist.v; \
	python3 tools/synth_summary.py $$out $$level $$revision; \
	echo $$hash > $$out/inputs.sha256; \
	cat $$out/summary.txt

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its working folder, so
# each check runs in the real folder of the run, with its inputs in in/.
# eqcheck_job: level, revision, netlist, folder of the synthesis run, work folder
define eqcheck_job
	@set -e; \
	work=$$(readlink -f $(5) || echo $(5)); \
	rm -rf $$work; \
	mkdir -p $$work/in; \
	gatesyn ref --top $(1) $(addprefix --lib ,$(EQCHECK_LIBS)) -I rtl \
	    $(eqcheck_boxes_$(1)) $(eqcheck_define_$(2)) \
	    --remove-port scan_out --findings $$work/in/ref.findings -o $$work/in/ref.v \
	    $(call synth_sources,$(1)) > $$work/ref.log 2>&1 \
	    || { tail -20 $$work/ref.log; exit 1; }; \
	touch $$work/in/ref.v.boxes; \
	python3 tools/remove_output.py $(3) $(1) scan_out $$work/in/netlist.v; \
	cp -r $(4)/hints $$work/in/hints; \
	sed -e 's|@LIBS@|$(eqcheck_lib_list)|' -e 's|@WALL@|$(EQCHECK_WALL_S)|' \
	    -e 's|@THREADS@|$(SYNTH_THREADS)|' tools/eqcheck/$(1).yaml > $$work/job.yaml; \
	cd $$work; \
	if eqcheck --config job.yaml > eqcheck.log 2>&1; then status=0; else status=$$?; fi; \
	tail -3 eqcheck.log; \
	echo "$@: eqcheck exit $$status"; \
	exit $$status
endef

$(EQCHECK_TARGETS): eqcheck-%: synth-%
	$(call eqcheck_job,$(call synth_level,$*),$(call synth_revision,$*),$(SYNTH_DIR)/$(call synth_level,$*)/$(call synth_revision,$*)/netlist.v,$(SYNTH_DIR)/$(call synth_level,$*)/$(call synth_revision,$*),$(abspath $(SYNTH_DIR))/$(call synth_level,$*)/$(call synth_revision,$*)/eqcheck)


# Tool-neutral names for the equivalence targets
$(subst eqcheck-,equivalence-,$(EQCHECK_TARGETS)): equivalence-%: eqcheck-%
.PHONY: $(subst eqcheck-,equivalence-,$(EQCHECK_TARGETS))

# ----------------------------------------------------------------------------
# Equivalence of the laid-out netlists
# ----------------------------------------------------------------------------

# The last netlist of the layout flow, without fill and taps, against the
# RTL, with the synthesis run's hints. Scan stitching and repair renamed no
# register, so the hints still match.
LAYOUT_EQ_TARGETS := $(foreach level,$(SYNTH_LEVELS),eqcheck-layout-$(level))
LAYOUT_EQ_REV     ?= base

.PHONY: $(LAYOUT_EQ_TARGETS) $(subst eqcheck-,equivalence-,$(LAYOUT_EQ_TARGETS))

$(LAYOUT_EQ_TARGETS): eqcheck-layout-%:
	@test -f build/pnr/$*/$(LAYOUT_EQ_REV)/final_logic.v || { echo "$@: no build/pnr/$*/$(LAYOUT_EQ_REV)/final_logic.v"; exit 1; }
	$(call eqcheck_job,$*,$(LAYOUT_EQ_REV),build/pnr/$*/$(LAYOUT_EQ_REV)/final_logic.v,$(SYNTH_DIR)/$*/$(LAYOUT_EQ_REV),$(abspath build/pnr)/$*/$(LAYOUT_EQ_REV)/eqcheck)

$(subst eqcheck-,equivalence-,$(LAYOUT_EQ_TARGETS)): equivalence-%: eqcheck-%
