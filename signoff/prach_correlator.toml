include = "signoff/prach_correlator.limits.toml"
design = "designs/prach_correlator.json"

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/prach_correlator.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prach_correlator.shift.sdc"]

# PORT BUDGETS
# From doc/plan.rst, Partition budgets; the same numbers are in constraints/budgets/.
[[timing.port]]
name = ["psum_in*"]
modes = ["func"]
input_ns = [0.040, 0.400]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [-0.020, 0.444]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [-0.020, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# LAYOUT
[files]
synth = "build/prach_correlator/1_synth.v"
odb = "build/prach_correlator/8_final.odb"
gds = "build/prach_correlator/8_final.gds"

# SCAN
# Scan flops and chains are added after synthesis; functional mode holds scan_en low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after synthesis and the chains are stitched after placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition keeps the plan's scan ports, but test mode only selects the reset bypass, which sits in the top's synchronizer"

[[allow]]
what = "unread_input"
names = ["cfg_data[16]", "cfg_data[17]", "cfg_data[18]", "cfg_data[19]", "cfg_data[20]", "cfg_data[21]", "cfg_data[22]", "cfg_data[23]", "cfg_data[24]", "cfg_data[25]", "cfg_data[26]", "cfg_data[27]", "cfg_data[28]", "cfg_data[29]", "cfg_data[30]", "cfg_data[31]", "cfg_data[32]", "cfg_data[33]", "cfg_data[34]", "cfg_data[35]", "cfg_data[36]", "cfg_data[37]", "cfg_data[38]", "cfg_data[39]", "cfg_data[40]", "cfg_data[41]", "cfg_data[42]", "cfg_data[43]", "cfg_data[44]", "cfg_data[45]", "cfg_data[46]", "cfg_data[47]", "cfg_data[48]", "cfg_data[49]", "cfg_data[50]", "cfg_data[51]", "cfg_data[52]", "cfg_data[53]", "cfg_data[54]", "cfg_data[55]", "cfg_data[56]", "cfg_data[57]", "cfg_data[58]", "cfg_data[59]", "cfg_data[60]", "cfg_data[61]", "cfg_data[62]", "cfg_data[63]"]
reason = "the correlator's widest register, the threshold, takes 16 bits of a command's data"

[[allow]]
what = "constant_output"
names = ["det_data[32]", "det_data[33]", "det_data[34]", "det_data[35]", "det_data[36]", "det_data[37]", "det_data[38]", "det_data[39]", "det_data[40]", "det_data[41]", "det_data[42]", "det_data[43]"]
reason = "bits 43 to 32 of a detection word are zero in every word, as the interface specifies"
