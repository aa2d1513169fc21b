CHECK_TIME_LIMIT ?= 3600
CHECK_CASES ?= tests/cases
LAYOUT_BAD := $(BUILD)/$(PARTITION)/bad_layout

.PHONY: flat-timing flat-timing-bad clock-check clock-check-bad layout-check layout-check-bad \
  $(foreach level,$(PARTITION) $(TOP),clock-check-$(level) layout-check-$(level))

# flat timing of the routed top with every partition copy linked from its
# netlist, one session a mode and corner

FLAT_DIR := $(CHECK_RESULTS)/flat_timing
FLAT_MODES := func shift capture mbist
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(mode)_slow $(mode)_fast)
FLAT_STATUS := $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session).status)
FLAT_THREADS ?= 2
FLAT_TOP_NETLIST ?= $(TOP_DIR)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_DIR)/6_final.spef
FLAT_PARTITION_NETLIST ?= $(BUILD)/$(PARTITION)/6_final.v
FLAT_PARTITION_SPEF ?= $(BUILD)/$(PARTITION)/6_final.spef

flat_session = BUILD_DIR=$(1) FLAT_RESULT=$(1).txt FLAT_PARTITION=$(PARTITION) \
  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) $(2) \
  timeout $(CHECK_TIME_LIMIT) $(PLACE_AND_ROUTE) flow/flat_timing.tcl > $(1).log 2>&1
flat_mode = $(word 1,$(subst _, ,$*))
flat_settings = FLAT_MODE=$(flat_mode) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
  FLAT_SDC=constraints/$(TOP)/$(flat_mode).sdc FLAT_TOP=$(TOP) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
  FLAT_SELECT_PIN=mbist_run FLAT_SELECT_MODES="func mbist"

.PHONY: $(FLAT_STATUS)
$(FLAT_STATUS): THREADS = $(FLAT_THREADS)

# a session always leaves its exit status, so that the summary covers every
# session and a crash or time-out still fails the target
$(FLAT_STATUS): $(FLAT_DIR)/%.status:
	@mkdir -p $(FLAT_DIR)/$*
	@rm -f $(FLAT_DIR)/$*.txt $(FLAT_DIR)/$*.rows $(FLAT_DIR)/$*_paths.txt
	@$(call flat_session,$(FLAT_DIR)/$*,$(flat_settings)) && $(LOG_CHECK) $(FLAT_DIR)/$*.log; echo $$? > $@

flat-timing: $(FLAT_STATUS)
	@{ printf '%-8s %-6s %-6s %10s %12s %8s\n' mode corner check wns_ps tns_ps failing; \
	  for session in $(FLAT_SESSIONS); do cat $(FLAT_DIR)/$$session.rows 2>/dev/null || true; done; } \
	  > $(FLAT_DIR)/summary.txt
	@cat $(FLAT_DIR)/summary.txt
	@failed=0; for session in $(FLAT_SESSIONS); do \
	  status=$$(cat $(FLAT_DIR)/$$session.status); \
	  if [ "$$status" != 0 ]; then \
	    grep -h '^FLOW-FAIL' $(FLAT_DIR)/$$session.txt 2>/dev/null | sed "s/^FLOW-FAIL: /FLOW-FAIL: $$session: /"; \
	    echo "FLOW-FAIL: flat timing $$session ended with status $$status, see $(FLAT_DIR)/$$session.log"; \
	    failed=1; \
	  elif [ ! -s $(FLAT_DIR)/$$session.rows ]; then \
	    echo "FLOW-FAIL: flat timing $$session wrote no figures"; failed=1; \
	  fi; \
	done; exit $$failed

# one copy of the partition under a top of its own ports, with the
# partition's SPEF cut after 300 nets and then missing
FLAT_BAD := $(FLAT_DIR)/bad
FLAT_BAD_CASE := $(CHECK_CASES)/flat_bad
flat_bad_settings = FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC=$(FLAT_BAD_CASE)/func.sdc FLAT_TOP=flat_bad_top \
  FLAT_TOP_NETLIST=$(FLAT_BAD_CASE)/top.v FLAT_TOP_SPEF=$(FLAT_BAD_CASE)/top.spef
flat_bad_session = $(call flat_session,$(FLAT_BAD)/$(1),$(flat_bad_settings) FLAT_PARTITION_SPEF=$(FLAT_BAD)/$(1).spef)

flat-timing-bad: THREADS = $(FLAT_THREADS)
flat-timing-bad:
	@mkdir -p $(FLAT_BAD)/truncated $(FLAT_BAD)/missing
	@awk '/^\*D_NET/ && ++nets > 300 { exit } { print }' $(FLAT_PARTITION_SPEF) > $(FLAT_BAD)/truncated.spef
	@if $(call flat_bad_session,truncated); then \
	  echo "flat-timing-bad: flat timing passed a truncated partition SPEF"; exit 1; fi
	@grep '^FLOW-FAIL' $(FLAT_BAD)/truncated.txt
	@grep -q '^FLOW-FAIL: [0-9]* loaded nets have no parasitics' $(FLAT_BAD)/truncated.txt
	@rm -f $(FLAT_BAD)/missing.spef
	@if $(call flat_bad_session,missing); then \
	  echo "flat-timing-bad: flat timing passed a missing partition SPEF"; exit 1; fi
	@grep '^FLOW-FAIL' $(FLAT_BAD)/missing.txt
	@grep -q '^FLOW-FAIL: input FLAT_PARTITION_SPEF .* is missing' $(FLAT_BAD)/missing.txt
	@echo "flat-timing-bad: refused as expected"

