Mirroring ECO on the routed engine (eco-layout-1)
=================================================

``make eco-layout`` makes the shard mirroring change as an ECO on the routed base engine. This
first run (eco-layout-1) used a copy of run hold-6, the same layout as engine-6, since the
sign-off run signoff-3 was using engine-6's own folder. The base's database, scripts and RTL
are not changed.

How the patch is made
---------------------

The ECO netlist is synthesized from the patched RTL and compared with the base's finished
netlist register by register, by simulation of each register's cone. 90 register inputs change
(the dispatcher's, and ``u_ring_node_top.rdata[2:0]``), and 10 registers are new. The new
registers and ``rdata`` get the ECO netlist's cones, on base nets of equal value where they
exist. Copying the dispatcher's changed cones the same way cost 526 cells in a first try, so
there the patch feeds the redirected tile-field bit 0 to the 23 loads of the credit check and
the lane routing, with the pair comparisons copied from the ECO netlist. The stage then
checks the patched layout against the ECO netlist on three draws of 8,192 patterns, which is a
simulation, not a proof. New flops hang on existing clock leaves and join one scan hop of the
same leaf.

Results
-------

::

    eco changes: 130 cells added, 3 removed, 55 resized, 0 moved
    eco final gates: 0 router markers, worst setup 22.5 ps, worst hold 5.9 ps, 130 cells added or moved

===========================================  ==================  ==================
Figure (``scripts/worst_paths.tcl``)          Base                ECO
===========================================  ==================  ==================
Setup at SS, clk                             +39.4 ps            +22.5 ps
Hold at FF, clk                              +6.9 ps             +6.8 ps
Credit loop (``u_dispatcher.free*``), setup  +115.7 ps           +29.2 ps
Credit loop, hold                            +18.9 ps            +18.9 ps
Scan chains 24, 25, 26                       5,992, 5,992, 560   5,995, 5,996, 563
===========================================  ==================  ==================

The 130 added cells are 10 flops, 104 patch gates and 16 repair and hold buffers. The 55 resized
cells are threshold swaps of the same footprint. No clock-tree cell was added or moved. The scan
shift simulation passes on all 27 chains with the new lengths, and the finished ECO netlist is
proved equal to the patched RTL (``make eco-layout-equivalence``, with scan_en held at 0).

The change took 86.5 ps of the credit loop, more than the 40 to 80 ps that the plan allowed and
far more than the trial at synthesis showed (``runs/eco_trial.rst``), which did not place the
patch. The loop keeps +29.2 ps.

Not done: the ECO's sign-off run (``signoff/wmr_engine_eco.toml`` only passes
``signoff validate``), a run on engine-6's own database, a self-test of the stage's pattern
check and of its cell budget gate, and the mirroring hand-off set.
