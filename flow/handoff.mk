HANDOFF_DIR = $(BUILD)/handoff
# the models are named by the kit's corners and written in the flow's timing corners
HANDOFF_KIT_CORNERS = ss tt ff
corner_of_ss = slow
corner_of_tt = typical
corner_of_ff = fast
export TYPICAL_LIB_FILES = $(call vt_libs,$(VT_LIST),TT)
export MACRO_TYPICAL_LIB_FILES = $(MACRO_SLOW_LIB_FILES)

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .lef .v _pg.v _pins.csv) \
  $(foreach corner,$(HANDOFF_KIT_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib $(HANDOFF_DIR)/$(DESIGN)_$(corner).spef) \
  $(addprefix $(HANDOFF_DIR)/,$(notdir $(SDC_FILE) $(SHIFT_SDC_FILE))) $(HANDOFF_DIR)/timing/summary.txt

# the views of one design, and of both the frozen design and the ECO, each in its own folder
.PHONY: handoff handoff-views check-handoff pin-order check-pin-order check-pin-order-fails
handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/checked
ifneq ($(filter vcr_compact vcr_fast vcr_lp,$(LEVEL)),)
handoff: handoff-views
else
handoff: handoff-views eco-handoff compact-handoff fast-handoff lp-handoff
endif

$(HANDOFF_DIR)/timing/summary.txt: $(FINAL_REPORTS)
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(FINAL_DIR)/reports/. $(@D)

$(HANDOFF_DIR)/$(DESIGN).gds: $(FINAL_DIR)/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# the kit has one set of extraction rules, so the three corners share the parasitics of the final database
$(HANDOFF_DIR)/$(DESIGN)_ss.spef: $(FINAL_DIR)/$(DESIGN).odb
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/$(DESIGN).slow.spef $@
$(HANDOFF_DIR)/$(DESIGN)_tt.spef: $(FINAL_DIR)/$(DESIGN).odb
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/$(DESIGN).spef $@
$(HANDOFF_DIR)/$(DESIGN)_ff.spef: $(FINAL_DIR)/$(DESIGN).odb
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/$(DESIGN).fast.spef $@

$(addprefix $(HANDOFF_DIR)/$(DESIGN),.lef .v _pg.v) &: $(FINAL_DIR)/$(DESIGN).odb $(FLOW_SCRIPTS)/handoff.tcl
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_DIR=$(HANDOFF_DIR) $(PNR) $(FLOW_SCRIPTS)/handoff.tcl > $(HANDOFF_DIR)/handoff.log 2>&1 || { tail -20 $(HANDOFF_DIR)/handoff.log; exit 1; }

# write_timing_model counts the driving cell of the clock port into every arc, so the models are written without
# the input drivers, which the top's own constraints give
$(HANDOFF_DIR)/model_constraints.sdc: $(SDC_FILE)
	@mkdir -p $(@D)
	@grep -q '^set_driving_cell' $< || { echo "no set_driving_cell line to leave out of $<"; exit 1; }
	grep -v '^set_driving_cell' $< > $@

# one session a corner, because with several corners loaded every model gets the slow clock-to-output
$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_DIR)/$(DESIGN)_%.spef $(HANDOFF_DIR)/model_constraints.sdc $(FINAL_DIR)/$(DESIGN).odb \
  $(FLOW_SCRIPTS)/timing_model.tcl
	CORNERS=$(corner_of_$*) MODEL_SPEF=$< MODEL_SDC=$(HANDOFF_DIR)/model_constraints.sdc MODEL_LIBRARY=$(DESIGN)_$* MODEL_LIB=$@.new \
	  $(PNR) $(FLOW_SCRIPTS)/timing_model.tcl > $(HANDOFF_DIR)/model_$*.log 2>&1 || { tail -20 $(HANDOFF_DIR)/model_$*.log; exit 1; }
	mv $@.new $@

