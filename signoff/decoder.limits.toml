# Decoder partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 120000                 # ceiling: twice the planned 60,000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7143             # 1.4 GHz
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.021]

[limits]
ir_drop_pct = 1.0              # the partition's share of 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_64x256 = 2.0

[[goal]]
figure = "die_area_um2"       # outline 159.894 x 112.590 um at 64% starting utilization, held from RTL freeze
max = 18003
