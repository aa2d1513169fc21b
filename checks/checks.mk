BUILD ?= build
PARTITION ?= tmc_partition
TOP ?= tarazona_mc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECK_THREADS ?= 4
FOUR_STATE_SIMULATOR ?= tools/sim4.sh

CHECK_CASES := tests/cases

# the top's database and sign-off, and the folder that takes the results of
# the checks, which an ECO points at its own
TOP_DIR ?= $(BUILD)/$(TOP)
TOP_CONFIG ?= signoff/$(TOP)$(CONFIG_SUFFIX).toml
TOP_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
CHECK_RESULTS ?= $(BUILD)
CHECK_DIR := $(CHECK_RESULTS)/checks

.PHONY: scan-shift scan-shift-bad four-state four-state-bad mbist-netlist mbist-netlist-bad

# latest netlist of a level, from the last stage that wrote one
level_dir = $(if $(filter $(TOP),$(1)),$(TOP_DIR),$(BUILD)/$(1))
netlist_of = $(or $(firstword $(wildcard $(addprefix $(call level_dir,$(1))/,6_final.v 3_groute.v 3_place.v))),\
  $(call level_dir,$(1))/3_place.v)

# cell models

CHECK_CELL_DIR := $(BUILD)/checks/cells
LIBERTY_CELLS := $(CHECK_CELL_DIR)/liberty_cells.v
KIT_CELLS := $(CHECK_CELL_DIR)/kit_cells.v
MACRO_MODELS := sim/fakeram7_256x32.sv sim/fakeregfile_64x64.sv

CHECK_LIBERTY := $(foreach vt,R L SL,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,\
  AO_$(vt)VT_TT_nldm_211120.lib.gz INVBUF_$(vt)VT_TT_nldm_220122.lib.gz OA_$(vt)VT_TT_nldm_211120.lib.gz \
  SEQ_$(vt)VT_TT_nldm_220123.lib SIMPLE_$(vt)VT_TT_nldm_211120.lib.gz))
CHECK_KIT_VERILOG := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_,\
  AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)

# read_liberty writes no clock gate (its model is in sim/), and no tap or
# fill cell, which the final netlists list
$(LIBERTY_CELLS): checks/checks.mk
	@mkdir -p $(@D)
	yosys -q -l $(@D)/liberty_cells.log \
	  -p '$(foreach lib,$(CHECK_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.tmp'
	echo 'module TAPCELL_ASAP7_75t_R; endmodule' >> $@.tmp
	for vt in R L SL; do for cell in FILLER FILLERxp5; do \
	  echo "module $${cell}_ASAP7_75t_$$vt; endmodule" >> $@.tmp; done; done
	mv $@.tmp $@

# the kit has Verilog for RVT only, so LVT and SLVT are renamed copies. Flop
# and latch outputs are delayed by one 10 ps step, because without delays a
# flop behind a clock gate or buffer would take its neighbour's new value.
$(KIT_CELLS): checks/checks.mk
	@mkdir -p $(@D)
	{ cat $(CHECK_KIT_VERILOG) $(PLATFORM_DIR)/verilog/stdcell/empty.v; \
	  for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(CHECK_KIT_VERILOG) \
	    $(PLATFORM_DIR)/verilog/stdcell/empty.v; done; } \
	  | sed -E 's/^(\s*)buf \((QN?), /\1buf #(0.01) (\2, /' > $@.tmp
	grep -q 'buf #(0.01) (QN' $@.tmp
	mv $@.tmp $@

# chain definition of each level, traced from its latest netlists

.PHONY: chain-definition chain-definition-bad

CHAIN_DIR := $(CHECK_RESULTS)/test
TRACE_CHAINS := python3 checks/chain_definition.py --liberty $(CHECK_LIBERTY)

chain-definition:
	@mkdir -p $(CHAIN_DIR)
	$(TRACE_CHAINS) --top $(PARTITION) --netlist $(call netlist_of,$(PARTITION)) \
	  --out $(CHAIN_DIR)/$(PARTITION)_chains.txt
	$(TRACE_CHAINS) --top $(TOP) --netlist $(call netlist_of,$(TOP)) $(call netlist_of,$(PARTITION)) \
	  --out $(CHAIN_DIR)/$(TOP)_chains.txt

# scan shift through every chain, in Verilator with the Liberty models

SCAN_MODELS := $(LIBERTY_CELLS) sim/ICGx1_ASAP7_75t_R.sv $(MACRO_MODELS)

