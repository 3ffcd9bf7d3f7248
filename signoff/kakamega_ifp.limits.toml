# Kakamega-IFP chip: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned size: twice the estimate of 31,000 cell instances, since synthesis settings alone move the count by half
cells = 62000

[limits]
# static drop of 2% per rail at 1.25 times the power-virus power, stated at that power (2 / 1.25)
ir_drop_pct = 1.6

[routing]
# signals on Metal1 to TopMetal1, TopMetal2 for power only
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
# the chip is handed over with fill
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[timing]
# one core clock period: the bound on every crossing and asynchronous input
max_delay_ns = 8.474

# core clock, 118 MHz in function and at-speed memory BIST
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.25]

# core clock during scan shift, 20 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# output link divider during scan shift, half the 20 MHz shift clock
[[timing.clock]]
name = ["out_clk"]
modes = ["shift"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]
optional = true

# input link clock, 25 MHz, forwarded with the link and asynchronous to clk
[[timing.clock]]
name = ["in_clk"]
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# output link clock, generated at half the core clock and forwarded
[[timing.clock]]
name = ["out_clk"]
modes = ["func", "mbist"]
period_ns = 16.949
uncertainty_ns = [0.05, 0.25]

# input link, against in_clk at its pad
[[timing.port]]
name = ["in_data*", "in_tag*", "in_valid"]
modes = ["func", "mbist"]
input_ns = [2.0, 18.0]

# output link, against out_clk at its pad, into the board's 10 pF
[[timing.port]]
name = ["out_data*", "out_valid", "out_last"]
modes = ["func", "mbist"]
output_ns = [0.0, 7.0]
load_ff = 10000.0

# scan shift, against clk at its pad
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [2.0, 18.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 7.0]
load_ff = 10000.0

# every other output pad drives the board's 10 pF too
[[timing.port]]
name = ["*"]
load_ff = 10000.0

# throughput: one interferogram point every 48/LANES cycles, four lanes, in the sustained workload with the link at its full rate
[[goal]]
figure = "bench_cycles_per_point"
max = 12.0

# die outline at the specification's 53% core utilization, set at RTL freeze: the frozen design's
# standard cells (1.2450 mm2, fill aside) and SRAMs (1.0423 mm2) over 0.53 give a 4.3157 mm2 core,
# 1699.2 um wide and 2539.8 um tall, inside 380.4 um of pad ring and spacing on every side
[[goal]]
figure = "die_area_um2"
max = 8120000

# release 2.0 power recovery: at most 100 mW in the sustained workload, 17% below release 1.2's
# 120.11 mW with the same function, bench and workload
[[goal]]
figure = "power_mw"
max = 100.0
