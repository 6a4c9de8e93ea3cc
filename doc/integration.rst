=============================
musoma-wmr integration notes
=============================

The engine is a hard block of 532.224 x 397.440 um on ASAP7, and the chip
carries four copies. It contains six hardened wmr_tile copies around a
horizontal spine of top logic, with the query, result, ring, scan, test,
clock and reset pins on the west edge and the load pins on the east edge.
The ports and formats are given in the interface specification, and the
design in the design specification. These notes cover what the chip must
provide around the engine.

The figures below come from the routed layouts of runs tile-6 and engine-6
unless another run is named. The engine's timing views were made by
``make engine-views`` from copies of those two runs' databases.

Hand-off set
============

``make handoff`` copies the flow's results for the base revision into
``build/handoff/base``, those of the mirroring revision into
``build/handoff/mirroring``, those of the fence revision into
``build/handoff/fence`` and the tile's into ``build/handoff/tile``. The
tile is frozen, so its folder serves every revision. Each folder has a
README that lists its files with their sizes and checksums, the runs and
databases that they come from and the commit of the checkout.

==========  ==============================================================
Folder      Files
==========  ==============================================================
base        Engine GDS with the tile merged into its six copies, abstract,
            Liberty at SS, TT and FF, netlist, SPEF, pin table, and plain
            SDC for the func, shift and capture modes at each corner
tile        Tile GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF,
            pin table, and plain SDC for the three modes at each corner
mirroring   The same files for the ECO engine, and in ``eco/`` the
            change's patches, tests and make rules with the ECO stage's
            layout scripts
fence       The same files for the fence engine, and in ``eco/`` the fence
            change's patches, tests and make rules with the fence stage's
            layout scripts
==========  ==============================================================

The kit has one set of extraction rules, so there is one RC corner and
one SPEF serves the SS, TT and FF timing models alike. The SRAM macros
have typical timing only, which every corner reads with a 10% derate, and
every figure of a path through them is an estimate. The kit has no GDS of
the SRAM macros, so their cells in every GDS file are empty.

Each timing model comes from the finished layout in a session with its
corner alone, from constraints without the port driving cell, so the
chip's own drivers are timed directly. The models leave out the bounds
from the reset pins through the ready gates, because the timer writes no
model arc for a path bound that names an end point. Those bounds hold only
as the constraints give them.

Constraints
-----------

Each folder holds plain SDC for every mode (func, shift and capture) at every corner (slow,
typical and fast). There are four levels: the tile and the base, mirroring and fence engines.
The files are named after the design, the mode and the corner, for example
``wmr_engine_func_slow.sdc``. A file holds plain commands only: the clocks, their uncertainty,
the derates, the mode's case analysis, the port drivers and loads, every port delay, the reset
and crossing bounds as numbers, and each exception with the comment that gives its reason. It
sources nothing and reads no variable, so any timer that reads SDC can use it.

The files are written by ``scripts/plain_sdc.py`` from a timing session of the routed layout at
that corner alone, which reads the project's constraints as sign-off reads them and records
every constraint as the session resolved it. The port budgets count from the clock pin of one
named register, the one whose latency was nearest the mean of its clock in that session, so they
follow the built tree wherever the clocks are propagated. A corner needs its own file because
that register differs between corners, and the clock path that it shares with each port
register moves the port slacks by 5 to 6 ps (a first trial of run handoff-2 with one file a
mode). The files of one mode differ between corners only
in that register and in the reset bounds, which count its arrival.

