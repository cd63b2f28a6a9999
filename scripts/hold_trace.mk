# worst hold path into each pin at which a chain of hold buffers ends, by group, at FF (slow for SS)
HOLD_TRACE_FINAL ?= $(BUILD)/final
HOLD_TRACE_OUT ?= $(BUILD)/reports/hold_trace
HOLD_TRACE_THREADS ?= 4
HOLD_TRACE_WORST ?= 5
HOLD_TRACE_CORNER ?= fast
HOLD_TRACE_SPEF ?= $(HOLD_TRACE_FINAL)/$(DESIGN).$(HOLD_TRACE_CORNER).spef
hold_trace_libs_fast = $(FAST_LIB_FILES) $(MACRO_FAST_LIB_FILES)
hold_trace_libs_slow = $(SLOW_LIB_FILES) $(MACRO_SLOW_LIB_FILES)
export HOLD_TRACE_PATTERN ?= hold*
export HOLD_TRACE_GROUPS ?= u_epoch_store.write_data_q[]/D u_shadow_map.map_q[]/D
# 1 adds the pins of each group that no chain ends at, to compare the chains with the rest of their group
export HOLD_TRACE_ALL ?= 0
HOLD_TRACE_INPUTS = HOLD_TRACE_DEF=$(HOLD_TRACE_FINAL)/$(DESIGN).def HOLD_TRACE_SPEF=$(HOLD_TRACE_SPEF) \
  HOLD_TRACE_SDC=$(SDC_FILE) HOLD_TRACE_LIBS='$(hold_trace_libs_$(HOLD_TRACE_CORNER))' \
  HOLD_TRACE_LEFS='$(TECH_LEF) $(SC_LEF_FILES) $(MACRO_LEF_FILES)'
HOLD_TRACE = openroad -no_splash -no_init -exit -threads $(HOLD_TRACE_THREADS) scripts/hold_trace.tcl
HOLD_TRACE_SUMMARY = PYTHONDONTWRITEBYTECODE=1 python3 scripts/hold_trace.py
.PHONY: hold-trace hold-trace-fails

hold-trace:
	@test -n "$(hold_trace_libs_$(HOLD_TRACE_CORNER))" || { echo "hold trace: FAIL no corner $(HOLD_TRACE_CORNER)"; exit 1; }
	@mkdir -p $(HOLD_TRACE_OUT)
	@rm -f $(HOLD_TRACE_OUT)/paths.tsv $(HOLD_TRACE_OUT)/summary.txt
	@$(HOLD_TRACE_INPUTS) HOLD_TRACE_TABLE=$(HOLD_TRACE_OUT)/paths.tsv $(HOLD_TRACE) > $(HOLD_TRACE_OUT)/trace.log 2>&1; \
	  status=$$?; grep -E '^(hold trace|Error)' $(HOLD_TRACE_OUT)/trace.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^hold trace: .* hold paths in' $(HOLD_TRACE_OUT)/trace.log; then \
	    echo "hold trace: FAIL, the trace did not finish (exit $$status)"; exit 1; fi
	@$(HOLD_TRACE_SUMMARY) $(HOLD_TRACE_OUT)/paths.tsv --worst $(HOLD_TRACE_WORST) > $(HOLD_TRACE_OUT)/summary.txt
	@cat $(HOLD_TRACE_OUT)/summary.txt

# the trace must fail on a layout without hold buffers, on a missing parasitics file and on a group that no chain
# ends at, and the summary on a table with a damaged line
HOLD_TRACE_CASES = $(HOLD_TRACE_OUT)/cases
hold-trace-fails:
	@rm -rf $(HOLD_TRACE_CASES) && mkdir -p $(HOLD_TRACE_CASES)
	@failed=0; \
	for case in "without_buffers|tests/cases/clock_without_registers.def|$(HOLD_TRACE_SPEF)|$(HOLD_TRACE_GROUPS)|no cell matches" \
	  "missing_spef|$(HOLD_TRACE_FINAL)/$(DESIGN).def|$(HOLD_TRACE_CASES)/missing.spef|$(HOLD_TRACE_GROUPS)|cannot read $(HOLD_TRACE_CASES)/missing.spef" \
	  "no_group|$(HOLD_TRACE_FINAL)/$(DESIGN).def|$(HOLD_TRACE_SPEF)|u_epoch_store.no_such_q[]/D|ends at a pin of group u_epoch_store.no_such_q[]/D"; do \
	  name=$${case%%|*}; rest=$${case#*|}; def=$${rest%%|*}; rest=$${rest#*|}; spef=$${rest%%|*}; rest=$${rest#*|}; \
	  groups=$${rest%%|*}; expected=$${rest#*|}; \
	  $(HOLD_TRACE_INPUTS) HOLD_TRACE_DEF=$$def HOLD_TRACE_SPEF=$$spef HOLD_TRACE_GROUPS="$$groups" \
	    HOLD_TRACE_TABLE=$(HOLD_TRACE_CASES)/$$name.tsv $(HOLD_TRACE) > $(HOLD_TRACE_CASES)/$$name.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -qF "$$expected" $(HOLD_TRACE_CASES)/$$name.log; then \
	    echo "hold trace, $$name: fails as it must (exit $$status, $$expected)"; \
	  else \
	    echo "hold trace, $$name: exit $$status without '$$expected'"; failed=1; \
	  fi; \
	done; \
	printf 'group\tendpoint\nu_epoch_store.write_data_q[]/D\n' > $(HOLD_TRACE_CASES)/damaged.tsv; \
	$(HOLD_TRACE_SUMMARY) $(HOLD_TRACE_CASES)/damaged.tsv > $(HOLD_TRACE_CASES)/damaged.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -qF 'damaged.tsv:1: no column' $(HOLD_TRACE_CASES)/damaged.log; then \
	  echo "hold trace summary, damaged table: fails as it must (exit $$status)"; \
	else \
	  echo "hold trace summary, damaged table: exit $$status"; failed=1; \
	fi; \
	exit $$failed
