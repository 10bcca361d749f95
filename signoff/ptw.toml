include = "signoff/ptw.limits.toml"
design = "design.json"

# cfg_clk is divided outside from the source of core_clk with rising edges aligned, and the SDC times the two
# as one synchronous pair, so paths between them are timed paths, not crossings.
related_clocks = [["core_clk", "cfg_clk"]]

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

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_araddr[6]"]
reason = "every burst is aligned to 128 bytes, so the seven low address bits are always zero"

[[allow]]
what = "unread_input"
names = ["m_axi_rresp[0]"]
reason = "only SLVERR and DECERR count as errors, and bit 1 alone tells them from OKAY and EXOKAY"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is not decoded; wstrb selects bytes"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latch between the cfg_clk and core_clk parts of a scan chain, as the test plan requires"
