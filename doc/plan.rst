===============================
musoma-wmr design specification
===============================

musoma-wmr is the wavelet-matrix rank and access engine of the genomic and
log search accelerator, which carries four of them. It answers rank(c, i)
and access(i) over shards of 8-bit symbols (log-token bytes or nucleotide
4-mers). Six identical tiles hold one shard of 16,384 symbols each. A
dispatcher takes up to four queries a cycle from a 256-bit AXI4-Stream, and
a collector returns tagged results, out of order, on a second 256-bit
stream. A 64-bit stream loads the shards, and a register ring on its own
clock reads status and counters. The engine is built on ASAP7 for 1.11 GHz
at the SS corner (0.63 V, 100 C).

Ports, stream formats, registers and the outcome wherever two requests
can meet are given in the interface specification. What the chip must
provide around the engine is given in the integration notes.

Function
========

Wavelet matrix
--------------

A shard S[0..16383] is kept as eight bit levels, with level 0 for the most
significant bit. Level 0 takes the symbols in shard order. B_l[j] is bit
7-l of the j-th symbol in the order of level l, and Z_l is the number of
zeros in B_l. The order of level l+1 is that of level l, stably partitioned
with the zeros first. start[c] is the first position of symbol c in the
order that follows level 7. It is defined for absent symbols too, as the
position where their group would begin.

Each level is stored as 256 words of 64 bits, and bit j of word w is
B_l[64w + j]. count_before[l][w] is the number of ones in B_l[0 .. 64w-1].
The host computes the whole image (bit words, counts, zero counts and the
start table) and the loader writes it.

Level step
----------

A query starts at level 0 with p = i. At each level it reads one word and
one count and forms its next position::

    word   = min(p >> 6, 255)
    offset = p - 64 * word
    ones   = count_before[l][word] + popcount(B_l.word[word] & mask(offset))
    b      = bit 7-l of c                 (rank)
             bit offset of B_l.word[word] (access)
    p'     = b ? Z_l + ones : p - ones

mask(offset) has bits 0 to offset-1 set. The offset is 7 bits wide
because rank accepts p = 16,384. That position is read as word 255 with
offset 64, so all 64 bits of the word are counted and ones is the level's
total. An access position is at most 16,383 at every level, so its offset
stays below 64 and the bit b always exists.

After level 7 the answers are:

- rank(c, i) = (p8 - start[c]) mod 2^15, from 0 to 16,384 for a consistent
  image (a start table that does not match its levels gives a wrapped value
  with status OK)
- access(i) = b_0 b_1 ... b_7, with b_0 as bit 7 of the symbol

Errors
------

A query for tile 6 or 7, for a tile without a complete image, or with a
position out of range is answered with an error status and takes no level
step. The statuses and their order are given in the interface
specification, section Result stream. Queries for tiles 6 and 7 are
charged to tile 0, which answers them at admission.

Tile
====

Memories
--------

Each tile has eight banks. A bank holds one fakeram_256x64 for bit words
and one fakeram7_256x32 for counts, both behind the wmr_bank_memory
wrapper. A tile therefore holds 16 macros and the engine 96.

Word w of level l is kept in bank (w + l) mod 8, at row {l, w[7:3]}. For
one bank and one level the low three bits of w are fixed, so each level
takes 32 rows of every bank and the eight levels fill all 256 rows.
Consecutive words of a level fall in consecutive banks, and the same word
index moves one bank on from each level to the next. The count macro holds
count_before in bits 13:0, with bits 31:14 zero. Fourteen bits suffice
because a count reaches at most 255 x 64 = 16,320.

Every bank pipeline keeps its own copy of Z_0 to Z_7 in 15-bit registers,
and the loader writes all eight copies at once. Stage A then needs nothing
from the hub. The start table (256 entries of 15 bits) is held in
registers in the result port.

The macros come with typical Liberty only, so their timing is derated by
10% and every figure here that rests on it is marked as an estimate. We
simulate them with our own models, because the kit's models OR a write
into the old data and drive X after a cycle without a read.

Contexts
--------

A tile holds CONTEXTS query contexts, 40 by default. The supported range
is 16 to 48, and every size in the tile follows from the parameter. A
context is IDLE (free), REQUEST (one request bit raised to one bank), STEP
(granted and in a bank pipeline) or DONE (result waiting).

The request bits are a one-hot register per context (request[i][7:0]).
The fields (op, tile, tag, symbol, position, level, status and access
bits) sit behind the context's clock gate.

Step pipeline
-------------

Every bank runs the same six-stage step. Cycle g is the grant.

=====  =====  ===========================================================================
Cycle  Stage  Work
=====  =====  ===========================================================================
g      G      Arbitration. The grant is registered, and the winner's request is cleared
              and its state set to STEP.
g+1    X      The winner's row, offset, bit, position, level and op are muxed in the hub
              and registered at the bank.
g+2    M      The address is presented to both macros.
g+3    P      The word is masked and counted, and the access bit and the count are
              registered.
g+4    A      The next position is formed, with Z_l added on a one bit.
g+5    R      The result crosses the return crossbar, and the context is updated at the
              end of the cycle.
=====  =====  ===========================================================================

At the end of g+5 the context takes p', level + 1 and the access bit.
After level 7 it becomes DONE with status OK. Otherwise it returns to
REQUEST with the request bit of its next bank, visible in cycle g+6. A
context therefore requests again exactly six cycles after its grant, and
it never has more than one step in flight.

Cycle rules
-----------

These rules make every bank's grant trace predictable, and the reference
model follows them cycle for cycle. Cycle t is the cycle after clock edge
t, and "at the end of t" means edge t+1. Admission and the result port
both look at the state flops as they are at the start of the cycle.

- **Reset.** The tile registers rst_n at its edge like every other input.
  Its state is cleared at the second clock edge after its rst_n pin falls,
  and it runs again from the second edge after the pin rises.
- **Input.** A query on tq_valid in cycle t is in the tile's input
  register in t+1 and in the 8-entry input buffer in t+2. It can be
  admitted in t+2 at the earliest.
- **Admission.** In cycle t, if the input buffer is not empty, no load
  blocks admission and some context is IDLE, the head query enters the
  lowest-numbered IDLE context, and tq_credit is high in t+1. A good query
  is in REQUEST from t+1, at level 0 and position i, with its request bit
  at bank min(i >> 6, 255) mod 8. An error query is DONE from t+1 with its
  status.
- **Arbitration.** In cycle g, bank k sees request[i][k] of every context.
  The winner is the first requesting context at or after pointer[k],
  counting cyclically over 0 to CONTEXTS-1. At the end of g, grant_valid[k]
  is set, grant_context[k] takes the winner, pointer[k] takes winner + 1
  modulo CONTEXTS, and the winner's request is cleared. Without a request,
  grant_valid[k] is cleared and the pointer stays. The pointers reset to 0.
- **Result port.** In cycle t, if the result credit count is above zero,
  the first DONE context at or after the result pointer (cyclically) is
  picked. At the end of t it becomes IDLE, the pointer takes winner + 1 and
  the count falls by one. The start-table lookup and the subtraction take
  cycle t+1, and the result is on tr_valid and tr_data in t+2. A tr_credit
  pulse at the pin in cycle t raises the count at the end of t+1. The
  result pointer resets to 0 and the count to 16.
- **Reuse.** A context freed in cycle t can be admitted into in t+1 at the
  earliest.
- **Load input.** The 4-entry load buffer has the latency of the input
  buffer, so a beat on tl_valid in cycle t can be consumed in t+2 at the
  earliest. tl_credit is high in the cycle after a beat is consumed.
- **Load.** A header at the head of the load buffer blocks admission from
  that cycle on. The tile takes it in the first cycle that starts with
  every context IDLE. Data beats are then consumed one a cycle as they
  arrive, and admission resumes in the cycle after the TLAST beat is
  consumed. The tile takes every header that reaches it, since it does not
  know its own index. It consumes and drops a data beat that arrives
  outside a packet, and returns its credit like any other beat.

The grant-trace harness reads two registers of instance u_hub in wmr_tile,
whose names and meanings are fixed:

- grant_valid[7:0], where bit k is set when bank k granted in the previous
  cycle
- grant_context[7:0][5:0], the context granted at bank k

Loaded flag
-----------

Each tile has a loaded flag. Reset clears it, and so does every header in
the cycle in which the tile takes it (the top sends a header only to the
tiles that it names). Consuming the TLAST beat of a packet whose header
had the final bit set sets the flag again. A query admitted while the flag
is clear is answered UNLOADED. An image loaded over several packets is
therefore never used before the TLAST beat of its final packet has been
consumed, and a query admitted between its packets gets UNLOADED, not an
answer from a partial image. The host sends the final packet last.

