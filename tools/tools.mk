SYNTH_THREADS ?= 8
PNR_THREADS ?= 8
export SYNTH_THREADS

SYNTH = gatesyn $(TOOLS_DIR)/synth.tcl
PNR = laypnr -threads $(PNR_THREADS) -no_init -exit
export TOOL_HOOKS = $(TOOLS_DIR)/hooks

TOOL_COMMANDS = gatesyn laypnr poppy eqcheck
.PHONY: tools-check
tools-check:
	@for command in $(TOOL_COMMANDS) signoff openroad verilator yosys; do \
	  command -v $$command >/dev/null || { echo "required tool $$command is not installed"; exit 1; }; \
	done
