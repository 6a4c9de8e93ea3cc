include = "signoff/wmr_engine.limits.toml"
name = "wmr_engine-fence"
design = "build/fence/design/wmr_engine.json"
patience = 3

# The tile fence revision: its RTL is the fence copy, its netlist that copy's synthesis, and its
# layout a change in metal alone on the mirroring revision's finished layout, made of spare cells
# that the base holds.
[files]
synth = "build/fence/cells/fence/wmr_engine/synth.v"
def = "build/fence/layout/final.def"
gds = "build/fence/layout/final.gds"

[frozen]
start = "build/eco/layout/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]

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

[[allow]]
what = "unread_input"
names = [
    "q_tdata[15]", "q_tdata[16]", "q_tdata[17]", "q_tdata[18]", "q_tdata[19]", "q_tdata[20]",
    "q_tdata[21]", "q_tdata[22]", "q_tdata[23]", "q_tdata[48]", "q_tdata[49]", "q_tdata[50]",
    "q_tdata[51]", "q_tdata[52]", "q_tdata[53]", "q_tdata[54]", "q_tdata[55]", "q_tdata[56]",
    "q_tdata[57]", "q_tdata[58]", "q_tdata[79]", "q_tdata[80]", "q_tdata[81]", "q_tdata[82]",
    "q_tdata[83]", "q_tdata[84]", "q_tdata[85]", "q_tdata[86]", "q_tdata[87]", "q_tdata[112]",
    "q_tdata[113]", "q_tdata[114]", "q_tdata[115]", "q_tdata[116]", "q_tdata[117]", "q_tdata[118]",
    "q_tdata[119]", "q_tdata[120]", "q_tdata[121]", "q_tdata[122]", "q_tdata[143]", "q_tdata[144]",
    "q_tdata[145]", "q_tdata[146]", "q_tdata[147]", "q_tdata[148]", "q_tdata[149]", "q_tdata[150]",
    "q_tdata[151]", "q_tdata[176]", "q_tdata[177]", "q_tdata[178]", "q_tdata[179]", "q_tdata[180]",
    "q_tdata[181]", "q_tdata[182]", "q_tdata[183]", "q_tdata[184]", "q_tdata[185]", "q_tdata[186]",
    "q_tdata[207]", "q_tdata[208]", "q_tdata[209]", "q_tdata[210]", "q_tdata[211]", "q_tdata[212]",
    "q_tdata[213]", "q_tdata[214]", "q_tdata[215]", "q_tdata[240]", "q_tdata[241]", "q_tdata[242]",
    "q_tdata[243]", "q_tdata[244]", "q_tdata[245]", "q_tdata[246]", "q_tdata[247]", "q_tdata[248]",
    "q_tdata[249]", "q_tdata[250]"
]
reason = "reserved bits of each query lane, which the interface specification says are ignored"

[[allow]]
what = "constant_output"
names = [
    "r_tdata[15]", "r_tdata[16]", "r_tdata[17]", "r_tdata[18]", "r_tdata[19]", "r_tdata[20]",
    "r_tdata[21]", "r_tdata[22]", "r_tdata[23]", "r_tdata[51]", "r_tdata[52]", "r_tdata[53]",
    "r_tdata[54]", "r_tdata[55]", "r_tdata[56]", "r_tdata[57]", "r_tdata[58]", "r_tdata[79]",
    "r_tdata[80]", "r_tdata[81]", "r_tdata[82]", "r_tdata[83]", "r_tdata[84]", "r_tdata[85]",
    "r_tdata[86]", "r_tdata[87]", "r_tdata[115]", "r_tdata[116]", "r_tdata[117]", "r_tdata[118]",
    "r_tdata[119]", "r_tdata[120]", "r_tdata[121]", "r_tdata[122]", "r_tdata[143]", "r_tdata[144]",
    "r_tdata[145]", "r_tdata[146]", "r_tdata[147]", "r_tdata[148]", "r_tdata[149]", "r_tdata[150]",
    "r_tdata[151]", "r_tdata[179]", "r_tdata[180]", "r_tdata[181]", "r_tdata[182]", "r_tdata[183]",
    "r_tdata[184]", "r_tdata[185]", "r_tdata[186]", "r_tdata[207]", "r_tdata[208]", "r_tdata[209]",
    "r_tdata[210]", "r_tdata[211]", "r_tdata[212]", "r_tdata[213]", "r_tdata[214]", "r_tdata[215]",
    "r_tdata[243]", "r_tdata[244]", "r_tdata[245]", "r_tdata[246]", "r_tdata[247]", "r_tdata[248]",
    "r_tdata[249]", "r_tdata[250]"
]
reason = "zero fields of each result lane, as the interface specification gives the format"

[[crossing]]
scheme = "synchroniser"
from = ["g_ring_column[*].u_ring_node.req", "g_ring_column[*].u_ring_node.ack", "u_ring_node_top.req", "u_ring_node_top.ack"]
reason = "four-phase handshake of each ring node; request and acknowledge each enter a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["g_ring_column[*].u_ring_node.held_target", "g_ring_column[*].u_ring_node.held_address", "g_ring_column[*].u_ring_node.held_write", "g_ring_column[*].u_ring_node.g_write.held_wdata", "u_ring_node_top.held_target", "u_ring_node_top.held_address", "u_ring_node_top.held_write", "u_ring_node_top.g_write.held_wdata"]
reason = "the ring side holds the access fields from before it raises the request until the acknowledge returns, and the core side loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["spare_16_flop_1", "spare_17_flop_0", "spare_17_flop_1"]
reason = "the top ring node's held write data bits 5:3, which the metal change holds in these spare ring_clk flops: the ring side holds them from before it raises the request until the acknowledge returns, and the core side's spare flops load them only on the synchronized request, through the node's own load select"

[[crossing]]
scheme = "qualified"
from = ["g_ring_column[*].u_ring_node.rdata", "u_ring_node_top.rdata"]
reason = "the core side holds the read data from before it raises the acknowledge until the request falls, and the ring side loads it only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first", "u_core_reset_sync.second", "u_core_reset_ring_sync.first", "u_core_reset_ring_sync.second", "core_reset_ring_stage"]
reason = "the core reset asserts its synchronizers asynchronously in both domains and is released through them"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.first", "u_ring_reset_sync.second"]
reason = "the ring reset asserts its synchronizer asynchronously and is released through it"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_n", "ring_rst_n"]
reason = "in capture mode test_mode passes the raw resets around their synchronizers, and the tester holds them still around the capture edge"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
reason = "the tiles' scan inputs are read only while scan_en shifts the chains, and are held still in the other modes"

[power]
from_ns = "window_start_ns"    # the workload's measured window, after loading and warm-up
to_ns = "window_end_ns"

[[goal]]
figure = "fence_cells_added"     # a change in metal alone
value = "cells_added"
max = 0

[[goal]]
figure = "fence_cells_removed"
value = "cells_removed"
max = 0

[[goal]]
figure = "fence_cells_moved"
value = "cells_moved"
max = 0

[[goal]]
figure = "fence_cells_resized"
value = "cells_resized"
max = 0

[[goal]]
figure = "fence_nets_rerouted"
value = "nets_rerouted"
