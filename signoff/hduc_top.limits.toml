# Horsetail-DUC top level: limits from the block specification
kind = "block"
kit = "ihp-sg13g2"
cells = 26000                      # twice the 13,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 0.8                  # top share of the 2% static drop

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.233                  # 138.24 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 20.0                   # 50 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 50.0                   # 20 MHz scan shift
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 50.0                   # 20 MHz scan shift
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = ["ing*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = ["egr*"]
modes = ["func"]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[goal]]
figure = "bench_egress_cycles_per_sample"
max = 9.0

[[goal]]
figure = "die_area_um2"            # about 2.5:1 over four partitions of the recovered outline, width about 3,630 to 3,640 um
min = 5050000
max = 5550000