$(HANDOFF_DIR)/$(DESIGN)_pins.csv: $(PLACED_DEF) scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py $< --csv $@

# the abstract against the layout, each model read back with every port, and one arc ordered SS over TT over FF
HANDOFF_ARC ?= rs_valid clk
HANDOFF_LIBS = $(foreach corner,$(HANDOFF_KIT_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)
$(HANDOFF_DIR)/checked: $(HANDOFF_VIEWS) scripts/check_views.py scripts/check_liberty.tcl
	rm -f $@
	python3 scripts/check_views.py lef $(FINAL_DIR)/$(DESIGN).def $(HANDOFF_DIR)/$(DESIGN).lef --macro $(DESIGN) \
	  --ports $(HANDOFF_DIR)/ports.txt
	for lib in $(HANDOFF_LIBS); do \
	  LIBERTY_FILE=$$lib PORT_LIST=$(HANDOFF_DIR)/ports.txt CELL_NAME=$(DESIGN) sta -no_init -no_splash -exit scripts/check_liberty.tcl \
	    > $$lib.check.log 2>&1; status=$$?; tail -1 $$lib.check.log; [ $$status -eq 0 ] || exit 1; \
	done
	python3 scripts/check_views.py arcs $(DESIGN) $(HANDOFF_ARC) $(HANDOFF_LIBS)
	touch $@

check-handoff: $(HANDOFF_DIR)/checked

# the pin table of the integration notes, from the placed design, and the order of release 1.0 held on it;
# the derivative, the speed grade and the power-recovery level have tables of their own
PIN_ORDER_SECTION = $(if $(filter vcr_compact vcr_fast vcr_lp,$(LEVEL)),--section $(LEVEL))
pin-order: $(PLACED_DEF) scripts/pin_order.py
	python3 scripts/pin_order.py $< --update doc/integration.rst $(PIN_ORDER_SECTION)
check-pin-order: $(PLACED_DEF) scripts/pin_order.py
	python3 scripts/pin_order.py $< --check-order doc/integration.rst
	python3 scripts/pin_order.py $< --check doc/integration.rst $(PIN_ORDER_SECTION)

# the order check must fail on copies of release 1.0 with two rename pins and two scan pins exchanged
PIN_SWAP_DIR = $(BUILD)/tests/pin_order
check-pin-order-fails: build/$(DESIGN)/place/$(DESIGN).def scripts/pin_order.py tests/swap_pins_def.py
	@mkdir -p $(PIN_SWAP_DIR)
	python3 tests/swap_pins_def.py $< $(PIN_SWAP_DIR)/rename.def --swap rn_valid 'rn_vec_offer[3]'
	python3 tests/swap_pins_def.py $< $(PIN_SWAP_DIR)/scan.def --swap 'scan_in[5]' 'scan_out[30]'
	@for copy in rename scan; do \
	  python3 scripts/pin_order.py $(PIN_SWAP_DIR)/$$copy.def --check-order doc/integration.rst > $(PIN_SWAP_DIR)/$$copy.log; status=$$?; \
	  cat $(PIN_SWAP_DIR)/$$copy.log; \
	  if [ $$status -eq 0 ]; then echo "the pin order check passed the $$copy copy"; exit 1; fi; \
	done; \
	grep -qF 'has rn_vec_offer[3], doc/integration.rst has rn_valid' $(PIN_SWAP_DIR)/rename.log \
	  || { echo "the pin order check missed the swapped rename pins"; exit 1; }; \
	grep -qF 'has scan_out[30], doc/integration.rst has scan_in[5]' $(PIN_SWAP_DIR)/scan.log \
	  || { echo "the pin order check missed the swapped scan pins"; exit 1; }; \
	echo "the pin order check failed on both swapped copies, as it must"

# sign-off from an empty build: every design to GDS and their hand-off views, then for each the sign-off command
# and the project's own checks
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
ECO_SIGNOFF_CONFIG = signoff/$(DESIGN)_eco.toml
SIGNOFF_JOBS ?= 12
SIGNOFF_ARGS ?=
SIGNOFF_LOG = $(BUILD)/signoff.log
SIGNOFF_STEPS = signoff-command signoff-scan-shift signoff-four-state signoff-floorplan signoff-raised-cap signoff-targets \
  signoff-cells signoff-pin-order signoff-assertions signoff-docs
ECO_SIGNOFF_STEPS = signoff-eco-command signoff-eco-verify signoff-eco-check signoff-eco-pin-order signoff-kit-update
COMPACT_SIGNOFF_STEPS = signoff-compact-command signoff-compact-verify signoff-compact-floorplan signoff-compact-targets \
  signoff-compact-pin-order signoff-compact-cells
FAST_SIGNOFF_STEPS = signoff-fast-command signoff-fast-verify signoff-fast-floorplan signoff-fast-targets \
  signoff-fast-pin-order signoff-fast-cells
LP_SIGNOFF_STEPS = signoff-lp-command signoff-lp-verify signoff-lp-floorplan signoff-lp-targets signoff-lp-pin-order \
  signoff-lp-cells signoff-lp-assertions signoff-lp-activity
.PHONY: signoff signoff-build $(SIGNOFF_STEPS) $(ECO_SIGNOFF_STEPS) $(COMPACT_SIGNOFF_STEPS) $(FAST_SIGNOFF_STEPS) $(LP_SIGNOFF_STEPS)
signoff:
	@if [ "$(BUILD)" != "build/$(DESIGN)" ]; then echo "signoff: $(SIGNOFF_CONFIG) judges build/$(DESIGN), not $(BUILD)"; exit 1; fi
	rm -rf $(BUILD) $(ECO_BUILD) $(COMPACT_BUILD) $(FAST_BUILD) $(LP_BUILD)
	@if ! $(MAKE) --no-print-directory signoff-build; then echo "signoff: the build failed, nothing was judged"; exit 1; fi
	@passed=0; failed=""; \
	for step in $(SIGNOFF_STEPS) $(ECO_SIGNOFF_STEPS) $(COMPACT_SIGNOFF_STEPS) $(FAST_SIGNOFF_STEPS) $(LP_SIGNOFF_STEPS); do \
	  echo "signoff: $${step#signoff-}"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed="$$failed $${step#signoff-}"; fi; \
	done; \
	echo "signoff: $$passed passed, failed:$${failed:- none}"; \
	[ -z "$$failed" ]

signoff-build:
	$(MAKE) --no-print-directory final reports handoff compact fast lp

# only SIGNOFF PASS counts, not an open verdict
signoff_command = signoff run $(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(2) 2>&1; status=$$?; \
  verdict=$$(grep '^SIGNOFF ' $(2) | tail -1); echo "$${verdict:-signoff: no verdict in $(2)}"; \
  [ $$status -eq 0 ] && case "$$verdict" in "SIGNOFF PASS"*) true ;; *) false ;; esac
