kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_64x256 = 4.0, fakeregfile_64x64 = 2.5 }

[timing]
max_delay_ns = 0.941

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# WEST: WORK ITEMS FROM TASK DISPATCH
[[timing.port]]
name = ["wi_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# WEST: AXI4 READ MASTER TO THE L1
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.420]

# EAST: TRIANGLES TO PRIMITIVE SETUP
[[timing.port]]
name = ["tri_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.520]

# NORTH: APB
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# EVERY PORT
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT
[[goal]]
figure = "bench_triangles_per_cycle"
min = 1.5

# OUTLINE AT RTL FREEZE
# 4:3 core at 46% starting utilisation: die 170.100 x 227.352 um
[[goal]]
figure = "die_area_um2"
max = 38673
