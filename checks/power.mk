POWER_BLOCK_SIGNOFF ?= $(BUILD)/signoff/$(PARTITION)
POWER_TOP_SIGNOFF ?= $(TOP_SIGNOFF)
POWER_COUNT_CONFIG ?= signoff/$(PARTITION).limits.toml
POWER_COUNTS_OUT ?= checks/power_counts$(if $(GRADE),_$(GRADE)).txt
# the specification's count scales with the clock: 1.2 times at the 1.2 GHz grade
POWER_COUNT_SCALE ?= $(if $(filter g12,$(GRADE)),1.2,1)
POWER_DIR := $(BUILD)/power_counts
POWER_BAD_CASE := tests/cases/power_counts_bad

.PHONY: power-counts power-counts-bad

# power of each level at the sign-off's macro count and at the count alone,
# from the power files and reports of both sign-off runs

power_counts = python3 checks/power_counts.py --block-signoff $(1) --top-signoff $(2) \
  --count $(POWER_COUNT_CONFIG) --count-scale $(POWER_COUNT_SCALE) --block $(PARTITION) --top $(TOP) $(3)

power-counts:
	@$(call power_counts,$(POWER_BLOCK_SIGNOFF),$(POWER_TOP_SIGNOFF),--out $(POWER_COUNTS_OUT))

# The case passes as it stands. A logic row lost from the partition's power
# file, an unreadable power figure, a missing column and a missing report must
# each fail.
power-counts-bad:
	@rm -rf $(POWER_DIR)/bad && mkdir -p $(POWER_DIR)/bad
	@$(call power_counts,$(POWER_BAD_CASE)/partition,$(POWER_BAD_CASE)/top) > $(POWER_DIR)/bad/control.txt \
	  || { cat $(POWER_DIR)/bad/control.txt; echo "power-counts-bad: the control failed"; exit 1; }
	@for variant in lost unparsed column missing; do \
	  mkdir -p $(POWER_DIR)/bad/$$variant/power; \
	  cp $(POWER_BAD_CASE)/partition/report.json $(POWER_DIR)/bad/$$variant/; done
	@cp $(POWER_BAD_CASE)/partition/power/instances.tsv $(POWER_DIR)/bad/missing/power/
	@rm $(POWER_DIR)/bad/missing/report.json
	@grep -v u_compositor.u_out_reg $(POWER_BAD_CASE)/partition/power/instances.tsv \
	  > $(POWER_DIR)/bad/lost/power/instances.tsv
	@sed '/u_compositor.u_mux/s/0.0005$$/n\/a/' $(POWER_BAD_CASE)/partition/power/instances.tsv \
	  > $(POWER_DIR)/bad/unparsed/power/instances.tsv
	@sed '1s/total_w/total/' $(POWER_BAD_CASE)/partition/power/instances.tsv \
	  > $(POWER_DIR)/bad/column/power/instances.tsv
	@for variant in lost unparsed column missing; do \
	  if $(call power_counts,$(POWER_DIR)/bad/$$variant,$(POWER_BAD_CASE)/top) > $(POWER_DIR)/bad/$$variant.txt; then \
	    echo "power-counts-bad: the check passed the $$variant case"; exit 1; fi; \
	  grep '^CHECK-FAIL' $(POWER_DIR)/bad/$$variant.txt; done
	@grep -q '^CHECK-FAIL power counts: tmc_partition sums to 53.900 mW against the report.s 54.900 mW' \
	  $(POWER_DIR)/bad/lost.txt
	@grep -q '^CHECK-FAIL power counts: .*instances.tsv:12: unparsed row' $(POWER_DIR)/bad/unparsed.txt
	@grep -q '^CHECK-FAIL power counts: .*instances.tsv: no column total_w' $(POWER_DIR)/bad/column.txt
	@grep -q '^CHECK-FAIL power counts: .*missing/report.json: No such file' $(POWER_DIR)/bad/missing.txt
	@echo "power-counts-bad: refused as expected"
