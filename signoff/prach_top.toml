include = "signoff/prach_top.limits.toml"
design = "designs/prach_top.json"

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/prach_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prach_top.shift.sdc"]

# PARTITIONS
# Hardened blocks and their hand-off views
[[macro]]
name = "prach_slice"
lef = "build/prach_slice/views/prach_slice.lef"
gds = "build/prach_slice/8_final.gds"
lib = { slow = "build/prach_slice/views/prach_slice_SS.lib", typical = "build/prach_slice/views/prach_slice_TT.lib", fast = "build/prach_slice/views/prach_slice_FF.lib" }

[[macro]]
name = "prach_correlator"
lef = "build/prach_correlator/views/prach_correlator.lef"
gds = "build/prach_correlator/8_final.gds"
lib = { slow = "build/prach_correlator/views/prach_correlator_SS.lib", typical = "build/prach_correlator/views/prach_correlator_TT.lib", fast = "build/prach_correlator/views/prach_correlator_FF.lib" }

# LAYOUT
[files]
synth = "build/prach_top/1_synth.v"
odb = "build/prach_top/8_final.odb"
gds = "build/prach_top/prach_top_assembled.gds"

# SCAN
# Scan flops replace the plain ones after synthesis, and the top's flops join the chains after
# placement. Functional mode holds scan_en low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after synthesis and the top's flops are stitched after placement"

