# ECO 1, the block count across a core reset, on the patched copy

ECO1_CHECKS := $(ECO1)/checks
ECO1_SEEDS := 1 2 3 4 5 6 7
ECO1_BENCH_ARGS = --design $(ECO1_SOURCE)/designs/$(TOP).json --bench $(ECO1_SOURCE) \
  --models $(sort $(wildcard sim/*.sv)) --cache $(ECO1)/verilator --jobs $(CHECK_THREADS)

.PHONY: eco1-bench-patch eco1-metastable eco1-metastable-bad

# the patch again from an edited copy, after make eco1-source and edits in
# $(ECO1_SOURCE)/tb
eco1-bench-patch:
	python3 checks/eco1_bench_patch.py --edited $(ECO1_SOURCE) --out $(ECO1_BENCH_PATCH)

# the top bench with tb/tmc_sync_metastable.sv in place of
# rtl/common/tmc_sync.sv runs test=count_resets at each seed, each a phase of
# hclk against core_clk of its own; the release RTL of the checkout must fail
# and the ECO's must pass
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

# mutants over the lines that the ECO changed, each planted behind a
# selector in one copy, run in every sign-off run and in the metastability
# run at three seeds; a survivor must be argued in the script
ECO1_MUTANTS := python3 checks/eco1_mutants.py $(ECO1_BENCH_ARGS) --eco $(ECO1_SOURCE)

.PHONY: eco1-mutants eco1-mutants-bad

eco1-mutants: $(S_eco1_source)
	$(ECO1_MUTANTS) --out $(ECO1_CHECKS)/mutants

# an expectation file that argues a caught mutant and expects a survivor caught
ECO1_MUTANTS_BAD := $(ECO1_CHECKS)/mutants_bad

eco1-mutants-bad: $(S_eco1_source)
	@mkdir -p $(ECO1_MUTANTS_BAD)
	@if $(ECO1_MUTANTS) --out $(ECO1_MUTANTS_BAD) --expect $(CHECK_CASES)/eco1_mutants_bad/expect.txt \
	  --only '&& to ||' 'live_delay reset value bit 2 inverted' > $(ECO1_MUTANTS_BAD)/check.log 2>&1; then \
	  cat $(ECO1_MUTANTS_BAD)/check.log; echo "eco1-mutants-bad: the script passed wrong expectations"; exit 1; fi
	@cat $(ECO1_MUTANTS_BAD)/check.log
	@grep -q "eco1-mutants: FAIL, mutant [0-9]* (&& to ||) is caught by test=[a-z_]*, though argued as unobservable" \
	  $(ECO1_MUTANTS_BAD)/check.log
	@grep -q "eco1-mutants: FAIL, mutant [0-9]* (live_delay reset value bit 2 inverted) survived" \
	  $(ECO1_MUTANTS_BAD)/check.log
	@echo "eco1-mutants-bad: refused as expected"

CI_FUNCTION_STEPS += eco1-metastable eco1-metastable-bad
