include = "signoff/prach_slice.limits.toml"
design = "designs/prach_slice.json"

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/prach_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prach_slice.shift.sdc"]

# PORT BUDGETS
# From doc/plan.rst, Partition budgets; the same numbers are in constraints/budgets/.
[[timing.port]]
name = ["tone_data*"]
modes = ["func"]
input_ns = [-0.015, 0.380]

[[timing.port]]
name = ["tone*"]
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["psum_in*"]
modes = ["func"]
input_ns = [0.040, 0.400]

[[timing.port]]
name = ["psum_out*"]
modes = ["func"]
output_ns = [-0.060, 0.500]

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
name = ["tone_data*"]
modes = ["shift"]
input_ns = [-0.015, 5.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [-0.020, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# LAYOUT
[files]
synth = "build/prach_slice/1_synth.v"
odb = "build/prach_slice/8_final.odb"
gds = "build/prach_slice/8_final.gds"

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

# FAULTS
# Design review DR8: LANES takes 2, 3, 4 or 6, and the slice refuses any other value at
# elaboration, since with 5 the last lane would own antennas that do not exist.
# Sign-off's own elaboration then stops with an error, which counts as no catch, so the
# four-state run, which compiles the whole design with Icarus, is the test that must fail.
[[fault]]
name = "lanes_5"
patch = "tests/cases/faults/lanes_5.patch"
command = "make xcheck"
says = "prach_slice_lanes_must_be_2_3_4_or_6"
