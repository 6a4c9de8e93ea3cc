==================================
musoma-wmr interface specification
==================================

The engine talks to the rest of the chip over three AXI4-Streams on clk
(queries in, results out, shard loads in) and a register ring on ring_clk.
Every tile has matching ports on its south edge, which the top drives over
registered hops. A stream beat moves at a rising edge of clk when its
valid and ready are both high. The streams carry no TKEEP, and only the
load stream carries TLAST.

Engine ports
============

Every engine port is registered next to its pin, with two exceptions.
r_tready goes to the collector without a register (see the design
specification, section Collector). Each of the three ready outputs is a
register ANDed with the raw reset pin of its domain, so it falls as soon
as that reset is asserted.

===============  ===  =====  ========  =========================================
Port             Dir  Width  Clock     Description
===============  ===  =====  ========  =========================================
clk              in   1                Core clock
rst_n            in   1                Core reset, active low, asserted
                                       asynchronously
ring_clk         in   1                Ring clock, asynchronous to clk
ring_rst_n       in   1                Ring reset, active low, asserted
                                       asynchronously
q_tvalid         in   1      clk       Query beat valid
q_tready         out  1      clk       Query beat ready (register AND rst_n)
q_tdata          in   256    clk       Four query lanes, lane j in bits
                                       64j+63:64j
r_tvalid         out  1      clk       Result beat valid
r_tready         in   1      clk       Result beat ready, not registered at
                                       the pin
r_tdata          out  256    clk       Four result lanes, as for q_tdata
ld_tvalid        in   1      clk       Load beat valid
ld_tready        out  1      clk       Load beat ready (register AND rst_n)
ld_tdata         in   64     clk       Load beat
ld_tlast         in   1      clk       Last beat of a load packet
ring_in_valid    in   1      ring_clk  Ring request valid
ring_in_ready    out  1      ring_clk  Ring request ready (register AND
                                       ring_rst_n)
ring_in_data     in   48     ring_clk  Ring request packet
ring_out_valid   out  1      ring_clk  Ring response valid, one cycle a
                                       response, no ready
ring_out_data    out  48     ring_clk  Ring response packet
scan_en          in   1                Scan enable
test_mode        in   1                Test mode
scan_in          in   27     clk,      Chain inputs
                             ring_clk
scan_out         out  27     clk,      Chain outputs, zero in the RTL until
                             ring_clk  the chains are stitched
===============  ===  =====  ========  =========================================

Scan chain index 4k+j is chain j of tile k (k from 0 to 5, j from 0 to
3). Indices 24 and 25 are the top's chains on clk, and index 26 is its
chain on ring_clk.

Query stream
============

A query beat holds four 64-bit lanes.

=======  ======================================================
Bits     Query lane field
=======  ======================================================
63       Lane valid
62       Op: 0 rank, 1 access
61:59    Tile, 0 to 7
58:48    Reserved, ignored
47:32    Tag
31:24    Symbol c for rank, ignored for access
23:15    Reserved, ignored
14:0     Position i
=======  ======================================================

A beat with q_tvalid high is accepted as a whole, with all its valid
lanes, or not at all. A beat whose lanes are all invalid is accepted and
produces nothing. Every accepted valid lane gets exactly one result.

Result stream
=============

=======  ======================================================
Bits     Result lane field
=======  ======================================================
63       Lane valid
62       Op, as in the query
61:59    Tile, as in the query (6 or 7 for a TILE error)
58:51    Zero
50:48    Status
47:32    Tag, as in the query
31:24    Symbol c as in the query for rank, also on an error
         result, and zero for access
23:15    Zero
14:0     Value: rank(c, i) from 0 to 16,384, or the accessed symbol
         in bits 7:0 with the upper bits zero. Zero on any error.
=======  ======================================================

======  =========  ====================================================
Status  Name       Meaning
======  =========  ====================================================
0       OK         Answered from a complete image
1       POSITION   Rank with i above 16,384, or access with i above
                   16,383
2       TILE       Tile field 6 or 7
3       UNLOADED   The tile held no complete image when the query was
                   admitted
======  =========  ====================================================

When several statuses apply, TILE is given before UNLOADED and UNLOADED
before POSITION. Statuses 4 to 7 are never sent.

A result beat carries up to four results, packed from lane 0 upward.
Lanes without a result have bit 63 clear and are zero throughout.
r_tvalid is high only when at least one lane is valid. Results come out of
order, and the tag identifies them. The results of one tile leave in the
order in which its result port picked them.

Load stream
===========

A load packet is a header beat followed by data beats up to the beat with
ld_tlast. The first beat of the stream, the first beat after every TLAST
and the first beat after a core reset are headers.

=======  ======================================================
Bits     Header field
=======  ======================================================
63:58    Tile mask, bit t for tile t
57:56    Region: 0 bit words, 1 running counts, 2 zero counts,
         3 start table
55       Final: this packet completes the image
54:11    Reserved, ignored
10:0     Address of the first data beat
=======  ======================================================

