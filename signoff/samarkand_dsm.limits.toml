kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.7

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "rx*_clk"
modes = ["func"]
period_ns = 3.55556
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "rx*_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

[[timing.port]]
name = "rx*_data"
modes = ["func"]
input_ns = [0.0, 1.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rx*_valid"
modes = ["func"]
input_ns = [0.0, 1.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "frame_strobe"
modes = ["func"]
input_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 0.31]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hwdata", "hready"]
modes = ["func"]
input_ns = [0.0, 1.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["hrdata", "hreadyout", "hresp", "irq"]
modes = ["func"]
output_ns = [0.0, 1.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[power]
corner = "SS"
macro_mw.fakeram7_256x32 = 1.2
macro_mw.fakeram7_128x64 = 0.3
macro_mw.fakeregfile_32x46 = 0.4

[[goal]]
figure = "bench_input_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_output_samples_per_cycle"
min = 4.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 56

[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 0

# outline at RTL freeze: the L sized at 53% utilization with the frozen netlist, as its bounding box
[[goal]]
figure = "die_area_um2"
max = 32249
