include = ["signoff/rtr_top_f256.limits.toml", "signoff/rtr_top_f256.power.toml"]
design = "designs/rtr_top_f256.json"
patience = 3

# ctl_clk is core_clk divided by two outside the block, edge-aligned with it
related_clocks = [["core_clk", "ctl_clk"]]

[files]
synth = "build/flow/rtr_top_f256/synth/rtr_top_f256.v"
def = "build/flow/rtr_top_f256/final.def"
gds = "build/flow/rtr_top_f256/final.gds"

[[macro]]
name = "rtr_tile_f256"
lef = "build/flow/rtr_tile_f256/abstract/rtr_tile_f256.lef"
gds = "build/flow/rtr_tile_f256/final.gds"
lib = { slow = "build/flow/rtr_tile_f256/abstract/rtr_tile_f256.slow.lib", typical = "build/flow/rtr_tile_f256/abstract/rtr_tile_f256.typical.lib", fast = "build/flow/rtr_tile_f256/abstract/rtr_tile_f256.fast.lib" }
report = "build/signoff/rtr_tile_f256/report.json"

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
sdc = ["constraints/rtr_top.func.sdc"]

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
