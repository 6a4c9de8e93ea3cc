Room for the mirroring change in the base
=========================================

Before the base engine is signed off, we checked that the shard mirroring change fits into it
within its budget: at most 250 cells added or moved in the top, new cells inside the
dispatcher's fence, and a credit loop that keeps positive slack. This trial (eco-trial-1) was
made at synthesis and on the routed base of run engine-6, which came out the same as run hold-6.
It is not the ECO itself: the ECO's scripted stage on the routed engine is still being written,
so no patch was placed or routed here.

What was measured
-----------------

- The change's cells: the patched dispatcher and top registers were synthesized alone, with the
  flow's synthesis settings, from the base and from the patched RTL (make eco-cells).
- The credit loop's slack in the routed base, from ``scripts/worst_paths.tcl`` on run engine-6,
  one corner a session.
- The free room in the dispatcher's fence, from the routed database of run hold-6: the fence's
  area less the area of every standard cell placed in it.

Results
-------

=====================================  =============  ==============  =========
Figure                                 Base           Mirroring       Change
=====================================  =============  ==============  =========
Dispatcher cells (synthesis)           2,360          2,439           +79
Dispatcher flops                       788            788             0
Top register cells (synthesis)         40             54              +14
Top register flops                     2              5               +3
Credit loop arrival at ``free`` (SS,   861.7 ps       862.3 ps        +0.5 ps
synthesis, block alone)
Credit loop slack, routed (SS)         +115.7 ps      not placed
Credit check to the skid entries,      +75.1 ps       not placed
routed (SS)
=====================================  =============  ==============  =========

The dispatcher's fence covers 1,433 um2, of which 489 um2 hold cells, so 945 um2 (66%) are free.

The top ring node's write path (three held data bits on ring_clk, the write bit and three data
bits on clk) is not in these block counts. It adds seven flops and their enables, so the change
comes to about 120 cells before any base gate is swept, against the budget of 250.

The pair choice is formed from the free counters as threshold flags, ahead of the lane decode,
so the credit check's own path grows by under a picosecond in synthesis, well inside the 40 to
80 ps that the plan allows. The fence has room for about 5,000 more cells of the dispatcher's
average size (0.18 um2).

Conclusion
----------

The base can take the change within 250 cells and with positive slack in the credit loop, as far
as synthesis and the routed base show, so the base was not changed. The slack with the patch
placed and routed is to be measured by the ECO stage itself.