scan-shift: chain-definition $(LIBERTY_CELLS)
	python3 checks/scan_shift.py --level partition --netlist $(call netlist_of,$(PARTITION)) \
	  --definition $(CHAIN_DIR)/$(PARTITION)_chains.txt --models $(SCAN_MODELS) \
	  --out $(CHECK_DIR)/scan_shift/$(PARTITION) --jobs $(CHECK_THREADS)
	python3 checks/scan_shift.py --level top --netlist $(call netlist_of,$(TOP)) \
	  --partition-netlist $(call netlist_of,$(PARTITION)) --definition $(CHAIN_DIR)/$(TOP)_chains.txt \
	  --models $(SCAN_MODELS) --out $(CHECK_DIR)/scan_shift/$(TOP) --jobs $(CHECK_THREADS)

# against the chains as stitched: one chain inverted, one short by a flop, and one
# scan_out left ungated
SCAN_BAD := $(CHECK_DIR)/scan_shift_bad

scan-shift-bad: $(LIBERTY_CELLS)
	@mkdir -p $(SCAN_BAD)
	@if python3 checks/scan_shift.py --level partition --netlist $(CHECK_CASES)/scan_shift_bad/tmc_partition.v \
	  --definition $(CHECK_CASES)/chain_definition_bad/scan_shift_bad_chains.txt --models $(SCAN_MODELS) \
	  --out $(SCAN_BAD) --jobs $(CHECK_THREADS) > $(SCAN_BAD)/check.log 2>&1; then \
	  cat $(SCAN_BAD)/check.log; echo "scan-shift-bad: the check passed broken chains"; exit 1; fi
	@cat $(SCAN_BAD)/check.log
	@grep -q 'scan_in\[0\] to scan_out\[0\]: 3 shifts inverted, pass' $(SCAN_BAD)/check.log
	@grep -q 'ERROR scan_in\[1\] to scan_out\[1\]: expected 3 shifts inverted, seen 3 shifts true' $(SCAN_BAD)/check.log
	@grep -q 'ERROR scan_in\[2\] to scan_out\[2\]: expected 3 shifts inverted, seen 2 shifts true' $(SCAN_BAD)/check.log
	@grep -q 'ERROR chain 2 cell 1 c2\[1\]' $(SCAN_BAD)/check.log
	@grep -q 'ERROR scan_out is 1000 with scan_en low' $(SCAN_BAD)/check.log
	@echo "scan-shift-bad: refused as expected"

# the tracer refuses the scan-shift-bad netlist, whose chain 2 skips a flop, and the
# simulation refuses the partition's definition once edited to differ from its netlist
CHAIN_BAD := $(CHECK_DIR)/chain_definition_bad

chain-definition-bad: $(LIBERTY_CELLS)
	@mkdir -p $(CHAIN_BAD)
	@if $(TRACE_CHAINS) --top $(PARTITION) --netlist $(CHECK_CASES)/scan_shift_bad/tmc_partition.v \
	  --out $(CHAIN_BAD)/skipped_flop.txt > $(CHAIN_BAD)/trace.log 2>&1; then \
	  cat $(CHAIN_BAD)/trace.log; echo "chain-definition-bad: the tracer passed a skipped flop"; exit 1; fi
	@cat $(CHAIN_BAD)/trace.log
	@grep -q 'ERROR scan flop c2\[1\]\$$_DFF_P_ is on no chain' $(CHAIN_BAD)/trace.log
	$(TRACE_CHAINS) --top $(PARTITION) --netlist $(call netlist_of,$(PARTITION)) --out $(CHAIN_BAD)/traced.txt
	python3 $(CHECK_CASES)/chain_definition_bad/edit_definition.py $(CHAIN_BAD)/traced.txt \
	  $(CHAIN_BAD)/$(PARTITION)_chains.txt $(CHAIN_BAD)/expected.txt
	@if python3 checks/scan_shift.py --level partition --netlist $(call netlist_of,$(PARTITION)) \
	  --definition $(CHAIN_BAD)/$(PARTITION)_chains.txt --models $(SCAN_MODELS) --out $(CHAIN_BAD)/scan_shift \
	  --jobs $(CHECK_THREADS) > $(CHAIN_BAD)/check.log 2>&1; then \
	  cat $(CHAIN_BAD)/check.log; echo "chain-definition-bad: the simulation passed an edited definition"; exit 1; fi
	@cat $(CHAIN_BAD)/check.log
	@while read -r line; do grep -qF -- "$$line" $(CHAIN_BAD)/check.log || \
	  { echo "chain-definition-bad: no '$$line'"; exit 1; }; done < $(CHAIN_BAD)/expected.txt
	@echo "chain-definition-bad: refused as expected"

# resets from an unknown start, four-state with the kit models

FOUR_STATE_MODELS := $(KIT_CELLS) $(MACRO_MODELS)

