Tile placement, first run
=========================

The first full-size tile (40 contexts) was synthesized and placed at 1.11 GHz to set the outline
and to see whether the six-cycle step closes with scan flops, clock gates, derates and
uncertainty in.

Synthesis gave 45,643 cells and 9,853 registers. The floorplan script sized the outline from
the netlist for 56% utilization, scan growth and taps included, which gave a 172.80 um square
(20 times 8.64 um) in place of the plan's first guess of 160 um. Placement then measured:

========================  ==========
Figure                    tile-1
========================  ==========
Placed cells              49,431
Taps                      5,606
Utilization               55.8%
SLVT share                9.5%
WNS / TNS                 +32.6 / 0 ps
Hold (ideal clocks)       -8.8 ps
Trial global route        0 overflow, 17.9% usage
========================  ==========

The closest paths were the hub-to-bank forward crossbar into bank 1 (+32.6 ps), the result
port (+41.6 ps) and the bit-word macro read through mask and popcount in stage P. The last one
moved between -1.1 ps and +37.9 ps from one placement to the next after a small pin change, so
it is the path to watch after the clock tree. If it fails there, stage P can register two
32-bit partial counts and stage A can add them to count_before, keeping the six-cycle step.

Not run: clock tree, hold repair, routing, and the shift and capture modes beyond loading
their constraints (shift hold read -10.3 ps).
