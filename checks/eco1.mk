# ECO 1: the block count across a core reset. The metastability run builds
# the top bench of the patched copy with the synchronizer model of
# tb/tmc_sync_metastable.sv in place of rtl/common/tmc_sync.sv, and runs
# test=count_resets at each seed, on the release RTL of the checkout (which
# must fail) and on the ECO's (which must pass). Each seed is another phase
# of hclk against core_clk.

ECO1_CHECKS := $(ECO1)/checks
ECO1_SEEDS := 1 2 3 4 5 6 7
ECO1_BENCH_ARGS = --design $(ECO1_SOURCE)/designs/$(TOP).json --bench $(ECO1_SOURCE) \
  --models $(sort $(wildcard sim/*.sv)) --cache $(ECO1)/verilator --jobs $(CHECK_THREADS)

.PHONY: eco1-bench-patch eco1-metastable eco1-metastable-bad

# the patch again from an edited copy, after make eco1-source and edits in
# $(ECO1_SOURCE)/tb
eco1-bench-patch:
	python3 checks/eco1_bench_patch.py --edited $(ECO1_SOURCE) --out $(ECO1_BENCH_PATCH)

eco1-metastable: $(S_eco1_source)
	python3 checks/eco1_metastable.py $(ECO1_BENCH_ARGS) --release . --eco $(ECO1_SOURCE) \
	  --seeds $(ECO1_SEEDS) --out $(ECO1_CHECKS)/metastable

# the ECO's RTL as the release, which passes, and the ECO without its live
# mark, which fails
ECO1_METASTABLE_BAD := $(ECO1_CHECKS)/metastable_bad

eco1-metastable-bad: $(S_eco1_source)
	@rm -rf $(ECO1_METASTABLE_BAD)
	@mkdir -p $(ECO1_METASTABLE_BAD)
	cp -r $(ECO1_SOURCE)/rtl $(ECO1_METASTABLE_BAD)/rtl
	sed -i -f $(CHECK_CASES)/eco1_metastable_bad/mark_dropped.sed $(ECO1_METASTABLE_BAD)/rtl/top/tmc_cdc.sv
	@! grep -q 'count_live_sync &&' $(ECO1_METASTABLE_BAD)/rtl/top/tmc_cdc.sv
	@if python3 checks/eco1_metastable.py $(ECO1_BENCH_ARGS) --release $(ECO1_SOURCE) --eco $(ECO1_METASTABLE_BAD) \
	  --seeds 1 --out $(ECO1_METASTABLE_BAD)/check > $(ECO1_METASTABLE_BAD)/check.log 2>&1; then \
	  cat $(ECO1_METASTABLE_BAD)/check.log; echo "eco1-metastable-bad: the check passed both bad legs"; exit 1; fi
	@cat $(ECO1_METASTABLE_BAD)/check.log
	@grep -q 'eco1-metastable: FAIL, release RTL seed 1 passed' $(ECO1_METASTABLE_BAD)/check.log
	@grep -q 'eco1-metastable: FAIL, ECO RTL seed 1 failed: BLOCKS reads [0-9]* (0x[0-9a-f]*) [0-9] hclk cycles into the core reset, count before the reset 682' \
	  $(ECO1_METASTABLE_BAD)/check.log
	@echo "eco1-metastable-bad: refused as expected"

CI_STEPS += eco1-metastable eco1-metastable-bad
