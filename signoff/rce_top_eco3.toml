include = ["signoff/rce_top_eco3.limits.toml", "signoff/rce_top.bumps.toml"]
design = "designs/rce_top_eco3.json"
patience = 3

# the slice's views (CI points them at the stand-in made from the placed slice)
[vars]
slice = "build/rce_slice"

[[mode]]
name = "func"
sdc = ["constraints/rce_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rce_top.shift.sdc"]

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

[[macro]]
name = "rce_slice"
lef = "$slice/rce_slice.lef"
gds = "$slice/final.gds"
lib = { slow = "$slice/rce_slice_slow.lib", typical = "$slice/rce_slice_typical.lib", fast = "$slice/rce_slice_fast.lib" }

# the patched RTL synthesized anew, against which the ECO'd netlist is proved
[files]
synth = "build/rce_top_eco3/synth.v"
def = "build/rce_top_eco3/final.def"
gds = "build/rce_top_eco3/final.gds"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]",
  "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]"]
reason = "the AXI port ignores address bits 1:0 and wdata[29:24]"

# The slices' scan inputs are tied low in the RTL and joined to the chains in layout. With scan_en low no
# slice register reads them, which the slice's own equivalence check proves, so they are held low here.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain enters or leaves a slice, added by the stitching after global placement"

[[inserted]]
hold = { scan_en = 0, "g_slice*.u_slice/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and the RTL ties scan_out and the slices' scan inputs low"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each through a two-flop synchronizer in the clk domain"

[power]
workload = "test=workload"

# The ECO starts from the signed-off top of release 1.2. New cells take free sites, and no cell of the start
# moves or goes.
[frozen]
start = "build/rce_top_eco1/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# ECO plan: one cell for the edits and four buffers of the repair on the long flush nets; the six nets that
# the edits touch and the four that the buffers add are routed, and the router moved one more net beside
# them in the partial sign-off run from which the nets goal was set
[[goal]]
figure = "cells_added"
max = 5

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 11
