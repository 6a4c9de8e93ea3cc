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

Why the loop lost 86.5 ps
-------------------------

The worst path of the loop on the ECO engine runs from a free counter through the new pair
comparison (``eco_42625`` to ``eco_42639``), the redirected tile-field bit of lane 2
(``eco_lane2_odd_ahead``, ``eco_lane2_seen_inverted``) and then the base's whole credit check
into ``free_at_least``::

    0.0  493.6 ^ u_dispatcher.free[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   44.0  693.7 v eco_42625_/Y (OA22x2_ASAP7_75t_L)
   27.1  829.4 ^ eco_lane2_odd_ahead/Y (AO222x2_ASAP7_75t_SL)
   31.8  870.1 v eco_lane2_seen_inverted/Y (AO22x2_ASAP7_75t_SL)
   57.7  927.8 v remap8042/Y (OR3x1_ASAP7_75t_L)

The synthesized ECO RTL forms the comparison beside the lane decode, and there it cost about
2 ps. The patch instead feeds the redirected bit into the base's credit check, since copying
the changed cones whole cost 526 cells against the 250 allowed. The comparison, about 230 ps,
then lies in series with the check. The loop keeps +29.2 ps, but the plan's 40 to 80 ps was
exceeded, and a later change to the loop has that much less room.

Run on the signed-off base (eco-layout-2)
-----------------------------------------

``make eco-layout`` was run again on engine-6 itself, in the clean clone of run signoff-3, at
commit f47a914 (eight threads). It gave the same figures as eco-layout-1, which was expected,
since hold-6 and engine-6 are the same layout::

    eco changes: 130 cells added, 3 removed, 55 resized, 0 moved
    eco final gates: 0 router markers, worst setup 22.5 ps, worst hold 5.9 ps, 130 cells added or moved

The stage took about five minutes. The revision's own checks (``make eco-own-checks``, run
eco-own-1) then passed on it:

- scan shift of all 27 chains with the new lengths, and the four-state run (32 control outputs
  known in each of 4,500 cycles after reset);
- the layout checks (top 47,344 cells against 47,200, scan share 99.95% of 12,560 flops, no
  clock gate in the top) with all their self-tests;
- flat timing in every mode at SS and FF, worst setup +22.5 ps and hold +6.8 ps;
- the floorplan check of the placed ECO engine (25 passed);
- equivalence of the finished netlist with the patched RTL (EQUIVALENT, scan_en held at 0);
- grant traces with MIRROR 0, 0, 7 and 5 (no mismatching cycle; 10,439 and 6,914 lanes
  redirected with mirroring on), and the broken model and broken dispatcher each failing.

``make eco-layout-selftest`` (run eco-selftest-1, on the layouts of eco-layout-2, four threads)
sees both gates fail on bad input. By our reading of the patch script, a swapped gate would not
reach the pattern check, because the patch copies the netlist's cone into every changed input
whose trial differs (no such run was made). The bad netlist therefore keeps ``u_dispatcher.route_held[12]`` (lane 0 to tile 3) unmirrored, with ``mirror_enable[1]``
held off in its cone alone. The patch still redirects lane 0's tile bit, which reaches that
register. The final stage then runs again on the routed database in a folder of its own, with
the budget one below the real count, and its gates read as the real run's::

    eco_patch: u_dispatcher.route_held\[12\]$_DFF_P_/D differs from the ECO netlist after the patch
    self-test pattern: failed as expected, eco_patch: 1 inputs differ from the ECO netlist after the patch
    self-test budget: failed as expected, more than 129 cells added or moved

Given the real netlist, or the real count as the budget, the target stopped with "the patch
passed" or "the final stage passed". The final stage with the budget taken from
``FLOW_ECO_CELL_BUDGET`` (250 when unset) wrote the same netlist, DEF, parasitics and change list
as before. The marker and slack terms share the gate's line, but neither was driven past its
limit.