Data beat a of a packet has beat address first + a, without wrapping.

======  ==========  =====  ============================================
Region  Content     Beats  Beat layout
======  ==========  =====  ============================================
0       Bit words   2,048  B_l.word[w] in bits 63:0, with l = a[10:8]
                           and w = a[7:0]
1       Counts      512    Field k (bits 16k+15:16k) holds
                           count_before for entry e = 4a + k, with
                           l = e[10:8] and w = e[7:0], in bits 13:0
2       Zero        2      Field k holds Z_(4a+k) in bits 14:0
        counts
3       Start       64     Field k holds start[4a+k] in bits 14:0
        table
======  ==========  =====  ============================================

Unused bits of a field are ignored. A beat whose address lies past the
end of its region is consumed and discarded. A header with ld_tlast is a
packet without data. A header with mask 0 is consumed with its whole
packet and changes nothing. The loaded flag of each tile follows the rules
of the design specification, section Loaded flag. A header-only packet
with the final bit set therefore marks its tiles loaded with the contents
that they already hold.

The engine accepts a beat only when every tile named by the current packet
has room for it, so one busy tile holds the whole stream.

Register ring
=============

The ring carries one 48-bit packet format in both directions.

=======  ======================================================
Bits     Ring packet field
=======  ======================================================
47       Response: 0 request, 1 response
46       Write
45:44    Status of a response: 0 OK, 1 CORE_RESET, 2 NO_TARGET;
         ignored in a request
43:40    Target: 0 top, 1 to 6 tile 0 to 5, 7 to 15 no target
39:32    Register address
31:0     Write data in a write request, read data in an OK read
         response, zero in every other response that the engine
         forms; ignored in a read request
=======  ======================================================

A request moves in at a rising edge of ring_clk when ring_in_valid and
ring_in_ready are both high. Only one request is outstanding at a time. A
response is on ring_out for one ring_clk cycle with ring_out_valid high,
and the receiver must take it then. It echoes the request's write bit,
target and address.

Every request gets exactly one response, unless a ring reset drops it.
The status is NO_TARGET for targets 7 to 15, also while the core is in
reset, because such a request never reaches the core domain. A request for
targets 0 to 6 is answered CORE_RESET while the ring domain's copy of the
core reset is asserted, and OK otherwise. A packet that enters with bit 47
already set is passed through unchanged and counts as the response.

For a request taken in ring_clk cycle k the timing is as follows.

==================================  ==========================================
Event                               Ring cycle
==================================  ==========================================
NO_TARGET response, or a packet     k+8 exactly
with bit 47 set, on ring_out
OK response for targets 0 to 6      k+12 or k+13 at the func clocks,
                                    depending on the phase of clk, and later
                                    with a slower clk
CORE_RESET response                 k+8 to about k+12 at the func clocks,
                                    and later with a slower clk
ring_in_ready high again            The cycle after ring_out_valid
==================================  ==========================================

ring_in_ready is also low during the ring reset and its synchronizer.

Top registers (target 0)
------------------------

=======  ========  ======  ===========================================
Address  Name      Access  Content
=======  ========  ======  ===========================================
0x00     ID        R       0x574D5201
0x10     MIRROR    R/W     In the mirroring revision, bits 0, 1 and 2
                           enable the tile pairs 0 and 1, 2 and 3, and
                           4 and 5 (section Shard mirroring revision).
                           In the base revision it reads zero and
                           ignores writes.
0x11     FENCE     R/W     In the fence revision, bit t fences tile t
                           for t from 0 to 5 (section Tile fence
                           revision). In the base and mirroring
                           revisions it reads zero and ignores writes.
other              R       Zero, writes ignored, status OK
=======  ========  ======  ===========================================

Tile registers (targets 1 to 6)
-------------------------------

=======  ========  ======  ===========================================
Address  Name      Access  Content
=======  ========  ======  ===========================================
0x00     STATUS    R       Bit 0 loaded. Bit 1 loading, from a header
                           taken to its TLAST. Bit 2 idle, no context
                           busy. Other bits zero.
0x01     ANSWERED  R       Cycles with tr_valid high since reset, 32
                           bits, wrapping
0x02     STEPS     R       Grants of all eight banks since reset, added
                           each cycle, 32 bits, wrapping
other              R       Zero
=======  ========  ======  ===========================================

Every STATUS bit and counter changes at the end of the cycle of its event,
and a read gives them as they stand at the start of the cycle in which the
request is in the tile's input register. Writes to tile registers are
ignored, and the tile answers them with rg_ack and zero data, so the ring
answers OK. Error results count in ANSWERED and take no steps, so an idle
tile's STEPS is eight times the OK results it sent since reset. Results
for tiles 6 and 7 count in tile 0.

Tile ports
==========

Every tile input is registered at the tile's edge, rst_n included, and
every output comes from a register. The tile's rst_n is synchronous to
clk.

