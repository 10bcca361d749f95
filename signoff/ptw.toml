include = "signoff/ptw.limits.toml"
design = "design.json"

# DEF that the layout checks read
[vars]
layout = "build/ptw/6_final.def"

[files]
synth = "build/ptw/1_synth.v"
def = "$layout"
gds = "build/ptw/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ptw_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptw_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst"]
reason = "the read master issues only 8-beat INCR bursts of 16 bytes, so length, size and burst type are fixed"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "the register port answers every access with OKAY, unmapped addresses included"
