kind = "block"
kit = "asap7"
cells = 200000                     # twice the planned 100,000, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3.0                  # static drop on each rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power]
macro_mw.fakeram_256x128 = 2.0     # moment store, for IR analysis
macro_mw.fakeram7_2048x39 = 3.0    # coefficient store, for IR analysis

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# PORTS
[[timing.port]]
name = ["sliced_*"]
modes = ["func", "shift"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["pixel_*"]
modes = ["func", "shift"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["pair_*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hrdata", "hresp", "irq"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# OUTLINE
[[goal]]
figure = "die_area_um2"            # 305.424 x 218.16 um, 1.4:1 at 53% utilization, fixed at RTL freeze
max = 66632

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_flat_pair_clocks"  # clocks per pair over the flat gray 240x60 frame
max = 5.0

[[goal]]
figure = "bench_slice_pixel_clocks"  # clocks per pixel over a sustained slice pass
max = 1.0

[[goal]]
figure = "bench_slice_latency_cycles"  # pixel in to pixel out without backpressure
max = 20
