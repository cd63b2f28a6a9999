SIGNOFF_OUT ?= build/signoff/$(DESIGN)
PATHS_DIR = $(BUILD)/paths
PATHS_PARASITICS = $(BUILD)/paths/parasitics
ROUTED_DEF ?= $(BUILD)/final/$(DESIGN).def
PATHS_TIMER = openroad -no_splash -no_init -threads 1 -exit

# path groups, by the names in the netlist
export RESTORE_READ_REGISTERS ?= u_map_store.read_q*
export RESTORE_OUTPUT_REGISTERS ?= u_restore_if.map_q*
export RESTORE_PORTS ?= rs_*
export FREE_LIST_REGISTERS ?= u_free_list.*.u_bank.free_q* u_free_list.*.u_bank.candidate_* u_free_list.*offer_* u_free_list.*free_count_q*
export RENAME_INPUTS ?= rn_valid rn_thread rn_ckpt rn_vec_valid* rn_vec_arch* rn_pred_valid* rn_pred_arch* rn_cfg_valid rn_cfg_arch*
export RENAME_READY ?= rn_ready*
export BRANCH_INPUTS ?= br_valid br_thread br_ckpt* br_mispredict
export ROB_INPUTS ?= rob_valid rob_thread rob_vec_valid* rob_vec_id* rob_pred_valid* rob_pred_id* rob_cfg_valid rob_cfg_id*
export CLOCK_GATE_CELLS ?= ICG*
export CORE_CLOCK ?= clk
export BUS_CLOCK ?= aclk
export PATHS_COUNT ?= 5
export PATHS_HOLD_COUNT ?= 10
PATH_GROUPS = restore_read restore_output free_list sram_read sram_write rename_ready branch_input rob_input core_to_bus bus_to_core \
  gate_enable

# sign-off times the clock gates from its own copy of the sequential libraries, so that copy is taken where it exists
signoff_libs = $(foreach lib,$(call vt_libs,$(VT_LIST),$(1)) $(MACRO_SLOW_LIB_FILES),$(firstword $(wildcard $(SIGNOFF_OUT)/liberty$(lib)) $(lib)))
mode_sdc = $(if $(filter shift,$(1)),$(SHIFT_SDC_FILE),$(SDC_FILE))

# sessions as mode_corner, with what each reports; a session that reports paths times them again at the raised capacitance
PATHS_SESSIONS = func_SS func_FF func_TT shift_SS shift_FF shift_TT
sections_func_SS = setup_groups
sections_func_FF = hold_groups,hold_worst
sections_shift_FF = hold_worst

# a level extracted with the updated kit's rules has the raised capacitance in sign-off's SPEF, and raising it once more
# would time it at 1.25 times the kit's, so such a level is timed on sign-off's parasitics alone
PATHS_RAISED = $(filter-out no,$(FINAL_RAISED_TIMING))
raised_sections = $(if $(PATHS_RAISED),$(sections_$(1)))

$(PATHS_PARASITICS)/%.raised.spef: $(SIGNOFF_OUT)/parasitics/%.spef scripts/scale_spef_cap.py
	@mkdir -p $(@D)
	python3 scripts/scale_spef_cap.py $< $@.new --factor $(WIRE_CAP_RAISE)
	mv $@.new $@

# $(call paths_timer,mode,corner,folder) times one mode at one corner
paths_timer = PATHS_MODE=$(1) PATHS_CORNER=$(2) PATHS_DIR=$(3) PATHS_SDC=$(call mode_sdc,$(1)) \
  PATHS_LIBS='$(call signoff_libs,$(2))' PATHS_LEFS='$(TECH_LEF) $(SC_LEF_FILES) $(MACRO_LEF_FILES)' PATHS_DEF=$(ROUTED_DEF) \
  PATHS_SPEF=$(SIGNOFF_OUT)/parasitics/$(2).spef PATHS_SECTIONS='$(sections_$(1)_$(2))' \
  PATHS_RAISED_SPEF=$(if $(call raised_sections,$(1)_$(2)),$(PATHS_PARASITICS)/$(2).raised.spef) \
  $(PATHS_TIMER) $(FLOW_SCRIPTS)/path_groups.tcl > $(3)/timer.log 2>&1

define paths_session
$(PATHS_DIR)/$(1)_$(2)/done: $(FLOW_SCRIPTS)/path_groups.tcl $(call mode_sdc,$(1)) $(SIGNOFF_OUT)/report.json scripts/paths.mk \
  $(if $(call raised_sections,$(1)_$(2)),$(PATHS_PARASITICS)/$(2).raised.spef)
	@test -f $(ROUTED_DEF) || { echo "path groups: FAIL no routed design $(ROUTED_DEF)"; exit 1; }
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@echo "path groups: timing $(1) at $(2)"
	@$(call paths_timer,$(1),$(2),$$(@D)) || { grep -E 'FAIL|Error' $$(@D)/timer.log | head -5; exit 1; }
	@grep '^path groups:' $$(@D)/timer.log
	@touch $$@
