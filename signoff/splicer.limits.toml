# Splicer top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 60000                  # ceiling: twice the planned 30,000 of the top's own

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7143             # 1.4 GHz
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 1.4286             # clk divided by 2
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name = "vin*"
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "vout*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.785]
output_ns = [0.0, 0.785]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 2.0              # the top's share of 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x256 = 3.0
fakeram7_128x64 = 1.0

[[goal]]
figure = "bench_enc_slice_cycles"
max = 192

[[goal]]
figure = "dec_samples_per_lane_cycle"
value = "1536.0 / (bench_dec_slice_cycles * bench_dec_lanes)"
min = 1.0

[[goal]]
figure = "bench_read_latency_cycles"
max = 10

[[goal]]
figure = "die_area_um2"       # outline 806.400 x 506.880 um with the partitions and the band store, held from RTL freeze
max = 408749
