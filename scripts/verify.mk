include $(TOOLS_DIR)/sim.mk

VERIFY_DIR = $(BUILD)/verify
VERIFY_PYTHON = PYTHONDONTWRITEBYTECODE=1 python3
TIMED = /usr/bin/time -f %e -o

# the kit's regular-Vt models are used in place, and the other Vts are built on them
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS = $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v) $(CELL_MODEL_DIR)/empty.v
VT_CELL_MODELS = $(VERIFY_DIR)/cells/vt_cells.v
SIM_LIBRARY = model/fakeregfile_128x64.sv $(CELL_MODELS) $(VT_CELL_MODELS)

SCAN_NETLIST ?= $(BUILD)/detail/$(DESIGN).v
FOUR_STATE_NETLIST ?= $(SYNTH_NETLIST)
SCAN_DIR = $(VERIFY_DIR)/scan_shift
SWAPPED_DIR = $(VERIFY_DIR)/scan_shift_swapped
FOUR_STATE_DIR = $(VERIFY_DIR)/four_state
RESET_PATCH = tests/cases/drop_recovery_reset.patch

.PHONY: verify scan-shift scan-shift-swapped four-state four-state-rtl four-state-netlist four-state-patched

verify: scan-shift scan-shift-swapped four-state four-state-patched

$(VT_CELL_MODELS): scripts/vt_cell_models.py scripts/netlist.py
	@mkdir -p $(@D)
	$(VERIFY_PYTHON) scripts/vt_cell_models.py $(CELL_MODEL_DIR) $@

# $(call scan_shift,netlist,folder) traces the chains and shifts through all of them, and keeps both exit codes in folder/status
define scan_shift
	@rm -rf $(2) && mkdir -p $(2)
	@$(VERIFY_PYTHON) scripts/trace_scan_chains.py $(1) $(CELL_MODEL_DIR) --limit $(SCAN_CHAIN_LIMIT) \
	  --include $(2)/chains.svh --listing $(2)/chains.txt > $(2)/trace.log 2>&1; \
	  trace=$$?; \
	  $(TIMED) $(2)/seconds $(call simulate,scan_shift_tb,$(2),tests/scan_shift_tb.sv $(1) $(SIM_LIBRARY),$(2)/sim.log); \
	  sim=$$?; \
	  echo "$$trace $$sim" > $(2)/status
endef

scan-shift: $(SCAN_NETLIST) $(VT_CELL_MODELS)
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_DIR))
	@cat $(SCAN_DIR)/trace.log
	@grep -v '^scan shift: PASS' $(SCAN_DIR)/sim.log | head -40 || true
	@grep '^scan shift: PASS' $(SCAN_DIR)/sim.log || true
	@echo "scan shift: $(SCAN_NETLIST) simulated in $$(tail -1 $(SCAN_DIR)/seconds) s"
	@read trace sim < $(SCAN_DIR)/status; \
	  if [ "$$trace" = 0 ] && [ "$$sim" = 0 ] && grep -q '^scan trace: PASS' $(SCAN_DIR)/trace.log \
	    && grep -q '^scan shift: PASS' $(SCAN_DIR)/sim.log; then echo "scan shift: PASS"; \
	  else echo "scan shift: FAIL (trace exit $$trace, simulation exit $$sim)"; exit 1; fi

# two links of two chains exchanged: both the trace and the shift must report it
scan-shift-swapped: $(SCAN_NETLIST) $(VT_CELL_MODELS)
	@rm -rf $(SWAPPED_DIR) && mkdir -p $(SWAPPED_DIR)/intact
	@$(VERIFY_PYTHON) scripts/trace_scan_chains.py $(SCAN_NETLIST) $(CELL_MODEL_DIR) --limit $(SCAN_CHAIN_LIMIT) \
	  --include $(SWAPPED_DIR)/intact/chains.svh --listing $(SWAPPED_DIR)/intact/chains.txt > $(SWAPPED_DIR)/intact/trace.log
	$(VERIFY_PYTHON) tests/swap_chain_links.py $(SCAN_NETLIST) $(SWAPPED_DIR)/intact/chains.txt $(SWAPPED_DIR)/$(DESIGN).v
	$(call scan_shift,$(SWAPPED_DIR)/$(DESIGN).v,$(SWAPPED_DIR)/check)
	@grep -E '^scan (flops|trace):' $(SWAPPED_DIR)/check/trace.log || true
	@grep -E 'scan shift: (chain [0-9]+ of|FAIL)' $(SWAPPED_DIR)/check/sim.log || true
	@echo "scan shift: swapped netlist simulated in $$(tail -1 $(SWAPPED_DIR)/check/seconds) s"
	@read trace sim < $(SWAPPED_DIR)/check/status; \
	  if [ "$$trace" != 0 ] && [ "$$sim" != 0 ] && grep -q '^scan trace: FAIL' $(SWAPPED_DIR)/check/trace.log \
	    && grep -q 'scan shift: FAIL' $(SWAPPED_DIR)/check/sim.log; then \
	    echo "scan shift on the swapped netlist: fails as it must (trace exit $$trace, simulation exit $$sim)"; \
	  else echo "scan shift on the swapped netlist: not caught (trace exit $$trace, simulation exit $$sim)"; exit 1; fi

