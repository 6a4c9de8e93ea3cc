=============================
musoma-wmr integration notes
=============================

The engine is a hard block of 532.224 x 397.440 um on ASAP7 (placed
engine, first run), and the chip carries four copies. It contains six
hardened wmr_tile copies around a spine of top logic, with the query,
result, ring and scan ports on the west edge and the load port on the
east edge. The ports and formats are given in the interface
specification, and the design in the design specification. These notes
cover what the chip must provide around the engine.

Clocks
======

=========  ====================  ====================  ===================================
Clock      Functional mode       Shift and capture     Pin on the placed engine, first run
=========  ====================  ====================  ===================================
clk        1.11 GHz (0.9009 ns)  100 MHz (10 ns)       M4, west edge, y = 198.732 um
ring_clk   100 MHz (10 ns)       100 MHz (10 ns)       M6, west edge, y = 181.008 um
=========  ====================  ====================  ===================================

The two clocks are asynchronous, and the engine synchronizes every
crossing itself. Both are timed with 27 ps of setup and 8 ps of hold
uncertainty, which must cover the chip's jitter. The engine builds its
own clock tree from the clk pin, and its insertion delay will come with
the timing views.

Both clocks must run while either reset is asserted, because the logic
behind the reset synchronizers resets synchronously.

In functional operation scan_en and test_mode are held low. In shift both
are high, and in capture scan_en is low and test_mode high. The 27 scan
chains are indexed as in the interface specification, section Engine
ports.

Resets
======

Both resets are active low and can be asserted and released in any phase
of either clock, because each is synchronized inside the engine.

==========  ==========================================  ===============================
Reset       Minimum length                              Reset with it outside the engine
==========  ==========================================  ===============================
rst_n       16 rising clk edges and 8 rising ring_clk   Load source
            edges while low
ring_rst_n  8 rising ring_clk edges while low           Ring master
==========  ==========================================  ===============================

These lengths are derived in the design specification, section Resets.
At power-up both resets must be asserted. The load source must start
again with a header after rst_n, because the engine takes the first beat
after a core reset as a header. Queries accepted before a core reset get
no result, so the query source must drop their tags. After rst_n every
tile is unloaded and must be loaded in full again, because reset does
not clear the memories. When each ready output rises again is given in
the interface specification, section Resets at the ports.

Port budgets
============

A budget is the delay that the chip may use outside the engine, counted
from the mean clock arrival at the engine's port registers. The
constraints apply it as the external input or output delay.

================================================  ===============  ============  ============
Ports                                             Mode             Input         Output
================================================  ===============  ============  ============
q_tvalid, q_tdata, q_tready                       func             450 ps        450 ps
r_tready, r_tvalid, r_tdata                       func             450 ps        450 ps
ld_tvalid, ld_tdata, ld_tlast, ld_tready          func             400 ps        400 ps
rst_n, scan_en, test_mode                         func             450 ps
ring_rst_n, ring_in_*, ring_out_*                 every mode       4.0 ns        4.0 ns
every port (40% of the 10 ns period)              shift, capture   4.0 ns        4.0 ns
================================================  ===============  ============  ============

r_tready is not registered at its pin, so it must arrive within its
450 ps like a registered input, and the engine uses the rest of the
period to reach the collector. The path from rst_n to q_tready and
ld_tready, and from ring_rst_n to ring_in_ready, takes at most 450 ps
inside the engine.

Outline and pins
================

The engine's pins are placed by the pin placer on M4 alone, one track
apart, and the routed engine (run engine-3) has them as below. The
engine abstract of a routed engine gives the exact order.

=========  =====  ===========  =========================  ================================
Edge       Pins   Layers       y range                    Ports
=========  =====  ===========  =========================  ================================
West       675    M4           173.8 to 223.6 um          Queries, results, ring, scan,
                                                          test, clocks and resets
East       67     M4           195.9 to 204.6 um          Loader
=========  =====  ===========  =========================  ================================

The supply pins are on M9 (see Power).

Tile abstract and pin order
---------------------------

The tile abstract describes wmr_tile as a 172.80 um square. It blocks M1
to M5 over the whole tile and M6 outside the three reserved bands, and its
VDD and VSS pins are horizontal M6 straps between the bands. So far the
abstract has been written only from the placed tile, first run. The pin
positions are fixed by the floorplan stage, so routing does not move
them.

The 287 signal pins lie on M5 along the south edge (y = 0), each 0.024 um
wide and 0.192 um deep, with centres 0.528 um apart from x = 13.020 um to
x = 164.028 um. Every bus runs with bit 0 furthest west, and ports of one
group are in alphabetical order.

