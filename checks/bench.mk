# the partition bench's macro enable check, in the simulator from random
# starts of the partition: every listed run on the RTL as it stands, and
# planted changes of the RTL in a copy, each of which must fail first on the
# enable check's own message

RANDOM_START_SIMULATOR ?= tools/sim_random.sh
BENCH_ENABLES := python3 checks/bench_enables.py --design designs/$(PARTITION).json --models $(MACRO_MODELS) \
  sim/ICGx1_ASAP7_75t_R.sv sim/AO22x1_ASAP7_75t_R.sv sim/INVx1_ASAP7_75t_R.sv \
  --simulator $(RANDOM_START_SIMULATOR) --dut $(PARTITION)

.PHONY: bench-enables bench-enables-bad

bench-enables:
	SIM_THREADS=$(CHECK_THREADS) $(BENCH_ENABLES) --out $(CHECK_DIR)/bench_enables

bench-enables-bad:
	SIM_THREADS=$(CHECK_THREADS) $(BENCH_ENABLES) --cases $(CHECK_CASES)/bench_enables_bad/cases.json \
	  --out $(CHECK_DIR)/bench_enables_bad
