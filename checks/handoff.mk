HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_GRADES := g10 g12
HANDOFF_LEVELS := $(PARTITION) $(TOP)
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift capture mbist

.PHONY: handoff handoff-inputs handoff-g10 handoff-g12 handoff-sdc handoff-release manifest-bad views-top

# the hand-off holds every grade, so it is gathered from the plain build
ifneq ($(GRADE),)
ifneq ($(filter handoff handoff-release,$(MAKECMDGOALS)),)
$(error handoff gathers every grade and is made without GRADE)
endif
endif

# top views

TOP_VIEW_DIR := $(BUILD)/$(TOP)/views
H_top_views := $(call hash,flow/views.tcl $(FLOW_COMMON) $(HOOKS) $(LEVEL_SETUP_$(TOP)) flow/$(TOP)/clock.tcl \
  constraints/$(TOP)/func.sdc,\
  $(H_final_$(TOP)) $(TOP_VIEW_DIR) $(LIBS_SLOW) $(LIBS_TYPICAL) $(LIBS_FAST) $(VIEW_SDC_DROPS))
S_top_views := $(BUILD)/$(TOP)/stamps/views.$(H_top_views)

views-top: $(S_top_views)

$(S_top_views): | $(S_final_$(TOP))
	@mkdir -p $(@D) $(TOP_VIEW_DIR) $(BUILD)/$(TOP)/logs
	grep -v $(foreach command,$(VIEW_SDC_DROPS),-e $(command)) constraints/$(TOP)/func.sdc > $(TOP_VIEW_DIR)/views.sdc
	for corner in slow typical fast; do \
	  case $$corner in slow) libs="$(LIBS_SLOW) $(ROUTED_LIBS_SLOW)"; tag=ss;; \
	    typical) libs="$(LIBS_TYPICAL) $(ROUTED_VIEWS)/$(PARTITION)_tt.lib"; tag=tt;; \
	    fast) libs="$(LIBS_FAST) $(ROUTED_LIBS_FAST)"; tag=ff;; esac; \
	  DESIGN=$(TOP) BUILD_DIR=$(BUILD)/$(TOP) VIEW_LIBS="$$libs" VIEW_TAG=$$tag VIEW_SDC=$(TOP_VIEW_DIR)/views.sdc \
	  VIEW_DIR=$(TOP_VIEW_DIR) VIEW_STAGE=6_final LEF_FILES="$(LEF_FILES) $(ROUTED_LEF)" \
	  $(PLACE_AND_ROUTE) flow/views.tcl > $(BUILD)/$(TOP)/logs/views_$$tag.log 2>&1 \
	    || { tail -20 $(BUILD)/$(TOP)/logs/views_$$tag.log; exit 1; }; \
	  $(LOG_CHECK) $(BUILD)/$(TOP)/logs/views_$$tag.log || exit 1; \
	done
	@$(call stamp,views)

# grade constraints

# A grade's constraints are handed over with its period and port budget as
# the defaults, because a timer outside this flow sets no CORE_PERIOD_PS and
# would otherwise time the 1.0 GHz grade. Every default that a file reads
# from the environment must be found once and changed.
handoff_sdc_dir = $(1)/handoff_sdc
GRADE_SDC_DIR := $(call handoff_sdc_dir,$(BUILD))
sdc_default = if grep -q '$(2)' $$source \
  && [ "$$(grep -c '^set $(1) ' $$target)/$$(grep -cx 'set $(1) $(3)' $$target)" != 1/1 ]; then \
  echo "handoff-sdc: FAIL, $$source has no single default line 'set $(1) N'"; exit 1; fi

