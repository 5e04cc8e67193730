# Stereo occlusion classifier, 1.65 GHz grade: the specification's limits for the
# stereo_occ_fast level, the same block at a faster core clock. It differs from the
# stereo_occ limits in the core clock's functional period alone.

kind = "block"
kit = "asap7"

# Planned size is about 80,000 cells; this is a ceiling of twice that.
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static IR drop counts each SRAM at a fixed power.
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x32 = 1.0

# Clocks. Core 1.65 GHz and fabric 594 MHz in func; both at 200 MHz in shift.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.6061
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 1.6835
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.050]

# Port budgets in func, against the mean clock arrival at the registers.
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 0.240]
output_ns = [0.0, 0.240]

[[timing.port]]
name = ["frame_sync"]
modes = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.270]

[[timing.port]]
name = ["h*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.850]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.240]
output_ns = [0.0, 0.270]

# Scan shift at 200 MHz: every port at 40% of the period.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
against = "mean"

# One pixel pair per cycle, from the workload's FIGURE pairs_per_cycle.
[[goal]]
figure = "bench_pairs_per_cycle"
min = 1.0

# Outline at RTL freeze: the frozen scan netlist (about 14,170 um2 of cells and 23,876 um2 of
# memories) fills 52% of a core of about 73,200 um2, which with a 2.16 um margin and a shape
# twice as wide as tall is a die of about 75,700 um2.
[[goal]]
figure = "die_area_um2"
max = 75800
