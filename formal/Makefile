# ============================================================================
# Makefile  Murphi model checks and their broken variants
# ============================================================================

BUILD   := ../build/murphi
RUMUR   := rumur
CC      := gcc
THREADS := 2
TIMEOUT := 300

RUMUR_FLAGS := --colour off --pack-state off --deadlock-detection stuttering
CFLAGS      := -O2 -mcx16 -pthread

MODELS := messages lane_pipeline
CASES  := $(basename $(notdir $(wildcard cases/*.sed)))

# A variant file is named after its model: cases/<model>-<fault>.sed
model_of = $(firstword $(subst -, ,$(1))).m

.PHONY: model tools clean FORCE
.NOTPARALLEL:

model: tools $(MODELS:%=$(BUILD)/%.verdict) $(CASES:%=$(BUILD)/cases/%.verdict)
	@echo
	@echo "Model                               States      Rules   Time  Verdict"
	@cat $(MODELS:%=$(BUILD)/%.verdict) $(CASES:%=$(BUILD)/cases/%.verdict)

tools:
	@command -v $(RUMUR) >/dev/null || { echo "error: $(RUMUR) not found"; exit 1; }
	@command -v $(CC) >/dev/null || { echo "error: $(CC) not found"; exit 1; }
	@command -v timeout >/dev/null || { echo "error: timeout not found"; exit 1; }
	@test -n "$(CASES)" || { echo "error: no broken variants in cases/"; exit 1; }
	@mkdir -p $(BUILD)/cases

# ----------------------------------------------------------------------------
# Generate, compile and run one verifier: $(1) model, $(2) output, $(3) threads
# ----------------------------------------------------------------------------

define verify
	$(RUMUR) $(RUMUR_FLAGS) --threads $(3) --output $(2).c $(1)
	$(CC) $(CFLAGS) -o $(2) $(2).c
	@rc=0; timeout $(TIMEOUT) $(2) > $(2).log 2>&1 || rc=$$?; echo $$rc > $(2).rc; \
	 if [ $$rc = 124 ]; then echo "error: $(2) ran past $(TIMEOUT) s"; exit 1; fi; \
	 if [ $$rc -gt 1 ]; then echo "error: $(2) crashed (exit $$rc)"; exit 1; fi
	@sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired in \([0-9]*\)s\.$$/\1 \2 \3/p' \
	    $(2).log > $(2).summary
	@test -s $(2).summary || { echo "error: no state count in $(2).log (exit $$(cat $(2).rc))"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Models, which must pass
# ----------------------------------------------------------------------------

$(BUILD)/%.verdict: %.m FORCE | tools
	@rm -f $@
	$(call verify,$<,$(BUILD)/$*,$(THREADS))
	@rc=$$(cat $(BUILD)/$*.rc); \
	 if [ "$$rc" = 0 ] && grep -q '^[[:space:]]*No error found\.' $(BUILD)/$*.log; then \
	     verdict="no error"; \
	 else \
	     echo "error: $* failed (exit $$rc), see $(BUILD)/$*.log"; \
	     grep -A2 -E 'error trace for|violated|Assertion failed|error:' $(BUILD)/$*.log | head -6; \
	     exit 1; \
	 fi; \
	 read states rules seconds < $(BUILD)/$*.summary; \
	 printf '%-32s %10s %10s %5s s  %s\n' $* $$states $$rules $$seconds "$$verdict" | tee $@

# ----------------------------------------------------------------------------
# Broken variants, which must fail with their stated error
# ----------------------------------------------------------------------------

# One thread keeps the search order, and so the first counterexample, fixed.

$(BUILD)/cases/%.verdict: cases/%.sed FORCE | tools
	@rm -f $@
	sed -f $< $(call model_of,$*) > $(BUILD)/cases/$*.m
	@! cmp -s $(call model_of,$*) $(BUILD)/cases/$*.m || { echo "error: $< changes nothing"; exit 1; }
	@grep -q '^# expect: ' $< || { echo "error: $< states no expected error"; exit 1; }
	$(call verify,$(BUILD)/cases/$*.m,$(BUILD)/cases/$*,1)
	@rc=$$(cat $(BUILD)/cases/$*.rc); expect=$$(sed -n 's/^# expect: //p' $<); \
	 if [ "$$rc" = 0 ]; then \
	     echo "error: broken variant $* passes"; exit 1; \
	 elif ! grep -qF "$$expect" $(BUILD)/cases/$*.log; then \
	     echo "error: $* fails, but not with: $$expect"; \
	     grep -A2 -E 'error trace for|violated' $(BUILD)/cases/$*.log | head -4; exit 1; \
	 fi; \
	 read states rules seconds < $(BUILD)/cases/$*.summary; \
	 printf '%-32s %10s %10s %5s s  %s\n' $* $$states $$rules $$seconds "fails as expected" | tee $@

FORCE:

clean:
	rm -rf $(BUILD)
