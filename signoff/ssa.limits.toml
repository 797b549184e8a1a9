kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

# 3 mW per 256x128 bank, 1 mW for the sub-field table
[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_256x32 = 1.0 }

# m7 carries signals, m8 and m9 power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0776
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# figure input from the decompressor
[[timing.port]]
name = ["fig_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 50]

# shot output to the deflection sequencer
[[timing.port]]
name = ["shot_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# register port
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0, 4.5]
output_ns = [0, 4.5]

# every port while shifting
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 50]

# drive and load of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# sustained output over a segment
[[goal]]
figure = "bench_cycles_per_shot"
max = 5.0

# outline fixed at rtl freeze: die 176.688 x 280.800 um
[[goal]]
figure = "die_area_um2"
max = 49614.0
