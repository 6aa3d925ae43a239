include = "signoff/bromyard_tq.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth.v"
odb = "build/final.odb"
gds = "build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties scan_out low"

# reserved and ignored inputs of the interface specification
[[allow]]
what = "unread_input"
names = ["res_desc[4]", "res_desc[5]", "res_desc[6]", "res_desc[7]", "res_desc[16]", "res_desc[17]", "res_desc[18]",
  "res_desc[19]", "res_desc[20]", "res_desc[21]", "res_desc[22]", "res_desc[23]", "res_desc[24]", "res_desc[25]",
  "res_desc[26]", "res_desc[27]", "res_desc[28]", "res_desc[29]", "res_desc[30]", "res_desc[31]"]
reason = "reserved descriptor bits, which the lane ignores"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb"]
reason = "every register access is a whole aligned word, so the byte address bits and strobes are ignored"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the responses are OKAY or SLVERR, whose low bit is 0"
