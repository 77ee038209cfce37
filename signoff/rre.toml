include = "signoff/rre.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/rre.v"
odb = "build/flow/final/rre.odb"
gds = "build/flow/final/rre.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rre_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# The kit's model of the register file has other ports than its LEF and Liberty.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_out is tied low in the RTL"