# POWER
# Bumps at 40 um per rail are an integration assumption. Each bump feeds its M9 strap at points
# across its 16 um pad; flow/top_pdn.tcl writes this list from flow/top_bumps.tcl.
[power]
sources.VDD = [["M9", 36.256, 3.000], ["M9", 36.256, 7.000], ["M9", 36.256, 11.000], ["M9", 36.256, 15.000], ["M9", 36.256, 39.000], ["M9", 36.256, 43.000], ["M9", 36.256, 47.000], ["M9", 36.256, 51.000], ["M9", 36.256, 55.000], ["M9", 36.256, 79.000], ["M9", 36.256, 83.000], ["M9", 36.256, 87.000], ["M9", 36.256, 91.000], ["M9", 76.256, 3.000], ["M9", 76.256, 7.000], ["M9", 76.256, 11.000], ["M9", 76.256, 15.000], ["M9", 76.256, 39.000], ["M9", 76.256, 43.000], ["M9", 76.256, 47.000], ["M9", 76.256, 51.000], ["M9", 76.256, 55.000], ["M9", 76.256, 79.000], ["M9", 76.256, 83.000], ["M9", 76.256, 87.000], ["M9", 76.256, 91.000], ["M9", 116.256, 3.000], ["M9", 116.256, 7.000], ["M9", 116.256, 11.000], ["M9", 116.256, 15.000], ["M9", 116.256, 39.000], ["M9", 116.256, 43.000], ["M9", 116.256, 47.000], ["M9", 116.256, 51.000], ["M9", 116.256, 55.000], ["M9", 116.256, 79.000], ["M9", 116.256, 83.000], ["M9", 116.256, 87.000], ["M9", 116.256, 91.000], ["M9", 156.256, 3.000], ["M9", 156.256, 7.000], ["M9", 156.256, 11.000], ["M9", 156.256, 15.000], ["M9", 156.256, 39.000], ["M9", 156.256, 43.000], ["M9", 156.256, 47.000], ["M9", 156.256, 51.000], ["M9", 156.256, 55.000], ["M9", 156.256, 79.000], ["M9", 156.256, 83.000], ["M9", 156.256, 87.000], ["M9", 156.256, 91.000], ["M9", 196.256, 3.000], ["M9", 196.256, 7.000], ["M9", 196.256, 11.000], ["M9", 196.256, 15.000], ["M9", 196.256, 39.000], ["M9", 196.256, 43.000], ["M9", 196.256, 47.000], ["M9", 196.256, 51.000], ["M9", 196.256, 55.000], ["M9", 196.256, 79.000], ["M9", 196.256, 83.000], ["M9", 196.256, 87.000], ["M9", 196.256, 91.000], ["M9", 236.256, 3.000], ["M9", 236.256, 7.000], ["M9", 236.256, 11.000], ["M9", 236.256, 15.000], ["M9", 236.256, 39.000], ["M9", 236.256, 43.000], ["M9", 236.256, 47.000], ["M9", 236.256, 51.000], ["M9", 236.256, 55.000], ["M9", 236.256, 79.000], ["M9", 236.256, 83.000], ["M9", 236.256, 87.000], ["M9", 236.256, 91.000], ["M9", 276.256, 3.000], ["M9", 276.256, 7.000], ["M9", 276.256, 11.000], ["M9", 276.256, 15.000], ["M9", 276.256, 39.000], ["M9", 276.256, 43.000], ["M9", 276.256, 47.000], ["M9", 276.256, 51.000], ["M9", 276.256, 55.000], ["M9", 276.256, 79.000], ["M9", 276.256, 83.000], ["M9", 276.256, 87.000], ["M9", 276.256, 91.000], ["M9", 316.256, 3.000], ["M9", 316.256, 7.000], ["M9", 316.256, 11.000], ["M9", 316.256, 15.000], ["M9", 316.256, 39.000], ["M9", 316.256, 43.000], ["M9", 316.256, 47.000], ["M9", 316.256, 51.000], ["M9", 316.256, 55.000], ["M9", 316.256, 79.000], ["M9", 316.256, 83.000], ["M9", 316.256, 87.000], ["M9", 316.256, 91.000], ["M9", 356.256, 3.000], ["M9", 356.256, 7.000], ["M9", 356.256, 11.000], ["M9", 356.256, 15.000], ["M9", 356.256, 39.000], ["M9", 356.256, 43.000], ["M9", 356.256, 47.000], ["M9", 356.256, 51.000], ["M9", 356.256, 55.000], ["M9", 356.256, 79.000], ["M9", 356.256, 83.000], ["M9", 356.256, 87.000], ["M9", 356.256, 91.000], ["M9", 396.256, 3.000], ["M9", 396.256, 7.000], ["M9", 396.256, 11.000], ["M9", 396.256, 15.000], ["M9", 396.256, 39.000], ["M9", 396.256, 43.000], ["M9", 396.256, 47.000], ["M9", 396.256, 51.000], ["M9", 396.256, 55.000], ["M9", 396.256, 79.000], ["M9", 396.256, 83.000], ["M9", 396.256, 87.000], ["M9", 396.256, 91.000], ["M9", 436.256, 3.000], ["M9", 436.256, 7.000], ["M9", 436.256, 11.000], ["M9", 436.256, 15.000], ["M9", 436.256, 39.000], ["M9", 436.256, 43.000], ["M9", 436.256, 47.000], ["M9", 436.256, 51.000], ["M9", 436.256, 55.000], ["M9", 436.256, 79.000], ["M9", 436.256, 83.000], ["M9", 436.256, 87.000], ["M9", 436.256, 91.000], ["M9", 476.256, 3.000], ["M9", 476.256, 7.000], ["M9", 476.256, 11.000], ["M9", 476.256, 15.000], ["M9", 476.256, 39.000], ["M9", 476.256, 43.000], ["M9", 476.256, 47.000], ["M9", 476.256, 51.000], ["M9", 476.256, 55.000], ["M9", 476.256, 79.000], ["M9", 476.256, 83.000], ["M9", 476.256, 87.000], ["M9", 476.256, 91.000], ["M9", 516.256, 3.000], ["M9", 516.256, 7.000], ["M9", 516.256, 11.000], ["M9", 516.256, 15.000], ["M9", 516.256, 39.000], ["M9", 516.256, 43.000], ["M9", 516.256, 47.000], ["M9", 516.256, 51.000], ["M9", 516.256, 55.000], ["M9", 516.256, 79.000], ["M9", 516.256, 83.000], ["M9", 516.256, 87.000], ["M9", 516.256, 91.000]]
sources.VSS = [["M9", 16.256, 3.000], ["M9", 16.256, 7.000], ["M9", 16.256, 11.000], ["M9", 16.256, 15.000], ["M9", 16.256, 39.000], ["M9", 16.256, 43.000], ["M9", 16.256, 47.000], ["M9", 16.256, 51.000], ["M9", 16.256, 55.000], ["M9", 16.256, 79.000], ["M9", 16.256, 83.000], ["M9", 16.256, 87.000], ["M9", 16.256, 91.000], ["M9", 56.256, 3.000], ["M9", 56.256, 7.000], ["M9", 56.256, 11.000], ["M9", 56.256, 15.000], ["M9", 56.256, 39.000], ["M9", 56.256, 43.000], ["M9", 56.256, 47.000], ["M9", 56.256, 51.000], ["M9", 56.256, 55.000], ["M9", 56.256, 79.000], ["M9", 56.256, 83.000], ["M9", 56.256, 87.000], ["M9", 56.256, 91.000], ["M9", 96.256, 3.000], ["M9", 96.256, 7.000], ["M9", 96.256, 11.000], ["M9", 96.256, 15.000], ["M9", 96.256, 39.000], ["M9", 96.256, 43.000], ["M9", 96.256, 47.000], ["M9", 96.256, 51.000], ["M9", 96.256, 55.000], ["M9", 96.256, 79.000], ["M9", 96.256, 83.000], ["M9", 96.256, 87.000], ["M9", 96.256, 91.000], ["M9", 136.256, 3.000], ["M9", 136.256, 7.000], ["M9", 136.256, 11.000], ["M9", 136.256, 15.000], ["M9", 136.256, 39.000], ["M9", 136.256, 43.000], ["M9", 136.256, 47.000], ["M9", 136.256, 51.000], ["M9", 136.256, 55.000], ["M9", 136.256, 79.000], ["M9", 136.256, 83.000], ["M9", 136.256, 87.000], ["M9", 136.256, 91.000], ["M9", 176.256, 3.000], ["M9", 176.256, 7.000], ["M9", 176.256, 11.000], ["M9", 176.256, 15.000], ["M9", 176.256, 39.000], ["M9", 176.256, 43.000], ["M9", 176.256, 47.000], ["M9", 176.256, 51.000], ["M9", 176.256, 55.000], ["M9", 176.256, 79.000], ["M9", 176.256, 83.000], ["M9", 176.256, 87.000], ["M9", 176.256, 91.000], ["M9", 216.256, 3.000], ["M9", 216.256, 7.000], ["M9", 216.256, 11.000], ["M9", 216.256, 15.000], ["M9", 216.256, 39.000], ["M9", 216.256, 43.000], ["M9", 216.256, 47.000], ["M9", 216.256, 51.000], ["M9", 216.256, 55.000], ["M9", 216.256, 79.000], ["M9", 216.256, 83.000], ["M9", 216.256, 87.000], ["M9", 216.256, 91.000], ["M9", 256.256, 3.000], ["M9", 256.256, 7.000], ["M9", 256.256, 11.000], ["M9", 256.256, 15.000], ["M9", 256.256, 39.000], ["M9", 256.256, 43.000], ["M9", 256.256, 47.000], ["M9", 256.256, 51.000], ["M9", 256.256, 55.000], ["M9", 256.256, 79.000], ["M9", 256.256, 83.000], ["M9", 256.256, 87.000], ["M9", 256.256, 91.000], ["M9", 296.256, 3.000], ["M9", 296.256, 7.000], ["M9", 296.256, 11.000], ["M9", 296.256, 15.000], ["M9", 296.256, 39.000], ["M9", 296.256, 43.000], ["M9", 296.256, 47.000], ["M9", 296.256, 51.000], ["M9", 296.256, 55.000], ["M9", 296.256, 79.000], ["M9", 296.256, 83.000], ["M9", 296.256, 87.000], ["M9", 296.256, 91.000], ["M9", 336.256, 3.000], ["M9", 336.256, 7.000], ["M9", 336.256, 11.000], ["M9", 336.256, 15.000], ["M9", 336.256, 39.000], ["M9", 336.256, 43.000], ["M9", 336.256, 47.000], ["M9", 336.256, 51.000], ["M9", 336.256, 55.000], ["M9", 336.256, 79.000], ["M9", 336.256, 83.000], ["M9", 336.256, 87.000], ["M9", 336.256, 91.000], ["M9", 376.256, 3.000], ["M9", 376.256, 7.000], ["M9", 376.256, 11.000], ["M9", 376.256, 15.000], ["M9", 376.256, 39.000], ["M9", 376.256, 43.000], ["M9", 376.256, 47.000], ["M9", 376.256, 51.000], ["M9", 376.256, 55.000], ["M9", 376.256, 79.000], ["M9", 376.256, 83.000], ["M9", 376.256, 87.000], ["M9", 376.256, 91.000], ["M9", 416.256, 3.000], ["M9", 416.256, 7.000], ["M9", 416.256, 11.000], ["M9", 416.256, 15.000], ["M9", 416.256, 39.000], ["M9", 416.256, 43.000], ["M9", 416.256, 47.000], ["M9", 416.256, 51.000], ["M9", 416.256, 55.000], ["M9", 416.256, 79.000], ["M9", 416.256, 83.000], ["M9", 416.256, 87.000], ["M9", 416.256, 91.000], ["M9", 456.256, 3.000], ["M9", 456.256, 7.000], ["M9", 456.256, 11.000], ["M9", 456.256, 15.000], ["M9", 456.256, 39.000], ["M9", 456.256, 43.000], ["M9", 456.256, 47.000], ["M9", 456.256, 51.000], ["M9", 456.256, 55.000], ["M9", 456.256, 79.000], ["M9", 456.256, 83.000], ["M9", 456.256, 87.000], ["M9", 456.256, 91.000], ["M9", 496.256, 3.000], ["M9", 496.256, 7.000], ["M9", 496.256, 11.000], ["M9", 496.256, 15.000], ["M9", 496.256, 39.000], ["M9", 496.256, 43.000], ["M9", 496.256, 47.000], ["M9", 496.256, 51.000], ["M9", 496.256, 55.000], ["M9", 496.256, 79.000], ["M9", 496.256, 83.000], ["M9", 496.256, 87.000], ["M9", 496.256, 91.000], ["M9", 536.256, 3.000], ["M9", 536.256, 7.000], ["M9", 536.256, 11.000], ["M9", 536.256, 15.000], ["M9", 536.256, 39.000], ["M9", 536.256, 43.000], ["M9", 536.256, 47.000], ["M9", 536.256, 51.000], ["M9", 536.256, 55.000], ["M9", 536.256, 79.000], ["M9", 536.256, 83.000], ["M9", 536.256, 87.000], ["M9", 536.256, 91.000]]

# STRUCTURE
[[allow]]
what = "latch"
names = ["lockup_u_slice*", "lockup_u_correlator*"]
reason = "lockup latches on the scan chains at each partition boundary, open while the clock is low; flow/top_finish.tcl names each after the partition and chain it follows"

[[allow]]
what = "constant_output"
names = ["report_data[0]", "report_data[1]", "report_data[2]", "report_data[3]", "report_data[4]", "report_data[62]"]
reason = "reserved bits of both report formats, zero by definition (doc/interface.rst, detection and end-of-occasion reports)"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset, asserted at once and released through the two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the synchronizer, and the tester holds rst_n steady through shift"
