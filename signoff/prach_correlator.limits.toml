kind = "block"
kit = "asap7"
cells = 40000                  # twice the correlator's estimate of 20,000 cells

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
fakeram_256x128 = 3.5          # estimate
fakeregfile_128x64 = 1.8       # estimate

# OUTLINE AT RTL FREEZE
[[goal]]
figure = "die_area_um2"
max = 20350                    # 214.3 x 94.0 um at 50% starting utilization, with 1% for the port registers still due