===========  ===  =====  ==================================================
Port         Dir  Width  Description
===========  ===  =====  ==================================================
clk          in   1      Core clock
rst_n        in   1      Core reset, from the spine's reset stages
tq_valid     in   1      One query a cycle
tq_data      in   64     Query lane, bit 63 ignored
tq_credit    out  1      One pulse for each query admitted into a context
tr_valid     out  1      One result a cycle
tr_data      out  64     Result lane, bit 63 set
tr_credit    in   1      One pulse for each result FIFO entry freed in the
                         top
tl_valid     in   1      Load beat valid
tl_data      in   64     Load beat
tl_last      in   1      Last beat of a packet
tl_header    in   1      The beat is a header
tl_credit    out  1      One pulse for each load beat consumed
rg_valid     in   1      Register request, one cycle
rg_write     in   1      Write
rg_addr      in   8      Register address
rg_wdata     in   32     Write data
rg_ack       out  1      One-cycle answer, exactly two cycles after
                         rg_valid at the pin, for reads and writes
rg_rdata     out  32     Read data with rg_ack
scan_en      in   1      Scan enable
test_mode    in   1      Test mode
scan_in      in   4      Chain inputs
scan_out     out  4      Chain outputs, zero in the RTL
===========  ===  =====  ==================================================

A tile sends a result only while it holds a result credit, and the top
sends a query or a load beat only while it holds the matching credit. The
credit counts are given in the design specification, section Latencies
and credits, and the tile's timing in section Cycle rules.

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address
or resource, or says that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Several lanes of one beat for one tile
     - The beat is accepted only if that tile's queue has room for all of
       them. They enter the queue in lane order and are admitted in that
       order. Their results can leave in any order.
   * - Lanes for tiles 6 or 7 beside lanes for tile 0
     - All are charged to tile 0 and enter its queue in lane order.
   * - Several contexts requesting one bank
     - One grant a bank a cycle, in the round-robin order of the design
       specification.
   * - Two banks returning to one context
     - Cannot happen. A context raises one request bit, which is cleared
       on its grant, and raises the next only after its step has
       returned, so it has at most one step in flight.
   * - Admission and the result port on one context
     - Cannot happen in one cycle. Both read the state at the start of
       the cycle, and a context freed in cycle t is admitted into in t+1
       at the earliest.
   * - Results of several tiles at the collector
     - Up to four a beat, in the collector's round robin. The others wait
       in their FIFOs, and results of different tiles are in no fixed
       order.
   * - A load and queries at one tile
     - A header at the head of the load buffer blocks admission. Queries
       admitted before it are answered from the old image, because the
       header is taken only when every context is idle. Queries admitted
       after the TLAST beat of a final packet has been consumed see the new
       image. Queries admitted between the packets of one image get
       UNLOADED.
   * - Queries waiting for a loading tile
     - They wait in the tile's input buffer and spine queue. Once these
       are full, a beat with a lane for that tile is held at the head,
       which stops queries to every tile until the load ends.
   * - Queries for tiles 6 and 7 while tile 0 loads
     - They wait behind tile 0's load, like queries for tile 0.
   * - A load beat for several tiles
     - Accepted when every named tile has a loader credit. A tile with
       busy contexts holds the stream for all of them.
   * - Loader writes and bank steps
     - Cannot meet. No step is in flight while a tile writes its
       memories, zero counts or start table.
   * - Error queries
     - They take a context and the ordinary result path, with no step.
       They count in ANSWERED but not in STEPS.
   * - Ring reads and core traffic
     - A tile register is read in one core cycle, whose place in the
       traffic is free. ANSWERED and STEPS read between their values
       when the request was sent and when the response left.
   * - Ring writes and core traffic
     - No register that a write changes affects queries, loads or grants
       in the base revision.
   * - Two ring requests
     - Cannot meet, because one request is outstanding at a time.
   * - Ring access during a core reset
     - One response, OK if the access completed before the reset reached
       the ring node, otherwise CORE_RESET. An access answered CORE_RESET
       leaves no effect after the reset.

Resets at the ports
===================

Both resets are asserted asynchronously. The minimum lengths and the
outcome inside the engine are given in the design specification, section
Resets.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Outcome
   * - q_*
     - q_tready is low while rst_n is low, so no beat is accepted in
       reset. Queries accepted before the reset get no result. q_tready
       rises after the sixth clk edge after rst_n rises, and a beat
       offered in the first cycle after the reset is then accepted
       normally.
   * - r_*
     - r_tvalid can stay high up to the second clk edge after rst_n
       falls, and a beat taken up to that edge carries a genuine result.
       After it r_tvalid is low until new results arrive.
   * - ld_*
     - ld_tready is low while rst_n is low and rises after the sixth clk
       edge after rst_n rises. A packet in progress is dropped, every tile
       is unloaded, and the first beat accepted after the reset is taken
       as a header.
   * - ring_in_*
     - ring_in_ready is low while ring_rst_n is low and rises after the
       third ring_clk edge after ring_rst_n rises. A request accepted
       before a ring reset gets no response. A core reset does not lower
       ring_in_ready.
   * - ring_out_*
     - A response in flight is lost in a ring reset, and ring_out_valid
       is low from the first ring_clk edge after ring_rst_n falls.
   * - tile ports
     - The reset reaches the top units and all six tile pins on the same
       edge, and each tile registers it like any other input. A transfer
       on a tile port in flight is dropped on both sides, and the credit
       counters on both sides restart from their reset values.
   * - rg_*
     - A register access in flight in the core domain is dropped, and
       the ring node answers CORE_RESET. A request taken 10 or more
       ring_clk cycles after rst_n rises is answered OK again.

