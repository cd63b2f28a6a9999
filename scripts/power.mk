POWER_DIR ?= build/power
POWER_RUN ?= build/signoff/vcr_eco
POWER_PYTHON = PYTHONDONTWRITEBYTECODE=1 python3

# the typical libraries of every threshold voltage that the sign-off power run reads, with the run's own macro view
POWER_LIBS = $(call vt_libs,RVT LVT SLVT,TT) $(POWER_RUN)/power/macro0.lib
POWER_STA_THREADS ?= 1
REGISTER_POWER = sta -no_splash -threads $(POWER_STA_THREADS) -exit scripts/register_power.tcl

POWER_BREAKDOWN = $(POWER_PYTHON) scripts/power_breakdown.py --cell-models $(CELL_MODEL_DIR)
POWER_REPORT = $(POWER_DIR)/breakdown.txt
REGISTER_TABLE = $(POWER_DIR)/registers.tsv

.PHONY: power-breakdown power-breakdown-fails activity activity-fails power-levers

power-breakdown:
	@mkdir -p $(POWER_DIR)
	@rm -f $(REGISTER_TABLE) $(POWER_REPORT) $(POWER_DIR)/breakdown.json
	@REGISTER_POWER_LIBS="$(POWER_LIBS)" REGISTER_POWER_NETLIST=$(POWER_RUN)/layout/final.v \
	  REGISTER_POWER_SPEF=$(POWER_RUN)/parasitics/TT.spef REGISTER_POWER_SDC=$(POWER_RUN)/power/ports.sdc \
	  REGISTER_POWER_ACTIVITY=$(POWER_RUN)/activity/activity.tcl REGISTER_POWER_TABLE=$(REGISTER_TABLE) \
	  $(REGISTER_POWER) > $(POWER_DIR)/registers.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|Error|register power)' $(POWER_DIR)/registers.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^register power: PASS' $(POWER_DIR)/registers.log; then \
	    echo "power breakdown: FAIL, the register clock analysis did not finish (exit $$status)"; exit 1; fi
	$(POWER_BREAKDOWN) $(POWER_RUN) --registers $(REGISTER_TABLE) --json $(POWER_DIR)/breakdown.json > $(POWER_REPORT)
	@cat $(POWER_REPORT)

