# Horsetail-DUC antenna partition: limits from the block specification
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                      # twice the 17,000-cell estimate

[limits]
ir_drop_pct = 1.1                  # partition share of the 2% static drop

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.233                  # 138.24 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 50.0                   # 20 MHz scan shift
uncertainty_ns = [0.05, 0.22]

[[goal]]
figure = "bench_egress_cycles_per_sample"
max = 9.0

[[goal]]
figure = "die_area_um2"            # outline at 54% +- 0.5% starting utilization of the clock-gated netlist
min = 1105000                      # (cells, taps and macros of about 590,000 to 595,000 um2 at the floorplan)
max = 1140000