four-state: $(KIT_CELLS)
	SIM_THREADS=$(CHECK_THREADS) python3 checks/four_state.py --level partition \
	  --netlist $(call netlist_of,$(PARTITION)) --models $(FOUR_STATE_MODELS) \
	  --simulator $(FOUR_STATE_SIMULATOR) --out $(CHECK_DIR)/four_state/$(PARTITION)
	SIM_THREADS=$(CHECK_THREADS) python3 checks/four_state.py --level top --netlist $(call netlist_of,$(TOP)) \
	  --partition-netlist $(call netlist_of,$(PARTITION)) --models $(FOUR_STATE_MODELS) \
	  --simulator $(FOUR_STATE_SIMULATOR) --out $(CHECK_DIR)/four_state/$(TOP)

# pix_valid from a flag that no reset clears
FOUR_STATE_BAD := $(CHECK_DIR)/four_state_bad

four-state-bad: $(KIT_CELLS)
	@mkdir -p $(FOUR_STATE_BAD)
	@if SIM_THREADS=$(CHECK_THREADS) python3 checks/four_state.py --level partition \
	  --netlist $(CHECK_CASES)/four_state_bad/tmc_partition.v --models $(FOUR_STATE_MODELS) \
	  --simulator $(FOUR_STATE_SIMULATOR) --out $(FOUR_STATE_BAD) > $(FOUR_STATE_BAD)/check.log 2>&1; then \
	  cat $(FOUR_STATE_BAD)/check.log; echo "four-state-bad: the check passed an unreset pix_valid"; exit 1; fi
	@cat $(FOUR_STATE_BAD)/check.log
	@grep -q 'ERROR cycle 0 after release: pix_valid x stat_error 0000' $(FOUR_STATE_BAD)/check.log
	@echo "four-state-bad: refused as expected"

# MBIST over the TAP on the top netlist, a clean run and planted faults by the
# campaign that the script holds (--print-campaign shows it)

MBIST_ARGS = --netlist $(call netlist_of,$(TOP)) --models $(FOUR_STATE_MODELS) \
  --simulator $(FOUR_STATE_SIMULATOR) --jobs $(CHECK_THREADS) \
  $(if $(CORE_PERIOD_PS),--core-period-ns $(shell awk "BEGIN { printf \"%.3f\", $(CORE_PERIOD_PS) / 1000 }"))

mbist-netlist: $(KIT_CELLS)
	SIM_THREADS=1 python3 checks/mbist_netlist.py $(MBIST_ARGS) --partition-netlist $(call netlist_of,$(PARTITION)) \
	  --out $(CHECK_DIR)/mbist_netlist

# exchanged macro names, and an expected report edited to a wrong macro index
MBIST_BAD := $(CHECK_DIR)/mbist_netlist_bad

mbist-netlist-bad: $(KIT_CELLS)
	@mkdir -p $(MBIST_BAD)
	sed -f $(CHECK_CASES)/mbist_netlist_bad/swap_banks.sed $(call netlist_of,$(PARTITION)) \
	  > $(MBIST_BAD)/$(PARTITION).v
	@if SIM_THREADS=1 python3 checks/mbist_netlist.py $(MBIST_ARGS) --partition-netlist $(MBIST_BAD)/$(PARTITION).v \
	  --out $(MBIST_BAD)/names > $(MBIST_BAD)/names.log 2>&1; then \
	  cat $(MBIST_BAD)/names.log; echo "mbist-netlist-bad: the check passed exchanged macro names"; exit 1; fi
	@cat $(MBIST_BAD)/names.log
	@grep -q 'ERROR set0: partition 0: expected done 1 fail 1 macro 1, read done 1 fail 1 macro 2' $(MBIST_BAD)/names.log
	python3 checks/mbist_netlist.py --print-campaign \
	  | sed -f $(CHECK_CASES)/mbist_netlist_bad/wrong_index.sed > $(MBIST_BAD)/campaign.txt
	@if SIM_THREADS=1 python3 checks/mbist_netlist.py $(MBIST_ARGS) --partition-netlist $(call netlist_of,$(PARTITION)) \
	  --campaign $(MBIST_BAD)/campaign.txt --out $(MBIST_BAD)/report > $(MBIST_BAD)/report.log 2>&1; then \
	  cat $(MBIST_BAD)/report.log; echo "mbist-netlist-bad: the check passed a wrong expected report"; exit 1; fi
	@cat $(MBIST_BAD)/report.log
	@grep -q 'ERROR pair: partition 6: expected done 1 fail 1 macro 7, read done 1 fail 1 macro 8' $(MBIST_BAD)/report.log
	@echo "mbist-netlist-bad: refused as expected"
