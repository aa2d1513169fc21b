SYNTH_SCRIPT = tools/synth.tcl
SYNTHESIZE = gatesyn $(SYNTH_SCRIPT)
PLACE_AND_ROUTE = laypnr -threads $(THREADS) -exit
EQUIVALENCE = tools/eqcheck.sh
LOG_CHECK = tools/check_log.sh
FLOW_HOOKS = tools/hooks

TOOL_VERSIONS := $(shell gatesyn --version 2>&1; laypnr -version 2>&1; eqcheck --version 2>&1)
