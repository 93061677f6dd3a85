# Oleander-PCM chip after ECO 1: the chip's limits from the specification, unchanged

kind = "block"
kit = "ihp-sg13g2"
cells = 21000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# clocks: setup uncertainty 3% of each period, hold uncertainty 50 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 9.765625
uncertainty_ns = [0.05, 0.29296875]

[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "tdm_clk"
modes = ["func"]
period_ns = 122.0703125
uncertainty_ns = [0.05, 3.662109375]

[[timing.clock]]
name = "spi_sclk"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# host bus, on host_clk
[[timing.port]]
name = ["host_data*", "host_start", "host_valid"]
modes = ["func"]
input_ns = [2.0, 18.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "host_ready"
modes = ["func"]
output_ns = [0.0, 28.0]
load_ff = 10000

# TDM backplane, on tdm_clk; highways launch and are sampled on the rising edge
[[timing.port]]
name = "tdm_fsync"
modes = ["func"]
input_ns = [2.0, 50.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "tdm_hwy*"
modes = ["func"]
output_ns = [0.0, 110.0703125]
load_ff = 10000

# SPI mode 0, on spi_sclk; MISO launches on the falling edge, 12 ns before the next rising edge
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 40.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 38.0]
load_ff = 10000

# every other pin: the board's driver and load
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[goal]]
figure = "bench_lane_frame_cycles"
max = 480

[[goal]]
figure = "bench_bank_read_latency_cycles"
max = 6

# the outline at RTL freeze: a 2,955 um core at 52% utilization, 3,675 um die
[[goal]]
figure = "die_area_um2"
max = 13505625