# $(call four_state,label,files,folder)
define four_state
	@rm -rf $(3) && mkdir -p $(3)
	@$(TIMED) $(3)/seconds $(call simulate,four_state_tb,$(3),tests/four_state_tb.sv $(2) $(SIM_LIBRARY),$(3)/sim.log); \
	  echo $$? > $(3)/status
	@grep '^four-state' $(3)/sim.log | head -40 || true
	@grep -E '^(ERROR|FATAL|.*: error)' $(3)/sim.log | head -10 || true
	@echo "four-state: $(1) simulated in $$(tail -1 $(3)/seconds) s"
endef

# $(call four_state_passed,folder)
define four_state_passed
	@if [ "$$(cat $(1)/status)" = 0 ] && grep -q '^four-state: PASS' $(1)/sim.log; then :; \
	  else echo "four-state: FAIL (simulation exit $$(cat $(1)/status), see $(1)/sim.log)"; exit 1; fi
endef

four-state: four-state-rtl four-state-netlist

four-state-rtl: $(VT_CELL_MODELS)
	$(call four_state,RTL,$(RTL_FILES),$(FOUR_STATE_DIR)/rtl)
	$(call four_state_passed,$(FOUR_STATE_DIR)/rtl)

four-state-netlist: $(FOUR_STATE_NETLIST) $(VT_CELL_MODELS)
	$(call four_state,$(FOUR_STATE_NETLIST),$(FOUR_STATE_NETLIST),$(FOUR_STATE_DIR)/netlist)
	$(call four_state_passed,$(FOUR_STATE_DIR)/netlist)

# one synchronous reset term taken out of the RTL: the run must end on unknown outputs, not on an error of its own
four-state-patched: $(VT_CELL_MODELS) $(RESET_PATCH)
	@rm -rf $(FOUR_STATE_DIR)/patched_rtl && mkdir -p $(FOUR_STATE_DIR)/patched_rtl
	@cp --parents $(RTL_FILES) $(FOUR_STATE_DIR)/patched_rtl
	patch -s -p1 -d $(FOUR_STATE_DIR)/patched_rtl < $(RESET_PATCH)
	$(call four_state,patched RTL,$(addprefix $(FOUR_STATE_DIR)/patched_rtl/,$(RTL_FILES)),$(FOUR_STATE_DIR)/patched)
	@if [ "$$(cat $(FOUR_STATE_DIR)/patched/status)" != 0 ] && grep -q 'four-state: FAIL, [1-9][0-9]* unknown values' $(FOUR_STATE_DIR)/patched/sim.log; then \
	    echo "four-state on the patched RTL: fails as it must"; \
	  else echo "four-state on the patched RTL: not caught"; exit 1; fi

# cell classes after placement and port register skew after the tree, against the specification's and the plan's limits
TARGET_CHECK = python3 scripts/check_targets.py $(BUILD)/reports/summary.txt $(FINAL_DIR)/reports/summary.txt $(TARGET_CHECK_ARGS)
.PHONY: check-targets check-targets-fails
check-targets: $(BUILD)/reports/summary.txt $(FINAL_DIR)/reports/summary.txt
	$(TARGET_CHECK)

# the check must fail on a copy of the placement summary with SLVT at 40%
check-targets-fails: $(BUILD)/reports/summary.txt $(FINAL_DIR)/reports/summary.txt
	@mkdir -p $(BUILD)/tests/targets
	sed 's/^slvt_pct .*/slvt_pct 40.0/' $(BUILD)/reports/summary.txt > $(BUILD)/tests/targets/summary.txt
	@if python3 scripts/check_targets.py $(BUILD)/tests/targets/summary.txt $(FINAL_DIR)/reports/summary.txt; then \
	  echo "the target check passed an SLVT share of 40%"; exit 1; fi; \
	  echo "the target check failed on the damaged summary, as it must"

