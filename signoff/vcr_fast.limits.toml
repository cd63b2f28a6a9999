# Jawor-VCR, the specification's limits for vcr_fast, the 1.0 GHz speed grade of the same block on the updated kit
# every functional port budget keeps its share of the cycle of release 1.0, rounded up to 0.1% of its clock's period
# (at 1000 ps: rn_ 401, rs_ 500, br_ 549, rob_ 450, s_axi_ 802 of 2000, others 500); uncertainty is unchanged

kind = "block"
kit = "asap7"

# about 50,000 cells planned; the ceiling is twice that
cells = 100000

# core clock 1.0 GHz at SS 0.63 V 100 C, hold also at FF
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 3

# signals on M1 to M7, M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM taken at 2.5 mW at 900 MHz, 2.78 mW at 1.0 GHz, for the static drop, added to what its Liberty gives
[power]
macro_mw.fakeregfile_128x64 = 2.78

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# rename, north edge
[[timing.port]]
name = "rs_*"
modes = ["func"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "rn_*"
modes = ["func"]
input_pct = [0.0, 40.1]
output_pct = [0.0, 40.1]

# branch unit and ROB, south edge
[[timing.port]]
name = "br_*"
modes = ["func"]
input_pct = [0.0, 54.9]

[[timing.port]]
name = "rob_*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# AXI4-Lite, west edge, on aclk
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_pct = [0.0, 40.1]
output_pct = [0.0, 40.1]

# every other port: half the core period in func, 4 ns of the 10 ns shift period
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# twelve fakeregfile_128x64 macros, 8.36 x 33.6 um each
[[goal]]
figure = "macro_area_um2"
min = 3370.0
max = 3371.5

# sustained rename rate and the restore bound, from the workload run
[[goal]]
figure = "bench_rename_groups_per_cycle"
min = 0.95

[[goal]]
figure = "bench_restore_cycles"
max = 6

# the outline of release 1.0: die 311.04 x 77.76 um (4:1)
[[goal]]
figure = "die_area_um2"
min = 24180.0
max = 24190.0

[[goal]]
figure = "die_width_um"
min = 311.0
max = 311.1

[[goal]]
figure = "die_height_um"
min = 77.7
max = 77.8
