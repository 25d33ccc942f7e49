include = "signoff/rce_slice.limits.toml"
design = "designs/rce_slice.json"

# the layout judged (-D stage=placed judges the placed slice while the later stages are built)
[vars]
stage = "final"

[[mode]]
name = "func"
sdc = ["constraints/rce_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rce_slice.shift.sdc"]

# port budgets, counted from the mean clock arrival at the slice registers, rebudgeted from flat timing
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.465]
output_ns = [-0.035, 0.71]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The kit's register-file views hold placeholder clock energies and leakage, about 5 mW a macro at
# 900 MHz. The specification sets each macro's power instead (macro_mw), so sign-off reads copies
# without power data, made by `make macro-views`. Their timing is the kit's.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
lib = { slow = "build/macro_views/fakeregfile_128x64.lib", typical = "build/macro_views/fakeregfile_128x64.lib", fast = "build/macro_views/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]
lib = { slow = "build/macro_views/fakeregfile_32x46.lib", typical = "build/macro_views/fakeregfile_32x46.lib", fast = "build/macro_views/fakeregfile_32x46.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]
lib = { slow = "build/macro_views/fakeregfile_64x64.lib", typical = "build/macro_views/fakeregfile_64x64.lib", fast = "build/macro_views/fakeregfile_64x64.lib" }

[files]
synth = "build/rce_slice/synth.v"
def = "build/rce_slice/$stage.def"
gds = "build/rce_slice/final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and the RTL ties scan_out low"

# The slice is fed over its own supply pins on M6, which the top's M7 straps join.
[power]
workload = "test=workload"
