# ============================================================================
# tools.mk : presence check of the installed tools
# ============================================================================

TOOLS_NEEDED := gatesyn laypnr poppy eqcheck signoff openroad verilator python3 taskset

.PHONY: tools-check

# A missing tool stops the run here rather than as a skipped step later.
tools-check:
	@status=0; for tool in $(TOOLS_NEEDED); do \
	  if command -v $$tool >/dev/null; then echo "tools: $$tool found"; \
	  else echo "tools: $$tool missing"; status=1; fi; \
	done; \
	gatesyn --version; laypnr -version; poppy --version; eqcheck --version; \
	exit $$status
