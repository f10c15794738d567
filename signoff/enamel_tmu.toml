include = "signoff/enamel_tmu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/backend/orfs/results/asap7/enamel_tmu/base/6_final.odb"
gds = "build/backend/orfs/results/asap7/enamel_tmu/base/6_final.gds"

# macros, with simulation models written for this block
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched into the placed netlist; the RTL ties scan_out low and leaves scan_in unread"
