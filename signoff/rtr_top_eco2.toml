include = ["signoff/rtr_top_eco2.limits.toml", "signoff/rtr_top.power.toml"]
design = "designs/rtr_top_eco2.json"
patience = 3

# ctl_clk is core_clk divided by two outside the block, edge-aligned with it
related_clocks = [["core_clk", "ctl_clk"]]

[files]
# release 1.2's RTL, synthesized: the equivalence check proves the patched layout against it
synth = "build/flow/rtr_top_eco2/synth/rtr_top.v"
def = "build/flow/rtr_top_eco2/final.def"
gds = "build/flow/rtr_top_eco2/final.gds"

[[macro]]
name = "rtr_tile"
lef = "build/flow/rtr_tile/abstract/rtr_tile.lef"
gds = "build/flow/rtr_tile/final.gds"
lib = { slow = "build/flow/rtr_tile/abstract/rtr_tile.slow.lib", typical = "build/flow/rtr_tile/abstract/rtr_tile.typical.lib", fast = "build/flow/rtr_tile/abstract/rtr_tile.fast.lib" }
report = "build/signoff/rtr_tile/report.json"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["eco/constraints/rtr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/rtr_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# budgets of the ports that the specification leaves to the block: the resets at half of their
# clock's period, and in the functional mode the scan ports, which carry no data there
[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "address bits 1:0 are ignored, every register being a 32-bit word"

[[allow]]
what = "unread_input"
names = ["hdr_in_side[31]"]
reason = "sideband bit 31 is ignored on input; on output it flags an Unsupported Request"

[[allow]]
what = "unread_input"
names = ["fc_event[13]", "fc_event[14]", "fc_event[15]"]
reason = "flow-control event bits 15:13 are zero"

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.588]

[[timing.port]]
name = "ctl_rst_n"
modes = ["func"]
input_ns = [0.0, 1.176]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]

# drivers and loads of the block's ports, chosen in the floorplan section; the clock ports have
# a stronger driver than the data ports
[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ctl_clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# ECO 2 adds FUNC_ENABLE's cells in free sites of ECO 1's routed top and routes their nets with
# every other net held. No start cell moves, and the mesh on M8 and M9 stays.
[frozen]
start = "build/flow/rtr_top_eco1/final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
# The fill that the new cells take the place of is not counted as a placement change (an
# exception for it matched nothing in a trial run, eco2-try1), so only the new sinks and gates
# of the ctl_clk tree are listed.
except = ["u_regs.g_pf*.u_enable.*"]
reason = "FUNC_ENABLE's twelve flops and four clock gates join the ctl_clk tree as new sinks and gates"
