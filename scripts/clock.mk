# spread of the sinks of each clock leaf, from a routed or clock tree DEF
CLOCK_LEAVES_DEF ?= $(BUILD)/final/$(DESIGN).def
CLOCK_LEAVES_REPORT = $(BUILD)/reports/clock_leaves.txt
CLOCK_LEAVES_THREADS ?= 4
export CLOCK_LEAVES_GAP ?= 20
export CLOCK_LEAVES_ROWS ?= 20
export CLOCK_LEAVES_DRIVERS ?= BUF* INV* ICG*
export CLOCK_LEAVES_GATES ?= ICG*
export CLOCK_LEAVES_SINKS ?=
CLOCK_LEAVES = openroad -no_init -exit -threads $(CLOCK_LEAVES_THREADS) scripts/clock_leaves.tcl
.PHONY: clock-leaves clock-leaves-fails

clock-leaves:
	@test -f $(CLOCK_LEAVES_DEF) || { echo "clock leaves: FAIL no design $(CLOCK_LEAVES_DEF)"; exit 1; }
	@mkdir -p $(dir $(CLOCK_LEAVES_REPORT))
	@rm -f $(CLOCK_LEAVES_REPORT)
	@CLOCK_LEAVES_DEF=$(CLOCK_LEAVES_DEF) CLOCK_LEAVES_REPORT=$(CLOCK_LEAVES_REPORT) $(CLOCK_LEAVES) \
	  > $(CLOCK_LEAVES_REPORT:.txt=.log) 2>&1; status=$$?; \
	  grep -E '^(FAIL|Error|clock leaves)' $(CLOCK_LEAVES_REPORT:.txt=.log); \
	  if [ $$status -eq 0 ]; then echo "clock leaves: $(CLOCK_LEAVES_REPORT)"; fi; exit $$status

# the report must fail on a clock that reaches no register and on a driver pattern that names no cell
CLOCK_LEAVES_FAILS_DIR = $(BUILD)/tests/clock_leaves
clock-leaves-fails:
	@mkdir -p $(CLOCK_LEAVES_FAILS_DIR)
	@failed=0; \
	for case in "tests/cases/clock_without_registers.def|BUF* INV* ICG*|no clock leaf" \
	  "tests/cases/clock_without_registers.def|BUF* CLKBUF*|pattern CLKBUF* matches no cell"; do \
	  def=$${case%%|*}; rest=$${case#*|}; drivers=$${rest%%|*}; expected=$${rest#*|}; \
	  CLOCK_LEAVES_DEF=$$def CLOCK_LEAVES_DRIVERS="$$drivers" CLOCK_LEAVES_REPORT=$(CLOCK_LEAVES_FAILS_DIR)/clock_leaves.txt \
	    $(CLOCK_LEAVES) > $(CLOCK_LEAVES_FAILS_DIR)/case.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -qF "$$expected" $(CLOCK_LEAVES_FAILS_DIR)/case.log; then \
	    echo "clock leaves on $$def with drivers $$drivers: fails as it must (exit $$status, $$expected)"; \
	  else \
	    echo "clock leaves on $$def with drivers $$drivers: exit $$status without '$$expected'"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# hold buffers of a routed design, counted by the register or macro pin that each chain of them ends at
HOLD_BUFFERS_DEF ?= $(BUILD)/final/$(DESIGN).def
HOLD_BUFFERS_REPORT = $(BUILD)/reports/hold_buffers.txt
export HOLD_BUFFERS_PATTERN ?= hold*
HOLD_BUFFERS = openroad -no_init -exit -threads 1 scripts/hold_buffers.tcl
.PHONY: hold-buffers hold-buffers-fails
hold-buffers:
	@mkdir -p $(dir $(HOLD_BUFFERS_REPORT))
	@HOLD_BUFFERS_DEF=$(HOLD_BUFFERS_DEF) HOLD_BUFFERS_REPORT=$(HOLD_BUFFERS_REPORT) $(HOLD_BUFFERS) \
	  > $(HOLD_BUFFERS_REPORT:.txt=.log) 2>&1; status=$$?; \
	  grep -E '^(FAIL|Error)' $(HOLD_BUFFERS_REPORT:.txt=.log); \
	  if [ $$status -eq 0 ]; then cat $(HOLD_BUFFERS_REPORT); fi; exit $$status

# the report must fail on a design that has no cell of the pattern
hold-buffers-fails:
	@mkdir -p $(BUILD)/tests/hold_buffers
	@HOLD_BUFFERS_DEF=tests/cases/clock_without_registers.def HOLD_BUFFERS_REPORT=$(BUILD)/tests/hold_buffers/report.txt \
	  $(HOLD_BUFFERS) > $(BUILD)/tests/hold_buffers/case.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -qF 'no cell matches' $(BUILD)/tests/hold_buffers/case.log; then \
	    echo "hold buffers on a design without them: fails as it must (exit $$status)"; \
	  else echo "hold buffers on a design without them: exit $$status"; exit 1; fi

# registers of a routed design behind a clock gate or clocked from the port, by unit
GATED_REGISTERS_DEF ?= $(BUILD)/final/$(DESIGN).def
GATED_REGISTERS_REPORT = $(BUILD)/reports/gated_registers.txt
GATED_REGISTERS = openroad -no_init -exit -threads 1 scripts/gated_registers.tcl
.PHONY: gated-registers gated-registers-fails
gated-registers:
	@mkdir -p $(dir $(GATED_REGISTERS_REPORT))
	@GATED_REGISTERS_DEF=$(GATED_REGISTERS_DEF) GATED_REGISTERS_REPORT=$(GATED_REGISTERS_REPORT) $(GATED_REGISTERS) \
	  > $(GATED_REGISTERS_REPORT:.txt=.log) 2>&1; status=$$?; \
	  grep -E '^(FAIL|Error)' $(GATED_REGISTERS_REPORT:.txt=.log); \
	  if [ $$status -eq 0 ]; then cat $(GATED_REGISTERS_REPORT); fi; exit $$status

# the count must fail on a design whose registers hang on no clock
gated-registers-fails:
	@mkdir -p $(BUILD)/tests/gated_registers
	@GATED_REGISTERS_DEF=tests/cases/clock_without_registers.def GATED_REGISTERS_REPORT=$(BUILD)/tests/gated_registers/report.txt \
	  $(GATED_REGISTERS) > $(BUILD)/tests/gated_registers/case.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -qF 'FAIL' $(BUILD)/tests/gated_registers/case.log; then \
	    echo "gated registers on a design without them: fails as it must (exit $$status)"; \
	  else echo "gated registers on a design without them: exit $$status"; exit 1; fi
