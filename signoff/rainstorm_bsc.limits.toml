# Rainstorm-BSC limits from the specification

kind = "block"
kit = "asap7"

# ceiling, twice the planned 50,000 standard cells
cells = 100000

[timing]
# crossings and asynchronous inputs bounded to one pixel-clock period
max_delay_ns = 1.0

# functional clocks
[[timing.clock]]
name = ["clk_pix"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# scan shift, both clocks at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# pixel interfaces, west and east
[[timing.port]]
name = ["pix_in_*", "pix_out_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# register port, north
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# clocks, resets and test ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# 3 mW per SRAM for the drop analysis, added to its Liberty power
[power.macro_mw]
fakeram_256x128 = 3.0

# two input pixels in every cycle of a frame of 2,048-pixel lines
[[goal]]
figure = "bench_input_pixels_per_cycle"
min = 2.0

# outline fixed at RTL freeze: 1.6:1 at 48% starting utilization on the frozen netlist
# (core about 49,170 um2, die 51,154 um2 as first measured; the band allows a row pair of rounding)
[[goal]]
figure = "die_area_um2"
min = 50900.0
max = 51160.0