Shard mirroring revision
========================

In the mirroring revision two tiles that hold the same shard can share the
queries addressed to either of them. Three bits of the top register MIRROR
enable the pairs of tiles 0 and 1, 2 and 3, and 4 and 5, which face each
other across the spine. For an enabled pair the dispatcher's credit check
sends each query to the tile of the pair with the larger free count (see
Pair choice). Everything else is as in the base revision: the streams and
their formats, the tiles, the loader, every other register and the port
timing.

MIRROR register
---------------

MIRROR is at address 0x10 of target 0.

=====  ======  =====  ===============================================
Bits   Access  Reset  Content
=====  ======  =====  ===============================================
0      R/W     0      Pair enable for tiles 0 and 1
1      R/W     0      Pair enable for tiles 2 and 3
2      R/W     0      Pair enable for tiles 4 and 5
31:3   R       0      Zero, writes ignored
=====  ======  =====  ===============================================

A read returns the bits of the last write since the last core reset, or
zero if there was none. A write takes all three bits at once and is
answered OK with zero data, like every other ring write.

The core side of the top ring node makes an access in one clk cycle, w.
A write to MIRROR is taken at the end of w, and the credit check uses the
new bits from cycle w+1 on. A beat is routed by the bits of the cycle in
which the credit check accepts it, whenever it was taken at q_*. Cycle w
falls after the request enters at ring_in and before its response leaves
on ring_out. Every beat taken at q_* after the response has been received
is therefore routed with the new bits, and a beat taken before then can be
routed by either value.

rst_n clears the three bits on the edge at which it clears the rest of the
top state (design specification, section Resets), and they stay clear
until they are written again. A ring reset alone leaves MIRROR as it is.

ID is the same in both revisions, and in the base revision MIRROR reads
zero after any write. Software tells the revisions apart by writing 1 to
MIRROR, reading it back and then writing the value that it wants. The read
gives 1 only in the mirroring revision. Because the write enables tiles 0
and 1 for the length of the probe, it is made while those tiles hold the
same shard or while no query for them is sent.

Pair choice
-----------

The credit check looks at one head beat a cycle (design specification,
section Dispatcher and spine queues). Its free count free[t] is the number
of credits that the dispatcher holds for tile t's spine queue. The count
starts at the queue depth after a core reset, falls by the lanes charged
to tile t when a beat is accepted, and rises by one for each credit that
the queue returns. The depth, and the cycle in which a returned credit
reaches the dispatcher, are given in the design specification, section
Latencies and credits. While credits are on their way back, free[t] is
lower than the number of empty entries in the queue.

In cycle k the check uses free[t] as it stands at the start of k, so a
credit that reaches the dispatcher in k counts from k+1. For each enabled
pair the check compares the free counts of its two tiles once, and every
valid lane of the beat with tile field f goes to tile d as follows:

- If f is 6 or 7, d is 0, whatever bit 0 of MIRROR holds.
- If f is 0 to 5 and bit f >> 1 of MIRROR is clear, d is f.
- If f is 0 to 5 and bit f >> 1 is set, let g be the partner tile
  (f xor 1). d is g when free[g] is greater than free[f], and f
  otherwise, so on a tie each lane stays with its addressed tile.

The lanes of the beat do not change the comparison. When one tile of an
enabled pair has the larger free count, all lanes for the pair therefore
go to it, in lane order. Lanes for tiles 6 and 7 are never redirected, and
an invalid lane charges nothing.

The beat is accepted in cycle k if, for all six tiles, the number n[t] of
lanes that go to tile t is at most free[t], which is the base revision's
rule applied to the chosen tiles. The lanes then enter the queues of their
tiles d, each queue taking its lanes in lane order, and every free[t]
falls by n[t]. A beat that is not accepted charges nothing. It is checked
again in k+1 with the free counts and MIRROR bits of k+1, so its lanes can
go to other tiles then.

Because the whole beat follows one comparison, a beat can be held that the
base revision would accept. When the free counts of an enabled pair
differ, the larger count must cover every lane for the pair, and also the
lanes for tiles 6 and 7 when it is tile 0's. On a tie the base rule
applies. A beat is held where the base revision accepts it in two cases
only:

- It has lanes for both tiles of an enabled pair, and the larger free
  count has no room for all of them (fifth row of the table).