endef
$(foreach session,$(PATHS_SESSIONS),$(eval $(call paths_session,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session))))))

PATHS_SCRIPT = python3 scripts/path_groups.py --signoff $(SIGNOFF_OUT) --groups '$(PATH_GROUPS)' \
  --sessions '$(PATHS_SESSIONS)' --sections '$(foreach session,$(PATHS_SESSIONS),$(session):$(sections_$(session)))' --count $(PATHS_COUNT) --hold-count $(PATHS_HOLD_COUNT)$(if $(PATHS_RAISED),, --no-raised)

.PHONY: worst-paths worst-paths-fails
worst-paths: $(foreach session,$(PATHS_SESSIONS),$(PATHS_DIR)/$(session)/done) scripts/path_groups.py
	$(PATHS_SCRIPT) $(PATHS_DIR) --summary $(PATHS_DIR)/summary.tsv --excerpt $(PATHS_DIR)/excerpt.txt
	@echo "path groups: excerpt in $(PATHS_DIR)/excerpt.txt"

# a free-list pattern that matches nothing must stop the timer, and a report taken away must stop the excerpt
PATHS_BROKEN = $(PATHS_DIR)/broken
worst-paths-fails: worst-paths
	@rm -rf $(PATHS_BROKEN) && mkdir -p $(PATHS_BROKEN)/func_SS
	@echo "path groups: timing func at SS with a free-list pattern that matches nothing"
	@FREE_LIST_REGISTERS='u_free_list.*.u_bank.no_such_q*' $(call paths_timer,func,SS,$(PATHS_BROKEN)/func_SS); status=$$?; \
	  grep '^path groups:' $(PATHS_BROKEN)/func_SS/timer.log; \
	  if [ $$status -eq 0 ]; then echo "path groups passed a pattern that matches nothing"; exit 1; fi; \
	  grep -qF 'u_free_list.*.u_bank.no_such_q* match nothing' $(PATHS_BROKEN)/func_SS/timer.log \
	    || { echo "path groups failed, but not on the pattern"; exit 1; }
	@mkdir -p $(PATHS_BROKEN)/sessions
	@cp -r $(foreach session,$(PATHS_SESSIONS),$(PATHS_DIR)/$(session)) $(PATHS_BROKEN)/sessions/
	@echo "path groups: excerpt without the free-list report"
	@rm $(PATHS_BROKEN)/sessions/func_SS/setup_free_list.rpt
	@$(PATHS_SCRIPT) $(PATHS_BROKEN)/sessions --summary $(PATHS_BROKEN)/summary.tsv --excerpt $(PATHS_BROKEN)/excerpt.txt \
	  > $(PATHS_BROKEN)/section.log 2>&1; status=$$?; \
	  cat $(PATHS_BROKEN)/section.log; \
	  if [ $$status -eq 0 ]; then echo "the excerpt passed a missing report"; exit 1; fi; \
	  grep -qF 'setup_free_list.rpt' $(PATHS_BROKEN)/section.log || { echo "the excerpt failed, but not on the missing report"; exit 1; }
ifeq ($(PATHS_RAISED),)
	@rm -rf $(PATHS_BROKEN)/raised && mkdir -p $(PATHS_BROKEN)/raised
	@cp -r $(foreach session,$(PATHS_SESSIONS),$(PATHS_DIR)/$(session)) $(PATHS_BROKEN)/raised/
	@echo "path groups: excerpt with func at SS timed again at raised parasitics"
	@sed -n 's/^signoff\t/raised\t/p' $(PATHS_BROKEN)/raised/func_SS/worst.tsv >> $(PATHS_BROKEN)/raised/func_SS/worst.tsv
	@$(PATHS_SCRIPT) $(PATHS_BROKEN)/raised --summary $(PATHS_BROKEN)/raised/summary.tsv --excerpt $(PATHS_BROKEN)/raised/excerpt.txt \
	  > $(PATHS_BROKEN)/raised.log 2>&1; status=$$?; \
	  cat $(PATHS_BROKEN)/raised.log; \
	  if [ $$status -eq 0 ]; then echo "the excerpt passed raised timing on a level extracted at the raised capacitance"; exit 1; fi; \
	  grep -qF 'timed again at raised parasitics' $(PATHS_BROKEN)/raised.log \
	    || { echo "the excerpt failed, but not on the raised timing"; exit 1; }
endif
	@echo "path groups failed on $(if $(PATHS_RAISED),both,all three) broken inputs, as they must"