# testbench assertions, each seen to fire on a patched copy of the RTL while the intact RTL passes. A case names
# its run and the assertions that must fail in its 'Run:' and 'Expect:' lines. A level's checkers may count the
# cases that they must see in 'cover: NAME COUNT' lines, and every case that the level lists must be reached in
# some run.
BENCH_CHECK_DIR ?= $(BUILD)/bench_checks
BENCH_CASES ?= $(or $(LEVEL_BENCH_CASES),$(wildcard tests/cases/bench_*.patch))
BENCH_FILES = model/vcr_model.sv tb/vcr_tb.sv tb/vcr_assertions.sv $(LEVEL_BENCH_FILES)
BENCH_LIBRARY = model/fakeregfile_128x64.sv $(CELL_MODELS)
BENCH_PERIOD_NS = 1.1111
BENCH_COVERS = $(LEVEL_BENCH_COVERS)

# $(call bench_run,rtl folder,plusargs,log)
bench_run = $(call simulate,vcr_tb,$(1),$(BENCH_LIBRARY) $(addprefix $(1)/,$(RTL_FILES)) $(BENCH_FILES) $(2) +period_ns=$(BENCH_PERIOD_NS),$(3))

# every run of the bench on the RTL with the assertions bound, as the level's design file lists the runs
BENCH_RUNS = python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]))'

.PHONY: bench-assertions bench-assertions-fail
bench-assertions:
	@rm -rf $(BENCH_CHECK_DIR)/runs && mkdir -p $(BENCH_CHECK_DIR)/runs
	@$(BENCH_RUNS) > $(BENCH_CHECK_DIR)/runs/plusargs.txt
	@failed=0; \
	while read plusargs; do \
	  name=$$(echo $$plusargs | tr -d '+' | tr ' ' ','); log=$(BENCH_CHECK_DIR)/runs/$$name.log; \
	  $(call bench_run,.,$$plusargs,$$log) < /dev/null; status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "$$name: BENCH PASS"; \
	  else echo "$$name: fails (exit $$status), see $$log"; grep -m 5 -E 'assertion|ERROR' $$log; failed=1; fi; \
	done < $(BENCH_CHECK_DIR)/runs/plusargs.txt; \
	for cover in $(BENCH_COVERS); do \
	  reached=$$(awk -v cover=$$cover '$$(NF-2) == "cover:" && $$(NF-1) == cover && $$NF > 0 \
	    { run = FILENAME; sub(".*/", "", run); sub("[.]log$$", "", run); printf " %s %s", run, $$NF }' \
	    $(BENCH_CHECK_DIR)/runs/*.log); \
	  if [ -n "$$reached" ]; then echo "cover $$cover:$$reached"; else echo "cover $$cover: never reached"; failed=1; fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "bench with assertions: PASS"; else echo "bench with assertions: FAIL"; exit 1; fi

bench-assertions-fail:
	@rm -rf $(BENCH_CHECK_DIR)/cases && mkdir -p $(BENCH_CHECK_DIR)/cases/intact
	@cp --parents $(RTL_FILES) $(BENCH_CHECK_DIR)/cases/intact
	@failed=0; \
	for run in $$(sed -n 's/^Run: //p' $(BENCH_CASES) | sort -u); do \
	  log=$(BENCH_CHECK_DIR)/cases/intact/$$run.log; \
	  $(call bench_run,$(BENCH_CHECK_DIR)/cases/intact,+test=$$run,$$log); status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "intact RTL, test=$$run: BENCH PASS"; \
	  else echo "intact RTL, test=$$run: fails (exit $$status), see $$log"; failed=1; fi; \
	done; \
	for case in $(BENCH_CASES); do \
	  name=$$(basename $$case .patch); dir=$(BENCH_CHECK_DIR)/cases/$$name; run=$$(sed -n 's/^Run: //p' $$case); \
	  mkdir -p $$dir && cp --parents $(RTL_FILES) $$dir && patch -s -p1 -d $$dir < $$case \
	    || { echo "$$name: the patch does not apply"; failed=1; continue; }; \
	  $(call bench_run,$$dir,+test=$$run,$$dir/sim.log); status=$$?; \
	  for expect in $$(sed -n 's/^Expect: //p' $$case); do \
	    count=$$(grep -c "assertion $$expect:" $$dir/sim.log); \
	    if [ $$status -ne 0 ] && [ $$count -gt 0 ]; then echo "$$name, test=$$run: $$expect failed ($$count reports), as it must"; \
	    else echo "$$name, test=$$run: $$expect not caught (exit $$status)"; failed=1; fi; \
	  done; \
	done; \
	if [ $$failed -eq 0 ]; then echo "bench assertions: every case caught"; else echo "bench assertions: FAIL"; exit 1; fi
