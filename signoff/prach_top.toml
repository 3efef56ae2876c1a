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
sources.VDD = [["M9", 39.184, 3.000], ["M9", 39.184, 7.000], ["M9", 39.184, 11.000], ["M9", 39.184, 15.000], ["M9", 39.184, 39.000], ["M9", 39.184, 43.000], ["M9", 39.184, 47.000], ["M9", 39.184, 51.000], ["M9", 39.184, 55.000], ["M9", 39.184, 79.000], ["M9", 39.184, 83.000], ["M9", 39.184, 87.000], ["M9", 39.184, 91.000], ["M9", 79.184, 3.000], ["M9", 79.184, 7.000], ["M9", 79.184, 11.000], ["M9", 79.184, 15.000], ["M9", 79.184, 39.000], ["M9", 79.184, 43.000], ["M9", 79.184, 47.000], ["M9", 79.184, 51.000], ["M9", 79.184, 55.000], ["M9", 79.184, 79.000], ["M9", 79.184, 83.000], ["M9", 79.184, 87.000], ["M9", 79.184, 91.000], ["M9", 119.184, 3.000], ["M9", 119.184, 7.000], ["M9", 119.184, 11.000], ["M9", 119.184, 15.000], ["M9", 119.184, 39.000], ["M9", 119.184, 43.000], ["M9", 119.184, 47.000], ["M9", 119.184, 51.000], ["M9", 119.184, 55.000], ["M9", 119.184, 79.000], ["M9", 119.184, 83.000], ["M9", 119.184, 87.000], ["M9", 119.184, 91.000], ["M9", 159.184, 3.000], ["M9", 159.184, 7.000], ["M9", 159.184, 11.000], ["M9", 159.184, 15.000], ["M9", 159.184, 39.000], ["M9", 159.184, 43.000], ["M9", 159.184, 47.000], ["M9", 159.184, 51.000], ["M9", 159.184, 55.000], ["M9", 159.184, 79.000], ["M9", 159.184, 83.000], ["M9", 159.184, 87.000], ["M9", 159.184, 91.000], ["M9", 199.184, 3.000], ["M9", 199.184, 7.000], ["M9", 199.184, 11.000], ["M9", 199.184, 15.000], ["M9", 199.184, 39.000], ["M9", 199.184, 43.000], ["M9", 199.184, 47.000], ["M9", 199.184, 51.000], ["M9", 199.184, 55.000], ["M9", 199.184, 79.000], ["M9", 199.184, 83.000], ["M9", 199.184, 87.000], ["M9", 199.184, 91.000], ["M9", 239.184, 3.000], ["M9", 239.184, 7.000], ["M9", 239.184, 11.000], ["M9", 239.184, 15.000], ["M9", 239.184, 39.000], ["M9", 239.184, 43.000], ["M9", 239.184, 47.000], ["M9", 239.184, 51.000], ["M9", 239.184, 55.000], ["M9", 239.184, 79.000], ["M9", 239.184, 83.000], ["M9", 239.184, 87.000], ["M9", 239.184, 91.000], ["M9", 279.184, 3.000], ["M9", 279.184, 7.000], ["M9", 279.184, 11.000], ["M9", 279.184, 15.000], ["M9", 279.184, 39.000], ["M9", 279.184, 43.000], ["M9", 279.184, 47.000], ["M9", 279.184, 51.000], ["M9", 279.184, 55.000], ["M9", 279.184, 79.000], ["M9", 279.184, 83.000], ["M9", 279.184, 87.000], ["M9", 279.184, 91.000], ["M9", 319.184, 3.000], ["M9", 319.184, 7.000], ["M9", 319.184, 11.000], ["M9", 319.184, 15.000], ["M9", 319.184, 39.000], ["M9", 319.184, 43.000], ["M9", 319.184, 47.000], ["M9", 319.184, 51.000], ["M9", 319.184, 55.000], ["M9", 319.184, 79.000], ["M9", 319.184, 83.000], ["M9", 319.184, 87.000], ["M9", 319.184, 91.000], ["M9", 359.184, 3.000], ["M9", 359.184, 7.000], ["M9", 359.184, 11.000], ["M9", 359.184, 15.000], ["M9", 359.184, 39.000], ["M9", 359.184, 43.000], ["M9", 359.184, 47.000], ["M9", 359.184, 51.000], ["M9", 359.184, 55.000], ["M9", 359.184, 79.000], ["M9", 359.184, 83.000], ["M9", 359.184, 87.000], ["M9", 359.184, 91.000], ["M9", 399.184, 3.000], ["M9", 399.184, 7.000], ["M9", 399.184, 11.000], ["M9", 399.184, 15.000], ["M9", 399.184, 39.000], ["M9", 399.184, 43.000], ["M9", 399.184, 47.000], ["M9", 399.184, 51.000], ["M9", 399.184, 55.000], ["M9", 399.184, 79.000], ["M9", 399.184, 83.000], ["M9", 399.184, 87.000], ["M9", 399.184, 91.000], ["M9", 439.184, 3.000], ["M9", 439.184, 7.000], ["M9", 439.184, 11.000], ["M9", 439.184, 15.000], ["M9", 439.184, 39.000], ["M9", 439.184, 43.000], ["M9", 439.184, 47.000], ["M9", 439.184, 51.000], ["M9", 439.184, 55.000], ["M9", 439.184, 79.000], ["M9", 439.184, 83.000], ["M9", 439.184, 87.000], ["M9", 439.184, 91.000], ["M9", 479.184, 3.000], ["M9", 479.184, 7.000], ["M9", 479.184, 11.000], ["M9", 479.184, 15.000], ["M9", 479.184, 39.000], ["M9", 479.184, 43.000], ["M9", 479.184, 47.000], ["M9", 479.184, 51.000], ["M9", 479.184, 55.000], ["M9", 479.184, 79.000], ["M9", 479.184, 83.000], ["M9", 479.184, 87.000], ["M9", 479.184, 91.000], ["M9", 519.184, 3.000], ["M9", 519.184, 7.000], ["M9", 519.184, 11.000], ["M9", 519.184, 15.000], ["M9", 519.184, 39.000], ["M9", 519.184, 43.000], ["M9", 519.184, 47.000], ["M9", 519.184, 51.000], ["M9", 519.184, 55.000], ["M9", 519.184, 79.000], ["M9", 519.184, 83.000], ["M9", 519.184, 87.000], ["M9", 519.184, 91.000]]
sources.VSS = [["M9", 19.184, 3.000], ["M9", 19.184, 7.000], ["M9", 19.184, 11.000], ["M9", 19.184, 15.000], ["M9", 19.184, 39.000], ["M9", 19.184, 43.000], ["M9", 19.184, 47.000], ["M9", 19.184, 51.000], ["M9", 19.184, 55.000], ["M9", 19.184, 79.000], ["M9", 19.184, 83.000], ["M9", 19.184, 87.000], ["M9", 19.184, 91.000], ["M9", 59.184, 3.000], ["M9", 59.184, 7.000], ["M9", 59.184, 11.000], ["M9", 59.184, 15.000], ["M9", 59.184, 39.000], ["M9", 59.184, 43.000], ["M9", 59.184, 47.000], ["M9", 59.184, 51.000], ["M9", 59.184, 55.000], ["M9", 59.184, 79.000], ["M9", 59.184, 83.000], ["M9", 59.184, 87.000], ["M9", 59.184, 91.000], ["M9", 99.184, 3.000], ["M9", 99.184, 7.000], ["M9", 99.184, 11.000], ["M9", 99.184, 15.000], ["M9", 99.184, 39.000], ["M9", 99.184, 43.000], ["M9", 99.184, 47.000], ["M9", 99.184, 51.000], ["M9", 99.184, 55.000], ["M9", 99.184, 79.000], ["M9", 99.184, 83.000], ["M9", 99.184, 87.000], ["M9", 99.184, 91.000], ["M9", 139.184, 3.000], ["M9", 139.184, 7.000], ["M9", 139.184, 11.000], ["M9", 139.184, 15.000], ["M9", 139.184, 39.000], ["M9", 139.184, 43.000], ["M9", 139.184, 47.000], ["M9", 139.184, 51.000], ["M9", 139.184, 55.000], ["M9", 139.184, 79.000], ["M9", 139.184, 83.000], ["M9", 139.184, 87.000], ["M9", 139.184, 91.000], ["M9", 179.184, 3.000], ["M9", 179.184, 7.000], ["M9", 179.184, 11.000], ["M9", 179.184, 15.000], ["M9", 179.184, 39.000], ["M9", 179.184, 43.000], ["M9", 179.184, 47.000], ["M9", 179.184, 51.000], ["M9", 179.184, 55.000], ["M9", 179.184, 79.000], ["M9", 179.184, 83.000], ["M9", 179.184, 87.000], ["M9", 179.184, 91.000], ["M9", 219.184, 3.000], ["M9", 219.184, 7.000], ["M9", 219.184, 11.000], ["M9", 219.184, 15.000], ["M9", 219.184, 39.000], ["M9", 219.184, 43.000], ["M9", 219.184, 47.000], ["M9", 219.184, 51.000], ["M9", 219.184, 55.000], ["M9", 219.184, 79.000], ["M9", 219.184, 83.000], ["M9", 219.184, 87.000], ["M9", 219.184, 91.000], ["M9", 259.184, 3.000], ["M9", 259.184, 7.000], ["M9", 259.184, 11.000], ["M9", 259.184, 15.000], ["M9", 259.184, 39.000], ["M9", 259.184, 43.000], ["M9", 259.184, 47.000], ["M9", 259.184, 51.000], ["M9", 259.184, 55.000], ["M9", 259.184, 79.000], ["M9", 259.184, 83.000], ["M9", 259.184, 87.000], ["M9", 259.184, 91.000], ["M9", 299.184, 3.000], ["M9", 299.184, 7.000], ["M9", 299.184, 11.000], ["M9", 299.184, 15.000], ["M9", 299.184, 39.000], ["M9", 299.184, 43.000], ["M9", 299.184, 47.000], ["M9", 299.184, 51.000], ["M9", 299.184, 55.000], ["M9", 299.184, 79.000], ["M9", 299.184, 83.000], ["M9", 299.184, 87.000], ["M9", 299.184, 91.000], ["M9", 339.184, 3.000], ["M9", 339.184, 7.000], ["M9", 339.184, 11.000], ["M9", 339.184, 15.000], ["M9", 339.184, 39.000], ["M9", 339.184, 43.000], ["M9", 339.184, 47.000], ["M9", 339.184, 51.000], ["M9", 339.184, 55.000], ["M9", 339.184, 79.000], ["M9", 339.184, 83.000], ["M9", 339.184, 87.000], ["M9", 339.184, 91.000], ["M9", 379.184, 3.000], ["M9", 379.184, 7.000], ["M9", 379.184, 11.000], ["M9", 379.184, 15.000], ["M9", 379.184, 39.000], ["M9", 379.184, 43.000], ["M9", 379.184, 47.000], ["M9", 379.184, 51.000], ["M9", 379.184, 55.000], ["M9", 379.184, 79.000], ["M9", 379.184, 83.000], ["M9", 379.184, 87.000], ["M9", 379.184, 91.000], ["M9", 419.184, 3.000], ["M9", 419.184, 7.000], ["M9", 419.184, 11.000], ["M9", 419.184, 15.000], ["M9", 419.184, 39.000], ["M9", 419.184, 43.000], ["M9", 419.184, 47.000], ["M9", 419.184, 51.000], ["M9", 419.184, 55.000], ["M9", 419.184, 79.000], ["M9", 419.184, 83.000], ["M9", 419.184, 87.000], ["M9", 419.184, 91.000], ["M9", 459.184, 3.000], ["M9", 459.184, 7.000], ["M9", 459.184, 11.000], ["M9", 459.184, 15.000], ["M9", 459.184, 39.000], ["M9", 459.184, 43.000], ["M9", 459.184, 47.000], ["M9", 459.184, 51.000], ["M9", 459.184, 55.000], ["M9", 459.184, 79.000], ["M9", 459.184, 83.000], ["M9", 459.184, 87.000], ["M9", 459.184, 91.000], ["M9", 499.184, 3.000], ["M9", 499.184, 7.000], ["M9", 499.184, 11.000], ["M9", 499.184, 15.000], ["M9", 499.184, 39.000], ["M9", 499.184, 43.000], ["M9", 499.184, 47.000], ["M9", 499.184, 51.000], ["M9", 499.184, 55.000], ["M9", 499.184, 79.000], ["M9", 499.184, 83.000], ["M9", 499.184, 87.000], ["M9", 499.184, 91.000], ["M9", 539.184, 3.000], ["M9", 539.184, 7.000], ["M9", 539.184, 11.000], ["M9", 539.184, 15.000], ["M9", 539.184, 39.000], ["M9", 539.184, 43.000], ["M9", 539.184, 47.000], ["M9", 539.184, 51.000], ["M9", 539.184, 55.000], ["M9", 539.184, 79.000], ["M9", 539.184, 83.000], ["M9", 539.184, 87.000], ["M9", 539.184, 91.000]]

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
