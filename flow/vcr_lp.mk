# vcr_lp: the power-recovery level at 900 MHz, with its own RTL files, in the outline of release 1.0, on the updated
# kit from synthesis on
BUILD = build/vcr_lp
include flow/updated_kit.mk
DESIGN_FILE = designs/vcr_lp.json

# floorplan
# the core of release 1.0, 34 steps of eight rows, in a die of 311.04 by 77.76 um
export CORE_HEIGHT = 73.44
export PIN_ORDER_FILE = $(BUILD)/floorplan/release_pin_order.txt
LEVEL_FLOORPLAN_VARS = CORE_HEIGHT PIN_ORDER_FILE
LEVEL_FLOORPLAN_INPUTS = $(PIN_ORDER_FILE)
$(PIN_ORDER_FILE): doc/integration.rst scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py --write-order $< $@

# clock tree
# each macro clock gate is sized for the slew at its macro pin as well as its lead, 5 ps inside the 60 ps allowed
export CTS_MACRO_SLEW_MAX = 55
# the smallest clock buffer is left out of the level's tree: with it the tree builder put a BUFx4 at the root of clk,
# driving a BUFx24 65.7 um away, and took one to two buffer levels more to the registers than with a BUFx8 there,
# 29 ps more insertion delay at SS and 353 more hold buffers (run r22)
export CTS_BUF_LIST = BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
# a leaf takes no sinks more than 30 um apart: with clusters of any spread the routed tree put a port register 34.1
# ps after the mean arrival (10.5 ps on the estimate after the tree), and with 40 um 25.0 ps, against the plan's
# 20 ps; with 30 um the worst is 16.3 ps, at the slow corner (layouts of the RTL of commit 22e4a60)
export CTS_CLUSTER_DIAMETER = 30
LEVEL_CTS_VARS = CTS_MACRO_SLEW_MAX CTS_CLUSTER_DIAMETER

# assertions
# The released cases run as they are on the files that the level shares with release 1.0, and as copies on its own.
# bench_row_lost_pc1 is not carried over: its row, 102, lies in a group of 16 rows that no run takes a row from at
# POOL = 96, so the group's gate never loads the stuck value and the row stays free.
# The mutant of the V0 row finder that reads row 117 as taken in its first level has no case either: a macro
# holds at most POOL rows and a candidate, so its lowest free row never lies above 97 and the damaged pair never
# decides the finder's answer.
LEVEL_BENCH_FILES = tb/vcr_lp_assertions.sv
LEVEL_BENCH_CASES = tests/cases/bench_index_allocation.patch tests/cases/bench_index_restore_rows.patch \
  $(wildcard tests/cases/lp/*.patch)
LEVEL_BENCH_COVERS = core_reset_traffic axi_reset_traffic youngest_mispredict back_to_back_checkpoints \
  back_to_back_epoch_writes walk_after_write skipped_slices reuse_after_skip stale_slice_masked restore_six_cycles \
  resolve_during_allocation

# activity
# The enable duty of each group of new clock gates that the lever yields of the section Power recovery vcr_lp
# assumed: the per-slot and row-group rates with the cycles in reset, and for the flag rows the 0.8949 epoch writes
# a cycle spread over 96 rows. The workload's activity fails where a group's mean duty is above twice its figure,
# at which the per-slot gates still yield 4.61 mW, and where an epoch macro skips no write or no read.
LEVEL_ACTIVITY_CHECKS = --duty pool_slots=0.0442 --duty pointer_slots=0.0339 --duty row_groups=0.189 \
  --duty flag_rows=0.00932 --duty-margin 2 --skips
LEVEL_ACTIVITY_CASES = $(wildcard tests/cases/lp/activity/*.patch)
POWER_DIR = $(BUILD)/power
