include = "signoff/wmr_tile.limits.toml"
design = "designs/wmr_tile.json"

[files]
synth = "build/wmr_tile/synth.v"
def = "build/wmr_tile/final.def"
gds = "build/wmr_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wmr_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wmr_tile.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/wmr_tile.sdc"]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.45]         # spine hop register to the tile's input register
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