# clock arrival at the registers of each level's final database

clock_check = DESIGN=$(1) BUILD_DIR=$(call level_dir,$(1)) SDC_DIR=constraints/$(1) $(2) \
  timeout $(CHECK_TIME_LIMIT) $(PLACE_AND_ROUTE) flow/clock_check.tcl > $(3) 2>&1
clock_views = $(if $(filter $(TOP),$*),$(TOP_ROUTED_VIEWS))
clock_dir = $(call level_dir,$*)

clock-check-$(PARTITION) clock-check-$(TOP): clock-check-%:
	@mkdir -p $(clock_dir)/logs
	@$(call clock_check,$*,$(clock_views),$(clock_dir)/logs/clock_check.log) \
	  || { grep '^FLOW-FAIL' $(clock_dir)/logs/clock_check.log \
	    || echo "FLOW-FAIL: the clock check of $* stopped, see $(clock_dir)/logs/clock_check.log"; exit 1; }
	@$(LOG_CHECK) $(clock_dir)/logs/clock_check.log
	@cat $(clock_dir)/reports/clock_check.txt

clock-check: clock-check-$(PARTITION) clock-check-$(TOP)

# the partition against a skew limit of 1 ps
CLOCK_BAD_SETUP := CLOCK_SETUP=$(CHECK_CASES)/layout_bad/setup.tcl CLOCK_REPORT=$(LAYOUT_BAD)/clock_check.txt

clock-check-bad:
	@mkdir -p $(LAYOUT_BAD)
	@if $(call clock_check,$(PARTITION),$(CLOCK_BAD_SETUP),$(LAYOUT_BAD)/clock_check.log); then \
	  echo "clock-check-bad: the check passed a skew over its limit"; exit 1; fi
	@grep '^FLOW-FAIL' $(LAYOUT_BAD)/clock_check.txt
	@grep -q '^FLOW-FAIL: core_clk skew [0-9.]* ps in func_slow is over 1 ps' $(LAYOUT_BAD)/clock_check.txt
	@echo "clock-check-bad: refused as expected"

# cell mix, utilization and the layers of the wires on each level's final DEF

layout_check = ( timeout $(CHECK_TIME_LIMIT) python3 checks/layout_check.py --level $(1) --def $(2) --lef $(3) \
  > $(4); status=$$?; cat $(4); \
  if [ $$status != 0 ] && ! grep -q '^CHECK-FAIL' $(4); then \
    echo "CHECK-FAIL layout check ended with status $$status"; fi; \
  exit $$status )
layout_level = $(if $(filter $(TOP),$*),top,partition)
layout_dir = $(call level_dir,$*)
layout_lefs = $(LEF_FILES) $(if $(filter $(TOP),$*),$(ROUTED_LEF))

layout-check-$(PARTITION) layout-check-$(TOP): layout-check-%:
	@mkdir -p $(layout_dir)/reports
	@$(call layout_check,$(layout_level),$(layout_dir)/6_final.def,$(layout_lefs),$(layout_dir)/reports/layout_check.txt)

layout-check: layout-check-$(PARTITION) layout-check-$(TOP)

# a partition with two SLVT cells of three and a signal on M7, and the same
# DEF cut short
LAYOUT_BAD_CASE := $(CHECK_CASES)/layout_bad/bad.def

layout-check-bad:
	@mkdir -p $(LAYOUT_BAD)
	@if $(call layout_check,partition,$(LAYOUT_BAD_CASE),$(LEF_FILES),$(LAYOUT_BAD)/layout_check.txt); then \
	  echo "layout-check-bad: the check passed a bad partition layout"; exit 1; fi
	@grep -q '^CHECK-FAIL SLVT share 66.7 % is over 35 %' $(LAYOUT_BAD)/layout_check.txt
	@grep -q '^CHECK-FAIL 1 signal nets have wires on M7, above M6' $(LAYOUT_BAD)/layout_check.txt
	@head -n 30 $(LAYOUT_BAD_CASE) > $(LAYOUT_BAD)/truncated.def
	@if $(call layout_check,partition,$(LAYOUT_BAD)/truncated.def,$(LEF_FILES),$(LAYOUT_BAD)/truncated.txt); then \
	  echo "layout-check-bad: the check passed a truncated DEF"; exit 1; fi
	@grep -q '^CHECK-FAIL layout check: the DEF has no NETS section' $(LAYOUT_BAD)/truncated.txt
	@echo "layout-check-bad: refused as expected"