Throughput
----------

A context takes at most one step every six cycles, so a tile offers
CONTEXTS/6 steps a cycle, capped at 8 by its banks. At 40 contexts that is
6.67. On the uniform workload each tile must reach two-thirds of its
ceiling::

    40 / 6 x 2 / 3 = 4.44 steps a cycle = 0.556 queries a cycle per tile
    6 x 0.556      = 3.33 rank queries a cycle per engine

Both streams carry four lanes a beat, so neither limits this rate. With
an admission cycle and a result cycle, a context turns over every
8 x 6 + 2 = 50 cycles without contention, so 40 contexts give at most
6.4 steps a cycle, and bank conflicts take part of the rest. The workload
run gives the figure that counts.

Clock gating
------------

A context's field gate opens on admission, step return, release and
reset. A bank pipeline's gate opens on a valid step, a loader write to
that bank, and reset. Every gate takes scan_en as its test enable. The
request and state bits change on a grant, so they stay on the ungated
clock, and the arbitration loop ends at ordinary flops.

Top
===

Dispatcher and spine queues
---------------------------

The query stream enters at the west end through a pin register and a
two-entry skid buffer (wmr_skid_buffer) behind a registered ready. While
both entries are empty the pin register is the head, so a beat can be
checked in the cycle after it is taken. The ready register is set for the
next cycle when the entries held after this cycle plus the current ready
come to at most one. It thus counts the beat that may still arrive in the
pin register, and the raw valid pin feeds no logic.

The four-wide credit check counts the valid lanes that each tile is
charged (a lane for tile 6 or 7 is charged to tile 0) and accepts the head
beat only if every count is at most that tile's free[t]. The free counters
start at the queue depth, fall on acceptance and rise when the queue
returns a credit. This is a one-cycle loop, so the counters and the check
sit together at the west end, and only the queue storage and its credits
travel along the spine. The design review estimated about 210 ps of margin
in this loop, and 40 to 80 ps more for the mirroring revision.

Each tile has a spine queue beside its column. A queue sends at most one
query a cycle to its tile, over one register hop, while its tile credit
counter is above zero. That counter starts at the tile's credit count and
rises on tq_credit.

Collector
---------

Each tile has a 16-entry result FIFO at the west end. Whenever the output
register is free or being taken, the collector visits the non-empty FIFOs
cyclically from its pointer, takes one result from each of at most four,
and sets the pointer to one past the last tile taken. The pointer resets to
tile 0.

r_tready has no pin register, because the output register must load the
next beat on the edge at which the sink takes the current one. It arrives
late in the cycle, so the result FIFOs (wmr_result_fifo) form their next
pointers and counts ahead, and the pop only selects between them.

Loader front end
----------------

The load stream enters at the east end through the same pin register and
skid buffer as the query stream, followed by a header decoder and a loader
credit counter per tile. A beat is accepted only when every tile that the
current packet names holds a loader credit, and it is then broadcast to
those tiles. The load source is reset with rst_n, so the first beat
accepted after a core reset is always taken as a header.

Register ring
-------------

The ring enters and leaves on the west edge and runs on ring_clk. Its
nodes are the top node (target 0, and the NO_TARGET answer for targets 7
to 15) followed by column nodes 0, 1 and 2, each serving tiles 2c and
2c+1. Every hop is a register, and two more registers bring the packet
back to ring_out. A node that is addressed holds the packet, makes the
access in the core domain over a four-phase handshake (see Crossings) and
forwards the response. A node never raises its request while the
synchronized acknowledge of the previous access is still high. Tiles are
reached from their column node over the core-clock rg port.

Latencies and credits
---------------------

Cycle s is the cycle in which a beat is taken at the engine pins, c is
the tile's column (see Floorplan, Engine), and every hop is one register.

=============================================  ====================
Event                                          Cycle
=============================================  ====================
Query beat taken at q_*                        s
tq_valid at a tile in column c                 s+4+c
Load beat taken at ld_*                        s
tl_valid at a tile in column c                 s+4-c
tr_valid at a tile                             t
Result available to the collector's packing    t+c+3
Result on r_tvalid, without backpressure       t+c+4
=============================================  ====================

Credits return over as many hops as their path sends over. The round trip
runs from a credit being taken to its being usable again, without stalls.

=======================  =====  =======  ============================================  ==========
Credit loop              Hops   Credits  Credit return                                 Round trip
=======================  =====  =======  ============================================  ==========
Dispatcher, spine queue  c+1    16       A queue send in p is usable in p+c+2          2c+4
Spine queue, tile        1      8        tq_credit in u is usable in u+2               6
Tile, result FIFO        c+2    16       A pop in p is tr_credit at the tile in p+c+2  2c+9
Loader, tile             3-c    4        tl_credit in u is usable in u+4-c             10-2c
=======================  =====  =======  ============================================  ==========

The depths follow from these round trips:

- 8 tile credits cover their round trip of six cycles at one query a
  cycle with two to spare, and a tile needs only 0.556 a cycle.
- A spine queue in column 2 needs 8 credits for its round trip and 4 more
  for a full beat to one tile. We round the 12 up to 16, which also absorbs
  bursts while a tile is loading.
- 16 result credits cover the 13 cycles of column 2 at one result a cycle.
- Four loader credits do not cover the round trip of 10 cycles to column
  0, so a load into column 0 runs at about 0.4 beats a cycle, and a full
  image (2,630 beats with headers) takes about 6,600 cycles. We accept
  this because loads happen between workloads, and a deeper buffer would
  cost flops in all six tiles.

Top size
--------

The requirements estimate the top at 30,000 cells. The routed engine of
run engine-5 holds 48,588, so we derive the planned size from the units as
synthesized and from the cells that the layout adds to them.

The engine was synthesized again with every top unit kept as a module of
its own and the flow's settings otherwise (make top-size, on the RTL and
tile views of run engine-5). The tiles are hardened blocks there and are
counted at their own level. Synthesis keeps every register of the RTL
under its name, so the flops of each unit are the same in the flat
netlist. The dispatcher row holds the lane routing, the credit check, the
free counters and the spine output register, and its skid buffer is listed
apart. The collector row holds the packing and the output register, and
the loader row the header decode and the loader credits.

===============================  ====================================  ======  ======
Unit                             Instances                             Cells   Flops
===============================  ====================================  ======  ======
Query skid buffer                u_dispatcher.u_skid                   1,279   537
Dispatcher                       u_dispatcher                          1,088   251
Spine queues                     g_queue[0..5].u_queue                 18,696  4,500
Hops                             29 wmr_hop along the spine            3,076   1,492
Result FIFOs                     u_collector.g_fifo[0..5].u_fifo       16,490  4,500
Collector                        u_collector                           1,173   194
Load skid buffer                 u_loader.u_skid                       500     204
Loader                           u_loader                              335     103
Ring entry                       u_ring_entry                          305     100
Ring nodes                       u_ring_node_top, 3 column nodes       2,176   642
Top registers                    u_top_registers                       9       2
Reset synchronizers              3 wmr_reset_sync                      17      6
Other                            reset stages, ready gates, tie cells  123     19
Sum of the units                                                       45,267  12,550
===============================  ====================================  ======  ======

The units add up to 4,519 cells (11.1%) more than the flat netlist of run
engine-5, which has 40,748 standard cells and the same 12,550 flops. The
cell areas differ by only 1.1% (6,663 against 6,587 um²). The flops that
synthesis may use (DFFHQN) have only an inverted output, and a kept border
must carry the true value.
In the hierarchical run each of the 4,128 entry flops of the spine queues
therefore has an inverter behind it for its hold path. The flat netlist
carries the inverted value from the hop registers through the write muxes
and needs that inverter at only 172 of them. Kept ports also get tie cells
of their own (199 against 73). The plan takes the flat count, because the
layout is built from it.

The layout adds the cells below, counted by instance name and cell in the
routed DEFs against the synthesized netlist. Run engine-5 is the layout
before the hold repair was fixed at its causes (``runs/hold_repair.rst``),
and run hold-6 the layout after. The scan swap rebuilds 12,544 flops as scan
flops in place, with the scan mux inside the cell, so scan adds no cells.

==============================  ================================  ========  ======
Addition                        Made at                           engine-5  hold-6
==============================  ================================  ========  ======
Port buffers                    placement                         560       560
Port hold delay cells           placement                         0         243
Tie cells, one per tied pin     placement                         128       128
Setup repair buffers            placement, global route           4,010     4,017
Electrical repair buffers       placement, global route           399       452
Gates rebuilt by repair         repair after the clock tree       345       916
Synthesized cells removed       placement, repair                 -269      -602
Clock tree buffers              clock tree                        490       712
Hold buffers                    repair after the clock tree,      2,177     43
                                global route