# each case is a small run folder with one input damaged or left out, and the breakdown must stop on it with
# the file and line named. The last case has every input of the run intact and no register table. The counters
# of the workload run must stop on a damaged line too.
POWER_CASES = tests/cases/power_breakdown
POWER_CASES_DIR = $(POWER_DIR)/cases
power-breakdown-fails:
	@rm -rf $(POWER_CASES_DIR)
	@failed=0; \
	for case in "missing_column|instances_missing_column.tsv|power/instances.tsv|instances.tsv:1: no column switching_w" \
	  "mangled_line|instances_mangled_line.tsv|power/instances.tsv|instances.tsv:3: unparsed line" \
	  "missing_figure|report_missing_figure.json|report.json|report.json: no figure clock_power_mw" \
	  "mangled_activity|activity_mangled_line.tcl|activity/activity.tcl|activity.tcl:3: unparsed line" \
	  "missing_activity|-|activity/activity.tcl|activity/activity.tcl: missing" \
	  "missing_registers|-|-|registers.tsv: missing"; do \
	  name=$${case%%|*}; rest=$${case#*|}; source=$${rest%%|*}; rest=$${rest#*|}; target=$${rest%%|*}; expected=$${rest#*|}; \
	  dir=$(POWER_CASES_DIR)/$$name; \
	  mkdir -p $$dir/power $$dir/activity; \
	  cp $(POWER_CASES)/report.json $$dir/report.json; \
	  cp $(POWER_CASES)/instances.tsv $$dir/power/instances.tsv; \
	  cp $(POWER_CASES)/activity.tcl $$dir/activity/activity.tcl; \
	  if [ "$$source" != - ]; then cp $(POWER_CASES)/$$source $$dir/$$target; \
	  elif [ "$$target" != - ]; then rm $$dir/$$target; fi; \
	  $(POWER_BREAKDOWN) $$dir --registers $$dir/registers.tsv > $$dir/report.txt 2> $$dir/error.txt; status=$$?; \
	  if [ $$status -ne 0 ] && grep -qF "$$expected" $$dir/error.txt; then \
	    echo "$$name: $$(cat $$dir/error.txt), as it must"; \
	  else \
	    echo "$$name: exit $$status without '$$expected'"; cat $$dir/error.txt; failed=1; \
	  fi; \
	done; \
	$(POWER_PYTHON) scripts/macro_activity.py $(POWER_CASES)/counters_mangled_line.log > /dev/null 2> $(POWER_CASES_DIR)/counters.txt; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -qF "counters_mangled_line.log:4: unparsed counter line" $(POWER_CASES_DIR)/counters.txt; then \
	  echo "mangled_counters: $$(cat $(POWER_CASES_DIR)/counters.txt), as it must"; \
	else \
	  echo "mangled_counters: exit $$status without the line named"; cat $(POWER_CASES_DIR)/counters.txt; failed=1; \
	fi; \
	exit $$failed

# the workload run of the bench with a counter bound into every macro wrapper, every clock gate and the epoch
# store, over the whole run as sign-off's power takes it. A level may bound the duty of its gate groups and ask
# for skipped epoch accesses in LEVEL_ACTIVITY_CHECKS.
ACTIVITY_DIR = $(POWER_DIR)/activity
ACTIVITY_PROBE = model/vcr_model.sv tb/vcr_tb.sv tests/macro_activity.sv
ACTIVITY_LOG = $(ACTIVITY_DIR)/sim.log
ACTIVITY_COUNTERS = $(POWER_PYTHON) scripts/macro_activity.py $(LEVEL_ACTIVITY_CHECKS)

# $(call activity_run,rtl folder,log)
activity_run = $(call simulate,vcr_tb,$(1),$(BENCH_LIBRARY) $(addprefix $(1)/,$(RTL_FILES)) $(ACTIVITY_PROBE) \
  +test=workload +period_ns=$(BENCH_PERIOD_NS),$(2))

activity:
	@rm -rf $(ACTIVITY_DIR) && mkdir -p $(ACTIVITY_DIR)
	@$(call activity_run,.,$(ACTIVITY_LOG)); status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(ACTIVITY_LOG); then \
	    echo "activity: FAIL, the workload run did not pass (exit $$status), see $(ACTIVITY_LOG)"; exit 1; fi
	@$(ACTIVITY_COUNTERS) $(ACTIVITY_LOG)

# Each case damages a copy of the level's RTL in a way that costs only power: the workload run must still pass,
# and the counters must fail with the line that the case's 'Expect:' names.
ACTIVITY_CASES_DIR = $(POWER_DIR)/activity_cases
activity-fails:
	@if [ -z "$(LEVEL_ACTIVITY_CASES)" ] || [ -z "$(LEVEL_ACTIVITY_CHECKS)" ]; then \
	  echo "activity-fails: FAIL, level $(LEVEL) lists no activity bound or damaged case"; exit 1; fi
	@rm -rf $(ACTIVITY_CASES_DIR)
	@failed=0; \
	for case in $(LEVEL_ACTIVITY_CASES); do \
	  name=$$(basename $$case .patch); dir=$(ACTIVITY_CASES_DIR)/$$name; expect=$$(sed -n 's/^Expect: //p' $$case); \
	  mkdir -p $$dir && cp --parents $(RTL_FILES) $$dir && patch -s -p1 -d $$dir < $$case \
	    || { echo "$$name: the patch does not apply"; failed=1; continue; }; \
	  $(call activity_run,$$dir,$$dir/sim.log); status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $$dir/sim.log; then \
	    echo "$$name: the workload run did not pass (exit $$status), see $$dir/sim.log"; failed=1; continue; fi; \
	  $(ACTIVITY_COUNTERS) $$dir/sim.log > $$dir/counters.txt 2>&1; status=$$?; \
	  grep '^activity:' $$dir/counters.txt; \
	  if [ -n "$$expect" ] && [ $$status -ne 0 ] && grep -qF "activity: FAIL, $$expect" $$dir/counters.txt; then \
	    echo "$$name: the counters failed on '$$expect', as they must"; \
	  else echo "$$name: not caught (exit $$status), see $$dir/counters.txt"; failed=1; fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "activity checks: every case caught"; else echo "activity checks: FAIL"; exit 1; fi

# the yield of each lever, from the breakdown and the counters of the workload run, against the level's goal
POWER_LIMITS ?= signoff/vcr_lp.limits.toml
power-levers:
	@$(POWER_PYTHON) scripts/power_levers.py $(POWER_DIR)/breakdown.json $(ACTIVITY_LOG) --limits $(POWER_LIMITS)
