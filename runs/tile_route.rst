Tile clock tree and routing, first run
======================================

The placed tile of tile-2 (49,768 cells, WNS +19.1 ps at SS with ideal clocks) was taken
through port buffers, the clock tree, repair at both corners, global and detailed routing,
fill and the GDS merge (run tile-3). Every stage ran through its make rule in
build/wmr_tile/ on four pinned cores. Slack below is at SS for setup and at FF for hold
unless a corner is named, in the functional mode, with the SDC read again after the tree so
that the port budgets count from the mean clock arrival. The SRAMs have a typical view only,
so every slack that crosses them is an estimate.

Port buffers and clock tree
---------------------------

Every switching port got a BUFx4 of its own (127 inputs, 104 outputs, and one each on
``scan_en`` and ``test_mode``, which are under case analysis). The tree is built from the
``clk`` pin at the middle of the south edge with a BUFx12f root and BUFx4, BUFx8 and BUFx12f
below it, sized by load, all LVT. Clock wires are estimated on M5 and routed on M4 to M6, without a
non-default rule.

The SRAM clock pins are taken off ``clk`` before the tree is built and joined to the register
tree afterwards. In the first try each SRAM was put on the leaf net of its nearest register.
That loaded one leaf with four SRAMs and up to 60 um of wire, clocked bank 2's SRAMs 190 ps
after the registers, and gave::

    clock_tree slow:  g_bank[2].u_bank.p_ones[5]$_DFF_P_/D        -111.1 (VIOLATED)
    clock_tree fast:  g_bank[2].u_bank.u_memory.u_words/ce_in       -97.4 (VIOLATED)
    latency 109.0 to 417.3 ps (g_bank[2].u_bank.u_memory.u_words/clk)

Each SRAM now gets a leaf buffer of its own beside its clock pin, a copy of the nearest
register leaf buffer fed from the same net, so the SRAMs sit as deep in the tree as the
registers. The tree builder reported::

    [INFO CTS-0099]  Sinks 9894
    [INFO CTS-0100]  Leaf buffers 418
    [INFO CTS-0901]  Latency 210.6 - 234.1 ps, skew 23.5 ps, largest slew at a register 45.1 ps, wire 19311 um

The timer sees a wider spread (102 to 246 ps after routing, derates included) because the
clock gates are reached about 107 ps before the last register and the SRAM leaves are a little
later than the rest.

Repair and routing
------------------

Before repair the tree left setup at -15.7 ps (the forward crossbar from
``u_hub.grant_context[13]`` into bank 2) and hold at -17.6 ps on the loader's input
registers. Setup and hold repair with margins of 10 ps closed both and added 621 hold buffers.

Global routing on M2 to M6, with a 25% adjustment on every layer and the reserved M6 bands as
obstructions, ended without overflow on the real capacity. Usage was 25.5%, and 14 gcell
edges were over the adjusted capacity (tightest area 107% at 58.1, 92.3 um). On the global
routes setup fell to -32.8 ps on the crossbar into bank 0
(``u_hub.grant_context[0]`` to ``g_bank[0].u_bank.x_position[6]``). Repair on the global
routes mended that, mostly by sizing (7,741 cells resized, 4,640 of them to another
threshold), and the sizing cost hold again, so 781 more hold buffers went in. After the
incremental route one gcell edge was over the adjusted capacity by one track.

The detailed router converged in five iterations (7,664, 2,189, 588, 207, 73, then 0
violations) in 20 s, with 419,830 um of wire and 618,404 vias. Filler cells of all three
thresholds were placed after routing. A check of the filled layout found no router
violation, both supply nets were connected, and the antenna check found nothing (the kit's
LEF has no antenna rules). The worst setup path after extraction starts at the count SRAM of
bank 3 and ends at ``g_bank[3].u_bank.p_down[14]`` in stage P.

Figures
-------

=========================  =============  =============  =============  ==============
Figure                     Tree, before   After repair   Global route   Routed,
                           repair                                       extracted