Layout additions                                                  7,840     6,469
==============================  ================================  ========  ======

The base also holds spare cells for changes in metal alone (section Spare
cells), 846 spare cells and 180 tie cells. The planned top size is
therefore::

    40,748 synthesized + 6,469 added by the layout + 1,026 spare and tie cells
    = 48,243 cells

We plan the top at 48,200 cells, the sum rounded to the nearest hundred,
with no margin added. Setup repair and the rebuilt gates give 4,933 of the
additions, and they change from one layout to the next.

The cell check holds each level within 20% of the requirements' estimates:
the tile to 40,000 to 60,000 cells, the top to 24,000 to 36,000, and the
engine, about 330,000, to 264,000 to 396,000. It judges the routed engine,
or the placed one until the engine is routed. The planned top lies 61%
above its estimate, for the reasons above, so the check fails on the top
and the miss stands open in the pending list. The sign-off limits allow
the top 60,000 cells.

Clocks, resets and modes
========================

Clocks
------

========  =========  =========  =======  =======
Clock     Port       func       shift    capture
========  =========  =========  =======  =======
clk       clk        0.9009 ns  10 ns    10 ns
ring_clk  ring_clk   10 ns      10 ns    10 ns
========  =========  =========  =======  =======

The two clocks are asynchronous. Uncertainty is 27 ps for setup and 8 ps
for hold, with 5% OCV derates on cells and nets and 10% on the macros.

Crossings
---------

Every crossing sits behind wmr_sync2 or wmr_reset_sync. A ring node's
request goes into the core domain, and its acknowledge comes back, each
through wmr_sync2. The held address, write bit and write data are loaded
one ring cycle before the request rises and stay stable while it is high.
The read data stays in a core register while the acknowledge is high. Each
is therefore taken only after the synchronized handshake bit.

Each crossing path is bounded by set_max_delay of one clk period that
ignores clock latency, and its hold check is removed. A held field is
loaded no later than its handshake bit rises, and that bit spends at least
one clk period in its synchronizer, so the bound keeps the data ahead.

The three ready outputs are each a register ANDed with the raw reset pin
of their domain, next to the pin (q_tready and ld_tready with rst_n,
ring_in_ready with ring_rst_n). The path from the reset pin is asynchronous
and can only turn the ready off, so it is bounded by set_max_delay with
its reason in the constraints. No multicycle path and no false path within
one clock is planned.

Resets
------

rst_n resets the core domain and ring_rst_n the ring domain. Both are
active low and asserted asynchronously. Inside both levels the resets are
synchronous, except in the reset synchronizers.

- rst_n passes through wmr_reset_sync on clk and then three registered
  stages to the top units and the tile pins, so all of them leave reset
  together. Each stage also takes the synchronizer output directly, so all
  of them enter reset together as well.
- rst_n also passes through a wmr_reset_sync of its own on ring_clk and
  then two more plain ring_clk flops before the ring nodes use it as "core
  in reset". The synchronizer asserts asynchronously, and the plain flops
  make the assertion land on a ring_clk edge, so that no node takes it in
  one flop and misses it in another and loses a response.
- ring_rst_n passes through wmr_reset_sync on ring_clk to the ring logic.
  The ring master outside the engine is reset with ring_rst_n.

While the core-in-reset copy is asserted, every ring node drops its
request, ignores the acknowledge and the read data, and answers an access
to a core register with status CORE_RESET. The copy is released after the
core side and the tiles have left reset.

==============================================  ==========================================
Event                                           Edge
==============================================  ==========================================
Reset asserted at the top units and tile pins   1st clk edge after rst_n falls
Top state cleared                               2nd clk edge after rst_n falls
Tile state cleared                              3rd clk edge after rst_n falls
Reset released at the top units and tile pins   5th clk edge after rst_n rises
Core-in-reset copy released                     4th ring_clk edge after rst_n rises
Reset released at the ring logic                2nd ring_clk edge after ring_rst_n rises
==============================================  ==========================================

================  ====================  ==========================================================
Reset             Minimum length        Outcome
================  ====================  ==========================================================
rst_n alone       16 rising clk edges   Every query, result and credit in the core domain is
                  and 8 rising          dropped, and so is a load packet in progress. Every shard
                  ring_clk edges while  is marked unloaded. The bit words, counts, zero counts and
                  low                   start table are not cleared and are undefined until a full
                                        reload. ANSWERED and STEPS return to zero. The ring keeps
                                        running and answers core registers with CORE_RESET.
ring_rst_n alone  8 rising ring_clk     The ring access in flight is dropped with the ring master.
                  edges while low       The core domain and every core register are unchanged, and
                                        queries and loads go on.
Both              Each its own          Both outcomes. From power-up this brings the engine from
                                        any start state to idle, with every tile unloaded.
================  ====================  ==========================================================

The lengths are derived as follows.

- **rst_n on clk.** The longest registered reset path in the core domain
  runs through two synchronizer edges, three stages and the tile's input
  register, and a clock gate needs one more edge to open on reset. That is
  seven edges, and we round twice that up to 16 clk cycles.
- **rst_n on ring_clk.** The core-in-reset copy reaches node logic at most
  three ring_clk edges after rst_n falls, and the node's request is low at
  the next. The core side must still be in reset then, or it would make an
  access that the ring has already answered with CORE_RESET. Four ring_clk
  cycles are the minimum, and we double them to 8. At 100 MHz this bound
  (80 ns) dominates the clk one.
- **ring_rst_n.** The node's request falls within two ring_clk edges of
  the assertion. The core side sees it after its two synchronizer edges and
  drops its acknowledge, which must be low before the ring side's
  acknowledge synchronizer leaves reset, or a new request could take a
  stale acknowledge. A core access that has already started is always
  completed on the core side, which takes about 15 ns. Both take less than
  three ring_clk cycles, and we round up to 8.

A ready output falls with its reset pin, so no port accepts a transfer
while the logic behind it is in reset. The outcome at each port is given
in the interface specification, section Resets at the ports.

Modes and scan
--------------

The modes are func, shift and capture. scan_en and test_mode are held by
case analysis in each mode (0 and 0 in func, 1 and 1 in shift, 0 and 1 in
capture). In test mode each wmr_reset_sync passes its raw reset, so the
flops behind it can be controlled from the tester.

Scan uses SDFH flops, which have no asynchronous reset, so the RTL resets
synchronously. Chains never mix clocks and never end on the first stage of
a synchronizer. Each tile has four chains on clk, and the top has two on
clk and one on ring_clk. Every chain has its own engine scan port (27 in
all). The chains are stitched by location after the first global
placement, so scan_out is zero in the RTL. Each chain ends on a flop that
reset clears, so that scan_out is known once reset has been applied.

The routed netlists (runs tile-9 and engine-3) hold these chains; the
tile's include its 52 spare flops, 13 a chain:

=========================  ===============  ===============================
Chains                     Clock            Flops
=========================  ===============  ===============================
0 to 3 in each tile        clk              2,486, 2,487, 2,486 and 2,487
24 and 25 (top)            clk              5,992 each
26 (top)                   ring_clk         560
=========================  ===============  ===============================

The six flops of the three reset synchronizers (core, ring, and the core
reset carried into the ring domain) are the only flops outside the chains.
They have an asynchronous clear, which no scan flop of the kit has, and in
test mode their output is bypassed, so the tester controls every reset
directly.

Floorplan
=========

Tile
----

The tile is a square with all of its ports on the south edge, which faces
the spine. The hub (contexts, arbiters and both crossbars) sits in the
middle, because every arbiter sees every context and every bank returns to
any context. The eight banks stand around it in a U, numbered from the
south-west corner (0 and 1 up the west edge, 2 to 5 along the north edge,
6 and 7 down the east edge), so that banks holding consecutive words are
neighbours. The south band of about 15 um holds admission, the start
table, the result port, the loader write path and the register port.

A bank is a slice of its fakeram_256x64 (16.72 x 42 um) mirrored so that
its pins face east, a channel for the step pipeline, and its
fakeram7_256x32 (8.36 x 42 um) unmirrored with its pins facing west. Both
pin edges face the channel. Macros keep R0 or MY only, so their M4 pins
stay on a vertical edge. The channel is 6 um wide, which makes a slice
about 31.1 um wide and four slices 124.4 um along the north edge. The
channel holds the X, M, P and A registers, the popcount and about five
hold buffers on every macro input. The macros' hold time is 50 ps, or
55 ps after the derate, and a buffer gives 13 to 15 ps at the fast corner,
so four or five are needed on each of the 116 inputs of a bank (estimate).

