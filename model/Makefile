# Protocol models

RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 2
TIME_LIMIT ?= 300
BUILD ?= ../build/model

# Models that must pass, and variants that must fail with the named assertion
PASS := messages pipeline
FAIL := messages-no-capture pipeline-no-capture pipeline-early-descriptor \
	pipeline-sweep-ignores-write-buffer pipeline-sweep-ignores-pipeline \
	pipeline-trust-without-pair pipeline-trust-without-allocated \
	pipeline-sweep-without-reservation

messages-no-capture.base := messages
messages-no-capture.edit := s/^  CAPTURE_HEAD_LINK: 1;/  CAPTURE_HEAD_LINK: 0;/
messages-no-capture.error := walk frees a cell it does not own

pipeline-no-capture.base := pipeline
pipeline-no-capture.edit := s/^  CAPTURE_HEAD_LINK: 1;/  CAPTURE_HEAD_LINK: 0;/
pipeline-no-capture.error := walk frees a cell it does not own

pipeline-early-descriptor.base := pipeline
pipeline-early-descriptor.edit := s/^  DESCRIPTOR_AT_WRITE: 1;/  DESCRIPTOR_AT_WRITE: 0;/
pipeline-early-descriptor.error := read of a cell before it is written

pipeline-sweep-ignores-write-buffer.base := pipeline
pipeline-sweep-ignores-write-buffer.edit := s/^  SWEEP_CHECKS_WRITE_BUFFER: 1;/  SWEEP_CHECKS_WRITE_BUFFER: 0;/
pipeline-sweep-ignores-write-buffer.error := link that is not written

pipeline-sweep-ignores-pipeline.base := pipeline
pipeline-sweep-ignores-pipeline.edit := s/^  SWEEP_CHECKS_PIPELINE: 1;/  SWEEP_CHECKS_PIPELINE: 0;/
pipeline-sweep-ignores-pipeline.error := chain cell not owned by its context

pipeline-trust-without-pair.base := pipeline
pipeline-trust-without-pair.edit := s/^  TRUST_CHECKS_PAIR: 1;/  TRUST_CHECKS_PAIR: 0;/
pipeline-trust-without-pair.error := egress cell from another pair

pipeline-trust-without-allocated.base := pipeline
pipeline-trust-without-allocated.edit := s/^  TRUST_CHECKS_ALLOCATED: 1;/  TRUST_CHECKS_ALLOCATED: 0;/
pipeline-trust-without-allocated.error := chain cell not owned by its context

pipeline-sweep-without-reservation.base := pipeline
pipeline-sweep-without-reservation.edit := s/^  SWEEP_RESERVES: 1;/  SWEEP_RESERVES: 0;/
pipeline-sweep-without-reservation.error := descriptor queue overflow

.PHONY: model clean
.SECONDARY:
model: $(PASS:%=$(BUILD)/%.pass) $(FAIL:%=$(BUILD)/%.fail)
	@echo "model: all checks behaved as expected"

$(BUILD):
	mkdir -p $@

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

# Variant sources are the base model with one constant changed
define variant
$(BUILD)/$(1).m: $$($(1).base).m | $(BUILD)
	sed '$$($(1).edit)' $$< > $$@
	@cmp -s $$< $$@ && { echo "$(1): edit did not apply"; exit 1; } || true
endef
$(foreach v,$(FAIL),$(eval $(call variant,$(v))))

$(BUILD)/%: $(BUILD)/%.m
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck --output $@.c $<
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

$(BUILD)/%.pass: $(BUILD)/%
	@echo "model: checking $*"
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; echo "model: $* FAILED"; exit 1; }
	@grep -h "states, " $(BUILD)/$*.log
	@touch $@

$(BUILD)/%.fail: $(BUILD)/%
	@echo "model: checking $* (must fail)"
	@if timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; then echo "model: $* passed but must fail"; exit 1; fi
	@grep -q "$($*.error)" $(BUILD)/$*.log || { tail -20 $(BUILD)/$*.log; echo "model: $* failed for another reason"; exit 1; }
	@echo "model: $* fails as expected: $($*.error)"
	@touch $@

clean:
	rm -rf $(BUILD)
