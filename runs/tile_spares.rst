Spare cells in the tile
=======================

The tile flow's spares stage (``flow/spares.tcl``) places 26 islands of spare cells after global
placement and before the clock tree; the design specification, section Spare cells in the tile,
gives the mix and the placement rule. Each trial below is a whole tile run to GDS and its three
timing views on seven pinned cores (``make tile tile-final tile-gds tile-timing RUN_CPUS=8-14
THREADS=7``). Slack is the flow's own, from ``make tile-timing`` on the finished tile with its
extracted wires, one corner a session: setup at SS and hold at FF in the functional mode. Release
1.1's tile is the one that its release run built (release-4, commit e4a902e), read by the same
target (``TILE_TIMING_FROM`` set to that build's tile folder).

Trials
------

=================  ====================================================================  ========  =======  ========  ========  ========
Run                Island sites                                                          Setup     Hold     Requests  Pointers  Grants
=================  ====================================================================  ========  =======  ========  ========  ========
release-4 (1.1)    none                                                                  +29.3     +10.2    +103.8    +129.7    +84.0
tile-spares-1      two in each bank channel at a third and two thirds of its height;     +20.9     +2.5     +82.0     +93.7     +47.2
                   four 6 um outside the arbiters' box; two each 8 to 10 um from the
                   mean place of the contexts, the ring node and the loader
tile-spares-2      the least crowded spots of each unit's search area, macros and halos  +33.0     +10.4    +85.7     +118.3    +72.2
                   counted as full in the window, no spacing between units
tile-spares-3      the committed rule: macros and halos left out of the window, islands  +34.5     +10.8    +63.1     +91.9     +65.7
                   at least 14 um apart
=================  ====================================================================  ========  =======  ========  ========  ========

Requests, pointers and grants are the worst setup slack at SS into the registers that end the
arbitration loop's paths: the context request bits (320), the arbiters' pointers (360) and the
hub's grant registers (56).

- tile-spares-1 placed its sites without regard to what was there. The arbiter islands stood
  inside the hub's logic and one of them inside bank 1's count macro, from where legalisation
  moved it into the bank's channel, and the tile's worst hold fell to +2.5 ps on the rg_write
  input.
- tile-spares-2 scored each site by the cells about it. The bank islands then went to the
  mouths of the channels, because a window in a channel took in the macros beside it, and the
  islands of banks 0 and 1 stood 5 um apart in the gap between them.
- tile-spares-3 leaves the macros out of the window, so every bank island stands inside its
  channel, which global placement leaves empty, and keeps every island 14 um from the others.
  The four arbiter islands stand in the free space at the north-west corner of the arbiters'
  box, between the hub and banks 2 and 3.

The three trials place the same cells, yet the arbitration loop's slack moves by up to 26 ps
between them. The worst request path of tile-spares-3 starts at a bank's return_context flop,
which repair left at x1 drive with 165 ps from clock to output; in release 1.1 the same kind of
path started at an SDFHx3. Repair after the tree works only on paths below its margin, and
these are 30 ps and more above the tile's worst path, so what it leaves on them follows the
placement. All three loops keep more slack than the tile's worst path.

Committed tile (tile-9)
-----------------------

tile-9 is tile-spares-3 rebuilt with the committed scripts, which gave the same views.

Spare cells: 728 in 26 islands and 156 tie cells, 96.3 um² (``build/wmr_tile/reports/spares.txt``).

Utilization of the core by cells, taps and macros (``build/wmr_tile/reports/utilization.txt``),
against the floorplan's target of 56%:

==========================  ===========
Tile                        Utilization
==========================  ===========
release 1.1, no spares      56.88%
tile-9, with the spares     57.42%
tile-9, without the spares  57.09%
==========================  ===========

Five worst setup endpoints at SS (path group clk)::

    release 1.1 (release-4)
    g_bank[0].u_bank.p_ones[5]$_DFF_P_/D    29.3 (MET)
    g_bank[3].u_bank.p_down[14]$_DFF_P_/D   36.8 (MET)
    g_bank[7].u_bank.p_up[14]$_DFF_P_/D     42.6 (MET)
    g_bank[1].u_bank.p_ones[5]$_DFF_P_/D    47.4 (MET)
    g_bank[6].u_bank.p_down[14]$_DFF_P_/D   49.7 (MET)

    tile-9
    g_bank[0].u_bank.p_ones[6]$_DFF_P_/D                 34.5 (MET)
    g_bank[3].u_bank.p_down[14]$_DFF_P_/D                39.7 (MET)
    g_bank[0].u_bank.p_ones[4]$_DFF_P_/D                 41.1 (MET)
    g_bank[3].u_bank.p_up[14]$_DFF_P_/D                  41.8 (MET)
    u_hub.g_context[13].u_context.state[0]$_SDFFE_PP0P_/D 43.4 (MET)

Four of the five still run from a bank's macro through the popcount into stage P. Worst hold at
FF: +10.2 ps in release 1.1 (a scan hop into g_bank[4].u_bank.x_context[2]) and +10.8 ps in
tile-9 (a scan hop into u_result_port.start[1762]).

The four chains hold 2,486, 2,487, 2,486 and 2,487 flops, 13 more each than in release 1.1;
the 52 spare flops are among them.