The floorplan stage sizes the outline for 56% utilization (cells, taps
and macros over the core) from the synthesized netlist. It counts the
cells, the growth when every flop becomes a scan flop, 2% for taps and the
macros' 8 x (702.2 + 351.1) = 8,427 um². It adds a core margin of 1.08 um
on each side and rounds the side up to a multiple of 8.64 um, the least
common multiple of the 36, 48 and 64 nm track pitches and the 0.27 um row
height, so that a mirrored copy lands on the same tracks and rows::

    side = sqrt(((A_cells + A_scan) x 1.02 + 8,427 um²) / 0.56) + 2 x 1.08

On the placed tile, first run, synthesis gave 6,563 um² of cells and the
scan flops 718 um² more. The formula then gives 170.4 um, which rounds up
to 172.80 um (20 grid steps), and detail placement reported 55.8%
utilization.

One third of the tile's M6 tracks is kept free for buses that cross the
engine, in three bands of one ninth of the height H each (H/9 to 2H/9,
4H/9 to 5H/9 and 7H/9 to 8H/9). They are symmetric about the middle, so
the mirrored copies keep them at the same place.

The tile's 287 signal and clock ports sit on M5 along the south edge,
0.528 um (11 M5 tracks) apart, from x = 13.020 um to x = 164.028 um on the
placed tile, first run. clk takes the middle track at x = 86.412 um. The
test, query, result and rst_n pins lie west of it and the register and
loader pins east of it, each bus with bit 0 furthest west. The scan pins
of chain j stand near the west end of the j-th quarter of the flops. The
full pin order is given in the integration notes.

Engine
------

Three tiles stand above and three below a horizontal spine of top logic.
Tile k sits in column k >> 1 (0 is west) and row k & 1 (0 is north). The
south row is mirrored about the x axis, so its ports face the spine and
keep their west-to-east order, and tiles 0 and 1, 2 and 3, and 4 and 5
face each other across it. Query, result, ring and scan pins are on the
west edge at the spine, and the loader pins on the east edge.

The spine height is set by the west-edge pins. There are 675 of them (258
for queries, 258 for results, 99 for the ring, 56 for scan and test, and
four clocks and resets). We first placed them on every other M4 and M6
track, which needs 675 / (1 / 0.096 + 1 / 0.128) = 37 um of edge, added
margin for the buses along the spine (about 700 wires at the west end) and
rounded to the grid, which gives 51.84 um. The spine's M6 supply straps
reach the die edge, and the router shorted the M6 pins that stood between
them (run engine-3). The side pins are therefore on M4 alone, one track
(0.048 um) apart, which takes 675 x 0.048 = 32.4 um of the 49.84 um left
between the spine's edges.

Tile corners step by 1.728 um in x (site 0.054 um, M1 and M3 0.036 um,
M5 0.048 um) and by 8.64 um in y, so that every copy keeps its pins and
straps on the engine's tracks. A channel of four x steps stays under the
10 um limit. With T the tile side, g the channel and S the spine, the
placed engine (first run) measures::

    width  = 3T + 2g = 3 x 172.80 + 2 x 6.912 = 532.22 um
    height = 2T + S  = 2 x 172.80 + 51.84    = 397.44 um

The M6 bands over each tile row stay free across the whole width,
channels included.

The dispatcher's registers, and the logic that feeds only them, are held
in a fence at the west end of the spine, from x = 8.64 to 36.29 um over
the spine's height. It held 2,141 cells on the placed engine, first run,
and its spare room is kept for the mirroring change. The collector is not
fenced, and the placer put it near the middle of the spine.

Spare cells
-----------

A late fix to a released engine is made in metal alone, with cells that
the base already holds. The base top therefore carries 30 islands of
spare cells, placed by the flow's spares stage after global placement and
before the clock tree. Each island holds the cells that a small change to
the top's control logic needs (33 islands from release 1.2 on):

===========================  =====================  =========  =======
Kind                         Cell                   An island  In all
===========================  =====================  =========  =======
Scan flop                    SDFHx1                 2          72
Two-input NAND and NOR       NAND2x1, NOR2x1        3 each     198
Two-input AND and OR         AND2x2, OR2x2          1 each     66
AOI21 and OAI21              AOI21x1, OAI21x1       2 each     132
AOI22 and OAI22              AOI22x1, OAI22x1       2 and 1    99
XOR and XNOR                 XOR2x1, XNOR2x1        1 each     66
Multiplexer                  AO22x1                 2          66
Inverter                     INVx1                  3          99
Buffers                      BUFx2, BUFx4           1 and 2    99
Hold delay                   HB3xp67                1          33
Tie low                      TIELOx1                6          198
===========================  =====================  =========  =======

The kit has no two-input multiplexer cell, so AO22 with a spare inverter
on its select stands in for one. In the twelve islands inside the
dispatcher's fence every gate and buffer is SLVT, the threshold of the
credit loop's own gates, because a change there may put one of them into
that loop; elsewhere they are RVT. An SLVT cell has the footprint of its
RVT twin. The flops and the hold delay cells are RVT everywhere. The
first two plans had RVT gates in the fence too, and the fence revision's
one gate in the credit loop then cost about 55 ps there (runs fence-eco-1
and fence-eco-2). The three islands beside the top ring
node have two more scan flops each, on clk, beside their two on ring_clk,
because a change to the ring node's write path needs flops in both
domains. The 930 spare cells and 198 tie cells are about 2.3% of the top's
cells. Release 1.1 had 30 islands (846 spare cells and 180 tie cells),
without the three by the read data registers.

.. image:: pictures/engine_spares.png
   :width: 100%
   :alt: The placed spine with the 33 spare-cell islands highlighted, twelve in the dispatcher's fence at the west end

The islands are placed by this rule:

- twelve inside the dispatcher's fence, in three columns and four rows,
  because the credit check is the logic most likely to change and a
  change there must stay inside the fence to keep the loop short;
- three beside the top registers, three beside the top ring node and
  three beside the ring node's read data registers (rdata), each 8 um
  apart around the unit's mean cell position. The rdata registers stand
  about 200 um from the rest of the node, and without islands of their
  own the fence revision's read logic took gates 35 to 45 um away, which
  cost its read path up to 178 ps (runs/fence_eco.rst, trials 5f and 5g);
- twelve along the rest of the spine, about 44 um apart, alternating
  between its north and south halves, which also give the buffers that a
  signal needs to cross the spine.

The first plan had six islands in the fence and 22 along the spine, with
one BUFx4 each. The fence revision's mapping onto it (run fence-eco-1)
ran out of gates inside the fence and of strong buffers along the spine,
so the later cells came from far islands, and the worst path through the
fence logic missed by 1,245 ps. The mix and the rule above come from that
run.

Every input of a spare cell is tied low through the island's tie cells,
12 inputs a tie cell, and every output is left open. The spare flops take
their clock, scan_en and scan chain like every other flop, so they are
sinks of the clock tree and are stitched into the top's chains. Spare
gates and their tie nets are marked do-not-touch, so that no repair
sizes, buffers or removes them. A spare is named after its island and
kind (spare_07_xor2_0), its tie cells after the island (spare_07_tie_0),
and their nets spare_07_low_0.

Spare cells in the tile
-----------------------

All six tiles share one layout, so a late change inside a tile is made
once, in metal alone, with cells that the tile already holds. The tile
flow's spares stage, after global placement and before the clock tree,
places 26 islands with the same mix an island as the top's:

===========================  =====================  =========  =======
Kind                         Cell                   An island  In all
===========================  =====================  =========  =======
Scan flop on clk             SDFHx1                 2          52
Two-input NAND and NOR       NAND2x1, NOR2x1        3 each     156
Two-input AND and OR         AND2x2, OR2x2          1 each     52
AOI21 and OAI21              AOI21x1, OAI21x1       2 each     104
AOI22 and OAI22              AOI22x1, OAI22x1       2 and 1    78
XOR and XNOR                 XOR2x1, XNOR2x1        1 each     52
Multiplexer                  AO22x1                 2          52
Inverter                     INVx1                  3          78
Buffers                      BUFx2, BUFx4           1 and 2    78
Hold delay                   HB3xp67                1          26
Tie low                      TIELOx1                6          156
===========================  =====================  =========  =======

