include = "signoff/rce_slice_1ghz.limits.toml"
design = "designs/rce_slice_1ghz.json"

# the layout judged (-D stage=placed judges the placed slice while the later stages are built)
[vars]
stage = "final"

# the 900 MHz constraints at the grade's clock period, with the clock transition limit
[[mode]]
name = "func"
sdc = ["constraints/rce_slice.func.sdc"]
vars = { CLOCK_PERIOD = "1000", CLOCK_TRANSITION = "70" }

[[mode]]
name = "shift"
sdc = ["constraints/rce_slice.shift.sdc"]
vars = { CLOCK_PERIOD = "1000", CLOCK_TRANSITION = "70" }

# port budgets, counted from the mean clock arrival at the slice registers, rebudgeted from flat timing
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.01, 0.49]
output_ns = [-0.03, 0.65]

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

# The spares are placed in layout, so the final netlist is proved equal to the synthesized one with the
# spares added as placed (scripts/spare_netlist.py).
[files]
synth = "build/rce_slice_1ghz/synth_spares.v"
def = "build/rce_slice_1ghz/$stage.def"
gds = "build/rce_slice_1ghz/final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and the RTL ties scan_out low"

# The slice is fed over its own supply pins on M6, which the top's M7 straps join.
[power]
workload = "test=workload,period_ns=1.0"
