IR_TIME_LIMIT ?= 600
IR_THREADS ?= 2
IR_DIR := $(CHECK_RESULTS)/ir_pins
IR_DEF ?= $(TOP_DIR)/6_final.def
IR_CONFIG ?= $(TOP_CONFIG)
IR_TOP_SIGNOFF ?= $(TOP_SIGNOFF)
IR_PARTITION_SIGNOFF ?= $(BUILD)/signoff/$(PARTITION)
IR_PARTITION_LEF ?= $(BUILD)/$(PARTITION)/views/$(PARTITION).lef
IR_TECH_LEF ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
IR_BAD_CASE := tests/cases/ir_bad
IR_BAD_PARTITION := g_partition[3].u_partition

.PHONY: ir-pins ir-pins-bad

# static drop at the partitions' M6 pin landings of the routed top, with each
# partition's current spread over its own landings, from the bumps of the
# top's sign-off and the figures of both sign-off runs

ir_pins = ( OPENBLAS_NUM_THREADS=$(IR_THREADS) timeout $(IR_TIME_LIMIT) python3 checks/ir_partition_pins.py \
  --def $(1) --config $(IR_CONFIG) --block-lef $(IR_PARTITION_LEF) --tech-lef $(IR_TECH_LEF) \
  --analysis $(IR_TOP_SIGNOFF)/ir --block-signoff $(IR_PARTITION_SIGNOFF) --master $(PARTITION) $(2) > $(3); \
  status=$$?; cat $(3); \
  if [ $$status != 0 ] && ! grep -q '^CHECK-FAIL' $(3); then \
    echo "CHECK-FAIL supply drop check ended with status $$status"; fi; \
  exit $$status )

ir-pins:
	@mkdir -p $(IR_DIR)
	@$(call ir_pins,$(IR_DEF),,$(IR_DIR)/ir_pins.txt)

# At 20 mW a partition the routed top passes. One partition's landings are
# then cut to the M7 column of each net nearest its centre, which must fail
# for that partition alone, and then removed, which must stop the check.
IR_BAD_POWER := --block-power-mw 20
thin_landings = python3 $(IR_BAD_CASE)/thin_landings.py --def $(IR_DEF) --lef $(IR_PARTITION_LEF) \
  --master $(PARTITION) --instance '$(IR_BAD_PARTITION)' --keep $(1) --out $(2)

ir-pins-bad:
	@mkdir -p $(IR_DIR)/bad
	@$(call ir_pins,$(IR_DEF),$(IR_BAD_POWER),$(IR_DIR)/bad/control.txt) >/dev/null \
	  || { cat $(IR_DIR)/bad/control.txt; echo "ir-pins-bad: the control at 20 mW failed"; exit 1; }
	@$(call thin_landings,1,$(IR_DIR)/bad/thin.def)
	@if $(call ir_pins,$(IR_DIR)/bad/thin.def,$(IR_BAD_POWER),$(IR_DIR)/bad/thin.txt) >/dev/null; then \
	  echo "ir-pins-bad: the check passed a partition with one landing column a net"; exit 1; fi
	@grep '^CHECK-FAIL' $(IR_DIR)/bad/thin.txt
	@grep -q '^CHECK-FAIL VSS drop at the pins of g_partition\[3\]\.u_partition is' $(IR_DIR)/bad/thin.txt
	@! grep '^CHECK-FAIL' $(IR_DIR)/bad/thin.txt | grep -v 'g_partition\[3\]'
	@$(call thin_landings,0,$(IR_DIR)/bad/none.def)
	@if $(call ir_pins,$(IR_DIR)/bad/none.def,$(IR_BAD_POWER),$(IR_DIR)/bad/none.txt) >/dev/null; then \
	  echo "ir-pins-bad: the check passed a partition with no landing"; exit 1; fi
	@grep -q '^CHECK-FAIL supply drop check: VDD: g_partition\[3\]\.u_partition has no landing' $(IR_DIR)/bad/none.txt
	@rm -f $(IR_DIR)/bad/thin.def $(IR_DIR)/bad/none.def
	@echo "ir-pins-bad: refused as expected"
