# adrift_ce limits, asap7, one clock, modes func and shift

kind = "block"
kit = "asap7"
cells = 104000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram7_256x256 = 6.0 }

# clk: 1,105.92 MHz in functional mode, 100 MHz scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9042
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# ingress from the RE demapper (west edge)
[[timing.port]]
name = ["s_axis_tdata*", "s_axis_tuser*", "s_axis_tvalid", "s_axis_tlast"]
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = ["s_axis_tready"]
modes = ["func"]
output_ns = [0.0, 0.40]

# read port to the codebook search (east edge)
[[timing.port]]
name = ["cb_rd_en", "cb_rd_addr*", "cb_rd_done"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["cb_rd_valid", "cb_rd_data*"]
modes = ["func"]
output_ns = [0.0, 0.49]

# status (east edge)
[[timing.port]]
name = ["stat_done", "stat_release", "stat_error"]
modes = ["func"]
output_ns = [0.0, 0.45]

# reset and scan pins in functional mode, and drivers and loads of every port
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# every port in scan shift, against the 10 ns shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# occasion latency: 32 ports, four antennas, last RE to done, at L = 2
[[goal]]
figure = "bench_occasion_cycles"
max = 40000

[[goal]]
figure = "occasion_us"
value = "bench_occasion_cycles * period_ns / 1000"
max = 60

# outline fixed at RTL freeze: 217.728 x 270.000 um die, 48% utilisation of a 1.25:1 core
[[goal]]
figure = "die_area_um2"
max = 58786.6
