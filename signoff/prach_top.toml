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
gds = "build/prach_top/8_final.gds"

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
sources.VDD = [["M9", 34.000, 3.000], ["M9", 34.000, 7.000], ["M9", 34.000, 11.000], ["M9", 34.000, 15.000], ["M9", 34.000, 39.000], ["M9", 34.000, 43.000], ["M9", 34.000, 47.000], ["M9", 34.000, 51.000], ["M9", 34.000, 55.000], ["M9", 34.000, 79.000], ["M9", 34.000, 83.000], ["M9", 34.000, 87.000], ["M9", 34.000, 91.000], ["M9", 74.000, 3.000], ["M9", 74.000, 7.000], ["M9", 74.000, 11.000], ["M9", 74.000, 15.000], ["M9", 74.000, 39.000], ["M9", 74.000, 43.000], ["M9", 74.000, 47.000], ["M9", 74.000, 51.000], ["M9", 74.000, 55.000], ["M9", 74.000, 79.000], ["M9", 74.000, 83.000], ["M9", 74.000, 87.000], ["M9", 74.000, 91.000], ["M9", 114.000, 3.000], ["M9", 114.000, 7.000], ["M9", 114.000, 11.000], ["M9", 114.000, 15.000], ["M9", 114.000, 39.000], ["M9", 114.000, 43.000], ["M9", 114.000, 47.000], ["M9", 114.000, 51.000], ["M9", 114.000, 55.000], ["M9", 114.000, 79.000], ["M9", 114.000, 83.000], ["M9", 114.000, 87.000], ["M9", 114.000, 91.000], ["M9", 154.000, 3.000], ["M9", 154.000, 7.000], ["M9", 154.000, 11.000], ["M9", 154.000, 15.000], ["M9", 154.000, 39.000], ["M9", 154.000, 43.000], ["M9", 154.000, 47.000], ["M9", 154.000, 51.000], ["M9", 154.000, 55.000], ["M9", 154.000, 79.000], ["M9", 154.000, 83.000], ["M9", 154.000, 87.000], ["M9", 154.000, 91.000], ["M9", 194.000, 3.000], ["M9", 194.000, 7.000], ["M9", 194.000, 11.000], ["M9", 194.000, 15.000], ["M9", 194.000, 39.000], ["M9", 194.000, 43.000], ["M9", 194.000, 47.000], ["M9", 194.000, 51.000], ["M9", 194.000, 55.000], ["M9", 194.000, 79.000], ["M9", 194.000, 83.000], ["M9", 194.000, 87.000], ["M9", 194.000, 91.000], ["M9", 234.000, 3.000], ["M9", 234.000, 7.000], ["M9", 234.000, 11.000], ["M9", 234.000, 15.000], ["M9", 234.000, 39.000], ["M9", 234.000, 43.000], ["M9", 234.000, 47.000], ["M9", 234.000, 51.000], ["M9", 234.000, 55.000], ["M9", 234.000, 79.000], ["M9", 234.000, 83.000], ["M9", 234.000, 87.000], ["M9", 234.000, 91.000], ["M9", 274.000, 3.000], ["M9", 274.000, 7.000], ["M9", 274.000, 11.000], ["M9", 274.000, 15.000], ["M9", 274.000, 39.000], ["M9", 274.000, 43.000], ["M9", 274.000, 47.000], ["M9", 274.000, 51.000], ["M9", 274.000, 55.000], ["M9", 274.000, 79.000], ["M9", 274.000, 83.000], ["M9", 274.000, 87.000], ["M9", 274.000, 91.000], ["M9", 314.000, 3.000], ["M9", 314.000, 7.000], ["M9", 314.000, 11.000], ["M9", 314.000, 15.000], ["M9", 314.000, 39.000], ["M9", 314.000, 43.000], ["M9", 314.000, 47.000], ["M9", 314.000, 51.000], ["M9", 314.000, 55.000], ["M9", 314.000, 79.000], ["M9", 314.000, 83.000], ["M9", 314.000, 87.000], ["M9", 314.000, 91.000], ["M9", 354.000, 3.000], ["M9", 354.000, 7.000], ["M9", 354.000, 11.000], ["M9", 354.000, 15.000], ["M9", 354.000, 39.000], ["M9", 354.000, 43.000], ["M9", 354.000, 47.000], ["M9", 354.000, 51.000], ["M9", 354.000, 55.000], ["M9", 354.000, 79.000], ["M9", 354.000, 83.000], ["M9", 354.000, 87.000], ["M9", 354.000, 91.000], ["M9", 394.000, 3.000], ["M9", 394.000, 7.000], ["M9", 394.000, 11.000], ["M9", 394.000, 15.000], ["M9", 394.000, 39.000], ["M9", 394.000, 43.000], ["M9", 394.000, 47.000], ["M9", 394.000, 51.000], ["M9", 394.000, 55.000], ["M9", 394.000, 79.000], ["M9", 394.000, 83.000], ["M9", 394.000, 87.000], ["M9", 394.000, 91.000], ["M9", 434.000, 3.000], ["M9", 434.000, 7.000], ["M9", 434.000, 11.000], ["M9", 434.000, 15.000], ["M9", 434.000, 39.000], ["M9", 434.000, 43.000], ["M9", 434.000, 47.000], ["M9", 434.000, 51.000], ["M9", 434.000, 55.000], ["M9", 434.000, 79.000], ["M9", 434.000, 83.000], ["M9", 434.000, 87.000], ["M9", 434.000, 91.000], ["M9", 474.000, 3.000], ["M9", 474.000, 7.000], ["M9", 474.000, 11.000], ["M9", 474.000, 15.000], ["M9", 474.000, 39.000], ["M9", 474.000, 43.000], ["M9", 474.000, 47.000], ["M9", 474.000, 51.000], ["M9", 474.000, 55.000], ["M9", 474.000, 79.000], ["M9", 474.000, 83.000], ["M9", 474.000, 87.000], ["M9", 474.000, 91.000], ["M9", 514.000, 3.000], ["M9", 514.000, 7.000], ["M9", 514.000, 11.000], ["M9", 514.000, 15.000], ["M9", 514.000, 39.000], ["M9", 514.000, 43.000], ["M9", 514.000, 47.000], ["M9", 514.000, 51.000], ["M9", 514.000, 55.000], ["M9", 514.000, 79.000], ["M9", 514.000, 83.000], ["M9", 514.000, 87.000], ["M9", 514.000, 91.000]]
sources.VSS = [["M9", 14.000, 3.000], ["M9", 14.000, 7.000], ["M9", 14.000, 11.000], ["M9", 14.000, 15.000], ["M9", 14.000, 39.000], ["M9", 14.000, 43.000], ["M9", 14.000, 47.000], ["M9", 14.000, 51.000], ["M9", 14.000, 55.000], ["M9", 14.000, 79.000], ["M9", 14.000, 83.000], ["M9", 14.000, 87.000], ["M9", 14.000, 91.000], ["M9", 54.000, 3.000], ["M9", 54.000, 7.000], ["M9", 54.000, 11.000], ["M9", 54.000, 15.000], ["M9", 54.000, 39.000], ["M9", 54.000, 43.000], ["M9", 54.000, 47.000], ["M9", 54.000, 51.000], ["M9", 54.000, 55.000], ["M9", 54.000, 79.000], ["M9", 54.000, 83.000], ["M9", 54.000, 87.000], ["M9", 54.000, 91.000], ["M9", 94.000, 3.000], ["M9", 94.000, 7.000], ["M9", 94.000, 11.000], ["M9", 94.000, 15.000], ["M9", 94.000, 39.000], ["M9", 94.000, 43.000], ["M9", 94.000, 47.000], ["M9", 94.000, 51.000], ["M9", 94.000, 55.000], ["M9", 94.000, 79.000], ["M9", 94.000, 83.000], ["M9", 94.000, 87.000], ["M9", 94.000, 91.000], ["M9", 134.000, 3.000], ["M9", 134.000, 7.000], ["M9", 134.000, 11.000], ["M9", 134.000, 15.000], ["M9", 134.000, 39.000], ["M9", 134.000, 43.000], ["M9", 134.000, 47.000], ["M9", 134.000, 51.000], ["M9", 134.000, 55.000], ["M9", 134.000, 79.000], ["M9", 134.000, 83.000], ["M9", 134.000, 87.000], ["M9", 134.000, 91.000], ["M9", 174.000, 3.000], ["M9", 174.000, 7.000], ["M9", 174.000, 11.000], ["M9", 174.000, 15.000], ["M9", 174.000, 39.000], ["M9", 174.000, 43.000], ["M9", 174.000, 47.000], ["M9", 174.000, 51.000], ["M9", 174.000, 55.000], ["M9", 174.000, 79.000], ["M9", 174.000, 83.000], ["M9", 174.000, 87.000], ["M9", 174.000, 91.000], ["M9", 214.000, 3.000], ["M9", 214.000, 7.000], ["M9", 214.000, 11.000], ["M9", 214.000, 15.000], ["M9", 214.000, 39.000], ["M9", 214.000, 43.000], ["M9", 214.000, 47.000], ["M9", 214.000, 51.000], ["M9", 214.000, 55.000], ["M9", 214.000, 79.000], ["M9", 214.000, 83.000], ["M9", 214.000, 87.000], ["M9", 214.000, 91.000], ["M9", 254.000, 3.000], ["M9", 254.000, 7.000], ["M9", 254.000, 11.000], ["M9", 254.000, 15.000], ["M9", 254.000, 39.000], ["M9", 254.000, 43.000], ["M9", 254.000, 47.000], ["M9", 254.000, 51.000], ["M9", 254.000, 55.000], ["M9", 254.000, 79.000], ["M9", 254.000, 83.000], ["M9", 254.000, 87.000], ["M9", 254.000, 91.000], ["M9", 294.000, 3.000], ["M9", 294.000, 7.000], ["M9", 294.000, 11.000], ["M9", 294.000, 15.000], ["M9", 294.000, 39.000], ["M9", 294.000, 43.000], ["M9", 294.000, 47.000], ["M9", 294.000, 51.000], ["M9", 294.000, 55.000], ["M9", 294.000, 79.000], ["M9", 294.000, 83.000], ["M9", 294.000, 87.000], ["M9", 294.000, 91.000], ["M9", 334.000, 3.000], ["M9", 334.000, 7.000], ["M9", 334.000, 11.000], ["M9", 334.000, 15.000], ["M9", 334.000, 39.000], ["M9", 334.000, 43.000], ["M9", 334.000, 47.000], ["M9", 334.000, 51.000], ["M9", 334.000, 55.000], ["M9", 334.000, 79.000], ["M9", 334.000, 83.000], ["M9", 334.000, 87.000], ["M9", 334.000, 91.000], ["M9", 374.000, 3.000], ["M9", 374.000, 7.000], ["M9", 374.000, 11.000], ["M9", 374.000, 15.000], ["M9", 374.000, 39.000], ["M9", 374.000, 43.000], ["M9", 374.000, 47.000], ["M9", 374.000, 51.000], ["M9", 374.000, 55.000], ["M9", 374.000, 79.000], ["M9", 374.000, 83.000], ["M9", 374.000, 87.000], ["M9", 374.000, 91.000], ["M9", 414.000, 3.000], ["M9", 414.000, 7.000], ["M9", 414.000, 11.000], ["M9", 414.000, 15.000], ["M9", 414.000, 39.000], ["M9", 414.000, 43.000], ["M9", 414.000, 47.000], ["M9", 414.000, 51.000], ["M9", 414.000, 55.000], ["M9", 414.000, 79.000], ["M9", 414.000, 83.000], ["M9", 414.000, 87.000], ["M9", 414.000, 91.000], ["M9", 454.000, 3.000], ["M9", 454.000, 7.000], ["M9", 454.000, 11.000], ["M9", 454.000, 15.000], ["M9", 454.000, 39.000], ["M9", 454.000, 43.000], ["M9", 454.000, 47.000], ["M9", 454.000, 51.000], ["M9", 454.000, 55.000], ["M9", 454.000, 79.000], ["M9", 454.000, 83.000], ["M9", 454.000, 87.000], ["M9", 454.000, 91.000], ["M9", 494.000, 3.000], ["M9", 494.000, 7.000], ["M9", 494.000, 11.000], ["M9", 494.000, 15.000], ["M9", 494.000, 39.000], ["M9", 494.000, 43.000], ["M9", 494.000, 47.000], ["M9", 494.000, 51.000], ["M9", 494.000, 55.000], ["M9", 494.000, 79.000], ["M9", 494.000, 83.000], ["M9", 494.000, 87.000], ["M9", 494.000, 91.000], ["M9", 534.000, 3.000], ["M9", 534.000, 7.000], ["M9", 534.000, 11.000], ["M9", 534.000, 15.000], ["M9", 534.000, 39.000], ["M9", 534.000, 43.000], ["M9", 534.000, 47.000], ["M9", 534.000, 51.000], ["M9", 534.000, 55.000], ["M9", 534.000, 79.000], ["M9", 534.000, 83.000], ["M9", 534.000, 87.000], ["M9", 534.000, 91.000]]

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