- Bit 0 is set, free[0] is greater than free[1], and the beat has lanes
  for tile 1 beside lanes for tiles 6 and 7. With free counts of 2 and 1
  and lanes 1, 6, 7 and an invalid lane, all three lanes go to tile 0 and
  the beat is held, where the base revision accepts it with two lanes in
  tile 0 and one in tile 1.

A held beat holds the query stream for every tile, as a full queue does in
the base revision, until enough credits have returned. Credits come back
only as the tiles admit queries, which needs results to be taken at r_*
and loads to end. While both tiles of a pair take a load, neither queue
drains, so such a beat can hold the stream for the whole load.

The table gives examples with only tiles 0 and 1 enabled. A dash is an
invalid lane.

=======  =======  =============  ============  ========
free[0]  free[1]  Lane tiles     Lanes go to   Accepted
=======  =======  =============  ============  ========
5        3        1, 1, 1, 1     0, 0, 0, 0    yes
2        2        0, 1, 0, 1     0, 1, 0, 1    yes
0        4        0, 0, -, -     1, 1          yes
3        0        6, 1, 1, 1     0, 0, 0, 0    no
2        1        0, 0, 1, -     0, 0, 0       no
1        1        1, 0, 1, 0     1, 0, 1, 0    no
=======  =======  =============  ============  ========

In the fifth row the three lanes go to tile 0, which has two free entries,
although lanes 0 and 1 in tile 0 and lane 2 in tile 1 would have fitted.
In the last row tiles 0 and 1 each count two lanes against one free
entry, so the beat is held as in the base revision.

Results and registers
---------------------

The tile field of a query is never changed. A tile answers the queries it
is sent whatever their tile field says, so the result of a redirected
query carries the addressed tile, as in the query, and its status and
value come from the tile that answered it. The answering tile is seen at
its tile ports and in its ANSWERED and STEPS, which count every query it
answered. In the result it shows only where the images of the two tiles
differ. A query for tile 6 or 7 is answered by tile 0 with status TILE, as
in the base revision.

The base revision's rule on result order holds for the results that one
tile answers. Results with one tile field can come from both tiles of a
pair, interleaved in any order, so they are matched by tile field and tag
as in the base revision.

Where requests meet
-------------------

The rows below add to the base revision's table, and they replace its rows
on lanes and queries for tiles 6 and 7 while bit 0 of MIRROR is set.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Several lanes of one beat for one enabled pair
     - All go to the tile of the pair with the larger free count, or each
       to its addressed tile on a tie, as given in Pair choice. Each queue
       takes its lanes in lane order, and their results can leave in any
       order.
   * - Lanes for tiles 6 or 7 beside lanes for tile 0 or 1, with bit 0
       set
     - Lanes for tiles 6 and 7 are charged to tile 0. Lanes for tiles 0
       and 1 follow the pair choice, so they can enter tile 1's queue
       while the others enter tile 0's. Each queue takes its lanes in lane
       order.
   * - Queries for tiles 6 and 7 while tile 0 loads, with bit 0 set
     - They wait behind tile 0's load. Queries for tile 0 can go to tile 1
       as the pair choice gives.
   * - A MIRROR write and queries in flight
     - Queries accepted before cycle w+1 stay in the queues that they
       entered and are answered by those tiles. A beat held at the head
       is routed by the bits of the cycle in which it is accepted. No
       query is lost or answered twice.
   * - A MIRROR write and a load
     - The loader does not read MIRROR. A load goes on unchanged, to the
       tiles named by its header's mask.
   * - A pair enabled while only one of its tiles takes an image
     - The pair choice sees only free counts, so queries are still sent
       to the loading tile while its free count is the larger, or equal
       for queries addressed to it. As its queue fills, the following
       queries go to the partner. Each query sent to the loading tile
       follows the rules for a load and queries at one tile. It is
       answered from the old image if it is admitted before the first
       header is taken, gets UNLOADED if it is admitted between two
       packets of the image, and is answered from the new image if it is
       admitted after the final packet. This is a case of the next row,
       so software must not let it happen.
   * - Tiles of an enabled pair with different contents
     - Software must load both tiles of an enabled pair with the same
       shard, and the engine does not check this. If an image goes to one
       tile of an enabled pair only, or the two images differ, each query
       is answered from the image of the tile that it was sent to, or with
       UNLOADED by a tile that is not loaded, so the answers of one pair
       can come from both shards. A pair is reloaded in one of two ways:

       - Every packet names both tiles in its mask. Answers during the
         load follow the next row.
       - The pair's bit is cleared first. Queries that were redirected
         before the write are still waiting in the partner's queue, so
         after the write's response software waits until it has the
         result of every query for the pair sent before that response.
         Only then does it send the first header to either tile, and it
         sets the bit again after both tiles are loaded.
   * - An image that names both tiles of an enabled pair
     - Each tile takes a header when its own contexts are idle, so the two
       change images at different cycles. A query follows the rules for a
       load and queries at one tile in the tile that it was sent to.
       Answers for the pair can therefore come from the old image, as
       UNLOADED or from the new image, in any order across the two tiles.
       Software that needs one clean change stops queries to the pair for
       the length of the load, or reloads by clearing the bit.
   * - A core reset with MIRROR set
     - The reset clears MIRROR, and queries in flight are dropped as in
       the base revision. After the reset the engine routes as the base
       revision until MIRROR is written again. A write answered
       CORE_RESET has no effect, and a write completed before the reset
       is cleared by it.
   * - A MIRROR write dropped by a ring reset
     - The write is either made with its own data or not made at all.
       Which of the two happens is settled while ring_rst_n is low for its
       minimum length, so software learns it by reading MIRROR back once
       ring_in_ready has risen again.

