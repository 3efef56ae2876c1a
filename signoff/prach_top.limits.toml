kind = "block"
kit = "asap7"
cells = 22000                  # twice the top level's own estimate of 11,000 cells

# CLOCK
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.888              # 1.125 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.030]

# PORTS IN FUNCTIONAL MODE
[[timing.port]]
name = ["tone*"]
modes = ["func"]
input_ns = [0.0, 0.320]        # the front end abuts the block

[[timing.port]]
name = ["report_ready"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["report_valid", "report_data"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# PORTS IN SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[limits]
ir_drop_pct = 2.5              # of the 3% per rail; each partition keeps 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# THROUGHPUT AND DEADLINE
[[goal]]
figure = "bench_tone_cycles"   # FIGURE tone_cycles: sustained cycles per tone of all antennas
max = 67                       # four FDM occasions of 139 tones at 30 kHz in 37,500 cycles

[[goal]]
figure = "bench_report_cycles" # FIGURE report_cycles: last tone of an occasion to its last report
max = 80000

# OUTLINE AT RTL FREEZE
[[goal]]
figure = "die_area_um2"
max = 52800                    # 551.3 x 94.8 um: the partitions at their outlines, 2 um channels and the top's bands, with 1%
