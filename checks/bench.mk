# the partition bench's macro enable check, with +check_enables on every run:
# the listed runs on the RTL from random starts and on the synthesized and
# final netlists from X, and planted changes of the
# RTL in a copy, each of which must fail first on the enable check's own message

RANDOM_START_SIMULATOR ?= tools/sim_random.sh
BENCH_NETLISTS := $(BUILD)/$(PARTITION)/1_synth.v $(BUILD)/$(PARTITION)/6_final.v
BENCH_ENABLES := python3 checks/bench_enables.py --design designs/$(PARTITION).json \
  --models $(MACRO_MODELS) \
  --rtl-cells sim/ICGx1_ASAP7_75t_R.sv sim/AO22x1_ASAP7_75t_R.sv sim/INVx1_ASAP7_75t_R.sv \
  --simulator $(RANDOM_START_SIMULATOR) --dut $(PARTITION)

.PHONY: bench-enables bench-enables-bad

bench-enables: $(KIT_CELLS)
	SIM_THREADS=$(CHECK_THREADS) $(BENCH_ENABLES) --netlists $(BENCH_NETLISTS) --netlist-cells $(KIT_CELLS) \
	  --netlist-simulator $(FOUR_STATE_SIMULATOR) --out $(CHECK_DIR)/bench_enables

bench-enables-bad:
	SIM_THREADS=$(CHECK_THREADS) $(BENCH_ENABLES) --cases $(CHECK_CASES)/bench_enables_bad/cases.json \
	  --out $(CHECK_DIR)/bench_enables_bad