The 728 spare cells are 1.5% of the tile's other 49,775 placed cells (taps
and macros left out), and with their 156 tie cells they take 96.3 um²,
0.33% of the core. The mix follows what a change inside a tile touches:
a bank's step control or an arbiter's request condition needs a few
two-input gates, AOI and OAI terms for enables, an XOR for a compare and
an AO22 for a select; a new register is a scan flop with an AO22 holding
it through its own output, and a hold delay cell pads its input; and a
signal that must cross the hub needs a strong buffer.

The islands are placed by this rule. Each unit's islands go to the least
crowded spots of a search area beside it, so that they displace as few of
the unit's own cells as possible when they are legalised. Crowding is the
share of a 6 x 6 um window's free area (outside the macros and their
halos) that the globally placed cells fill, plus 0.5% for each micrometre
from the unit's own place, and islands stand at least 14 um apart. The
search areas are:

- for each bank, two islands in its channel between the word and count
  macros, where the step pipeline's X, M, P and A registers and its
  popcount stand, or up to 6 um beyond either end of the channel;
- four by the hub's eight bank arbiters and grant registers, in a band 3
  to 15 um outside the box of their registers, so that none lands inside
  the arbitration loop's placement or in the crossbars that leave it;
- two by the context array, within 20 um of its registers' mean place;
- two by the tile's ring node (the register port) and two by the loader's
  write path, within 12 um of their registers' mean place.

The channels are empty after global placement, so every bank island
stands inside its channel. The arbiters' box is surrounded by the hub's
logic on three sides, so their four islands stand at its free north-west
corner, between the hub and the north banks (run tile-spares-3).

In the sixteen bank islands and the four arbiter islands every gate and
buffer is SLVT, the threshold that a bank's or an arbiter's loop takes;
elsewhere they are RVT, and the flops and hold delay cells are RVT
everywhere. That adds 500 SLVT cells, and the finished tile's SLVT
share is 3.7% of its cells, against the cap of 32% (own layout check of
run release-5). The spare flops take clk at the
tile's clock pin, ahead of every clock gate, and scan_en, so they are
sinks of the clock tree that is then built; the scan stitch threads them
into the tile's four chains by place like every other flop. Inputs are
tied low through the island's tie cells, 12 inputs a tie cell, outputs
are left open, spare gates and tie nets are marked do-not-touch, and the
names follow the top's (spare_07_xor2_0, spare_07_tie_0, spare_07_low_0).

.. image:: pictures/tile_spares.png
   :width: 70%
   :alt: The placed tile with its 26 spare-cell islands highlighted, two in each bank's channel

The tile keeps its outline (172.80 um a side): the floorplan sizes it
from the synthesized netlist before the spares exist. On the finished
tile of run tile-9, cells, taps and macros fill 57.42% of the core with
the spares and their tie cells, and 57.09% without them, against the
floorplan's target of 56%. Release 1.1's tile, without spares, filled
56.88%.

Clock plan
----------

clk enters at the west end of the spine and runs without taps to column
1, where it splits into mirror-image branches to the column 0 and column 2
taps and to the west and east port registers. Every top sink and tile
clock pin thus sees about the same insertion by construction. Each column
tap drives its two tiles' clock pins and that column's spine registers, and
the top's tree allows for the tiles' own insertion delay as their timing
views give it. The port registers must arrive within the sign-off window
around the mean arrival (5% of the period or 30 ps on ASAP7), which a
tapped trunk failed by far in the design review. ring_clk has a small
tree along the ring nodes.

The trunk and branches are BUFx12f (LVT) placed by script on the spine's
centre line, one every 100 um or so: three on the trunk, one on each
branch out to the column 0 and column 2 taps, and one beside the split for
the middle column, so that all three column taps sit equally deep. The
port taps stand at the mean place of the port registers (the registers
that start or end a path at an engine port) and at its mirror image. The
tree builder then grows a tree below each tap. A tile's clock pin carries
its insertion delay in the tile's timing view (161 to 209 ps at SS), so
the builder clocks the tile pins that much before the column's registers.

Taps with few sinks get shallow trees, so the five taps differ by up to
127 ps before they are balanced. Each early tap then gets BUFx4 buffers
ahead of it, as many as bring it nearest the latest tap (one adds about
29 ps at SS), and the latest tap is never moved. On the routed engine
(run engine-3) the taps' mean register arrivals lie within 20 ps of each
other around 515 ps at SS.

Power plan
----------

Tiles have M1 and M2 rails, M5 straps, and M6 straps outside the reserved
bands, with their supply pins on M6. The engine has M1 and M2 rails and
M5 and M6 straps in the spine only. M7 straps of 0.544 um at a pitch of
10.8 um cross the whole engine and take the tiles' M6 pins. M8 and M9
straps of 1.6 um at 21.6 um spread the supply from the engine's supply
pins on M9. The M6 to M7 and M8 to M9 vias have cut pitches of 0.078 and
0.114 um, because the default via arrays break the cut spacing rule. The
macros' M4 supply pins are joined to the tile grid.

The 3% static drop is shared between the levels because their drops add.
The tile takes 1.5% (9.45 mV at 0.63 V) and the engine above the tile pins
the other 1.5%. The macros alone draw 8 x 1.5 mW + 8 x 0.9 mW = 19.2 mW a
tile, or 30.5 mA at 0.63 V. The tile's analysis counts that and its own
workload power. The engine's analysis loads each tile's supply pins with
that tile's full workload power, macros included, and the reported total
must contain all six tiles.

Timing budgets
--------------

Every engine port is registered next to its pin except r_tready, which
reaches the collector directly (see Collector). The port budgets are the
delay outside the engine, counted from the mean clock arrival at the
registers, and they are listed in the integration notes, section Port
budgets.

Every tile input is registered at the tile's edge, and every tile output
comes from a register. The spine hop register and the tile's edge register
therefore split the 901 ps period about evenly, so each tile port gets
450 ps each way in func mode.

The arbitration loop runs from the request flops through the 40-way round
robin to the grant register and back to the request flops. The design
review put it at about 694 ps of 901 ps at SS, once it ends at ungated
flops. In stage P the macro's clock-to-output is 218 ps, or 240 ps after
the derate, which leaves about 610 ps for the mask, the 64-bit popcount
and the registers (estimate).

Timing budget of the 1.25 GHz grade
-----------------------------------

The 1.25 GHz grade keeps the RTL, floorplan, outlines, macros and bench
and closes the core clock at 0.8 ns at SS. The fence revision is not made
at this grade. Every register-to-register path loses 100.9 ps. The query
and result ports keep half of the period, so their budget falls from 450
to 400 ps and a path from or to such a port loses 50.9 ps; the loader's
falls from 400 to 355.2 ps, and its paths lose 56.1 ps. The tile's ports
keep half of the period only once the tile's constraints take the grade's
period, which they do not yet (both levels' constraints hold 900.9 ps and
the 1.11 GHz budgets as numbers). Scan, the ring clock and the
uncertainties do not change, but the bounds that follow the core period
do: the crossings' one-period bound and the reset and ready bounds lose
50 to 100 ps of their present +297 to +551 ps.

We start from release 1.2's finished levels. ``make grade-budget`` (run
budget-1) sorts the end points below 100.9 ps by class, by their end
points and for the loop by both ends, and gives each class's worst path at
SS in the functional mode:

=====================================  ======  =======  =========  ==========
Class                                  Level   Worst    At 0.8 ns  End points
=====================================  ======  =======  =========  ==========
Stage P: word read and popcount        tile    +34.5    -66.4      77
Stage A into the return registers      tile    +50.0    -50.9      47
Arbitration loop: request to state,    tile    +43.4    -57.5      106
grant and pointer registers
Stage X from the grant registers       tile    +62.5    -38.4      29
Result port select                     tile    +66.1    -34.8      54
Register port step counters            tile    +68.2    -32.7      27
Loader write path                      tile    +88.2    -12.7      1
Context clock-gate enables             tile    +88.5    -12.4      4
Ports into the top (r_tready first)    base    +43.6    -7.3       266
Ports out of the top (r_tdata)         base    +52.1    +1.2       138
Credit loop (free counters and skid)   base    +88.3    -12.6      2
Credit loop (free counters and skid)   ECO     +30.8    -70.1      62
Ring node read data (rdata)            ECO     +99.6    -1.3       1
=====================================  ======  =======  =========  ==========

