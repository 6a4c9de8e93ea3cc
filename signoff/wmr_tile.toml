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

[[allow]]
what = "unread_input"
names = [
    "tq_data[15]", "tq_data[16]", "tq_data[17]", "tq_data[18]", "tq_data[19]", "tq_data[20]",
    "tq_data[21]", "tq_data[22]", "tq_data[23]", "tq_data[48]", "tq_data[49]", "tq_data[50]",
    "tq_data[51]", "tq_data[52]", "tq_data[53]", "tq_data[54]", "tq_data[55]", "tq_data[56]",
    "tq_data[57]", "tq_data[58]", "tq_data[63]"
]
reason = "reserved bits of the query lane, which the interface specification says are ignored"

[[allow]]
what = "unread_input"
names = ["rg_wdata"]
reason = "tile registers are read-only, so a write is acknowledged and its data ignored"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile resets synchronously and has no reset synchronizer for test mode to bypass"

[power]
from_ns = "window_start_ns"    # the workload's measured window, after loading and warm-up
to_ns = "window_end_ns"