signoff-command:
	$(call signoff_command,$(SIGNOFF_CONFIG),$(SIGNOFF_LOG))
signoff-eco-command:
	$(call signoff_command,$(ECO_SIGNOFF_CONFIG),$(ECO_BUILD)/signoff.log)

# the routed netlist as handed off
signoff-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v

signoff-four-state:
	$(MAKE) --no-print-directory four-state FOUR_STATE_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v

signoff-floorplan:
	$(MAKE) --no-print-directory check-floorplan

# setup and hold at every corner of the routed design, with M1 to M7 capacitance raised
signoff-raised-cap: $(FINAL_REPORTS)
	@awk -v corners='$(CORNERS)' '$$1 == "func_raised_cap" && $$3 == "setup_wns" && $$7 == "hold_wns" { \
	    seen++; print; if ($$4 < 0 || $$8 < 0) failed++ } \
	  END { wanted = split(corners, list, " "); \
	    if (seen == wanted && !failed) print "raised capacitance: PASS"; \
	    else { print "raised capacitance: FAIL, " seen + 0 " of " wanted " corners reported, " failed + 0 " with negative slack"; exit 1 } }' $<

signoff-targets:
	$(MAKE) --no-print-directory check-targets check-targets-fails

signoff-pin-order: check-pin-order check-pin-order-fails

