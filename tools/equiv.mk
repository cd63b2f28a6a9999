EQUIV_DIR = $(BUILD)/equiv
EQUIV_NETLIST = $(BUILD)/place/$(DESIGN).v
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 300
export EQUIV_THREADS EQUIV_WALL_S
comma := ,
empty :=
space := $(empty) $(empty)
export EQUIV_LIBERTY = $(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIB_FILES) $(MACRO_SLOW_LIB_FILES),'$(lib)'))

.PHONY: equiv
equiv: $(EQUIV_DIR)/passed

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder with every input one level down
$(EQUIV_DIR)/passed: $(EQUIV_NETLIST) $(SYNTH_NETLIST) $(RTL_FILES) scripts/remove_ports.py $(TOOLS_DIR)/equiv.yaml $(TOOLS_DIR)/equiv.mk
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(DESIGN) $(addprefix -G ,$(SYNTH_PARAMETERS)) $(addprefix --lib ,$(SLOW_LIB_FILES) $(MACRO_SLOW_LIB_FILES)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 scripts/remove_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v scan_out
	cp -r $(SYNTH_STAGES_DIR) $(EQUIV_DIR)/in/stages
	envsubst < $(TOOLS_DIR)/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && start=$$(date +%s) && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; }; \
	  grep -h 'Verdict' run.log; echo "equivalence: eqcheck exited $$status after $$(( $$(date +%s) - start )) s"; \
	  [ $$status -eq 0 ]
	touch $@
