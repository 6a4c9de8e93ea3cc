Both levels routed, and the engine's clock tree
================================================

Runs tile-4 and engine-3 take both levels from synthesis to GDS with one make call each, on
seven pinned cores (``make layout RUN_CPUS=8-14 THREADS=7``). The tile took about four minutes
and the engine about nine. Slack is at SS for setup and FF for hold, in the functional mode,
as the flow's own timing gives it after extraction.

Tile (tile-4)
-------------

Three things changed from tile-3:

- The electrical repairs after the tree now see ``scan_en`` and ``test_mode``. Both are held by
  case analysis in every mode, so repair had left their buffer trees alone, and a partial
  sign-off run of tile-3 found 11 pins of the ``scan_en`` tree over the 320 ps slew limit
  (worst 386 ps). Their case analysis is lifted for the repair alone, with a 15% slew margin
  on the global routes. The sign-off groups slack, electrical and routing then passed on the
  routed tile (a run of those groups alone, about 30 minutes).
- Each scan chain now ends on a flop that reset clears. A four-state run of tile-3's netlist
  had found ``scan_out[0]`` and ``scan_out[2]`` unknown after reset, because their chains ended
  on data flops without reset.
- The abstract and the three timing views are written from the routed tile with propagated
  clocks and extracted wires, one corner a session. Before, they came from the placed tile, and
  their clock tree path was zero. The views now give:

  =======  ========================  ========================
  Corner   min_clock_tree_path (ps)  max_clock_tree_path (ps)
  =======  ========================  ========================
  slow     161 to 189                209 to 235
  typical  123 to 140                158 to 175
  fast     100 to 111                129 to 140
  =======  ========================  ========================

The finished tile::

    [INFO CTS-0901]  Latency 202.8 - 222.6 ps, skew 19.8 ps, largest slew at a register 45.0 ps
    final gates: 0 router markers, worst setup 41.0 ps, worst hold 10.3 ps
    Design area 16569 um^2 57% utilization.

Engine (engine-3)
-----------------

The engine is now re-synthesized and placed against the routed tile's views. Placed timing with
ideal clocks was +33.7 ps setup and +19.9 ps hold.

The clock tree is built by script, as the plan's clock section describes: a trunk of three
BUFx12f from the west pin to the middle of the spine, mirror branches to the column 0 and
column 2 taps and on to the port taps, a matching chain beside the split for the middle
column, and a tree from the builder below each tap. The first try placed a trunk buffer every
50 um. The taps then came out at about 545 ps, and the 5% derates on that much latency took
about 70 ps from the reset-to-ready path across the spine (``rst_n`` to ``ld_tready``), which
failed by 506 ps before the constraint fix below. With a buffer every 100 um the taps sit about
50 ps earlier.

Sinks by tap, and the balance that followed::

    clock sinks west  422, east 85, column0 4102, column1 6214, column2 1169
    tap balance before: column0 487.7, west 437.7, column2 517.2, east 390.4, column1 488.2 ps
    tap balance: one BUFx4_ASAP7_75t_L adds 29.3 ps
    tap balance after:  column0 514.5, west 516.1, column2 515.4, east 496.2, column1 516.5 ps

A first balance loop added one buffer a round to every tap more than 9 ps early, and the taps
overtook each other by turns for twelve rounds, so each tap now gets the whole count at once
against the latest tap, which is never moved.

Two constraint faults showed up once the tree was built:

- The reset bounds (``set_max_delay`` from ``rst_n`` and ``ring_rst_n``) did not count the
  mean clock arrival from which the inputs' delays start, so the reset paths failed by about
  the tree's latency (-207 ps at the core synchronizer). They now add the mean arrival, which
  the constraints take from the signoff helper as a number. The flow reads the constraints
  again once wires are estimated, because that number depends on them.
- In shift and capture the synchronizers' removal check failed in flat timing (-51.9 ps at SS
  on ``u_ring_reset_sync``). In those modes ``test_mode`` passes the raw reset around the
  synchronizer, whose state then goes nowhere, so the check is dropped there with a written
  reason.

Routing first failed on the west edge: pins on M6 between the spine's M6 supply straps were
shorted to them, and the router stopped at 125 markers after 14 iterations. The side pins are
now on M4 alone, one track apart, and the router converged (4,471, 755, 205, 61, 27, then 0
markers). Repair added 2,305 hold buffers in the top (1,364 after the tree, 941 on global
routes).

=========================  ==============  ==============
Step                       Setup (ps)      Hold (ps)
=========================  ==============  ==============
placed, ideal clocks       +33.7           +19.9
after repair               +12.2           +10.1
global route, first        -10.3           +5.1
global route, repaired     +37.5           +10.1
finished                   +63.0           +10.1
=========================  ==============  ==============

Own checks on the finished levels
---------------------------------

- Flat timing of both netlists, each tile copy with its own SPEF (``make flat-timing``): every
  mode at SS and FF passes, worst setup +41.0 ps (func, SS) and worst hold +10.1 ps (func, FF).
- Layout check (``make check-layout``): 51,639 cells a tile, 48,678 in the top (over the plan's
  30,000, listed), 358,512 in all; SLVT 4.6% of all cells by count and 3.6% by area; tile
  utilization 56.9%; channels 6.91 um.
- Scan shift through all 27 engine chains and four-state runs of both netlists
  (``make test-scan``) pass.
- Both finished netlists are proved equal to their RTL (``make equivalence``).

Not done here: a whole sign-off run of either level (see the sign-off record).
