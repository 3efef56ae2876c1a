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
sources.VDD = [["M9", 10.000, 3.000], ["M9", 10.000, 7.000], ["M9", 10.000, 11.000], ["M9", 10.000, 15.000], ["M9", 10.000, 39.000], ["M9", 10.000, 43.000], ["M9", 10.000, 47.000], ["M9", 10.000, 51.000], ["M9", 10.000, 55.000], ["M9", 10.000, 79.000], ["M9", 10.000, 83.000], ["M9", 10.000, 87.000], ["M9", 10.000, 91.000], ["M9", 50.000, 3.000], ["M9", 50.000, 7.000], ["M9", 50.000, 11.000], ["M9", 50.000, 15.000], ["M9", 50.000, 39.000], ["M9", 50.000, 43.000], ["M9", 50.000, 47.000], ["M9", 50.000, 51.000], ["M9", 50.000, 55.000], ["M9", 50.000, 79.000], ["M9", 50.000, 83.000], ["M9", 50.000, 87.000], ["M9", 50.000, 91.000], ["M9", 90.000, 3.000], ["M9", 90.000, 7.000], ["M9", 90.000, 11.000], ["M9", 90.000, 15.000], ["M9", 90.000, 39.000], ["M9", 90.000, 43.000], ["M9", 90.000, 47.000], ["M9", 90.000, 51.000], ["M9", 90.000, 55.000], ["M9", 90.000, 79.000], ["M9", 90.000, 83.000], ["M9", 90.000, 87.000], ["M9", 90.000, 91.000], ["M9", 130.000, 3.000], ["M9", 130.000, 7.000], ["M9", 130.000, 11.000], ["M9", 130.000, 15.000], ["M9", 130.000, 39.000], ["M9", 130.000, 43.000], ["M9", 130.000, 47.000], ["M9", 130.000, 51.000], ["M9", 130.000, 55.000], ["M9", 130.000, 79.000], ["M9", 130.000, 83.000], ["M9", 130.000, 87.000], ["M9", 130.000, 91.000], ["M9", 170.000, 3.000], ["M9", 170.000, 7.000], ["M9", 170.000, 11.000], ["M9", 170.000, 15.000], ["M9", 170.000, 39.000], ["M9", 170.000, 43.000], ["M9", 170.000, 47.000], ["M9", 170.000, 51.000], ["M9", 170.000, 55.000], ["M9", 170.000, 79.000], ["M9", 170.000, 83.000], ["M9", 170.000, 87.000], ["M9", 170.000, 91.000], ["M9", 210.000, 3.000], ["M9", 210.000, 7.000], ["M9", 210.000, 11.000], ["M9", 210.000, 15.000], ["M9", 210.000, 39.000], ["M9", 210.000, 43.000], ["M9", 210.000, 47.000], ["M9", 210.000, 51.000], ["M9", 210.000, 55.000], ["M9", 210.000, 79.000], ["M9", 210.000, 83.000], ["M9", 210.000, 87.000], ["M9", 210.000, 91.000], ["M9", 250.000, 3.000], ["M9", 250.000, 7.000], ["M9", 250.000, 11.000], ["M9", 250.000, 15.000], ["M9", 250.000, 39.000], ["M9", 250.000, 43.000], ["M9", 250.000, 47.000], ["M9", 250.000, 51.000], ["M9", 250.000, 55.000], ["M9", 250.000, 79.000], ["M9", 250.000, 83.000], ["M9", 250.000, 87.000], ["M9", 250.000, 91.000], ["M9", 290.000, 3.000], ["M9", 290.000, 7.000], ["M9", 290.000, 11.000], ["M9", 290.000, 15.000], ["M9", 290.000, 39.000], ["M9", 290.000, 43.000], ["M9", 290.000, 47.000], ["M9", 290.000, 51.000], ["M9", 290.000, 55.000], ["M9", 290.000, 79.000], ["M9", 290.000, 83.000], ["M9", 290.000, 87.000], ["M9", 290.000, 91.000], ["M9", 330.000, 3.000], ["M9", 330.000, 7.000], ["M9", 330.000, 11.000], ["M9", 330.000, 15.000], ["M9", 330.000, 39.000], ["M9", 330.000, 43.000], ["M9", 330.000, 47.000], ["M9", 330.000, 51.000], ["M9", 330.000, 55.000], ["M9", 330.000, 79.000], ["M9", 330.000, 83.000], ["M9", 330.000, 87.000], ["M9", 330.000, 91.000], ["M9", 370.000, 3.000], ["M9", 370.000, 7.000], ["M9", 370.000, 11.000], ["M9", 370.000, 15.000], ["M9", 370.000, 39.000], ["M9", 370.000, 43.000], ["M9", 370.000, 47.000], ["M9", 370.000, 51.000], ["M9", 370.000, 55.000], ["M9", 370.000, 79.000], ["M9", 370.000, 83.000], ["M9", 370.000, 87.000], ["M9", 370.000, 91.000], ["M9", 410.000, 3.000], ["M9", 410.000, 7.000], ["M9", 410.000, 11.000], ["M9", 410.000, 15.000], ["M9", 410.000, 39.000], ["M9", 410.000, 43.000], ["M9", 410.000, 47.000], ["M9", 410.000, 51.000], ["M9", 410.000, 55.000], ["M9", 410.000, 79.000], ["M9", 410.000, 83.000], ["M9", 410.000, 87.000], ["M9", 410.000, 91.000], ["M9", 450.000, 3.000], ["M9", 450.000, 7.000], ["M9", 450.000, 11.000], ["M9", 450.000, 15.000], ["M9", 450.000, 39.000], ["M9", 450.000, 43.000], ["M9", 450.000, 47.000], ["M9", 450.000, 51.000], ["M9", 450.000, 55.000], ["M9", 450.000, 79.000], ["M9", 450.000, 83.000], ["M9", 450.000, 87.000], ["M9", 450.000, 91.000], ["M9", 490.000, 3.000], ["M9", 490.000, 7.000], ["M9", 490.000, 11.000], ["M9", 490.000, 15.000], ["M9", 490.000, 39.000], ["M9", 490.000, 43.000], ["M9", 490.000, 47.000], ["M9", 490.000, 51.000], ["M9", 490.000, 55.000], ["M9", 490.000, 79.000], ["M9", 490.000, 83.000], ["M9", 490.000, 87.000], ["M9", 490.000, 91.000], ["M9", 530.000, 3.000], ["M9", 530.000, 7.000], ["M9", 530.000, 11.000], ["M9", 530.000, 15.000], ["M9", 530.000, 39.000], ["M9", 530.000, 43.000], ["M9", 530.000, 47.000], ["M9", 530.000, 51.000], ["M9", 530.000, 55.000], ["M9", 530.000, 79.000], ["M9", 530.000, 83.000], ["M9", 530.000, 87.000], ["M9", 530.000, 91.000]]
sources.VSS = [["M9", 30.000, 3.000], ["M9", 30.000, 7.000], ["M9", 30.000, 11.000], ["M9", 30.000, 15.000], ["M9", 30.000, 39.000], ["M9", 30.000, 43.000], ["M9", 30.000, 47.000], ["M9", 30.000, 51.000], ["M9", 30.000, 55.000], ["M9", 30.000, 79.000], ["M9", 30.000, 83.000], ["M9", 30.000, 87.000], ["M9", 30.000, 91.000], ["M9", 70.000, 3.000], ["M9", 70.000, 7.000], ["M9", 70.000, 11.000], ["M9", 70.000, 15.000], ["M9", 70.000, 39.000], ["M9", 70.000, 43.000], ["M9", 70.000, 47.000], ["M9", 70.000, 51.000], ["M9", 70.000, 55.000], ["M9", 70.000, 79.000], ["M9", 70.000, 83.000], ["M9", 70.000, 87.000], ["M9", 70.000, 91.000], ["M9", 110.000, 3.000], ["M9", 110.000, 7.000], ["M9", 110.000, 11.000], ["M9", 110.000, 15.000], ["M9", 110.000, 39.000], ["M9", 110.000, 43.000], ["M9", 110.000, 47.000], ["M9", 110.000, 51.000], ["M9", 110.000, 55.000], ["M9", 110.000, 79.000], ["M9", 110.000, 83.000], ["M9", 110.000, 87.000], ["M9", 110.000, 91.000], ["M9", 150.000, 3.000], ["M9", 150.000, 7.000], ["M9", 150.000, 11.000], ["M9", 150.000, 15.000], ["M9", 150.000, 39.000], ["M9", 150.000, 43.000], ["M9", 150.000, 47.000], ["M9", 150.000, 51.000], ["M9", 150.000, 55.000], ["M9", 150.000, 79.000], ["M9", 150.000, 83.000], ["M9", 150.000, 87.000], ["M9", 150.000, 91.000], ["M9", 190.000, 3.000], ["M9", 190.000, 7.000], ["M9", 190.000, 11.000], ["M9", 190.000, 15.000], ["M9", 190.000, 39.000], ["M9", 190.000, 43.000], ["M9", 190.000, 47.000], ["M9", 190.000, 51.000], ["M9", 190.000, 55.000], ["M9", 190.000, 79.000], ["M9", 190.000, 83.000], ["M9", 190.000, 87.000], ["M9", 190.000, 91.000], ["M9", 230.000, 3.000], ["M9", 230.000, 7.000], ["M9", 230.000, 11.000], ["M9", 230.000, 15.000], ["M9", 230.000, 39.000], ["M9", 230.000, 43.000], ["M9", 230.000, 47.000], ["M9", 230.000, 51.000], ["M9", 230.000, 55.000], ["M9", 230.000, 79.000], ["M9", 230.000, 83.000], ["M9", 230.000, 87.000], ["M9", 230.000, 91.000], ["M9", 270.000, 3.000], ["M9", 270.000, 7.000], ["M9", 270.000, 11.000], ["M9", 270.000, 15.000], ["M9", 270.000, 39.000], ["M9", 270.000, 43.000], ["M9", 270.000, 47.000], ["M9", 270.000, 51.000], ["M9", 270.000, 55.000], ["M9", 270.000, 79.000], ["M9", 270.000, 83.000], ["M9", 270.000, 87.000], ["M9", 270.000, 91.000], ["M9", 310.000, 3.000], ["M9", 310.000, 7.000], ["M9", 310.000, 11.000], ["M9", 310.000, 15.000], ["M9", 310.000, 39.000], ["M9", 310.000, 43.000], ["M9", 310.000, 47.000], ["M9", 310.000, 51.000], ["M9", 310.000, 55.000], ["M9", 310.000, 79.000], ["M9", 310.000, 83.000], ["M9", 310.000, 87.000], ["M9", 310.000, 91.000], ["M9", 350.000, 3.000], ["M9", 350.000, 7.000], ["M9", 350.000, 11.000], ["M9", 350.000, 15.000], ["M9", 350.000, 39.000], ["M9", 350.000, 43.000], ["M9", 350.000, 47.000], ["M9", 350.000, 51.000], ["M9", 350.000, 55.000], ["M9", 350.000, 79.000], ["M9", 350.000, 83.000], ["M9", 350.000, 87.000], ["M9", 350.000, 91.000], ["M9", 390.000, 3.000], ["M9", 390.000, 7.000], ["M9", 390.000, 11.000], ["M9", 390.000, 15.000], ["M9", 390.000, 39.000], ["M9", 390.000, 43.000], ["M9", 390.000, 47.000], ["M9", 390.000, 51.000], ["M9", 390.000, 55.000], ["M9", 390.000, 79.000], ["M9", 390.000, 83.000], ["M9", 390.000, 87.000], ["M9", 390.000, 91.000], ["M9", 430.000, 3.000], ["M9", 430.000, 7.000], ["M9", 430.000, 11.000], ["M9", 430.000, 15.000], ["M9", 430.000, 39.000], ["M9", 430.000, 43.000], ["M9", 430.000, 47.000], ["M9", 430.000, 51.000], ["M9", 430.000, 55.000], ["M9", 430.000, 79.000], ["M9", 430.000, 83.000], ["M9", 430.000, 87.000], ["M9", 430.000, 91.000], ["M9", 470.000, 3.000], ["M9", 470.000, 7.000], ["M9", 470.000, 11.000], ["M9", 470.000, 15.000], ["M9", 470.000, 39.000], ["M9", 470.000, 43.000], ["M9", 470.000, 47.000], ["M9", 470.000, 51.000], ["M9", 470.000, 55.000], ["M9", 470.000, 79.000], ["M9", 470.000, 83.000], ["M9", 470.000, 87.000], ["M9", 470.000, 91.000], ["M9", 510.000, 3.000], ["M9", 510.000, 7.000], ["M9", 510.000, 11.000], ["M9", 510.000, 15.000], ["M9", 510.000, 39.000], ["M9", 510.000, 43.000], ["M9", 510.000, 47.000], ["M9", 510.000, 51.000], ["M9", 510.000, 55.000], ["M9", 510.000, 79.000], ["M9", 510.000, 83.000], ["M9", 510.000, 87.000], ["M9", 510.000, 91.000], ["M9", 550.000, 3.000], ["M9", 550.000, 7.000], ["M9", 550.000, 11.000], ["M9", 550.000, 15.000], ["M9", 550.000, 39.000], ["M9", 550.000, 43.000], ["M9", 550.000, 47.000], ["M9", 550.000, 51.000], ["M9", 550.000, 55.000], ["M9", 550.000, 79.000], ["M9", 550.000, 83.000], ["M9", 550.000, 87.000], ["M9", 550.000, 91.000]]

# STRUCTURE
[[allow]]
what = "latch"
names = ["g_lockup*", "u_lockup_correlator*"]
reason = "lockup latches on the scan chains at each partition boundary, open while the clock is low"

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