Slack is the flow's own in ps, extracted, with propagated clocks. Stage P
starts at the word macro, whose timing is typical only, so its row is an
estimate. The port rows count every port path below 100.9 ps, so their
counts are upper bounds. For r_tready the flow's two-corner report reads
+41.4 ps, 2.2 ps below this single-corner session, so the port rows are
taken 2 to 3 ps worse than shown. The mirroring revision's port rows
equal the base's within 0.2 ps. Hold at FF is +10.2 ps in the tile and
+10.6 ps in the base at sign-off over every mode (runs signoff-10 and
signoff-11); the port inputs (ld_tvalid +11.2 ps, the tile's rg_addr
+12.8 ps) and the scan hops are the closest.

Where the time comes from:

- In the tile, SLVT and sizing on the failing classes. Stage P's gates
  are RVT, LVT and a few SLVT now; the other classes are to be read the
  same way before they are swapped. We take the gain on stage P as the
  first measurement (estimate until then). About 8,000 cells would move,
  which brings the tile from 3.7% SLVT (1,949 of 53,170 cells, own layout
  check of run fence-eco-5) to about 19%, against the cap of 32%.
- Stronger drivers where a flop launches a long crossbar wire: tile-9's
  worst request path started at a return register left at x1 drive,
  165 ps from clock to output.
- Placement of each bank's pipeline against its macros, with stage P's
  flops and popcount beside the word macro's pins.
- In the top, the collector's paths from r_tready and the mirroring
  loop's gates are SLVT and strong already, so SLVT gives nothing there.
  The loop's launching flops (u_dispatcher.free, SDFHx1 LVT, 127.5 ps
  from clock to output) can be upsized, its cells placed tighter in the
  dispatcher's fence, and the ECO's pair comparison, which stands in
  series with the credit check, must move out of the loop's path. That
  costs cells: the 1.2 ECO adds 192 of the 250 it may add or move.
- Useful skew helps little. Stage P feeds stage A, which fails too, and a
  register loop gains nothing from it. The r_tready capture registers may
  take a later leaf, and the macros an earlier clock, within hold at FF
  and the clocks check's window, which is 40 ps at 0.8 ns.

Costs. SLVT leaks several times more than LVT, and dynamic power rises
with the clock by 12.6%, so we expect the engine's workload power to
rise from 597 mW to about 700 mW (estimate), once the bench and the power
check run at the grade's clock. Static IR drop rises with it, in the tile
(1.06% in release 1.1) and at the top (0.49%), against 1.5% a level.
Faster cells shorten hold paths too, so hold repair will need more
buffers on scan hops, port inputs and the macros' inputs, partly in the
6 um bank channels, and the 12 ps hold margin on the top's global routes
stays.

The grade also needs its own constraints (the period and the port
budgets as settings), sign-off configurations for the tile, the base and
the ECO, tile timing views written from the grade's tile before the top
is closed, and flat timing across the levels in every mode at SS and FF.

RTL changes come last. Both grades share one RTL, so a change reopens the
1.11 GHz grade's release and records too. Each would need a report that
shows a path cannot close otherwise, must keep every bank's grant trace
cycle-exact, the one-cycle arbitration and the six cycles from grant to
the next request, and reruns the bench, coverage and mutant draw.

Shard mirroring revision
========================

The mirroring change is a second revision, made as an ECO on the routed
engine. Three bits of the top register MIRROR enable the tile pairs 0 and
1, 2 and 3, and 4 and 5. For an enabled pair, a query addressed to either
tile goes to the one whose spine queue has more free entries that cycle,
and a tie goes to the addressed tile. Queries for tiles 6 and 7 are never
redirected. The change adds about 120 gates and three flops to the credit
check, inside the dispatcher's fence. The tiles and the engine's clock
tree stay frozen, at most 250 cells are added or moved, and the new flops
join an existing clock leaf and scan chain. With the three bits at zero
the revision behaves cycle for cycle like the base, where MIRROR reads
zero and ignores writes.

Note that the base revision's top ring node has no write path, so the
change must also add at least three held data bits on ring_clk, and the
write bit and three data bits on clk, beyond the three MIRROR flops.

The credit check compares the two free counters of an enabled pair once a
beat, and every lane for the pair follows that one comparison (interface
specification, section Shard mirroring revision). An earlier form placed
the lanes one by one, each on the tile with more room left after the
lanes before it. That chains up to four dependent choices inside the
one-cycle credit loop. In a trial synthesis, which is not kept in the run
table, it came to 224 cells and about 790 ps of logic in the loop, against
the 250 cells that the whole change may add or move and the 40 to 80 ps
that the loop can take (see Dispatcher and spine queues). The comparison
of two counters does not depend on the head beat, so it is formed beside
the lane decode. In synthesis it adds 79 cells to the dispatcher, and the
worst slack of the loop falls by about 2 ps (make eco-cells, run
eco-trial-1). On the routed engine the loop lost 86.5 ps and kept
+29.2 ps (runs eco-layout-1 and eco-layout-2), which is more than the
40 to 80 ps allowed. To stay within the 250 cells, the layout patch feeds
the redirected tile bit into the base's credit check, so the comparison
lies in series with the check rather than beside the lane decode.

The cost is that a beat can be held that the base revision would accept,
when it has lanes for both tiles of an enabled pair, or lanes for tile 1
beside lanes for tiles 6 and 7. We accept this because such a beat waits
only until credits return, as a beat for a full queue does in the base
revision. While both tiles of the pair take a load, that wait lasts for
the whole load.

A ring write is the only asynchronous input to the grant traces, so the
workload sets the mirroring bits while the engine is idle, and the
grant-trace harness applies every core-side register write to the model
in the cycle in which the RTL made it. For the revision the harness also
models the credit check with the pair choice, and it compares the
dispatcher's lane routes and accept with that model in every cycle. It
runs seeds 1 and 2 with MIRROR clear, seed 1 with MIRROR 7 and seed 2 with
MIRROR 5.

Equivalence with MIRROR clear
-----------------------------

Once both resets have been applied, and while no ring write sets a MIRROR
bit, the revision behaves like the base at every engine port in every
cycle. Writes of zero to MIRROR are allowed, and so are writes to every
other address, which the base ignores. The proof of the whole engine
gave no answer, so we show this unit by unit (make eco-composition).

A script compares every file of the engine's file list, and every source
file that the patches add, with the base byte for byte, and fails on a
changed unit that has no proof. 22 of the 26 units are the same source.
The top differs only in its wiring. The script compares it with the base
token by token against a list of allowed changes
(``eco/engine_wiring.json``). Apart from the dispatcher, the top ring
node, the top registers and the declarations of their new nets, the two
tops are the same. mirror_enable joins the top registers to the
dispatcher alone, and the new write bit and write data join the top ring
node to the top registers alone. In the base the node's write outputs
went to nets that nothing read.

===========================  ========  ======================  ==================================  ==============================
Unit                         Source    Proof                   Assumption                          Verdict, run eco-composition-1
===========================  ========  ======================  ==================================  ==============================
wmr_dispatcher               differs   Dispatcher shell        mirror_enable held at 0             exit 0 in 1.9 s, exit 1
                                                                                                   without the assumption
wmr_top_registers            differs   Ring shell              After a reset, no write of a        exit 0 in 5.4 s, exit 1
                                                               nonzero value at MIRROR reaches     without the assumption
                                                               the registers
wmr_ring_node, top node      differs   Ring shell, with the    As for the top registers            as above
                                       top registers
wmr_ring_node, column nodes  differs   Ring shell, free        None                                as above
                                       inputs
Top node's MIRROR writes     n/a       SymbiYosys, PDR         After both resets, no ring request  pass in 0.5 s, counterexample
                                                               writes a nonzero value to MIRROR,   at step 15 without the
                                                               and clk ticks at every step         assumption
wmr_engine                   differs   Wiring rules            None                                exit 0, exit 1 on each of two
                                                                                                   spoiled copies
22 other units               same      Byte for byte           None                                exit 0
===========================  ========  ======================  ==================================  ==============================

- The dispatcher shell has the revision's ports, and the base dispatcher
  leaves mirror_enable unread there.
- The ring shell holds the top ring node and the top registers, wired as
  in the engine, and the three column nodes with free inputs. It compares
  the ring outputs of all four nodes, the column nodes' core outputs, the
  access that the top node hands the registers, their answer, and
  mirror_enable against the base's constant 0. The top node is proved together with the
  registers because its write outputs are tied to 0 in the base and carry
  the write bit and data of every access in the revision, so the node
  alone differs there. Only the registers read them, and they ignore
  writes at every address but MIRROR.
- The ring proof's assumption sits at the registers' write port, where a
  nonzero write at MIRROR reaches them as a read. With the same assumption
  on the ring side of the node, the equivalence checker gave no answer in
  seven tries of up to 345 s (run eco-composition-trial-1), because the
  claim rests on the node's held address, write bit and data, which no
  reset sets. SymbiYosys closes that step on the revision's RTL instead,
  by PDR: the node hands the registers a nonzero write at MIRROR only
  after a ring request has carried one. The ring entry passes requests on
  unchanged.
