include = "signoff/vcr_lp.limits.toml"
name = "vcr_lp"
# the power-recovery level: its own RTL files, the bench and constraints of vcr
design = "designs/vcr_lp.json"

# clk and aclk come from one clock generator, aclk at half the rate with its rising edges on clk's
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/vcr_lp/synth/vcr.v"
def = "build/vcr_lp/final/vcr.def"
gds = "build/vcr_lp/final/vcr.gds"

# clock slew is held 5 ps inside the specification's 60 ps at TT, as margin for the macro clock gates
[limits]
clock_slew_ps = 55

# the updated kit raises M1 to M7 capacitance 12%, in rules derived from the kit's own by the flow
[[corner]]
name = "SS"
rcx = "build/vcr_lp/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/vcr_lp/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/vcr_lp/kit/rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["constraints/vcr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vcr_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["model/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan, and scan_out is tied low in the RTL"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "reset of the clk domain, asynchronous at the port, sampled by a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
reason = "reset of the aclk domain, asynchronous at the port, sampled by a two-flop synchronizer"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite response is OKAY"

[[allow]]
what = "unread_input"
names = [
  "s_axi_wstrb",
  "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
  "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]",
  "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]",
  "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]",
  "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
]
reason = "the strobes and the byte offset are ignored, and the only writable register, ERROR, has 9 bits"