=========================  =============  =============  =============  ==============
Setup WNS at SS            -15.7 ps       +29.9 ps       +14.9 ps       +22.2 ps
Setup TNS at SS            -22.3 ps       0              0              0
Hold WNS at SS             -16.9 ps       +23.0 ps       +33.3 ps       +33.3 ps
Hold WNS at FF             -17.6 ps       +10.0 ps       +11.0 ps       +8.9 ps
Hold TNS, both corners     -1,563.5 ps    0              0              0
Cells (no taps, no fill)   50,466         50,994         51,754         51,754
Hold buffers               0              624            1,417          1,417
Cell area                  7,837 um2      7,915 um2      7,987 um2      7,987 um2
SLVT share                 5.8%           3.4%           2.6%           2.6%
Overflow                   not routed     not routed     0              n/a
Router violations          not routed     not routed     not routed     0
=========================  =============  =============  =============  ==============

The global-route column is after the repair on global routes. Before it, setup was -32.8 ps
(TNS -65.2 ps) and hold at FF +1.5 ps. Utilization went from 56.1% placed to 57.0%.

The stages took 24 s (port buffers and tree), 36 s (repair), 38 s (global route and repair),
about 30 s (detailed route and extraction), 21 s (fill and final views) and 27 s for the GDS.

Sign-off on the routed tile
---------------------------

We ran the sign-off groups slack, clocks, electrical and routing on the final DEF. Its timing,
on its own extraction with one corner a session, agreed with the flow at SS and read hold at
FF 2.2 ps worse:

==========================  ==========  ==========  ==========
Functional mode             SS          TT          FF
==========================  ==========  ==========  ==========
Setup WNS                   +22.2 ps    +197.0 ps   +260.6 ps
Hold WNS                    +32.3 ps    +16.3 ps    +6.7 ps
==========================  ==========  ==========  ==========

In the shift mode, setup at SS was +5,634 ps and hold at SS and at FF +32.3 and +6.7 ps. In
the capture mode, setup at SS was +5,634 ps and hold at SS +32.3 ps. Capture at FF had not
been reported when this record was written.

The routing check runs the router's checker afresh, and on its first tile it found 79 markers
that the router's own check did not report, for example::

    violation type: Min Width       bbox = (37.1160, 65.9720) - (37.1340, 65.9840) on Layer M3
    violation type: Corner Spacing  bbox = (40.9970, 48.9840) - (41.0290, 49.0080) on Layer M4

Many of them lie on one line (y = 65.972 um), which may be a tile edge, and the check was
still running its second pass on that tile when this record was written. So the routing
check, the clock checks and the verdict of this sign-off run are open. The routed tile
cannot be called clean until that run ends.

Not checked
-----------

- The port registers' spread around the mean clock arrival, the clock-pin slew at the typical
  corner and the shift and capture modes were not judged by the flow.
- The flow times both corners in one session with one set of extraction rules, so its hold
  figures at FF can differ by a few picoseconds from a session with the fast corner alone.
- The SRAMs have no GDS, so their cells are empty in the merged GDS. DRC and LVS were not run.
- The engine still reads the tile's timing views written before the tree. They need to be
  written again from the routed tile, so that the engine's tree allows for the tile's own
  insertion delay.

Sign-off groups on the routed tile
----------------------------------

The sign-off command's routing, slack and electrical groups were run on ``final.def`` of
tile-3. The 79 markers that an earlier, interrupted run had shown on its first routing window
did not come back: routing passed every item. Slack passed in every mode at every corner.
Electrical failed on slew alone::

    fail slew/func/SS: 11 pins over; worst rebuffer69/A 0.3858 ns (at most 0.32)

The same eleven pins fail in the shift and capture modes. They are inputs of buffers that the
repair on the global routes inserted, so the next run must repair slew after that step as
well. The clocks group had not reported when these lines were written.