# the SLVT share of the routed frozen design, on the kit that bans no cell, and the check seen to fail on a copy
# with two fifths of its cells made SLVT
FROZEN_CELL_ARGS = --max-slvt-pct 32 --fill $(FILL_CELLS) --other $(TAP_CELL) $(MACRO_MASTER)
signoff-cells: $(FINAL_DIR)/$(DESIGN).def scripts/check_eco.py tests/damage_eco_def.py
	python3 scripts/check_eco.py $(FINAL_DIR)/$(DESIGN).def $(FROZEN_CELL_ARGS)
	@mkdir -p $(BUILD)/tests
	python3 tests/damage_eco_def.py $(FINAL_DIR)/$(DESIGN).def $(BUILD)/tests/slvt.def --put-back 0 --move-pct 0 --slvt-pct 40
	@python3 scripts/check_eco.py $(BUILD)/tests/slvt.def $(FROZEN_CELL_ARGS) > $(BUILD)/tests/slvt.log 2>&1; status=$$?; \
	  grep '^FAIL' $(BUILD)/tests/slvt.log; \
	  if [ $$status -eq 0 ] || ! grep -q '^FAIL: SLVT' $(BUILD)/tests/slvt.log; then \
	    echo "the cell check passed the copy made SLVT"; exit 1; fi; \
	  echo "the cell check failed on the copy made SLVT, as it must"

# the ECO's netlist through every chain and the four-state run, its cells against the frozen ones, its pins
signoff-eco-verify:
	$(MAKE) --no-print-directory eco-verify
signoff-eco-check:
	$(MAKE) --no-print-directory eco-check eco-check-fails
signoff-eco-pin-order:
	python3 scripts/pin_order.py $(ECO_FINAL)/$(DESIGN).def --check doc/integration.rst
signoff-kit-update:
	$(MAKE) --no-print-directory kit-update-fails

# the assertions on the design's inside, which the sign-off bench may not reach, on every run and on their bad inputs
signoff-assertions:
	$(MAKE) --no-print-directory bench-assertions bench-assertions-fail

# the derivative in its own folder, by the same rules and scripts with its own settings
COMPACT_BUILD = build/vcr_compact
COMPACT_MAKE = $(MAKE) --no-print-directory LEVEL=vcr_compact BUILD=$(COMPACT_BUILD)
.PHONY: compact compact-handoff
compact:
	$(COMPACT_MAKE) final reports
compact-handoff:
	$(COMPACT_MAKE) handoff-views

signoff-compact-command:
	$(call signoff_command,signoff/vcr_compact.toml,$(COMPACT_BUILD)/signoff.log)

# the hand-off netlist through every chain and the four-state run
signoff-compact-verify:
	$(COMPACT_MAKE) scan-shift four-state-netlist SCAN_NETLIST=$(COMPACT_BUILD)/handoff/$(DESIGN).v \
	  FOUR_STATE_NETLIST=$(COMPACT_BUILD)/handoff/$(DESIGN).v
signoff-compact-floorplan:
	$(COMPACT_MAKE) check-floorplan check-floorplan-fails
signoff-compact-targets:
	$(COMPACT_MAKE) check-targets check-targets-fails

# the release 1.0 order on the derivative's pins, and its own positions in the integration notes
signoff-compact-pin-order:
	$(COMPACT_MAKE) check-pin-order check-pin-order-fails