- Each equivalence proof compares the base's RTL with a netlist of the
  revision from synthesis, and a second job proves that netlist equal to
  the revision's RTL (exit 0 in 1.9 s for the dispatcher and 1.6 s for
  the ring).
- A negative case must end in a difference or a counterexample. No answer
  from the checker fails the target, as does a spoiled copy that the
  script passes.

The proofs compose because each holds for every input sequence at its
unit's ports. With the assumption met, the ring nodes and the top
registers drive their outputs as the base does and hold mirror_enable at
0, which is the dispatcher proof's constant, and every other unit then
sees the same inputs in both revisions.

What the composition leaves unchecked:

- The cycles before and during the first reset are not compared. MIRROR
  can power up set, and only the reset clears it.
- Glitches on clocks and resets and the crossings between clk and
  ring_clk are not looked at, because the rule against new pulses is off
  with two clocks, as in the engine's own equivalence job.
- The SymbiYosys proof lets ring_clk tick at will but clk at every step,
  so it covers only a ring clock no faster than the core clock. It does
  not read the ring node's own assertion.
- The wiring check compares text against a committed list and is no
  proof by the checker. The parameters that the list allows for the top
  node and the top registers are those of the ring shell, which the
  script does not compare.
- The composition covers the RTL. The routed netlist of the ECO is proved
  equal to the revision's RTL on its own (make eco-layout-equivalence).

Tile fence revision
===================

The fence revision is a third revision. It takes one tile of a mirrored
pair out of service while its partner answers for both, to reload the
tile's shard without stopping the pair's queries or to retire a tile whose
SRAM fails. The top register FENCE (address 0x11 of target 0) holds one bit
per tile. For a pair whose MIRROR bit is set and exactly one of whose tiles is
fenced, every lane for the pair goes to the unfenced tile whatever the free
counts, and the accept rule stays that of the mirroring revision. With
both or neither tile fenced, or the MIRROR bit clear, FENCE changes
nothing. The interface specification, section Tile fence revision, gives
the rules and the reload procedure.

The revision is made as a metal-only ECO on the routed layout of the
mirroring revision, onto spare cells that the base holds: scan flops on
both clocks, two-input gates, AOI and OAI, XOR, MUX2, inverters and
buffers. The logic is therefore kept to a few flops and plain gates. It
adds no pipeline stage, and only the override itself enters the credit
loop. The RTL is a second patch set (eco/fence) applied after the
mirroring patches. make fence-rtl builds the patched copy, and make
fence-cells synthesizes the dispatcher and the top registers of both
revisions.

Logic
-----

The mirroring revision's top ring node carries only three write data bits,
one per pair, so FENCE needs three more on each side of the crossing. The
counts below are our estimate from the RTL, for three pairs.

=====================================  ================  =====================================
Part                                   Flops             Gates
=====================================  ================  =====================================
FENCE register                         6 on clk          6 MUX2 to hold, 6 AND2 to clear
Ring node write data bits 5:3          3 on ring_clk,    6 MUX2 to hold
                                       3 on clk
Decode and read-back of 0x11           none              about 10 two-input gates and AO21
Pair override, off the loop            none              3 XOR2, 3 inverters, 9 AND2
Pair override, in the loop             none              6 OR2, or AO21 in place of the
                                                         enable gates
Total                                  12                about 50
=====================================  ================  =====================================

The nine new clk flops join the top's clk chains and the three ring_clk
flops join its ring_clk chain, each on an existing clock leaf, as in the
mirroring ECO.

Override in the credit loop
---------------------------

For each pair the credit check forms two choice signals, even_ahead and
odd_ahead, from the comparison of the pair's free counters gated by the
MIRROR bit. In the fence revision the gate takes a pair enable that is
clear when exactly one tile is fenced, and a forcing term is ORed after
it::

    same        = FENCE[2p] == FENCE[2p+1]
    to_even     = FENCE[2p+1] & !FENCE[2p]
    to_odd      = FENCE[2p] & !FENCE[2p+1]
    even_ahead  = (MIRROR[p] & same & (free[2p] > free[2p+1])) | (MIRROR[p] & to_even)
    odd_ahead   = (MIRROR[p] & same & (free[2p] < free[2p+1])) | (MIRROR[p] & to_odd)

The top registers hold same, to_even and to_odd in flops of their own,
loaded with FENCE and from the same write data, and the top ring node
holds the match of FENCE's address in a flop loaded with the access
address. Both always equal what they stand for, and both are there
because the layout needs them (section Layout below), so the RTL holds
the same registers as the finished netlist. The enable and both forcing
terms come from register bits that change only on ring writes, so they
settle early in the cycle and stay off the loop. The loop gains only the OR after each comparison, which lies
between the comparison and the redirected tile bit that feeds the base's
credit check in the routed mirroring revision. Where the routed comparison
ends in a gate that takes the MIRROR bit, a spare AO21 can take over that
gate's loads at the same depth. Otherwise a spare OR2 is added after it.

The mirroring revision's loop kept +29.2 ps at SS (run signoff-6). We
estimate the override at 10 to 15 ps where an AO21 takes over the enable
gate, and 25 to 40 ps where an OR2 is added, the wire to the spare cell
included. An added OR2 can thus leave the loop without margin. The spare
cells for the override must sit beside the pair comparison, in the
dispatcher's placement region at the west end of the spine. These figures are estimates, and no layout of the revision
has been made.

Reload completion
-----------------

The reload procedure of the interface specification reads the reloaded
tile's STATUS until it shows the image finished. Software needs to know
that a finished reading never comes too early, and it helps to know when
the first read already gives it. We counted both from the registers of the
RTL along the paths below, with the hops of Latencies and credits. A probe
simulation of the RTL, which is not kept in the run table, loaded 300
images at the func clocks and 600 at each of three slower clk periods. It
reached the bounds below in every column and never passed them.
fence_reload is to check them.

A finished reading never comes early for an image of seven beats or more,
whatever the clocks. Once ld_* has taken a beat, at most one older beat is
left in the skid buffer, because its ready counts the beat that may still
arrive. The reloaded tile holds four loader credits, so at most four of
its beats have been accepted and not yet consumed. At most six beats of an
image therefore lie between ld_* and the tile. By the time ld_* has taken
the seventh, the tile has consumed the first, its header, and cleared its
loaded flag. The flag stays clear until the last beat of the final packet
is consumed.

The last beat is taken at ld_* in clk cycle L, for a tile in column c
with its contexts idle and the image alone in the load stream. Either it
is alone in the skid buffer in L+1 and waits for the oldest credit in
flight, or one beat is ahead of it, no beat was accepted in L, and it
waits for the second oldest. In both cases that credit was taken by L-3,
so with the round trip of 10-2c cycles it is usable again by L+7-2c. The
beat reaches the tile 3-c cycles after it is accepted and is consumed two
cycles later. STATUS thus shows the finished image from clk cycle L+13-3c
on, which is L+13 in column 0.

A read request is at column node c's input 1+c ring_clk cycles after the
edge that took it at ring_in. The node holds it from the next edge and
raises its request one cycle later, 3+c ring_clk periods after that edge.
The request then spends two clk edges in its synchronizer, the node's core
side registers it onto rg_valid, and the tile registers rg_valid before
STATUS is sampled. The read therefore samples the tile no sooner than 3+c
ring_clk periods plus three clk periods after it entered. A read that
entered after cycle L sees the finished image at once when 3+c ring_clk
periods are at least 8-3c clk periods. Column 0 is the worst case, where
clk must run at least 8/3 times as fast as ring_clk, which is 267 MHz with
ring_clk at 100 MHz. At the func clocks three ring_clk periods are 30 ns
against 7.2 ns for eight clk periods, so the first read gives the finished
image. In the probe every first read did so with clk at 8/3 of ring_clk,
and some failed at 2.2 and 1.7 times. Software then goes on reading, as
the procedure allows in any case.

Layout
------

