# ============================================================================
# dambulla_lmse_eco1.toml : sign-off configuration of functional ECO 1
# ============================================================================

include = ["signoff/dambulla_lmse.limits.toml", "signoff/dambulla_lmse.power.toml"]
design  = "eco/eco1/design.json"

# The netlist simulations and extraction of 60,000 cells outlast the
# default time-outs
patience = 3

# The patched RTL's synthesis is the reference of the equivalence proof,
# and the ECO's database and GDS are the layout judged
[files]
synth = "build/dambulla_lmse_eco1/synth.v"
odb   = "build/dambulla_lmse_eco1/final.odb"
gds   = "build/dambulla_lmse_eco1/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dambulla_lmse.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dambulla_lmse.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's fakeram models OR each write into the old word, and its
# fakeregfile models have other ports than the LEF, so all four use ours.
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { dft_scan_en = 0 }
ports  = ["dft_scan_in*", "dft_scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by placement after synthesis"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_awlen[7]", "axi_awlen[6]", "axi_awlen[5]", "axi_awlen[4]",
          "axi_arlen[7]", "axi_arlen[6]", "axi_arlen[5]", "axi_arlen[4]"]
reason = "AXI4 length field is 8 bits wide and bursts hold at most 16 beats"

[[allow]]
what   = "constant_output"
names  = ["axi_awaddr[4]", "axi_awaddr[3]", "axi_awaddr[2]", "axi_awaddr[1]", "axi_awaddr[0]",
          "axi_araddr[4]", "axi_araddr[3]", "axi_araddr[2]", "axi_araddr[1]", "axi_araddr[0]"]
reason = "every burst starts on a 32-byte beat, so the low five address bits are zero"


# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The ECO starts from release 1.0's final database and adds gates on its
# nets, so nothing of the start may move or go, and the tree stays as it was
[frozen]
start  = "build/dambulla_lmse/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "functional ECO 1 adds the write guard's gates beside their loads on release 1.0's layout"

# Bounds on the change: 80 gates, each with a new output net, reading 82
# nets of the start (status bit 0 among them, which also hands two loads
# to the guard), so 162 nets are routed again. A held net that the check
# after routing finds beside them is routed with them in the next round;
# the bound allows one such net for each new gate, 242 in all.
[[goal]]
figure = "cells_added"
max    = 80

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 242

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The abutment and the pin order must stay as release 1.0's, so the LEF
# and the pin file are compared with release 1.0's committed views. The
# timing models, stand-alone constraints and clock report follow the
# extraction of the changed layout (the new wires couple to their
# neighbours, and the clock report's figures moved by up to 1.3 ps), so
# ECO 1 keeps its own in views/eco1, made by make eco1-views-commit.
[[rebuilt]]
committed = "views/dambulla_lmse.lef"
built     = "build/dambulla_lmse_eco1/views/dambulla_lmse.lef"

[[rebuilt]]
committed = "views/dambulla_lmse.pins"
built     = "build/dambulla_lmse_eco1/views/dambulla_lmse.pins"

[[rebuilt]]
committed = "views/eco1/dambulla_lmse_*.lib"
built     = "build/dambulla_lmse_eco1/views/dambulla_lmse_*.lib"

[[rebuilt]]
committed = "views/eco1/dambulla_lmse.*.sdc"
built     = "build/dambulla_lmse_eco1/views/dambulla_lmse.*.sdc"

[[rebuilt]]
committed = "views/eco1/dambulla_lmse.clock"
built     = "build/dambulla_lmse_eco1/views/dambulla_lmse.clock"
