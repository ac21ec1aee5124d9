kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[timing]
max_slew_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "dl_*"
modes = ["func"]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp", "irq"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_updates_per_cycle"
min = 16

[[goal]]
figure = "bench_latency_cycles"
max = 9

[[goal]]
figure = "die_area_um2"
max = 11450000
