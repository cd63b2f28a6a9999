# overview picture of the final layout
OVERVIEW_DEF ?= $(BUILD)/final/$(DESIGN).def
OVERVIEW_PNG = $(BUILD)/final/$(DESIGN)_overview.png
OVERVIEW_WIDTH ?= 1200
.PHONY: overview
overview: $(OVERVIEW_PNG)

$(OVERVIEW_PNG): $(OVERVIEW_DEF) scripts/overview.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/overview.py $< $@ --lef $(MACRO_LEF_FILES) --macro $(MACRO_MASTER) --width $(OVERVIEW_WIDTH) \
	  > $(@D)/overview.log 2>&1 || { tail $(@D)/overview.log; exit 1; }

# the ECO's layout with the cells that it changed or added marked
ECO_OVERVIEW_PNG = $(ECO_FINAL)/$(DESIGN)_eco_overview.png
.PHONY: eco-overview
eco-overview: $(ECO_FINAL)/$(DESIGN).def scripts/overview.py
	$(MAKE) --no-print-directory eco-check > /dev/null
	$(PYTHON_EXE) scripts/overview.py $< $(ECO_OVERVIEW_PNG) --lef $(MACRO_LEF_FILES) --macro $(MACRO_MASTER) --width $(OVERVIEW_WIDTH) \
	  --mark $(ECO_FINAL)/changed_cells.txt --mark-label "cells the ECO replaced or added" > $(ECO_FINAL)/overview.log 2>&1 \
	  || { tail $(ECO_FINAL)/overview.log; exit 1; }

# drc windows drawn by seed, DRC_PARALLEL runs at a time, until their union reaches the bar
DRC_CONFIG ?= signoff/$(DESIGN).toml
DRC_COVERAGE_BAR ?= 90
DRC_DRAW_THREADS ?= 3
DRC_MAX_DRAWS ?= 24
DRC_PARALLEL ?= 2
DRC_NAME = $(basename $(notdir $(DRC_CONFIG)))
DRC_DRAW_DIR = build/signoff/drc-$(DRC_NAME)-seed
DRC_COVERAGE_REPORT = build/signoff/drc-$(DRC_NAME)-coverage.txt
DRC_COVERAGE = $(PYTHON_EXE) scripts/drc_coverage.py
.PHONY: drc-coverage drc-coverage-fails

# the script exits 3 when the union is short of the bar and nothing else failed
drc-coverage:
	@mkdir -p $(dir $(DRC_DRAW_DIR))
	@last=0; runs=""; status=3; \
	while [ $$status -eq 3 ] && [ $$last -lt $(DRC_MAX_DRAWS) ]; do \
	  first=$$((last + 1)); last=$$((last + $(DRC_PARALLEL))); [ $$last -le $(DRC_MAX_DRAWS) ] || last=$(DRC_MAX_DRAWS); \
	  for seed in $$(seq $$first $$last); do \
	    ( start=$$(date +%s); \
	      signoff run $(DRC_CONFIG) -j $(DRC_DRAW_THREADS) --only drc --seed $$seed --out $(DRC_DRAW_DIR)-$$seed \
	        > $(DRC_DRAW_DIR)-$$seed.log 2>&1; \
	      echo "drc draw $$seed: exit $$?, $$(( $$(date +%s) - start )) s" ) & \
	  done; \
	  wait; \
	  for seed in $$(seq $$first $$last); do runs="$$runs $(DRC_DRAW_DIR)-$$seed"; done; \
	  $(DRC_COVERAGE) $$runs --min-percent $(DRC_COVERAGE_BAR) --out $(DRC_COVERAGE_REPORT) > /dev/null; status=$$?; \
	  head -1 $(DRC_COVERAGE_REPORT); \
	done; \
	grep -E '^(FAIL|drc coverage: (PASS|FAIL))' $(DRC_COVERAGE_REPORT); \
	echo "drc coverage: $(DRC_COVERAGE_REPORT)"; exit $$status

# the script must fail on a run without its report, on a failed drc check, on a window file that holds the whole
# layout and on a union under the bar
DRC_FAILS_RUN ?= $(DRC_DRAW_DIR)-1
DRC_FAILS_GDS ?= $(BUILD)/final/$(DESIGN).gds
DRC_FAILS_DIR = $(BUILD)/tests/drc_coverage
DRC_CASES = tests/cases/drc_coverage
drc-coverage-fails:
	@test -f $(DRC_FAILS_RUN)/report.json || { echo "no drc run in $(DRC_FAILS_RUN): make drc-coverage first"; exit 1; }
	@test -f $(DRC_FAILS_GDS) || { echo "no layout $(DRC_FAILS_GDS) to put in place of a window"; exit 1; }
	@rm -rf $(DRC_FAILS_DIR); mkdir -p $(DRC_FAILS_DIR)/whole/drc
	@ln -s $(abspath $(DRC_FAILS_RUN))/report.json $(DRC_FAILS_DIR)/whole/report.json
	@for file in $(abspath $(DRC_FAILS_RUN))/drc/*; do ln -s $$file $(DRC_FAILS_DIR)/whole/drc/; done
	@window=$$(ls $(DRC_FAILS_DIR)/whole/drc/window*.gds | head -1); rm $$window; \
	  ln -s $(abspath $(DRC_FAILS_GDS)) $$window
	@failed=0; \
	for case in "$(DRC_CASES)/no_report:no report.json" "$(DRC_CASES)/failed_drc:the drc check did not pass" \
	  "$(DRC_FAILS_DIR)/whole:which is no one window" "$(DRC_FAILS_RUN):under the bar"; do \
	  run=$${case%%:*}; expected=$${case#*:}; \
	  $(DRC_COVERAGE) $$run --min-percent $(DRC_COVERAGE_BAR) > $(DRC_FAILS_DIR)/case.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -qF "$$expected" $(DRC_FAILS_DIR)/case.log; then \
	    echo "drc coverage on $$run: fails as it must (exit $$status, $$expected)"; \
	  else \
	    echo "drc coverage on $$run: exit $$status without '$$expected'"; failed=1; \
	  fi; \
	done; \
	exit $$failed
