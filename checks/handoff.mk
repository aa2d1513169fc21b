HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LEVELS := $(PARTITION) $(TOP)
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift capture mbist

.PHONY: handoff handoff-release manifest-bad

# sources: the partition as released, and the top as ECO 2 left it, with
# the chain definition and MBIST simulation of its netlists

HANDOFF_TOP_DIR ?= $(ECO2)
HANDOFF_LEF ?= $(ROUTED_VIEWS)/$(PARTITION).lef
HANDOFF_LIB_ss ?= $(ROUTED_VIEWS)/$(PARTITION)_ss.lib
HANDOFF_LIB_tt ?= $(ROUTED_VIEWS)/$(PARTITION)_tt.lib
HANDOFF_LIB_ff ?= $(ROUTED_VIEWS)/$(PARTITION)_ff.lib
HANDOFF_CHAINS ?= $(HANDOFF_TOP_DIR)/test/$(TOP)_chains.txt
HANDOFF_MBIST_DIR ?= $(HANDOFF_TOP_DIR)/checks/mbist_netlist
HANDOFF_TOP_VIEWS ?= $(HANDOFF_TOP_DIR)/views/$(TOP).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_DIR)/views/$(TOP)_$(corner).lib)

# The kit has one extraction rule file, so one SPEF of each level serves
# every corner.
HANDOFF_SPEF_$(PARTITION) ?= $(BUILD)/$(PARTITION)/6_final.spef
HANDOFF_SPEF_$(TOP) ?= $(HANDOFF_TOP_DIR)/6_final.spef

# source:destination pairs, the destination relative to the hand-off folder

handoff_dir = $(if $(filter $(TOP),$(1)),$(HANDOFF_TOP_DIR),$(BUILD)/$(1))
handoff_level = $(call handoff_dir,$(1))/6_final.gds:$(1)/$(1).gds \
  $(call handoff_dir,$(1))/6_final.v:$(1)/$(1).v \
  $(HANDOFF_SPEF_$(1)):$(1)/$(1).spef \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(1)/$(mode).sdc:$(1)/sdc/$(mode).sdc)

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_level,$(level))) \
  $(HANDOFF_LEF):$(PARTITION)/$(PARTITION).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LIB_$(corner)):$(PARTITION)/$(PARTITION)_$(corner).lib) \
  $(foreach view,$(HANDOFF_TOP_VIEWS),$(view):$(TOP)/$(notdir $(view))) \
  $(HANDOFF_CHAINS):test/$(TOP)_chains.txt
HANDOFF_EXPECTED := $(foreach pair,$(HANDOFF_FILES),$(lastword $(subst :, ,$(pair))))

# the netlist simulations read the final netlists, so the prerequisites are
# made one after the other even under -j. GNU make before 4.4 ignores the
# prerequisites of .NOTPARALLEL and runs the whole call serially.
.NOTPARALLEL: handoff

handoff: $(S_final_$(PARTITION)) $(S_eco2) $(S_routed_views) eco2-chain-definition eco2-mbist-netlist
	rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)
	@failed=0; for pair in $(HANDOFF_FILES); do \
	  source=$${pair%%:*}; target=$(HANDOFF_DIR)/$${pair#*:}; \
	  if [ ! -s "$$source" ]; then \
	    echo "handoff: FAIL, $$source is missing or empty (for $${pair#*:})"; failed=1; continue; fi; \
	  mkdir -p $$(dirname $$target) && cp $$source $$target || failed=1; \
	done; exit $$failed
	@mkdir -p $(HANDOFF_DIR)/test/mbist_netlist
	@logs=$$(find $(HANDOFF_MBIST_DIR) -maxdepth 1 -name '*.log' 2>/dev/null | sort); \
	stale=$$(find $(HANDOFF_MBIST_DIR) -maxdepth 1 -name '*.log' \
	  \( ! -newer $(BUILD)/$(PARTITION)/6_final.v -o ! -newer $(HANDOFF_TOP_DIR)/6_final.v \) 2>/dev/null); \
	if [ -z "$$logs" ]; then echo "handoff: FAIL, $(HANDOFF_MBIST_DIR) holds no MBIST simulation log"; exit 1; fi; \
	if [ -n "$$stale" ]; then echo "handoff: FAIL, MBIST logs older than the final netlists:" $$stale; exit 1; fi; \
	cp $$logs $(HANDOFF_DIR)/test/mbist_netlist/
	python3 checks/manifest.py --dir $(HANDOFF_DIR) --out $(HANDOFF_DIR)/MANIFEST.txt --expect $(HANDOFF_EXPECTED)

# a release manifest must name a commit that holds every source, so a
# modified working tree is refused
RELEASE_MANIFEST := doc/release/MANIFEST.txt

handoff-release: handoff
	@if ! grep -q '^tree    clean$$' $(HANDOFF_DIR)/MANIFEST.txt; then \
	  grep '^tree' $(HANDOFF_DIR)/MANIFEST.txt; \
	  echo "handoff-release: FAIL, the hand-off was built from a modified working tree"; exit 1; fi
	@mkdir -p $(dir $(RELEASE_MANIFEST))
	cp $(HANDOFF_DIR)/MANIFEST.txt $(RELEASE_MANIFEST)

# a hand-off with an empty SDC and without the top's GDS
MANIFEST_BAD := $(BUILD)/checks/manifest_bad
MANIFEST_BAD_CASE := tests/cases/manifest_bad

manifest-bad:
	@mkdir -p $(MANIFEST_BAD)
	@if python3 checks/manifest.py --dir $(MANIFEST_BAD_CASE)/handoff --out $(MANIFEST_BAD)/MANIFEST.txt \
	  --expect $$(cat $(MANIFEST_BAD_CASE)/expected.txt) > $(MANIFEST_BAD)/check.log 2>&1; then \
	  cat $(MANIFEST_BAD)/check.log; echo "manifest-bad: the manifest passed a broken hand-off"; exit 1; fi
	@cat $(MANIFEST_BAD)/check.log
	@grep -q '^manifest: FAIL, $(TOP)/$(TOP).gds is missing' $(MANIFEST_BAD)/check.log
	@grep -q '^manifest: FAIL, $(PARTITION)/sdc/shift.sdc is empty' $(MANIFEST_BAD)/check.log
	@if [ -e $(MANIFEST_BAD)/MANIFEST.txt ]; then echo "manifest-bad: a manifest was left behind"; exit 1; fi
	@echo "manifest-bad: refused as expected"
