# ============================================================================
# model.mk : build and run the Murphi models
# ============================================================================

# Needs the Debian package rumur. Include from the top Makefile:
#   include murphi/model.mk

MODEL_SRC     ?= murphi
MODEL_DIR     ?= build/murphi
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300

MODEL_NAMES   := barrier_protocol bank_pipeline
MODEL_DEADLOCK_barrier_protocol := stuck
MODEL_DEADLOCK_bank_pipeline    := stuttering

MODEL_RUMUR   = rumur --colour off --threads $(MODEL_THREADS) --deadlock-detection $(2) --output $(3) $(1)
MODEL_CC      = gcc -std=gnu11 -O2 -mcx16 -o $(2) $(1) -lpthread

.PHONY: model model-selftest model-tool

# ----------------------------------------------------------------------------
# Tool check
# ----------------------------------------------------------------------------

model-tool:
	@command -v rumur >/dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	@mkdir -p $(MODEL_DIR)

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

# A run passes only when the verifier exits 0 within the time limit and
# reports no error. A time-out fails the run.
model: model-tool
	@set -e; for name in $(MODEL_NAMES); do \
	  case $$name in \
	    barrier_protocol) mode=$(MODEL_DEADLOCK_barrier_protocol) ;; \
	    bank_pipeline)    mode=$(MODEL_DEADLOCK_bank_pipeline) ;; \
	  esac; \
	  echo "model: $$name"; \
	  $(call MODEL_RUMUR,$(MODEL_SRC)/$$name.m,$$mode,$(MODEL_DIR)/$$name.c) >$(MODEL_DIR)/$$name.rumur.log 2>&1 \
	    || { cat $(MODEL_DIR)/$$name.rumur.log; exit 1; }; \
	  $(call MODEL_CC,$(MODEL_DIR)/$$name.c,$(MODEL_DIR)/$$name); \
	  start=$$(date +%s); \
	  if timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name >$(MODEL_DIR)/$$name.log 2>&1; then rc=0; else rc=$$?; fi; \
	  end=$$(date +%s); \
	  grep -A2 'State Space Explored' $(MODEL_DIR)/$$name.log | tail -1; \
	  echo "model: $$name took $$((end - start)) s, exit $$rc"; \
	  if [ $$rc -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    tail -40 $(MODEL_DIR)/$$name.log; echo "model: $$name FAILED"; exit 1; \
	  fi; \
	done; \
	echo "model: all passed"

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# Each line turns one design choice off. The model must then fail with the
# named message.
MODEL_VARIANTS := \
  barrier_protocol:NEXT_EPOCH:notification_of_a_behaving_peer_dropped \
  barrier_protocol:LANE_IN_ORDER:accept_charged_to_another_group \
  bank_pipeline:PREV_BYPASS:completion_test_on_a_stale_count \
  bank_pipeline:READY_LOOP:input_FIFO_overflow \
  bank_pipeline:BARRIER_BIT:multicast_accept_charged_to_a_job \
  bank_pipeline:READY_NEXT:round_issued_without_a_recorded_completion

model-selftest: model-tool
	@set -e; for variant in $(MODEL_VARIANTS); do \
	  name=$${variant%%:*}; rest=$${variant#*:}; option=$${rest%%:*}; message=$$(echo $${rest#*:} | tr _ ' '); \
	  case $$name in \
	    barrier_protocol) mode=$(MODEL_DEADLOCK_barrier_protocol) ;; \
	    bank_pipeline)    mode=$(MODEL_DEADLOCK_bank_pipeline) ;; \
	  esac; \
	  out=$(MODEL_DIR)/$$name.no_$$option; \
	  sed "s/^\( *$$option *:\) true;/\1 false;/" $(MODEL_SRC)/$$name.m >$$out.m; \
	  if cmp -s $$out.m $(MODEL_SRC)/$$name.m; then echo "model-selftest: option $$option not found"; exit 1; fi; \
	  $(call MODEL_RUMUR,$$out.m,$$mode,$$out.c) >$$out.rumur.log 2>&1 || { cat $$out.rumur.log; exit 1; }; \
	  $(call MODEL_CC,$$out.c,$$out); \
	  if timeout $(MODEL_TIMEOUT) $$out >$$out.log 2>&1; then rc=0; else rc=$$?; fi; \
	  if [ $$rc -eq 1 ] && grep -q "$$message" $$out.log; then \
	    echo "model-selftest: $$name without $$option fails as expected ($$message)"; \
	  else \
	    echo "model-selftest: $$name without $$option did not fail with '$$message' (exit $$rc)"; exit 1; \
	  fi; \
	done; \
	echo "model-selftest: all variants failed as expected"