Equality with the base revision
-------------------------------

While all three bits are clear, every lane goes to its addressed tile, or
to tile 0 for tiles 6 and 7, and the accept rule is that of the base
revision. In func mode (scan_en and test_mode low), an engine whose MIRROR
has stayed zero since its last core reset therefore behaves cycle for
cycle like the base revision at every engine port and every tile port,
and every bank grants in the same cycles to the same contexts. At the ring
ports this holds when ring_clk has the same phase against clk in both
revisions. A read of MIRROR gives zero and a write of zero is answered OK
in both revisions, so ring traffic that leaves MIRROR clear gives the same
responses. The top's scan chains also hold the flops that the revision
adds, so in shift and capture scan_out differs.

Tile fence revision
===================

The fence revision is built on the mirroring revision. It takes one tile
of an enabled pair out of service while its partner answers the queries
for both, so that the tile can be reloaded without stopping the pair's
queries, or kept out of use when its memories fail. The top register FENCE
holds one bit per tile. A pair whose MIRROR bit is set and exactly one of
whose tiles is fenced is called split, and every query for a split pair
goes to its unfenced tile. Everything else is as in the mirroring
revision, except where this section says otherwise.

A fenced tile is out of service for new queries of its pair only. It
finishes the queries that it holds, answers register reads and takes
loads like any other tile. Because the fenced tile of a split pair gets no
query for the pair, it can hold another image than its partner or be
taking one. The mirroring revision's rules that both tiles of an enabled
pair hold the same shard, and that a pair is not enabled while only one of
its tiles takes an image, therefore apply only to pairs that are not
split.

FENCE register
--------------

FENCE is at address 0x11 of target 0.

=====  ======  =====  ===============================================
Bits   Access  Reset  Content
=====  ======  =====  ===============================================
0      R/W     0      Fence of tile 0
1      R/W     0      Fence of tile 1
2      R/W     0      Fence of tile 2
3      R/W     0      Fence of tile 3
4      R/W     0      Fence of tile 4
5      R/W     0      Fence of tile 5
31:6   R       0      Zero, writes ignored
=====  ======  =====  ===============================================

A read returns bits 5:0 of the last write since the last core reset, or
zero if there was none. A write takes all six bits at once and is answered
OK with zero data. A fence can therefore be moved from one tile of a pair
to the other in one write. Every write must also carry the bits of the
other pairs as they stand, or it lifts or sets their fences as well.
Software keeps its own copy of FENCE or reads it before the write.

A FENCE write takes effect as a MIRROR write does. It is made at the end
of the core-side access cycle w, and the credit check uses the new bits
from cycle w+1 on. A beat is routed by the FENCE and MIRROR bits of the
cycle in which it is accepted. Every beat taken at q_* after the write's
response has been received is routed with the new bits, and a beat taken
before then can be routed by either value.

rst_n clears FENCE on the edge at which it clears MIRROR, and a ring reset
alone leaves FENCE as it is.

In the base and mirroring revisions FENCE reads zero after any write.
Software tells the fence revision apart with every MIRROR bit clear. It
reads FENCE, writes 1 to it, reads it again and then writes back the value
of the first read. The second read gives 1 only in the fence revision, and
the last write leaves a fence that was already set as it was. The probe
changes no routing, because FENCE acts only on enabled pairs.

Routing with fences
-------------------

In cycle k the credit check uses the FENCE and MIRROR bits and the free
counts as they stand at the start of k. Each valid lane of the beat with
tile field f goes to tile d as follows, with p = f >> 1 and g = f xor 1:

- If f is 6 or 7, d is 0, whatever MIRROR and FENCE hold.
- If f is 0 to 5 and MIRROR bit p is clear, d is f.
- If MIRROR bit p is set and exactly one of FENCE bits f and g is set, d
  is the unfenced tile of the two, whatever the free counts.
- If MIRROR bit p is set and FENCE bits f and g are equal, d follows the
  pair choice of the mirroring revision.

The beat is accepted in cycle k if, for all six tiles, the number n[t] of
lanes that go to tile t is at most free[t], which is the mirroring
revision's rule applied to the chosen tiles. The lanes then enter the
queues of their tiles in lane order, and every free[t] falls by n[t]. A
beat that is not accepted charges nothing and is checked again in k+1 with
the bits and free counts of k+1.

