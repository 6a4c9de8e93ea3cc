Context count and first bench
=============================

The tile was synthesized at several context counts to place it against the plan's estimate of
50,000 cells.

=========  =======  =========
CONTEXTS   Cells    Registers
=========  =======  =========
16         30,453   8,178
40         43,745   9,866
48         48,987   10,402
=========  =======  =========

Each context costs about 650 cells. Within the allowed range, 48 would come nearest 50,000,
but placement already gives 49,431 cells at 40 (taps, repair and scan included), so we keep the
planned 40.

The testbench's workload run at 40 contexts measured 4.932 steps a cycle in the slowest tile
(FIGURE min_tile_steps_per_cycle, run test=workload, seed 1), against the specification's
two-thirds of 40/6, which is 4.444. The sign-off command's bench group passed all eleven runs in
94 s including the build.
