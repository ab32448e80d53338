# ============================================================================
# dambulla_lmse.toml : sign-off configuration of the block
# ============================================================================

include = ["signoff/dambulla_lmse.limits.toml", "signoff/dambulla_lmse.power.toml"]
design  = "design.json"

# The netlist simulations and extraction of 60,000 cells outlast the
# default time-outs
patience = 3

[files]
synth = "build/dambulla_lmse/synth.v"
odb   = "build/dambulla_lmse/final.odb"
gds   = "build/dambulla_lmse/final.gds"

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
# Power
# ----------------------------------------------------------------------------

# The static IR limit of 3% per rail is 19 mV at 0.63 V, the SS corner of
# the requirements (block specification, section 9), so the drop is
# analysed with the currents at SS
[power]
corner = "SS"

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
# Hand-off views
# ----------------------------------------------------------------------------

# make views-commit copies the small views into views/, and they must equal
# those that make views builds from the final database
[[rebuilt]]
committed = "views/dambulla_lmse.lef"
built     = "build/dambulla_lmse/views/dambulla_lmse.lef"

[[rebuilt]]
committed = "views/dambulla_lmse_*.lib"
built     = "build/dambulla_lmse/views/dambulla_lmse_*.lib"

[[rebuilt]]
committed = "views/dambulla_lmse.*.sdc"
built     = "build/dambulla_lmse/views/dambulla_lmse.*.sdc"

[[rebuilt]]
committed = "views/dambulla_lmse.pins"
built     = "build/dambulla_lmse/views/dambulla_lmse.pins"

[[rebuilt]]
committed = "views/dambulla_lmse.clock"
built     = "build/dambulla_lmse/views/dambulla_lmse.clock"