A split pair sends the lanes of both its tiles to one queue. The unfenced
tile's free count must then cover every lane for the pair, and also the
lanes for tiles 6 and 7 when the unfenced tile is tile 0. The fenced
tile's count does not matter, except that a fenced tile 0 still takes the
lanes for tiles 6 and 7. A beat can therefore be held that the mirroring
revision would accept, as in the third, fourth and tenth rows of the
table. The reverse happens with tile 0 fenced. The pair's lanes leave
tile 0 while the lanes for tiles 6 and 7 stay, so a beat can be accepted
that the mirroring revision holds (eleventh row). The mirroring revision's
list of two cases in which a beat is held where the base revision accepts
it does not apply to a split pair. The base revision accepts the beats of
the third, fourth, tenth and twelfth rows.

The table gives examples with only tiles 0 and 1 in play. The FENCE
column gives bits 1:0, and a dash is an invalid lane.

=======  =======  ======  =====  ==========  ===========  ========
free[0]  free[1]  MIRROR  FENCE  Lane tiles  Lanes go to  Accepted
                  bit 0   1:0
=======  =======  ======  =====  ==========  ===========  ========
2        6        1       00     0, 1, 0, 1  1, 1, 1, 1   yes
8        3        1       01     0, 1, 0, -  1, 1, 1      yes
8        2        1       01     0, 0, 1, -  1, 1, 1      no
0        4        1       10     1, 1, -, -  0, 0         no
4        4        1       10     0, 1, 1, 0  0, 0, 0, 0   yes
3        1        1       01     6, 1, 7, -  0, 1, 0      yes
3        0        1       01     6, 0, 7, -  0, 1, 0      no
5        3        1       11     1, 1, -, -  0, 0         yes
5        3        0       01     0, 1, 0, 1  0, 1, 0, 1   yes
2        5        1       10     1, 1, 6, -  0, 0, 0      no
1        1        1       01     0, 6, -, -  1, 0         yes
2        2        1       01     0, 0, 1, 1  1, 1, 1, 1   no
=======  =======  ======  =====  ==========  ===========  ========

The first row is the mirroring revision's pair choice, for comparison. In
the third row the mirroring revision would send all three lanes to tile 0
and accept the beat, but tile 0 is fenced and tile 1 has room for two. In
the fourth row tile 1 is fenced and tile 0 has no free entry, so the beat
waits for tile 0's credits. In the sixth and seventh rows the lanes for
tiles 6 and 7 stay with the fenced tile 0. The eighth and ninth rows show
that FENCE changes nothing with both tiles fenced or with the pair's
MIRROR bit clear. In the tenth row tile 0 must take the lane for tile 6
beside both lanes for tile 1, where the mirroring revision would send the
lanes for tile 1 to tile 1 and accept. In the eleventh row the mirroring
revision keeps both lanes on tile 0 and holds the beat. In the last row
the base and mirroring revisions place two lanes on each tile and accept.

Results of a fenced pair carry the addressed tile, as in the query, like
every redirected result of the mirroring revision.

Reloading a fenced tile
-----------------------

A tile f of pair p is reloaded while its partner g serves the pair as
follows. MIRROR bit p is set throughout, and every FENCE write keeps the
bits of the other pairs.

1. Set FENCE bit f and clear bit g. From w+1 every query for the pair goes
   to tile g.
2. Wait until the result has arrived of every query with tile field f or
   g that was offered at q_* before the write's response was received, and
   when f is 0 also of every such query with tile field 6 or 7. Tile f then
   holds no query, so its STATUS shows bit 2 set and bit 1 clear, and bit 0
   still tells whether its old image is complete. The results are what
   shows that the tile is drained. STATUS alone does not, because bit 2
   sees only the contexts, and a query can wait in the tile's spine queue
   or input buffer while every context is idle.
3. Send the image in packets whose masks name tile f alone. When f is 0,
   no query for tiles 6 or 7 is sent from step 1 until the load is
   finished, because tile 0 takes them whatever FENCE holds, and they would
   wait behind its load and at last hold the query stream. When f is 1,
   tile 0 answers them as usual.
4. Read tile f's STATUS with requests that enter at ring_in after ld_* has
   taken the last beat of the final packet, until a read gives bit 0 set
   and bit 1 clear. The load is then finished. A read that finds the last
   beats still on their way to the tile is repeated. For an image of seven
   beats or more, as every full image is, the finished state is never read
   too early, because the tile has taken the image's first header, which
   clears bit 0, by the time ld_* has taken the image's seventh beat. When
   no other load shares the stream, the first read at the func clocks
   already gives the finished state (design specification, section Tile
   fence revision).
5. If tile f now holds the same image as tile g, clear FENCE bit f. The
   pair choice of the mirroring revision then applies from w+1.

If the new image differs from tile g's, step 5 moves the fence instead.
One write sets bit g and clears bit f. Queries accepted before w+1 were
sent to tile g and are answered from the old image, and queries accepted
from w+1 go to tile f and are answered from the new one. Every query
offered after the write's response was received is therefore answered
from the new image. Tile g is then drained and reloaded by steps 2 to 4
with the roles swapped, and bit g is cleared.