handoff-sdc:
	@if [ -z "$(GRADE)" ] || [ -z "$(CORE_PERIOD_PS)" ] || [ -z "$(PORT_BUDGET_PS)" ]; then \
	  echo "handoff-sdc: FAIL, the plain build has no grade constraints to write"; exit 1; fi
	@rm -rf $(GRADE_SDC_DIR)
	@for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do \
	  source=constraints/$$level/$$mode.sdc; target=$(GRADE_SDC_DIR)/$$level/$$mode.sdc; \
	  mkdir -p $$(dirname $$target) || exit 1; \
	  { echo "# generated from $$source by the handoff-sdc rule of checks/handoff.mk with the defaults of grade" \
	      "$(GRADE) (core_period $(CORE_PERIOD_PS), port_budget $(PORT_BUDGET_PS))"; \
	    sed -e 's/^set core_period [0-9][0-9]*$$/set core_period $(CORE_PERIOD_PS)/' \
	      -e 's/^set port_budget [0-9][0-9]*$$/set port_budget $(PORT_BUDGET_PS)/' $$source; } > $$target \
	    || exit 1; \
	  $(call sdc_default,core_period,CORE_PERIOD_PS,$(CORE_PERIOD_PS)); \
	  $(call sdc_default,port_budget,PORT_BUDGET_PS,$(PORT_BUDGET_PS)); \
	done; done
	@echo "handoff-sdc: grade $(GRADE) at core_period $(CORE_PERIOD_PS), port_budget $(PORT_BUDGET_PS), in $(GRADE_SDC_DIR)"

# grade inputs

# Each grade gives the final layouts of both levels with their routed views
# and constraints, then the chain definition and MBIST simulation of its
# top's final netlists. The netlist simulations read the final netlists, so
# the prerequisites are made one after the other even under -j. GNU make
# before 4.4 ignores the prerequisites of .NOTPARALLEL and runs the whole call
# serially.
HANDOFF_INPUTS := $(S_final_$(PARTITION)) $(S_routed_views) $(S_final_$(TOP)) $(S_top_views) handoff-sdc
HANDOFF_BUILD_g10 ?= build/g10
HANDOFF_BUILD_g12 ?= build/g12
.NOTPARALLEL: handoff handoff-inputs

handoff-inputs: $(HANDOFF_INPUTS)

handoff-g10 handoff-g12: handoff-%:
	$(MAKE) --no-print-directory GRADE=$* GRADE_BUILD=$(HANDOFF_BUILD_$*) handoff-inputs
	$(MAKE) --no-print-directory GRADE=$* GRADE_BUILD=$(HANDOFF_BUILD_$*) chain-definition mbist-netlist

# grade folders

HANDOFF_TOP_g10 := $(HANDOFF_BUILD_g10)/$(TOP)
HANDOFF_TOP_g12 := $(HANDOFF_BUILD_g12)/$(TOP)
HANDOFF_CHECKS_g10 := $(HANDOFF_BUILD_g10)
HANDOFF_CHECKS_g12 := $(HANDOFF_BUILD_g12)
HANDOFF_SDC_g10 := $(call handoff_sdc_dir,$(HANDOFF_BUILD_g10))
HANDOFF_SDC_g12 := $(call handoff_sdc_dir,$(HANDOFF_BUILD_g12))

# source:destination pairs, the destination relative to the hand-off folder.
# The kit has one extraction rule file, so one SPEF of each level serves
# every corner.

handoff_level = $(3)/6_final.gds:$(1)/$(2)/$(2).gds \
  $(3)/6_final.v:$(1)/$(2)/$(2).v \
  $(3)/6_final.spef:$(1)/$(2)/$(2).spef \
  $(3)/views/$(2).lef:$(1)/$(2)/$(2).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(3)/views/$(2)_$(corner).lib:$(1)/$(2)/$(2)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_$(1))/$(2)/$(mode).sdc:$(1)/$(2)/sdc/$(mode).sdc)
handoff_grade = $(call handoff_level,$(1),$(PARTITION),$(HANDOFF_BUILD_$(1))/$(PARTITION)) \
  $(call handoff_level,$(1),$(TOP),$(HANDOFF_TOP_$(1))) \
  $(HANDOFF_CHECKS_$(1))/test/$(TOP)_chains.txt:$(1)/test/$(TOP)_chains.txt

HANDOFF_FILES := $(foreach grade,$(HANDOFF_GRADES),$(call handoff_grade,$(grade)))
HANDOFF_EXPECTED := $(foreach pair,$(HANDOFF_FILES),$(lastword $(subst :, ,$(pair))))

