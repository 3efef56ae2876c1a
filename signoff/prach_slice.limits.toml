kind = "block"
kit = "asap7"
cells = 42000                  # twice the estimate of 21,000 cells per slice

# CLOCK
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[limits]
ir_drop_pct = 0.5              # of the 3% per rail; the top keeps 2.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_64x64 = 1.2        # estimate

# OUTLINE AT RTL FREEZE
[[goal]]
figure = "die_area_um2"
max = 5300                     # 79.5 x 66.0 um at 54% starting utilization, with 1% for the port registers still due
