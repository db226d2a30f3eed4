kind = "block"
kit = "ihp-sg13g2"
cells = 33000

[timing]
max_delay_ns = 9.43

[[timing.clock]]
name = ["clk_acq"]
modes = ["func"]
period_ns = 9.43
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = ["clk_acq", "hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.28]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["cm_*"]
modes = ["func"]
input_ns = [0.0, 6.1]
output_ns = [0.0, 6.1]

[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready*", "hrdata*", "hresp*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "search_cycles"
value = "106000 + 32 * bench_prn_cycles"
max = 8480000

[[goal]]
figure = "bench_pair_cycles"

# The outline frozen at RTL freeze: die 2,678.40 x 1,685.88 um around a core
# of 2,658.24 x 1,663.20 um, 1.6 to 1 at 54% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 4515461