A chip flow reads, for each mode and corner it times, the netlist, the SPEF, the kit's Liberty
of that corner (and for the engine the tile's timing model of that corner) and then the SDC of
that mode and corner. ``make handoff-check`` does exactly that in a fresh timing session for
every level (tile, base, mirroring and fence), mode and corner, and compares it with a session
on the project's own constraints. Run handoff-2 found every end point's setup and hold slack
equal within 0.001 ps in all 27 cases of the tile, base and mirroring levels
(``runs/handoff.rst``). The fence level was added later and was not part of that run.

Outline and pins
================

The engine's signal pins are on M4 alone, each 0.024 um wide and
0.084 um deep at the die edge, and at least one track (0.048 um) apart.

=====  =====  =====  =======================  ==============================
Edge   Pins   Layer  Centre y (um)            Ports
=====  =====  =====  =======================  ==============================
West   675    M4     173.820 to 223.596       Queries, results, ring, scan,
                                              test, clocks and resets
East   67     M4     195.900 to 204.636       Loader
=====  =====  =====  =======================  ==============================

The pin placer orders the pins by the logic behind them, so the buses are
interleaved. Most of the west edge carries q_tdata and r_tdata bits in
turn, and the scan pins stand at both ends of it. The engine's pin table
in the hand-off set and its abstract give every position. The clock,
reset and test pins are these:

==========  =====  =============
Pin         Layer  Centre y (um)
==========  =====  =============
clk         M4     198.732
scan_en     M4     198.876
test_mode   M4     204.972
rst_n       M4     211.836
ring_rst_n  M4     216.348
ring_clk    M4     218.940
==========  =====  =============

The engine's supply pins are described under Power.

Tile abstract and pin order
---------------------------

The tile abstract describes wmr_tile as a 172.80 um square. It blocks M1
to M5 over the whole tile and M6 outside the three reserved bands. Its
VDD and VSS pins are 22 horizontal M6 straps a net between the bands,
each cut into pieces around the tile's M5 straps of its net, because the
engine's grid analysis loads a block's current at the middle of each pin
shape. The metal is unchanged by the cuts.

The 287 signal pins lie on M5 along the south edge (y = 0), each 0.024 um
wide and 0.192 um deep, with centres 0.528 um apart from x = 13.020 um to
x = 164.028 um. Every bus runs with bit 0 furthest west, and ports of one
group are in alphabetical order. The tile's pin table in the hand-off set
lists every pin, and its groups are these:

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
y = 0 to 172.80 um and the north row y = 224.64 to 397.44 um, which
leaves a spine of 51.84 um.

Power
=====

The engine's supply pins that the chip connects to are vertical M9
straps, 1.6 um wide, over the whole height of the engine. Each net has 25
of them, 21.6 um apart, with centres from x = 6.6 to 525.0 um for VDD and
from x = 4.0 to 522.4 um for VSS. The chip's grid must connect to every
strap. The abstract also shows supply pin shapes at the west and east
edges, where the engine's M8 straps (19 a net, 21.6 um apart) and the
spine's M1, M2 and M6 supply wires end.

The static IR-drop limit of 3% (18.9 mV at 0.63 V) is shared between the
levels. The engine's own grid takes 1.5% from its M9 pins down to the
tiles' M6 pins, and each tile takes 1.5% below them. The engine's share
is measured from an ideal supply at its M9 pins, so the drop in the chip's
grid above those pins is outside this budget and must be allowed for by
the chip. In run signoff-3 the engine (engine-6) dropped 0.49% on VDD and
0.41% on VSS, and the tile (tile-6) 1.06% and 1.05%, with 94.03 mW a tile
in the bench's workload window. The engine draws 596.0 mW in that window,
564.2 mW of it in the six tiles and 31.8 mW in the top. The macros' share
is given in the design specification, section Power plan.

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

We read the final DEFs of runs tile-6 and engine-6 for M6 wires inside
these bands and found none at either level. The chip may route its own
wires over the engine on M6 only inside the bands. Outside them the
engine uses M6 for its own routing and straps.

The engine's abstract blocks M6 in strips between these bands and leaves
the six bands open across the whole width, channels included.

Clocks
======

=========  ====================  ====================  ====================
Clock      Functional mode       Shift and capture     Pin
=========  ====================  ====================  ====================
clk        1.11 GHz (0.9009 ns)  100 MHz (10 ns)       M4, west edge
ring_clk   100 MHz (10 ns)       100 MHz (10 ns)       M4, west edge
=========  ====================  ====================  ====================

The two clocks are asynchronous, and the engine synchronizes every
crossing itself. Both are timed with 27 ps of setup and 8 ps of hold
uncertainty, which must cover the chip's jitter.

In functional mode clk may run at any frequency from 8/3 of ring_clk's
up to 1.11 GHz, and every rule of the interface specification holds.

The engine builds its own clock tree from each clock pin. Its timing
views give the insertion delay as clock tree paths from the pin to the
registers of the top. The table gives them for a rising edge with a 20 ps
transition at the pin. The minimum carries the early derate of 5% and the
maximum the late one.

=======  =====================  =====================
Corner   clk (ps)               ring_clk (ps)
=======  =====================  =====================
SS       379.1 to 457.2         248.9 to 262.9
TT       286.5 to 350.0         192.4 to 203.8
FF       233.7 to 288.5         159.6 to 169.7
=======  =====================  =====================

The tiles' clock pins are reached earlier (206.6 ps at SS at the earliest
tile), because the tile's own tree adds 158.0 to 203.3 ps at SS before its
registers (tile's slow view). Every port arc of the engine's views already
contains the insertion, so the chip's tree takes the clk and ring_clk pins
as macro clock pins with these delays, and the port timing follows from
the arcs.

Both clocks must run while either reset is asserted, because the logic
behind the reset synchronizers resets synchronously.

Scan and test modes
===================

In functional operation scan_en and test_mode are held low. In shift both
are high, and in capture scan_en is low and test_mode high. In test mode
each reset synchronizer passes its raw reset, so the tester controls every
reset directly. Shift runs at 100 MHz on both clocks.

Every chain has its own pair of engine scan ports, and chain index 4k+j
is chain j of tile k. The tile chains pass straight through the engine
from scan_in to scan_out. The chains of runs tile-6 and engine-6 are these:

===========================  ===========  ========  ================================
Chains                       Index        Clock     Flops
===========================  ===========  ========  ================================
0 to 3 of tile k             4k to 4k+3   clk       2,473, 2,474, 2,473 and 2,474
Top                          24 and 25    clk       5,992 each (mirroring 5,995
                                                    and 5,996)
Top                          26           ring_clk  560 (mirroring 563)
===========================  ===========  ========  ================================

Each chain ends on a flop that reset clears, so scan_out is known once
reset has been applied. The six flops of the three reset synchronizers are
the only flops outside the chains.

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
inside the engine. In func mode the scan ports keep their hold checks
only, because scan_en is held low and nothing reads scan_out.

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
when all its queries have finished. Queries to a tile that is being
loaded wait in its queues, and once these are full they hold the query
stream for every tile. Queries admitted between the packets of one image
are answered UNLOADED. The host should therefore load between workloads,
or stop sending queries to the tiles that it loads.

A beat is taken only when every tile named by the packet has room for it,
so a broadcast runs at the pace of its slowest tile. Loads into column 0
(tiles 0 and 1) are the slowest, at about 6,600 cycles for a full image
(design specification, section Latencies and credits). That figure is
derived from the loader credits and has not been measured.

After a core reset in the middle of a load, the host must start again
with a header and reload every tile in full.

Base and mirroring revisions
============================

Both revisions are delivered, because shard mirroring waits on the
approval of its software. The mirroring revision is an ECO on the routed
base engine. It keeps the outline, the pins, the supply grid, the clock
tree and the six tiles, and adds or moves at most 250 cells of the top,
for the pair choice in the dispatcher's fence and a write path in the top
ring node. The streams, their formats,
the port timing and every register but MIRROR are the same in both
revisions (interface specification, section Shard mirroring revision).

The differences seen by the chip are these:

- MIRROR (target 0, address 0x10) holds three pair enables in the
  mirroring revision, for tiles 0 and 1, 2 and 3, and 4 and 5. In the
  base revision it reads zero and ignores writes.
- With MIRROR at zero since the last core reset, the mirroring revision
  behaves cycle for cycle like the base in func mode at every engine
  port, and at the ring ports when ring_clk has the same phase against
  clk in both.
- The new flops join the top's scan chains, so the chain lengths and
  scan_out in shift and capture differ, and test patterns are made for
  each revision.
- Each revision has its own GDS, netlist, parasitics and timing views.
  The tile's files serve both.

Software turns mirroring on as follows:

1. To tell the revisions apart, write 1 to MIRROR, read it back and then
   write the value that it wants. The read gives 1 only in the mirroring
   revision. The probe enables tiles 0 and 1 while it lasts, so it is made
   while those tiles hold the same shard or while no query for them is
   sent.
2. Load both tiles of each pair that is to be enabled with the same
   shard, with both tiles named in the mask of every packet. The engine
   does not check that the two images match.
3. Write MIRROR with the bits of the pairs to enable. Every beat taken at
   q_* after the write's response has been received is routed with the
   new bits.
4. Match results by tile field and tag, as in the base revision. The tile
   field of a query is never changed, and results with one tile field can
   come from both tiles of its pair in any order.

To reload an enabled pair, software either names both tiles in every
packet, and then accepts answers from the old image, UNLOADED and the new
image in any order across the two tiles during the load, or clears the
pair's bit first. After clearing it, software waits for the result of
every query for the pair sent before the write's response, loads both
tiles and sets the bit again. A core reset clears MIRROR, and software
writes it again afterwards. A ring reset leaves MIRROR as it is, and a
write that a ring reset may have dropped is checked by reading MIRROR
back once ring_in_ready has risen again.

The pair choice can hold a beat that the base revision would accept, when
the beat has lanes for both tiles of an enabled pair, or lanes for tile 1
beside lanes for tiles 6 and 7. Such a beat waits until credits return,
as a beat for a full queue does. While both tiles of a pair take a load,
that wait lasts for the whole load, so software should not send such
beats then.

Fence revision
==============

The fence revision is the mirroring revision with a tile fence added as
a change in metal alone. It takes one tile of an enabled pair out of
service while its partner answers the pair's queries, so that the tile can
be reloaded without stopping them, or kept out of use when its memories
fail. The streams, their formats, the port timing and every register but
FENCE are those of the mirroring revision (interface specification,
section Tile fence revision).

The differences seen by the chip are these:

- FENCE (target 0, address 0x11) holds one fence bit per tile in bits 5:0,
  and bits 31:6 read zero. In the base and mirroring revisions FENCE reads
  zero after any write.
- A pair whose MIRROR bit is set and exactly one of whose tiles is fenced
  is split, and every query for a split pair goes to its unfenced tile
  whatever the free counts. With both or neither tile fenced, or with the
  MIRROR bit clear, FENCE changes nothing.
- Queries for tiles 6 and 7 still go to tile 0, which answers them with
  status TILE, even while tile 0 is fenced.
- While no pair is split, every query is routed as in the mirroring
  revision. With FENCE at zero since the last core reset, the fence
  revision behaves cycle for cycle like the mirroring revision in func
  mode at every engine port.
- The top's scan chains hold the flops that the fence uses, so scan_out
  differs in shift and capture, and test patterns are made for this
  revision too.
- The revision has its own GDS, netlist, parasitics and timing views. Its
  outline, pins, supply pins, reserved M6 bands, clock tree and tiles are
  those of the mirroring revision.

Fencing a tile
--------------

A FENCE write takes all six bits at once, so every write carries the bits
of the other pairs as they stand. Software keeps its own copy of FENCE or
reads it before each write. A tile f of pair p, whose partner is tile g,
is fenced and reloaded as follows, with MIRROR bit p set throughout:

1. Tell the revisions apart first. With every MIRROR bit clear, read
   FENCE, write 1 to it, read it again and write back the value of the
   first read. The second read gives 1 only in the fence revision, and the
   probe changes no routing because FENCE acts only on enabled pairs.
2. Write FENCE with bit f set and bit g clear. Every beat taken at q_*
   after the write's response has been received is routed with the new
   bits, so every query for the pair then goes to tile g.
3. Wait for the result of every query with tile field f or g that was
   offered before the write's response was received, and when f is 0 also
   of every such query with tile field 6 or 7. These results show that
   tile f is drained. STATUS alone does not, because its bit 2 sees only
   the contexts, and a query can still wait in the tile's spine queue or
   input buffer.
4. Load tile f with packets whose masks name tile f alone. When f is 0, no
   query for tiles 6 or 7 is sent from step 2 until the load is finished,
   because tile 0 takes them whatever FENCE holds and they would wait
   behind its load. Then read tile f's STATUS, with reads sent after ld_*
   has taken the last beat of the final packet, until a read gives bit 0
   set and bit 1 clear.
5. If tile f now holds the same image as tile g, clear FENCE bit f. The
   pair choice of the mirroring revision then applies again.

If the new image differs from tile g's, step 5 moves the fence instead.
One write sets bit g and clears bit f, so every query offered after its
response has been received is answered from the new image. Tile g is then
drained and reloaded by steps 3 and 4 with the roles swapped, and bit g is
cleared.

The order of the other writes matters in these cases:

- A pair that is enabled while one of its tiles is to stay fenced is
  written FENCE first and MIRROR second, so that its lanes never follow
  the plain pair choice. The fenced tile is then drained as in step 3,
  counting the queries offered before the MIRROR write's response.
- A core reset clears FENCE together with MIRROR. A tile that is kept
  fenced for failed memories is fenced again before its pair is enabled.
- A ring reset leaves FENCE as it is. A FENCE write that a ring reset may
  have dropped is checked by reading FENCE back once ring_in_ready has
  risen again.
- Fencing both tiles of a pair returns it to the plain pair choice, so
  software that needs both tiles out of service stops sending queries for
  the pair. Software does not fence a tile while its partner takes an
  image, because the pair's queries would then wait behind that load.

Metal change
------------

The fence logic is mapped onto spare cells that the base already holds.
The figures below come from a one-off comparison of the final DEF of run
fence-eco-4 (mapping 4e) with the mirroring revision's final DEF, and from
the route stage's list of the nets that it routed again. The comparison is
no committed check; sign-off's frozen check judges the same layers. The
components with their masters, places and orientations, the pins, the
regions, groups, blockages, vias, the supply nets and the header are equal
in the two DEFs. No cell was added, removed, moved or resized, so nothing
below M1 changed and the base layers are those of the mirroring revision.

The route stage routed again the 267 nets whose pins the patch changed,
122 of them new, and the comparison finds no other net whose pins
changed. Six of these are left with a single pin and no wire: five
outputs of mirroring gates that the fence gates stand in for, and the
tie-low net of a spare island whose spares were all taken. The other 261
nets carry new routing on these layers:

=====  =========  =====  ==============
Layer  Nets       Via    Nets with vias
=====  =========  =====  ==============
M2     261        VIA12  261
M3     259        VIA23  259
M4     171        VIA34  171
M5     109        VIA45  109
M6     65         VIA56  65
M7     29         VIA67  29
=====  =========  =====  ==============

No wire was drawn on M1, M8 or M9, and M1 gains only the lower enclosures
of the VIA12 cuts on cell pins. The router also moved pieces of six other
nets beside the new wires, with routing on M2 to M7 and vias from VIA12 to
VIA67. Their pins are unchanged, and they are not in the route stage's
list.

In release 1.2 the metal change is remade as mapping 5k on the rebuilt
base. Sign-off's frozen check counts no cell added, removed, moved or
resized and 316 nets routed again, and finds the base layers, the clock
tree, the ports, pins and outline unchanged (run signoff-11). The DEF
comparison and the table of layers above were made for mapping 4e and
were not made again for 5k.

A tile holds spare cells of its own from release 1.2 on (design
specification, section Spare cells in the tile). They change nothing at
the tile's boundary: its abstract, pins and outline are those of release
1.1, and its timing views were written again from the new layout.

Status
======

Release 1.2 (commit d1dd043) holds the tile, now with spare cells of its
own, and three revisions of the engine. The requirements' rule: "The
design is signed off when one such run gives SIGNOFF PASS at every level
and those scripts pass." Release 1.2 is not signed off, because the own
row engine_top_cells stands open in signoff/pending. One ``make signoff``
with release runs in a clean clone at that commit gave SIGNOFF PASS for
all four: the tile, the base, the mirroring revision and the fence
revision (run release-5). The own cell check, which holds each level to
the requirements' estimate within 20%, fails on the top of every revision:
48,184 cells in the base and 48,373 in the mirroring and fence revisions,
against at most 36,000 (run cells-1). The fence revision's metal change is
mapping 5k, whose spare flops each hold their register's own value, so the
sign-off command's equivalence check pairs them with the synthesised
netlist's registers. In that call the cell check still held the top to a
planned figure and passed; the mirroring revision's floorplan check
failed, its scan chain tracer stopping at 6 buffers on chain 25, and with
a limit of 16 it passed on the same layout (run release-5b). Every other
own check passed in that call. The hand-off sets were built and checked in
run handoff-5.

Release 1.1 (commit e4a902e) got SIGNOFF PASS for the tile, the base and
the mirroring revision; its fence revision passed every check but the
sign-off command's equivalence check (run release-4).

Earlier, release 1.0, built from commit 941d8c1, got SIGNOFF PASS for both
revisions and the tile. One ``make signoff`` with release runs passed in
full in a clean clone at that commit (run signoff-6). Release 1.0.1
(commit 67e0df9) has the same layouts, rebuilt equal in run handoff-2, so
those verdicts stand for it. Its hand-off sets carry the plain SDC
described under Constraints, and were built and checked in run handoff-2.
The engine-level proof that the mirroring revision with MIRROR clear
equals the base gave no answer. Proofs of the changed units and a check of
the top's wiring show it instead (``make eco-composition``, run
eco-composition-1), and the design specification's section Shard mirroring
revision gives their assumptions and what they leave unchecked.
