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
sources.VDD = [["M9", 36.112, 3.000], ["M9", 36.112, 7.000], ["M9", 36.112, 11.000], ["M9", 36.112, 15.000], ["M9", 36.112, 39.000], ["M9", 36.112, 43.000], ["M9", 36.112, 47.000], ["M9", 36.112, 51.000], ["M9", 36.112, 55.000], ["M9", 36.112, 79.000], ["M9", 36.112, 83.000], ["M9", 36.112, 87.000], ["M9", 36.112, 91.000], ["M9", 76.112, 3.000], ["M9", 76.112, 7.000], ["M9", 76.112, 11.000], ["M9", 76.112, 15.000], ["M9", 76.112, 39.000], ["M9", 76.112, 43.000], ["M9", 76.112, 47.000], ["M9", 76.112, 51.000], ["M9", 76.112, 55.000], ["M9", 76.112, 79.000], ["M9", 76.112, 83.000], ["M9", 76.112, 87.000], ["M9", 76.112, 91.000], ["M9", 116.112, 3.000], ["M9", 116.112, 7.000], ["M9", 116.112, 11.000], ["M9", 116.112, 15.000], ["M9", 116.112, 39.000], ["M9", 116.112, 43.000], ["M9", 116.112, 47.000], ["M9", 116.112, 51.000], ["M9", 116.112, 55.000], ["M9", 116.112, 79.000], ["M9", 116.112, 83.000], ["M9", 116.112, 87.000], ["M9", 116.112, 91.000], ["M9", 156.112, 3.000], ["M9", 156.112, 7.000], ["M9", 156.112, 11.000], ["M9", 156.112, 15.000], ["M9", 156.112, 39.000], ["M9", 156.112, 43.000], ["M9", 156.112, 47.000], ["M9", 156.112, 51.000], ["M9", 156.112, 55.000], ["M9", 156.112, 79.000], ["M9", 156.112, 83.000], ["M9", 156.112, 87.000], ["M9", 156.112, 91.000], ["M9", 196.112, 3.000], ["M9", 196.112, 7.000], ["M9", 196.112, 11.000], ["M9", 196.112, 15.000], ["M9", 196.112, 39.000], ["M9", 196.112, 43.000], ["M9", 196.112, 47.000], ["M9", 196.112, 51.000], ["M9", 196.112, 55.000], ["M9", 196.112, 79.000], ["M9", 196.112, 83.000], ["M9", 196.112, 87.000], ["M9", 196.112, 91.000], ["M9", 236.112, 3.000], ["M9", 236.112, 7.000], ["M9", 236.112, 11.000], ["M9", 236.112, 15.000], ["M9", 236.112, 39.000], ["M9", 236.112, 43.000], ["M9", 236.112, 47.000], ["M9", 236.112, 51.000], ["M9", 236.112, 55.000], ["M9", 236.112, 79.000], ["M9", 236.112, 83.000], ["M9", 236.112, 87.000], ["M9", 236.112, 91.000], ["M9", 276.112, 3.000], ["M9", 276.112, 7.000], ["M9", 276.112, 11.000], ["M9", 276.112, 15.000], ["M9", 276.112, 39.000], ["M9", 276.112, 43.000], ["M9", 276.112, 47.000], ["M9", 276.112, 51.000], ["M9", 276.112, 55.000], ["M9", 276.112, 79.000], ["M9", 276.112, 83.000], ["M9", 276.112, 87.000], ["M9", 276.112, 91.000], ["M9", 316.112, 3.000], ["M9", 316.112, 7.000], ["M9", 316.112, 11.000], ["M9", 316.112, 15.000], ["M9", 316.112, 39.000], ["M9", 316.112, 43.000], ["M9", 316.112, 47.000], ["M9", 316.112, 51.000], ["M9", 316.112, 55.000], ["M9", 316.112, 79.000], ["M9", 316.112, 83.000], ["M9", 316.112, 87.000], ["M9", 316.112, 91.000], ["M9", 356.112, 3.000], ["M9", 356.112, 7.000], ["M9", 356.112, 11.000], ["M9", 356.112, 15.000], ["M9", 356.112, 39.000], ["M9", 356.112, 43.000], ["M9", 356.112, 47.000], ["M9", 356.112, 51.000], ["M9", 356.112, 55.000], ["M9", 356.112, 79.000], ["M9", 356.112, 83.000], ["M9", 356.112, 87.000], ["M9", 356.112, 91.000], ["M9", 396.112, 3.000], ["M9", 396.112, 7.000], ["M9", 396.112, 11.000], ["M9", 396.112, 15.000], ["M9", 396.112, 39.000], ["M9", 396.112, 43.000], ["M9", 396.112, 47.000], ["M9", 396.112, 51.000], ["M9", 396.112, 55.000], ["M9", 396.112, 79.000], ["M9", 396.112, 83.000], ["M9", 396.112, 87.000], ["M9", 396.112, 91.000], ["M9", 436.112, 3.000], ["M9", 436.112, 7.000], ["M9", 436.112, 11.000], ["M9", 436.112, 15.000], ["M9", 436.112, 39.000], ["M9", 436.112, 43.000], ["M9", 436.112, 47.000], ["M9", 436.112, 51.000], ["M9", 436.112, 55.000], ["M9", 436.112, 79.000], ["M9", 436.112, 83.000], ["M9", 436.112, 87.000], ["M9", 436.112, 91.000], ["M9", 476.112, 3.000], ["M9", 476.112, 7.000], ["M9", 476.112, 11.000], ["M9", 476.112, 15.000], ["M9", 476.112, 39.000], ["M9", 476.112, 43.000], ["M9", 476.112, 47.000], ["M9", 476.112, 51.000], ["M9", 476.112, 55.000], ["M9", 476.112, 79.000], ["M9", 476.112, 83.000], ["M9", 476.112, 87.000], ["M9", 476.112, 91.000], ["M9", 516.112, 3.000], ["M9", 516.112, 7.000], ["M9", 516.112, 11.000], ["M9", 516.112, 15.000], ["M9", 516.112, 39.000], ["M9", 516.112, 43.000], ["M9", 516.112, 47.000], ["M9", 516.112, 51.000], ["M9", 516.112, 55.000], ["M9", 516.112, 79.000], ["M9", 516.112, 83.000], ["M9", 516.112, 87.000], ["M9", 516.112, 91.000]]
sources.VSS = [["M9", 16.112, 3.000], ["M9", 16.112, 7.000], ["M9", 16.112, 11.000], ["M9", 16.112, 15.000], ["M9", 16.112, 39.000], ["M9", 16.112, 43.000], ["M9", 16.112, 47.000], ["M9", 16.112, 51.000], ["M9", 16.112, 55.000], ["M9", 16.112, 79.000], ["M9", 16.112, 83.000], ["M9", 16.112, 87.000], ["M9", 16.112, 91.000], ["M9", 56.112, 3.000], ["M9", 56.112, 7.000], ["M9", 56.112, 11.000], ["M9", 56.112, 15.000], ["M9", 56.112, 39.000], ["M9", 56.112, 43.000], ["M9", 56.112, 47.000], ["M9", 56.112, 51.000], ["M9", 56.112, 55.000], ["M9", 56.112, 79.000], ["M9", 56.112, 83.000], ["M9", 56.112, 87.000], ["M9", 56.112, 91.000], ["M9", 96.112, 3.000], ["M9", 96.112, 7.000], ["M9", 96.112, 11.000], ["M9", 96.112, 15.000], ["M9", 96.112, 39.000], ["M9", 96.112, 43.000], ["M9", 96.112, 47.000], ["M9", 96.112, 51.000], ["M9", 96.112, 55.000], ["M9", 96.112, 79.000], ["M9", 96.112, 83.000], ["M9", 96.112, 87.000], ["M9", 96.112, 91.000], ["M9", 136.112, 3.000], ["M9", 136.112, 7.000], ["M9", 136.112, 11.000], ["M9", 136.112, 15.000], ["M9", 136.112, 39.000], ["M9", 136.112, 43.000], ["M9", 136.112, 47.000], ["M9", 136.112, 51.000], ["M9", 136.112, 55.000], ["M9", 136.112, 79.000], ["M9", 136.112, 83.000], ["M9", 136.112, 87.000], ["M9", 136.112, 91.000], ["M9", 176.112, 3.000], ["M9", 176.112, 7.000], ["M9", 176.112, 11.000], ["M9", 176.112, 15.000], ["M9", 176.112, 39.000], ["M9", 176.112, 43.000], ["M9", 176.112, 47.000], ["M9", 176.112, 51.000], ["M9", 176.112, 55.000], ["M9", 176.112, 79.000], ["M9", 176.112, 83.000], ["M9", 176.112, 87.000], ["M9", 176.112, 91.000], ["M9", 216.112, 3.000], ["M9", 216.112, 7.000], ["M9", 216.112, 11.000], ["M9", 216.112, 15.000], ["M9", 216.112, 39.000], ["M9", 216.112, 43.000], ["M9", 216.112, 47.000], ["M9", 216.112, 51.000], ["M9", 216.112, 55.000], ["M9", 216.112, 79.000], ["M9", 216.112, 83.000], ["M9", 216.112, 87.000], ["M9", 216.112, 91.000], ["M9", 256.112, 3.000], ["M9", 256.112, 7.000], ["M9", 256.112, 11.000], ["M9", 256.112, 15.000], ["M9", 256.112, 39.000], ["M9", 256.112, 43.000], ["M9", 256.112, 47.000], ["M9", 256.112, 51.000], ["M9", 256.112, 55.000], ["M9", 256.112, 79.000], ["M9", 256.112, 83.000], ["M9", 256.112, 87.000], ["M9", 256.112, 91.000], ["M9", 296.112, 3.000], ["M9", 296.112, 7.000], ["M9", 296.112, 11.000], ["M9", 296.112, 15.000], ["M9", 296.112, 39.000], ["M9", 296.112, 43.000], ["M9", 296.112, 47.000], ["M9", 296.112, 51.000], ["M9", 296.112, 55.000], ["M9", 296.112, 79.000], ["M9", 296.112, 83.000], ["M9", 296.112, 87.000], ["M9", 296.112, 91.000], ["M9", 336.112, 3.000], ["M9", 336.112, 7.000], ["M9", 336.112, 11.000], ["M9", 336.112, 15.000], ["M9", 336.112, 39.000], ["M9", 336.112, 43.000], ["M9", 336.112, 47.000], ["M9", 336.112, 51.000], ["M9", 336.112, 55.000], ["M9", 336.112, 79.000], ["M9", 336.112, 83.000], ["M9", 336.112, 87.000], ["M9", 336.112, 91.000], ["M9", 376.112, 3.000], ["M9", 376.112, 7.000], ["M9", 376.112, 11.000], ["M9", 376.112, 15.000], ["M9", 376.112, 39.000], ["M9", 376.112, 43.000], ["M9", 376.112, 47.000], ["M9", 376.112, 51.000], ["M9", 376.112, 55.000], ["M9", 376.112, 79.000], ["M9", 376.112, 83.000], ["M9", 376.112, 87.000], ["M9", 376.112, 91.000], ["M9", 416.112, 3.000], ["M9", 416.112, 7.000], ["M9", 416.112, 11.000], ["M9", 416.112, 15.000], ["M9", 416.112, 39.000], ["M9", 416.112, 43.000], ["M9", 416.112, 47.000], ["M9", 416.112, 51.000], ["M9", 416.112, 55.000], ["M9", 416.112, 79.000], ["M9", 416.112, 83.000], ["M9", 416.112, 87.000], ["M9", 416.112, 91.000], ["M9", 456.112, 3.000], ["M9", 456.112, 7.000], ["M9", 456.112, 11.000], ["M9", 456.112, 15.000], ["M9", 456.112, 39.000], ["M9", 456.112, 43.000], ["M9", 456.112, 47.000], ["M9", 456.112, 51.000], ["M9", 456.112, 55.000], ["M9", 456.112, 79.000], ["M9", 456.112, 83.000], ["M9", 456.112, 87.000], ["M9", 456.112, 91.000], ["M9", 496.112, 3.000], ["M9", 496.112, 7.000], ["M9", 496.112, 11.000], ["M9", 496.112, 15.000], ["M9", 496.112, 39.000], ["M9", 496.112, 43.000], ["M9", 496.112, 47.000], ["M9", 496.112, 51.000], ["M9", 496.112, 55.000], ["M9", 496.112, 79.000], ["M9", 496.112, 83.000], ["M9", 496.112, 87.000], ["M9", 496.112, 91.000], ["M9", 536.112, 3.000], ["M9", 536.112, 7.000], ["M9", 536.112, 11.000], ["M9", 536.112, 15.000], ["M9", 536.112, 39.000], ["M9", 536.112, 43.000], ["M9", 536.112, 47.000], ["M9", 536.112, 51.000], ["M9", 536.112, 55.000], ["M9", 536.112, 79.000], ["M9", 536.112, 83.000], ["M9", 536.112, 87.000], ["M9", 536.112, 91.000]]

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
