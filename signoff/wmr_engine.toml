include = "signoff/wmr_engine.limits.toml"
design = "designs/wmr_engine.json"
patience = 3

[files]
synth = "build/wmr_engine/synth.v"
def = "build/wmr_engine/final.def"
gds = "build/wmr_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wmr_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wmr_engine.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/wmr_engine.sdc"]

[[macro]]
name = "wmr_tile"
lef = "build/wmr_tile/views/wmr_tile.lef"
gds = "build/wmr_tile/final.gds"
lib = { slow = "build/wmr_tile/views/wmr_tile_slow.lib", typical = "build/wmr_tile/views/wmr_tile_typical.lib", fast = "build/wmr_tile/views/wmr_tile_fast.lib" }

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

[power]
from_ns = "window_start_ns"    # the workload's measured window, after loading and warm-up
to_ns = "window_end_ns"
