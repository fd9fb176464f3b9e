# Merbabu-PCC specification limits: IHP SG13G2, one flat level.
kind = "block"
kit = "ihp-sg13g2"

# Planned size about 31,000 cells; this is the ceiling at twice that.
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"

[timing]
max_delay_ns = 5.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "lane_clk*"
modes = ["func"]
period_ns = 31.99
uncertainty_ns = [0.05, 0.8]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.0]

[[timing.port]]
name = "lane*_data"
modes = ["func"]
input_ns = [1.0, 12.0]
against = "pin"

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_words_per_us"
min = 125.0

# Outline fixed at RTL freeze: 2070 x 1656 um, 1.25:1
[[goal]]
figure = "die_area_um2"
max = 3427920
