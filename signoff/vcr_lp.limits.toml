# Jawor-VCR, the specification's limits for vcr_lp, the power-recovery level of the same block at 900 MHz on the updated kit
# every timing target is that of vcr; the outline is that of release 1.0; the workload's power is a goal

kind = "block"
kit = "asap7"

# about 50,000 cells planned; the ceiling is twice that
cells = 100000

# core clock at SS 0.63 V 100 C, hold also at FF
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

# each SRAM taken at 2.5 mW for the static drop, added to what its Liberty gives
[power]
macro_mw.fakeregfile_128x64 = 2.5

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.1111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 2.2222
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
output_ns = [0.0, 0.555]

[[timing.port]]
name = "rn_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# branch unit and ROB, south edge
[[timing.port]]
name = "br_*"
modes = ["func"]
input_ns = [0.0, 0.610]

[[timing.port]]
name = "rob_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# AXI4-Lite, west edge, on aclk
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

# every other port: half the core period in func, 4 ns of the 10 ns shift period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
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

# power on the workload run at 900 MHz, with each SRAM's 2.5 mW added: at most 77.0 mW,
# 5% below the 81.05 mW of the kit-update ECO of release 1.0
[[goal]]
figure = "power_mw"
max = 77.0