The revision is a change in metal alone on the mirroring revision's finished layout
(``make fence-layout``). A patch stage maps the fence logic onto the base's spare cells, each the
free spare of its kind nearest the logic it joins, and cuts and remakes only the connections that
change. The stage stops on any cell added, removed, resized or moved, on any router marker and on
negative slack. Its register and decode terms that reach the credit check are held in spare flops
of their own (the FENCE address match and three FENCE terms a pair), because a term that passes
more than one gate after its flop arrives too late at the pair choice gates. The gates that the
forcing puts into the credit loop take their spares first, each the nearest SLVT spare to the
gate it stands for: a NAND2 in place of a choice's last inverter, an AO22 in place of a last
AND2, and an OR2 after a choice whose last gate is neither. The old gate keeps its inputs and
drives nothing. MIRROR's QN reaches the fence's gates through one spare buffer, and a select that
repair had buffered is taken ahead of its buffers. Every spare flop holds its RTL register's own
value: its D is an AOI22 of the complement of the next value and of the flop's QN, and each
reader takes QN through a gate of the opposite sense, or through an inverter outside the credit
loop. Release 1.1's mapping (4e) held 13 of the 22 registers in complement, and the sign-off
command's equivalence check then paired none of the 22 spare flops with the synthesised
netlist's registers; with every flop holding its register's value it pairs all of them (runs
equiv-a-1 and equiv-c-1). The ring node's widened write path stands in the islands by the top
ring node, where the only spare flops on ring_clk are, each flop with its gate beside it; its
selects arrive through one spare BUFx4 each, and the packet bits from the ring entry flops' QN
through a spare buffer halfway, so no flop output drives a long wire. The read path stands in
the three islands by the rdata flops. A bit whose old D reaches rdata through repair's buffers
takes an AO22 after them; a bit that rdata holds through a NOR2 of its QN and a copy of answered
takes one OAI22 in that NOR2's place, so the late answered still passes one gate; and both take
answered from a spare BUFx4 of the fence's own at the root of its buffer tree. In release 1.2
(mapping 5k) the credit loop keeps +21.1 ps against +41.4 ps in the mirroring revision, and the
layout meets timing with +9.9 ps and no slew miss. Mapping 4e, on release 1.1's base, kept
+12.4 ps against +32.9 ps (run fence-eco-4). On the first two plans of spare cells, whose spares
in the fence were RVT, the one forcing gate in the loop cost about 55 ps and the best mapping
missed by 35.7 ps (runs fence-eco-1 and fence-eco-2). All trials are recorded in ``runs/fence_eco.rst``.

Tests
-----

The fence bench (``eco/fence/tb/wmr_fence_tb.sv``) runs on the fence
revision's patched copy and checks every result against the images and
every routing that the writes so far allow. Each directed run has one or
more wrong reference rules that must make it fail. ``make fence-tests``
runs them all, and ``make fence-grant-trace`` the grant traces. The
mirroring run mirror_register writes 7 to address 0x11 and expects zero,
so it fails on the fence revision and is not among its runs.

=====================  ==============================================================
Run                    What it checks
=====================  ==============================================================
fence_rule_table       The twelve routing examples of the interface specification,
                       one beat each, lanes and accept.
fence_override         Ten cases with one tile of an enabled pair fenced.
fence_both             Both tiles of a pair fenced, routing as the mirroring
                       revision.
fence_no_mirror        A fence on a pair whose MIRROR bit is clear, and its effect
                       once a later MIRROR write sets the bit.
fence_mirror_clear     MIRROR cleared while tile 0 is fenced and loading. Its
                       queries wait behind the load and a beat for it holds the
                       stream.
fence_far_tiles        Lanes for tiles 6 and 7 with tile 0 or tile 1 fenced, held
                       or accepted on tile 0's count, and waiting behind tile 0.
fence_drain            A fence set while tile 0 holds 18 queries. The fenced tile
                       answers them, and STATUS and STEPS are read back.
fence_write_hold       A held beat accepted between a FENCE write's request and its
                       response is routed by the bits of its accept cycle.
fence_reload           The reload procedure on tile 2 with the same image while
                       tile 3 serves, and the fence cleared after it.
fence_serving          Pair 0 moved from one image to another under traffic: tile 0
                       fenced and loaded, the fence moved to tile 1 in one write,
                       tile 1 loaded, the fence cleared. Every result of the pair
                       is checked, and none may be UNLOADED.
fence_register         Reset value, read-back of bits 31:6, other targets, the
                       order of a FENCE and a MIRROR write, a move in one write,
                       and the revision probe, which leaves a standing fence.
fence_core_reset       A core reset before and after a FENCE write's response.
fence_ring_reset       A ring reset inside a FENCE write at 12 phases, each write
                       made or lost and read back.
fence_skewed           The skewed workload with one tile of each pair fenced, and
                       its results a cycle.
fence_zero,            FENCE written to zero, or to values that split no pair,
fence_unsplit          under traffic. They are also identity runs.
Identity               The base bench's nine runs, four mirroring runs, fence_zero
                       and fence_unsplit give the same trace of every engine and
                       tile port on the mirroring and fence revisions. fence_skewed
                       must give a different one.
Grant traces           The dispatcher model with FENCE against the fence RTL over
                       the whole workload, with FENCE written while queries are in
                       flight, in every cycle. A model that ignores FENCE, and a
                       copy of the RTL whose pair term same is !(FENCE[2p] |
                       FENCE[2p+1]), must fail.
=====================  ==============================================================

Run fence-rtl-2, on the RTL that holds the pair terms and the address
match in registers, gave 61 passed and 0 failed in ``make fence-tests``, as
run fence-rtl-1 had on the first form. In both,
every seed of the grant traces matched in every cycle. With one tile of
each pair fenced, the skewed workload gives 1.986 results a cycle when
the even tiles are fenced and 1.962 when the odd ones are, against 3.995
with no fence.

These parts of the reviewed cases are not tested: a header sent before a
drain ends, the drain counted from a MIRROR write that splits a pair
already fenced, a fence set while the partner takes an image, a beat
checked between a FENCE and a MIRROR write, the drain of an unloaded
tile, a core reset under traffic and a ring reset under traffic. The
reload runs read STATUS once after the last beat and do not poll. No
proof of the fence dispatcher with FENCE clear has been made.

Verification
============

The reference model is a cycle-exact C++ model of one tile, written from
this specification and stepped once a clock with the tile's inputs. It
predicts every bank's grant and every tile output, result values included.

Testbench
---------

The self-checking engine testbench is written from this specification by
an author other than the RTL's. It computes every expected answer from the
random shard itself, by counting and indexing. Every accepted query must
get exactly one result with the right tag, status and value, none may be
duplicated or invented, and all must drain at the end. A run passes when
its last line is BENCH PASS.

===============  ============================================================================
Run              What it checks
===============  ============================================================================
workload         Uniform random rank queries to every tile at full rate. It prints FIGURE
                 contexts and FIGURE min_tile_steps_per_cycle (eight times the lowest
                 tile's results a cycle), and its activity gives the power.
edges            Positions 0, 16,383, 16,384 and 16,385, symbols 0 and 255, and a load
                 header that waits for one late query in context 23.
errors           Tiles 6 and 7, bad positions and an unloaded tile, under backpressure.
stalls           Random gaps on all streams, partly valid beats, several lanes for one tile.
loads            A second shard loaded while queries flow to every tile, and a packet
                 wholly past the end of its region, which must change nothing.
core_reset       rst_n at its minimum length in mid-traffic and mid-load, an access in the
                 first cycle after it, then a reload.
ring_reset       ring_rst_n in mid ring access, an access right after it.
both_resets      Both at their minimum lengths from a random start state and in
                 mid-traffic.
ring_core_reset  A core reset in each ring_clk phase of a ring access.
reset_ready      Each reset asserted while its stream's valid is high, then releases and
                 traffic with test_mode high.
registers        Every ring register and target, one request at a time.
===============  ============================================================================

The ring clock runs with a phase offset that changes from run to run, so
the crossings are exercised at many phases. The tile step share that
sign-off checks is min_tile_steps_per_cycle x 6 / contexts, and it must be
at least 0.6667.

Grant-trace harness
-------------------

The harness drives the engine RTL through a random load, a uniform rank
and access workload with some r_tready backpressure, a second load, and a
core reset in mid-traffic followed by a reload. Every cycle it feeds each
tile's sampled inputs to that tile's model and compares every bank's grant
(valid and context) and the tile outputs. Any mismatch fails the run. It
runs for both revisions.

Other checks
------------

Sign-off runs the testbench on the RTL and the netlists and covers the
physical checks. Our own short scripts cover the rest: a scan shift
simulation through every chain, a four-state simulation in which no
control output is unknown after reset, flat timing across the tile and
the engine, and the targets that sign-off does not measure (SLVT share of
at most 32%, tile utilization of 56%, channels of at most 10 um, cell
counts). In CI a script holds the placed design and the flow settings to
the floorplan and scan plan (utilization, keep-outs, pin sides, macro
orientation, chains and routing layers).

The results of every run are kept in the run table, not in this document.