A tile whose memories fail stays fenced for good. Its partner answers for
the pair, and the failed tile still answers register reads. The partner
can then be reloaded only while no query for the pair is sent, because
fencing it as well returns the pair to the plain pair choice.

Where requests meet
-------------------

The rows below add to the tables of the base and mirroring revisions.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A fence set while the fenced tile holds queries
     - Queries accepted before w+1 stay in the queues that they entered.
       The fenced tile admits and answers its own as before, and its
       results and register counts are those of any tile. Beats accepted
       from w+1 send every lane for the pair to the partner. No query is
       lost or answered twice. The fenced tile's queue still returns
       credits, which the routing of the pair's lanes ignores.
   * - A reload of a fenced tile while its partner serves, and the fence
       cleared after it
     - As given in Reloading a fenced tile. The first header may be sent
       once the results of step 2 have arrived. If a header is sent
       earlier, each query still held by the tile follows the base
       revision's rules for a load and queries at one tile, so it can get
       UNLOADED or an answer from the new image. FENCE bit f may be
       cleared once a read of step 4 has shown the finished state. Queries
       accepted from w+1 of that write follow the pair choice and can go
       to either tile.
   * - Both tiles of an enabled pair fenced
     - FENCE changes nothing for the pair. Lanes follow the pair choice of
       the mirroring revision, so both tiles take queries. Software that
       needs both tiles out of service stops sending queries for the pair.
       A fence is moved to the partner in one write, so that the pair does
       not pass through this state.
   * - A fence on a pair whose MIRROR bit is clear
     - FENCE changes nothing. Every lane goes to its addressed tile, the
       fenced one included. The bit is kept, and it acts from w+1 of a
       later write that sets the pair's MIRROR bit.
   * - MIRROR bit cleared while one tile of its pair is fenced
     - From w+1 of the MIRROR write each lane goes to its addressed tile,
       so the fenced tile takes its own queries again. If it is taking an
       image, they follow the base revision's rules for a load and queries
       at one tile, and once its queues are full they hold the query
       stream. FENCE keeps its bits.
   * - A FENCE write and a MIRROR write
     - One request is outstanding at a time, so the writes take effect in
       the order of their requests, each from its own w+1. A beat accepted
       between the two is routed by the new value of the first and the old
       value of the second. A pair enabled with one tile already fenced is
       written FENCE first, so that its lanes never follow the plain pair
       choice. The fenced tile is then drained as in step 2, counting the
       queries with its tile field, and for tile 0 also those with tile
       field 6 or 7, that were offered before the MIRROR write's response
       was received.
   * - A fence set while the partner takes an image
     - Every lane for the pair goes to the loading partner. The queries
       wait behind its load, and once its queues are full a beat with a
       lane for the pair holds the query stream until the load ends.
       Software does not fence a tile while its partner loads.
   * - Queries for tiles 6 and 7 while tile 0 is fenced
     - They are charged to tile 0, which answers them with status TILE,
       whatever FENCE and MIRROR hold. While tile 0 takes an image they
       wait behind its load, as in the base revision.
   * - A fenced tile and loads or register reads
     - The loader does not read FENCE. A load goes to the tiles named by
       its header's mask, fenced or not. STATUS, ANSWERED and STEPS of a
       fenced tile read as for any tile.
   * - A core reset around a FENCE write
     - The reset clears FENCE and MIRROR, unloads every tile and drops the
       queries in flight, as in the base revision. A FENCE write answered
       CORE_RESET has no effect, and a write completed before the reset is
       cleared by it. After the reset the engine routes as the base
       revision until MIRROR is written, and a FENCE written first takes
       effect with that MIRROR write. A tile kept fenced for failed
       memories is fenced again by software before its pair is enabled.
   * - A FENCE write dropped by a ring reset
     - A ring reset leaves FENCE as it is. The write is either made with
       its own data or not made at all. Which of the two happens is
       settled while ring_rst_n is low for its minimum length, so software
       learns it by reading FENCE back once ring_in_ready has risen again.

Equality with the mirroring revision
------------------------------------

While FENCE is zero, every lane goes where the mirroring revision sends
it, and the accept rule is the mirroring revision's. In func mode (scan_en
and test_mode low), an engine whose FENCE has stayed zero since its last
core reset therefore behaves cycle for cycle like the mirroring revision
at every engine port and every tile port, and every bank grants in the
same cycles to the same contexts. At the ring ports this holds when
ring_clk has the same phase against clk in both revisions. A read of FENCE
gives zero and a write of zero is answered OK in both revisions, so ring
traffic that leaves FENCE clear gives the same responses. The same routing
holds while FENCE is not zero but no pair is split, although a read of
FENCE then returns its bits. The top's scan chains also hold the flops
that the revision adds, so in shift and capture scan_out differs.