# grade:logs:partition netlist:top netlist
handoff_netlists = $(HANDOFF_BUILD_$(1))/$(PARTITION)/6_final.v:$(HANDOFF_TOP_$(1))/6_final.v
HANDOFF_MBIST := $(foreach grade,$(HANDOFF_GRADES),\
  $(grade):$(HANDOFF_CHECKS_$(grade))/checks/mbist_netlist:$(call handoff_netlists,$(grade)))

# hand-off

handoff: handoff-g10 handoff-g12
	rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)
	@failed=0; for pair in $(HANDOFF_FILES); do \
	  source=$${pair%%:*}; target=$(HANDOFF_DIR)/$${pair#*:}; \
	  if [ ! -s "$$source" ]; then \
	    echo "handoff: FAIL, $$source is missing or empty (for $${pair#*:})"; failed=1; continue; fi; \
	  mkdir -p $$(dirname $$target) && cp $$source $$target || failed=1; \
	done; exit $$failed
	@for entry in $(HANDOFF_MBIST); do \
	  set -- $$(echo $$entry | tr : ' '); \
	  logs=$$(find $$2 -maxdepth 1 -name '*.log' 2>/dev/null | sort); \
	  if [ -z "$$logs" ]; then echo "handoff: FAIL, $$2 holds no MBIST simulation log"; exit 1; fi; \
	  stale=$$(find $$2 -maxdepth 1 -name '*.log' \( ! -newer $$3 -o ! -newer $$4 \)) || exit 1; \
	  if [ -n "$$stale" ]; then echo "handoff: FAIL, MBIST logs older than the final netlists:" $$stale; exit 1; fi; \
	  mkdir -p $(HANDOFF_DIR)/$$1/test/mbist_netlist && cp $$logs $(HANDOFF_DIR)/$$1/test/mbist_netlist/ || exit 1; \
	done
	python3 checks/manifest.py --dir $(HANDOFF_DIR) --out $(HANDOFF_DIR)/MANIFEST.txt --grades $(HANDOFF_GRADES) \
	  --expect $(HANDOFF_EXPECTED)

# a release manifest must name a commit that holds every source, so a
# modified working tree is refused
RELEASE_MANIFEST := doc/release/MANIFEST.txt

handoff-release: handoff
	@if ! grep -q '^tree    clean$$' $(HANDOFF_DIR)/MANIFEST.txt; then \
	  grep '^tree' $(HANDOFF_DIR)/MANIFEST.txt; \
	  echo "handoff-release: FAIL, the hand-off was built from a modified working tree"; exit 1; fi
	@mkdir -p $(dir $(RELEASE_MANIFEST))
	cp $(HANDOFF_DIR)/MANIFEST.txt $(RELEASE_MANIFEST)

# A hand-off with an empty SDC, without the 1.0 GHz top's GDS, without a
# 1.2 GHz SDC that the other grade holds, and with a file outside the grade
# folders. That SDC is left off the expected list, so that only the
# comparison of the grades can find it. A stale manifest is planted, since a
# refused hand-off must leave none.
MANIFEST_BAD := $(BUILD)/checks/manifest_bad
MANIFEST_BAD_CASE := tests/cases/manifest_bad

manifest-bad:
	@mkdir -p $(MANIFEST_BAD)
	@echo stale > $(MANIFEST_BAD)/MANIFEST.txt
	@if python3 checks/manifest.py --dir $(MANIFEST_BAD_CASE)/handoff --out $(MANIFEST_BAD)/MANIFEST.txt \
	  --grades $(HANDOFF_GRADES) --expect $$(cat $(MANIFEST_BAD_CASE)/expected.txt) \
	  > $(MANIFEST_BAD)/check.log 2>&1; then \
	  cat $(MANIFEST_BAD)/check.log; echo "manifest-bad: the manifest passed a broken hand-off"; exit 1; fi
	@cat $(MANIFEST_BAD)/check.log
	@while read -r line; do grep -qxF -- "$$line" $(MANIFEST_BAD)/check.log || \
	  { echo "manifest-bad: no '$$line'"; exit 1; }; done < $(MANIFEST_BAD_CASE)/refusals.txt
	@if [ -e $(MANIFEST_BAD)/MANIFEST.txt ]; then echo "manifest-bad: a manifest was left behind"; exit 1; fi
	@echo "manifest-bad: refused as expected"
