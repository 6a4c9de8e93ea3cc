Engine placement, first run
===========================

The engine was placed with the six tiles as hardened blocks from the tile's first abstract. No
timing view of the tile existed yet, so this run used a stand-in view with 450 ps of setup and
450 ps of clock-to-output at every tile pin. Paths into and out of the tiles are therefore not
judged by this run.

The first floorplan let the placer spread the dispatcher along the spine, with the credit
counters near x = 290 um, far from the west-edge query pins. A fence (x 8.6 to 36.3 um) now
holds the dispatcher's cells at the west end, and its spare room is kept for the mirroring
change. Fencing the collector as well pushed the column-0 queues away and cost 118 ps on the
dispatcher-to-queue path, so the collector stays unfenced in the middle of the spine.

========================  ==========
Figure                    engine-1
========================  ==========
Synthesized cells         40,957
Registers                 12,550
Die                       532.2 x 397.4 um
Channels between tiles    6.912 um
Spine height              51.84 um
Worst clk setup slack     +31.2 ps (+22.0 before setup repair)
Worst ring_clk slack      +348.4 ps
Hold (ideal clocks)       +7.9 ps
Trial global route        0 overflow, 94% at the tightest spot
========================  ==========

Open from this run: the collector's output registers sit about 230 um from the result pins,
which will matter for port-register skew once the tree is built. The dispatcher's output
registers feed the column-0 queue compaction logic directly (32 loads per payload bit); moving
that compaction before the dispatcher's output register would let the collector move west.