# no banned cell anywhere in a level on the updated kit, and the check seen to fail on the frozen design, which has some
level_cell_check_args = --banned $(1)/kit/banned_cells.txt --max-slvt-pct 32 --fill $(FILL_CELLS) --other $(TAP_CELL) $(MACRO_MASTER)
define level_cell_check
	python3 scripts/check_eco.py $(1)/final/$(DESIGN).def $(call level_cell_check_args,$(1))
	@mkdir -p $(1)/tests
	@python3 scripts/check_eco.py $(FROZEN_FINAL)/$(DESIGN).def $(call level_cell_check_args,$(1)) > $(1)/tests/frozen_cells.log 2>&1; status=$$?; \
	  grep '^FAIL' $(1)/tests/frozen_cells.log; \
	  if [ $$status -eq 0 ] || ! grep -q '^FAIL: .* banned' $(1)/tests/frozen_cells.log; then \
	    echo "the cell check passed the frozen design"; exit 1; fi; \
	  echo "the cell check failed on the frozen design, as it must"
endef
signoff-compact-cells:
	$(call level_cell_check,$(COMPACT_BUILD))

# the speed grade in its own folder, by the same rules and scripts with its own settings
FAST_BUILD = build/vcr_fast
FAST_MAKE = $(MAKE) --no-print-directory LEVEL=vcr_fast BUILD=$(FAST_BUILD)
.PHONY: fast fast-handoff
fast:
	$(FAST_MAKE) final reports
fast-handoff:
	$(FAST_MAKE) handoff-views

signoff-fast-command:
	$(call signoff_command,signoff/vcr_fast.toml,$(FAST_BUILD)/signoff.log)

# the hand-off netlist through every chain and the four-state run
signoff-fast-verify:
	$(FAST_MAKE) scan-shift four-state-netlist SCAN_NETLIST=$(FAST_BUILD)/handoff/$(DESIGN).v \
	  FOUR_STATE_NETLIST=$(FAST_BUILD)/handoff/$(DESIGN).v
signoff-fast-floorplan:
	$(FAST_MAKE) check-floorplan check-floorplan-fails
signoff-fast-targets:
	$(FAST_MAKE) check-targets check-targets-fails

# the release 1.0 order on the speed grade's pins, and its own positions in the integration notes
signoff-fast-pin-order:
	$(FAST_MAKE) check-pin-order check-pin-order-fails

signoff-fast-cells:
	$(call level_cell_check,$(FAST_BUILD))

# the power-recovery level in its own folder, with its own RTL files, by the same rules and scripts with its own settings
LP_BUILD = build/vcr_lp
LP_MAKE = $(MAKE) --no-print-directory LEVEL=vcr_lp BUILD=$(LP_BUILD)
.PHONY: lp lp-handoff
lp:
	$(LP_MAKE) final reports
lp-handoff:
	$(LP_MAKE) handoff-views

signoff-lp-command:
	$(call signoff_command,signoff/vcr_lp.toml,$(LP_BUILD)/signoff.log)

# the four-state run on the level's RTL and hand-off netlist, and the hand-off netlist through every chain
signoff-lp-verify:
	$(LP_MAKE) scan-shift four-state SCAN_NETLIST=$(LP_BUILD)/handoff/$(DESIGN).v FOUR_STATE_NETLIST=$(LP_BUILD)/handoff/$(DESIGN).v
signoff-lp-floorplan:
	$(LP_MAKE) check-floorplan check-floorplan-fails
signoff-lp-targets:
	$(LP_MAKE) check-targets check-targets-fails

# the release 1.0 order on the level's pins, and its own positions in the integration notes
signoff-lp-pin-order:
	$(LP_MAKE) check-pin-order check-pin-order-fails

signoff-lp-cells:
	$(call level_cell_check,$(LP_BUILD))

# the bench's assertions and those on the level's new state, on its own RTL, and their bad inputs
signoff-lp-assertions:
	$(LP_MAKE) bench-assertions bench-assertions-fail

# the duty of the new clock gates and the skipped epoch accesses on the workload run, and their bad inputs
signoff-lp-activity:
	$(LP_MAKE) activity activity-fails