====================================================  =====  =====================
Pins, from west to east                               Count  Centre x (um)
====================================================  =====  =====================
scan_en, test_mode, scan_in[0], scan_out[0]           4      13.020 to 14.604
tq_credit, tq_data[0] to tq_data[63], tq_valid        66     15.132 to 49.452
scan_in[1], scan_out[1]                               2      49.980 to 50.508
tr_credit, tr_data[0] to tr_data[63], tr_valid        66     51.036 to 85.356
rst_n                                                 1      85.884
clk                                                   1      86.412
scan_in[2], scan_out[2]                               2      86.940 to 87.468
rg_ack, rg_addr, rg_rdata, rg_valid, rg_wdata,        75     87.996 to 127.068
rg_write
scan_in[3], scan_out[3]                               2      127.596 to 128.124
tl_credit, tl_data[0] to tl_data[63], tl_header,      68     128.652 to 164.028
tl_last, tl_valid
====================================================  =====  =====================

In the engine the tiles of the north row (0, 2 and 4) are placed unrotated
and those of the south row (1, 3 and 5) mirrored about the x axis, so
every tile's pins face the spine in the same west-to-east order. The
columns start at x = 0, 179.712 and 359.424 um. The south row spans
y = 0 to 172.80 um and the north row y = 224.64 to 397.44 um.

Reserved M6 bands
=================

The engine leaves M6 empty in six horizontal bands for the chip's buses
between engines. Each band runs across the whole width (x = 0 to
532.224 um), channels included, and is one ninth of a tile high.

==========================  =================
Tile row                    Band y range (um)
==========================  =================
South (tiles 1, 3 and 5)    19.20 to 38.40
South (tiles 1, 3 and 5)    76.80 to 96.00
South (tiles 1, 3 and 5)    134.40 to 153.60
North (tiles 0, 2 and 4)    243.84 to 263.04
North (tiles 0, 2 and 4)    301.44 to 320.64
North (tiles 0, 2 and 4)    359.04 to 378.24
==========================  =================

The chip may route its own wires over the engine on M6 only inside these
bands. Outside them the engine uses M6 for its own routing and straps.

Power
=====

The engine's VDD and VSS pins are vertical M9 straps, 1.6 um wide, that
run over the whole height of the engine. Each net has 25 of them, 21.6 um
apart. The chip's grid must connect to every strap.

The static IR-drop limit of 3% (18.9 mV at 0.63 V) is shared inside the
engine. The engine's own grid takes 1.5% from its M9 pins down to the
tiles' M6 pins, and each tile takes 1.5% below them. The engine's share
is measured from an ideal supply at its M9 pins, so the drop in the
chip's grid above those pins is outside this budget and must be allowed
for by the chip. The engine's workload power has not been
analysed yet, and the macros' share is given in the design
specification, section Power plan.

Streams
=======

Results leave out of order, and the host matches them by tag. For a query
beat taken in cycle s, a query to a tile in column c gives its result on
r_tvalid in cycle s+61+2c at the earliest, and an error query in
s+13+2c. These figures follow from the cycle rules and latencies of the
design specification without contention or backpressure, and have not
been measured.

Loading a shard
===============

The host computes the whole image of a shard (bit words, running counts,
zero counts and start table) and sends it on the load stream. The
formats are given in the interface specification, section Load stream. A
host must follow this sequence:

1. Send each region as one or more packets. Every packet begins with a
   header that names, in its tile mask, every tile that is to take this
   shard, and ends with a beat that has ld_tlast set. A full image takes
   2,626 data beats (2,048 bit words, 512 counts, 2 zero counts and 64
   start-table beats) plus one header a packet.
2. Set the final bit only in the header of the last packet, and send that
   packet last. It may be a header alone.
3. Read STATUS (address 0x00) of each loaded tile over the ring. The load
   is complete when bit 0 (loaded) is set and bit 1 (loading) is clear.

Once a header reaches a tile, the tile admits no new query until the
TLAST beat of that packet has been consumed, and it takes the header only
when all its queries have finished. Queries to a tile that is being loaded wait in its queues, and
once these are full they hold the query stream for every tile. Queries
admitted between the packets of one image are answered UNLOADED. The
host should therefore load between workloads, or stop sending queries to
the tiles that it loads.

A beat is taken only when every tile named by the packet has room for it,
so a broadcast runs at the pace of its slowest tile. Loads into column 0
(tiles 0 and 1) are the slowest, at about 6,600 cycles for a full image
(design specification, section Latencies and credits). That figure is
derived from the loader credits and has not been measured.

After a core reset in the middle of a load, the host must start again
with a header and reload every tile in full.

Hand-off views
==============

``make layout`` builds, for each level, the GDS (``final.gds``), the netlist
(``final.v``), the parasitics (``final.spef``, one set of extraction rules
serves every corner) and the placed and routed database. The tile's abstract
(``views/wmr_tile.lef``) and its Liberty at the slow, typical and fast
corners (``views/wmr_tile_*.lib``) come from the routed tile, each view in a
session with its corner alone and from constraints without the port driving
cell. ``make engine-views`` writes the engine's own abstract and Liberty in
the same way, with the tile's view of each corner inside. The engine's
models leave out the ready gates' path delays from the reset pins (the
timer writes no exception that names an end point), so those bounds hold
only as the constraints give them. The constraints of both levels are in
``constraints/``.

Not yet delivered
=================

The engine is not signed off, and the following are still missing:

- the shard mirroring revision and its ECO script
