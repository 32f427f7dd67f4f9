# ============================================================
# model.mk    Murphi protocol models, checked with Rumur
# ============================================================

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/model
MODEL_NAMES   := command_protocol table_pipeline
MODEL_THREADS := 2
MODEL_SECONDS := 300
MODEL_CFLAGS  := -std=c11 -O2 -mcx16

MODEL_RUNS    := $(addprefix model-run-,$(MODEL_NAMES))

.PHONY: model $(MODEL_RUNS)

model: $(MODEL_RUNS)

# one model at a time, so the runs stay within the thread budget
.NOTPARALLEL: model

$(MODEL_BUILD):
	mkdir -p $@

# ------------------------------------------------------------
# Verifier source and binary
# ------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | $(MODEL_BUILD)
	@command -v rumur > /dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

.SECONDARY: $(patsubst %,$(MODEL_BUILD)/%.c,$(MODEL_NAMES))

# ------------------------------------------------------------
# Runs
# ------------------------------------------------------------

# A run fails on any error the verifier reports, and on a time-out, which
# leaves the status 124.
$(MODEL_RUNS): model-run-%: $(MODEL_BUILD)/%.verifier
	@echo "model $*"
	@timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	sed -n '/^Status:/,$$p' $(MODEL_BUILD)/$*.log; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, past $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  echo "model $*: FAIL, see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model $*: PASS"
