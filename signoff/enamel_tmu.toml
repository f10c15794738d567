include = "signoff/enamel_tmu.limits.toml"
design = "design.json"

# a flat block of about 60,000 placed cells
patience = 3

# the flow variant signed off: eco after the timing ECO (the default), or base as routed
[vars]
variant = "eco"

[files]
synth = "build/flow/synth.v"
odb = "build/backend/orfs/results/asap7/enamel_tmu/$variant/6_final.odb"
gds = "build/backend/orfs/results/asap7/enamel_tmu/$variant/6_final.gds"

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

# inputs that the interface reserves
[[allow]]
what = "unread_input"
names = [
  "hdr_data[96]", "hdr_data[97]", "hdr_data[98]", "hdr_data[99]", "hdr_data[100]", "hdr_data[101]",
  "hdr_data[102]", "hdr_data[103]", "hdr_data[104]", "hdr_data[105]", "hdr_data[106]",
  "hdr_data[107]", "hdr_data[108]", "hdr_data[109]", "hdr_data[110]", "hdr_data[111]",
  "hdr_data[112]", "hdr_data[113]", "hdr_data[114]", "hdr_data[115]", "hdr_data[116]",
  "hdr_data[117]", "hdr_data[118]", "hdr_data[119]", "hdr_data[120]", "hdr_data[121]",
  "hdr_data[122]", "hdr_data[123]", "hdr_data[124]", "hdr_data[125]", "hdr_data[126]",
  "hdr_data[127]",
  "cmd_data[98]", "cmd_data[99]", "cmd_data[100]", "cmd_data[101]", "cmd_data[102]",
  "cmd_data[103]", "cmd_data[104]", "cmd_data[105]", "cmd_data[106]", "cmd_data[107]",
  "cmd_data[108]", "cmd_data[109]", "cmd_data[110]", "cmd_data[111]", "cmd_data[112]",
  "cmd_data[113]", "cmd_data[114]", "cmd_data[115]", "cmd_data[116]", "cmd_data[117]",
  "cmd_data[118]", "cmd_data[119]", "cmd_data[120]", "cmd_data[121]", "cmd_data[122]",
  "cmd_data[123]", "cmd_data[124]", "cmd_data[125]", "cmd_data[126]", "cmd_data[127]",
  "reg_addr[0]", "reg_addr[1]",
]
reason = "reserved header and command fields and the byte offset of register addresses, which the interface ignores"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched into the placed netlist; the RTL ties scan_out low and leaves scan_in unread"
