include = ["signoff/rtr_tile_f256.limits.toml", "signoff/rtr_tile_f256.power.toml"]
design = "designs/rtr_tile_f256.json"

[files]
synth = "build/flow/rtr_tile_f256/synth/rtr_tile_f256.v"
def = "build/flow/rtr_tile_f256/final.def"
gds = "build/flow/rtr_tile_f256/final.gds"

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
sdc = ["constraints/rtr_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtr_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# port budgets of the tile, derived from the top's spine timing in the floorplan section; the
# clock port has a stronger driver than the data ports
[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

# shift mode: scan ports and the functional ports against the 10 ns clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2
