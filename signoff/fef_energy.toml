# Sign-off configuration of the group-energy revision
include = ["signoff/fef.limits.toml", "signoff/fef.power.toml"]
design = "eco/energy/design.json"

# The revision's flow folder and the base's; -D flow=DIR or -D base=DIR judges layouts built
# elsewhere.
[vars]
flow = "build/energy/flow"
base = "build/flow"

[files]
synth = "$flow/synth/fef_top.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# The layout reads a copy of the kit's abstract with an antenna gate area on each input pin,
# written by make, so that antenna repair protects the nets into the macros.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "$flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/fef.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fef.sdc"]

# Frozen from the base
# The outline, the pins and their order, and the met5 straps with the via4 cuts under them must
# equal the base's final layout. Signals stop at met4, so these two layers hold only the grid.
# The table can't hold the met4 straps, which share their layer with signal wires, nor the macros
# apart from the standard cells, which are placed anew. The via4 cuts on the macros' met4 rings
# catch a macro moved along a strap or onto other straps, but not a shift across the straps
# smaller than their pitch. The floorplan stage reads the macros' places from the base's DEF and
# stops when one is left unplaced, and no later stage moves them.
[frozen]
start = "$base/final.def"
keep = ["outline", "pins", "pin_order"]
layers = ["met5", "via4"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan ports stand in the RTL from the start, and the chains are stitched by location after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer on its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_aresetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so that the tester drives the resets directly"

# Scan shift budgets
# The specification gives port budgets for func only. In shift every port is timed against the
# 40 ns tester clock with a quarter of the period outside the block.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan port budgets in func
# The tester ignores the scan ports outside shift, so they keep half the core period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[allow]]
what = "constant_output"
names = ["out_data[48]", "out_data[49]", "out_data[50]", "out_data[51]", "out_data[52]", "out_data[53]", "out_data[54]", "out_data[55]", "out_data[56]", "out_data[57]", "out_data[58]", "out_data[59]", "out_data[60]", "out_data[61]", "out_data[62]", "out_data[63]"]
reason = "bits 63 to 48 of the output record are reserved and sent as zero (interface, Stored and output records)"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is a 32-bit word at a word address, so the two low address bits select nothing (interface, Register map)"

[[coverage.exclude]]
module = "fef_axi_regs"
text = ["state <= s_axi_arvalid ? WAIT_CORE : IDLE;", "state <= (s_axi_awvalid && s_axi_wvalid) ? WAIT_CORE : IDLE;"]
reason = "an AXI master holds a valid high until its transfer, so the slave never finds it low in the cycle after it raised ready"

[[coverage.exclude]]
module = "fef_axi_regs"
text = ["default: begin"]
reason = "no input leads to the three state codes that the state type leaves unused"
