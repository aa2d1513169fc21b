CHECK_CASES ?= tests/cases

.PHONY: testability testability-bad

# controllability and observability of the routed partition in scan mode

TESTABILITY_DIR := $(CHECK_RESULTS)/test/testability
TESTABILITY_BAD := $(BUILD)/test/testability_bad
TESTABILITY_LIBERTY = $(CHECK_LIBERTY) $(MACRO_LIB_FILES)
TESTABILITY_MODES := --mode capture test_mode=1 scan_en=0 mbist_run=0 --mode shift test_mode=1 scan_en=1

# logic may stay out of reach of scan only behind the macros, behind the held
# test inputs, at tie cells, or where it has no load. A branch of the scan
# enable tree is held in both modes, and the chain test shifts through every
# scan flop that it feeds. The partitions of release run 58 have two and
# three such branches, which feed only flops loaded from the matte store's
# outputs.
TESTABILITY_ACCEPT := "macro input" "macro output" "blocked by macro output" "held test_mode" "held mbist_run" \
  "held scan_en" "blocked by held test_mode" "blocked by held mbist_run" "tie cell" "no load" "unused input"

testability_run = python3 checks/testability.py --netlist $(1) --liberty $(TESTABILITY_LIBERTY) --macros $(MACROS) \
  $(TESTABILITY_MODES) --accept $(TESTABILITY_ACCEPT) --out $(2)

testability:
	$(call testability_run,$(BUILD)/$(PARTITION)/6_final.v,$(TESTABILITY_DIR))

# a node behind an AND gate tied low
testability-bad:
	@mkdir -p $(TESTABILITY_BAD)
	@if $(call testability_run,$(CHECK_CASES)/testability_bad/tmc_partition.v,$(TESTABILITY_BAD)) \
	  > $(TESTABILITY_BAD)/check.log 2>&1; then \
	  cat $(TESTABILITY_BAD)/check.log; echo "testability-bad: the check passed an unobservable node"; exit 1; fi
	@cat $(TESTABILITY_BAD)/check.log
	@grep -q 'ERROR net planted_node (tmc_partition): reached none, blocked by tie cell' $(TESTABILITY_BAD)/check.log
	@grep -Eq '^planted_node +tmc_partition +none +[0-9]+ +[0-9]+ +inf .* blocked by tie cell$$' \
	  $(TESTABILITY_BAD)/report.txt
	@echo "testability-bad: refused as expected"
