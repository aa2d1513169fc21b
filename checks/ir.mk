IR_TIME_LIMIT ?= 600
IR_THREADS ?= 2
IR_DIR := $(CHECK_RESULTS)/ir_pins
IR_DEF ?= $(TOP_DIR)/6_final.def
IR_CONFIG ?= $(TOP_CONFIG)
IR_TOP_SIGNOFF ?= $(TOP_SIGNOFF)
IR_PARTITION_SIGNOFF ?= $(BUILD)/signoff/$(PARTITION)
IR_PARTITION_LEF ?= $(BUILD)/$(PARTITION)/views/$(PARTITION).lef
IR_TECH_LEF ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
IR_CELL_LEFS ?= $(foreach vt,$(THRESHOLDS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
IR_CELL_POWER ?= $(IR_TOP_SIGNOFF)/power/instances.tsv
IR_OPTIONS ?=
IR_BAD_CASE := tests/cases/ir_bad
IR_BAD_PARTITION := g_partition[3].u_partition
IR_BAD_CELL := u_test_ctrl.u_core_reset_sync.u_bypass

.PHONY: ir-pins ir-pins-bad

# static drop of the routed top at the partitions' M6 pin landings and at its
# own cells' M1 rails, with each partition's current spread over its own
# landings and each cell drawing its sign-off power where it is placed, from
# the bumps of the top's sign-off and the figures of both sign-off runs

ir_pins = ( OPENBLAS_NUM_THREADS=$(IR_THREADS) timeout $(IR_TIME_LIMIT) python3 checks/ir_partition_pins.py \
  --def $(1) --config $(IR_CONFIG) --block-lef $(IR_PARTITION_LEF) --tech-lef $(IR_TECH_LEF) \
  --cell-lef $(IR_CELL_LEFS) --analysis $(IR_TOP_SIGNOFF)/ir --cell-power $(2) \
  --block-signoff $(IR_PARTITION_SIGNOFF) --master $(PARTITION) $(3) > $(4); \
  status=$$?; cat $(4); \
  if [ $$status != 0 ] && ! grep -q '^CHECK-FAIL' $(4); then \
    echo "CHECK-FAIL supply drop check ended with status $$status"; fi; \
  exit $$status )

ir-pins:
	@mkdir -p $(IR_DIR)
	@$(call ir_pins,$(IR_DEF),$(IR_CELL_POWER),$(IR_OPTIONS),$(IR_DIR)/ir_pins.txt)

# At 20 mW a partition and half its own cells' power the routed top passes.
# One partition's landings are then cut to the M7 column of each net nearest
# its centre, which must fail for that partition alone, and then removed,
# which must stop the check. One top cell drawing 0.5 mW must then fail on
# both rails at that cell alone, and the same cell missing from the DEF must
# stop the check.
IR_BAD_POWER := --block-power-mw 20
IR_BAD_CELLS := $(IR_DIR)/bad/cells.tsv
thin_landings = python3 $(IR_BAD_CASE)/thin_landings.py --def $(IR_DEF) --lef $(IR_PARTITION_LEF) \
  --master $(PARTITION) --instance '$(IR_BAD_PARTITION)' --keep $(1) --out $(2)
top_cells = python3 $(IR_BAD_CASE)/top_cells.py --power $(IR_CELL_POWER) --scale 0.5 $(1) --out $(2)

ir-pins-bad:
	@mkdir -p $(IR_DIR)/bad
	@$(call top_cells,,$(IR_BAD_CELLS))
	@$(call ir_pins,$(IR_DEF),$(IR_BAD_CELLS),$(IR_BAD_POWER),$(IR_DIR)/bad/control.txt) >/dev/null \
	  || { cat $(IR_DIR)/bad/control.txt; echo "ir-pins-bad: the control at 20 mW failed"; exit 1; }
	@$(call thin_landings,1,$(IR_DIR)/bad/thin.def)
	@if $(call ir_pins,$(IR_DIR)/bad/thin.def,$(IR_BAD_CELLS),$(IR_BAD_POWER),$(IR_DIR)/bad/thin.txt) >/dev/null; then \
	  echo "ir-pins-bad: the check passed a partition with one landing column a net"; exit 1; fi
	@grep '^CHECK-FAIL' $(IR_DIR)/bad/thin.txt
	@grep -q '^CHECK-FAIL VSS drop at the pins of g_partition\[3\]\.u_partition is' $(IR_DIR)/bad/thin.txt
	@! grep '^CHECK-FAIL' $(IR_DIR)/bad/thin.txt | grep -v 'g_partition\[3\]'
	@$(call thin_landings,0,$(IR_DIR)/bad/none.def)
	@if $(call ir_pins,$(IR_DIR)/bad/none.def,$(IR_BAD_CELLS),$(IR_BAD_POWER),$(IR_DIR)/bad/none.txt) >/dev/null; then \
	  echo "ir-pins-bad: the check passed a partition with no landing"; exit 1; fi
	@grep -q '^CHECK-FAIL supply drop check: VDD: g_partition\[3\]\.u_partition has no landing' $(IR_DIR)/bad/none.txt
	@$(call top_cells,--instance $(IR_BAD_CELL) --milliwatts 0.5,$(IR_DIR)/bad/hot.tsv)
	@if $(call ir_pins,$(IR_DEF),$(IR_DIR)/bad/hot.tsv,$(IR_BAD_POWER),$(IR_DIR)/bad/hot.txt) >/dev/null; then \
	  echo "ir-pins-bad: the check passed a top cell drawing 0.5 mW"; exit 1; fi
	@grep '^CHECK-FAIL' $(IR_DIR)/bad/hot.txt
	@grep -q '^CHECK-FAIL VDD drop at the top.s cell $(IR_BAD_CELL) at' $(IR_DIR)/bad/hot.txt
	@grep -q '^CHECK-FAIL VSS drop at the top.s cell $(IR_BAD_CELL) at' $(IR_DIR)/bad/hot.txt
	@test $$(grep -c '^CHECK-FAIL' $(IR_DIR)/bad/hot.txt) = 2
	@$(call top_cells,--instance $(IR_BAD_CELL) --rename $(IR_BAD_CELL)_lost,$(IR_DIR)/bad/lost.tsv)
	@if $(call ir_pins,$(IR_DEF),$(IR_DIR)/bad/lost.tsv,$(IR_BAD_POWER),$(IR_DIR)/bad/lost.txt) >/dev/null; then \
	  echo "ir-pins-bad: the check passed a top cell missing from the DEF"; exit 1; fi
	@grep -q '^CHECK-FAIL supply drop check: $(IR_BAD_CELL)_lost draws .* and is not placed in the DEF' \
	  $(IR_DIR)/bad/lost.txt
	@rm -f $(IR_DIR)/bad/thin.def $(IR_DIR)/bad/none.def $(IR_DIR)/bad/*.tsv
	@echo "ir-pins-bad: refused as expected"
