Runs
====

Each row is one run of the layout flow or of a sign-off group that decided something. Slack
is at SS (0.63 V, 100 C) in the functional mode, with 27 ps setup and 8 ps hold uncertainty and
5% derates (10% on the SRAMs, whose timing is typical-only, so every slack that crosses them
is an estimate). Clocks are ideal until the clock tree is built. Area is the placed standard
cell area, without taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - tile-1
     - wmr_tile
     - detailed placement
     - +32.6
     - 0
     - -8.8 (not repaired)
     - 0 (trial global route)
     - not routed
     - 7,615
     - :doc:`tile_placement`
   * - engine-1
     - wmr_engine
     - detailed placement
     - +31.2
     - 0
     - +7.9
     - 0 (trial global route)
     - not routed
     - not recorded
     - :doc:`engine_placement`
   * - tile-2
     - wmr_tile
     - detailed placement, views
     - +19.1
     - 0
     - -8.0 (not repaired)
     - not run
     - not routed
     - 7,700
     - :doc:`placement_with_views`
   * - engine-2
     - wmr_engine
     - detailed placement
     - +50.5
     - 0
     - +19.8
     - not run
     - not routed
     - not recorded
     - :doc:`placement_with_views`
   * - tile-3
     - wmr_tile
     - detailed route, fill, GDS
     - +22.2
     - 0
     - +6.7 at FF
     - 0 (global route)
     - 0 (router); 79 in a partial sign-off run
     - 7,987
     - :doc:`tile_route`
   * - bench-1
     - wmr_engine
     - RTL bench, eleven runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`context_count`
   * - mutants-1
     - wmr_engine
     - mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`mutants`
   * - mutants-2
     - wmr_engine
     - mutants, after the directed tests
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`mutants`
   * - tile-4
     - wmr_tile
     - detailed route, fill, GDS, views from the routed tile
     - +41.0 (+39.4 at sign-off)
     - 0
     - +10.3 at FF (+9.4 at sign-off)
     - 0 (global route)
     - 0 (router and sign-off deck)
     - 7,978
     - :doc:`engine_route`, :doc:`signoff`
   * - engine-3
     - wmr_engine
     - clock trunk and taps, detailed route, fill, GDS
     - +63.0
     - 0
     - +10.1 at FF
     - 0 (global route)
     - 0 (router)
     - 8,296
     - :doc:`engine_route`, :doc:`signoff`
   * - signoff-1
     - both
     - whole sign-off runs of tile-4 and engine-3
     - see record
     - 
     - 
     - 
     - 
     - 
     - :doc:`signoff`
   * - tile-5
     - wmr_tile
     - tile-4 without the test_mode port buffer, supply pins split in the abstract
     - +34.1 at sign-off
     - 0
     - +9.3 at FF (sign-off)
     - 0 (global route)
     - 0 (router and sign-off deck)
     - 7,970
     - :doc:`signoff`
   * - engine-4
     - wmr_engine
     - rebuilt on tile-5's views, routed, GDS
     - +35.3
     - 0
     - +9.5 at FF
     - 0 (global route)
     - 0 (router)
     - not recorded
     - :doc:`signoff`
   * - signoff-2
     - both
     - whole sign-off runs of tile-5 (SIGNOFF PASS) and engine-4
     - see record
     - 
     - 
     - 
     - 
     - 
     - :doc:`signoff`
   * - engine-5
     - wmr_engine
     - engine-4 with every input buffer kept through repair
     - +41.1
     - 0
     - +9.0 at FF
     - 0 (global route)
     - 0 (router)
     - 8,300
     - :doc:`signoff`
   * - coverage-1
     - both
     - sign-off coverage check after the test_mode runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`signoff`
   * - mutants-3
     - wmr_tile
     - mutants inside the tile, in the whole runs of signoff-1 and signoff-2
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`mutants`
   * - hold-1
     - wmr_engine
     - global route: delay cell on 243 inputs
     - n/a
     - n/a
     - 1,236 hold buffers
     - 0
     - not routed
     - n/a
     - :doc:`hold_repair`
   * - hold-2
     - wmr_engine
     - global route: scan order by clock leaf, hold margin 5 ps
     - n/a
     - n/a
     - 776 hold buffers
     - 0
     - not routed
     - n/a
     - :doc:`hold_repair`
   * - hold-3
     - wmr_engine
     - GDS: no padding of ends that meet the margin
     - +30.5
     - 0
     - 0.0 at FF, 168 hold buffers
     - 0
     - 0 (router)
     - n/a
     - :doc:`hold_repair`
   * - hold-4
     - wmr_engine
     - GDS: hold margin 8 ps on global routes
     - +31.8
     - 0
     - +2.5 at FF, 199 hold buffers
     - 0
     - 0 (router)
     - n/a
     - :doc:`hold_repair`
   * - hold-5
     - wmr_engine
     - global route, stopped: delay buffer at the port; taps 38.5 ps apart
     - -43.9 after the tree
     - n/a
     - 70 hold buffers after the tree
     - n/a
     - not routed
     - n/a
     - :doc:`hold_repair`
   * - hold-6
     - wmr_engine
     - GDS: tap trims
     - +37.2
     - 0
     - +4.0 at FF, 43 hold buffers
     - 0
     - 0 (router)
     - n/a
     - :doc:`hold_repair`
   * - eco-trial-1
     - wmr_engine
     - synthesis of the mirroring change; credit loop and fence room on engine-6
     - +115.7 (credit loop)
     - n/a
     - n/a
     - n/a
     - n/a
     - 945 um2 free in the fence
     - :doc:`eco_trial`
   * - tile-6
     - wmr_tile
     - GDS, clean build of tile-5's scripts in the sign-off run signoff-3
     - +29.3
     - 0
     - +10.2 at FF
     - 0
     - 0 (router)
     - n/a
     - :doc:`worst_paths`
   * - engine-6
     - wmr_engine
     - GDS, clean build with the hold repair fixed at its causes, in signoff-3
     - +37.2
     - 0
     - +4.0 at FF, 43 hold buffers
     - 0
     - 0 (router)
     - n/a
     - :doc:`hold_repair`
   * - mutant-proofs-1
     - both
     - proofs of survivors 105, 107 and 110 under their drive: all three equal to the RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`mutants`
   * - eco-rtl-1
     - wmr_engine, mirroring
     - mirroring RTL on the patched copy: eco-tests 27 passed, eco-grant-trace four runs without a mismatch, eco-model-check 26 passed, eco-bench passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``doc/design_review.rst``
   * - signoff-3
     - both
     - whole sign-off runs of tile-6 and engine-6 from one make signoff in a clean clone at 7dcc5df: SIGNOFF PASS at both levels
     - +34.1 tile, +39.1 engine
     - 0
     - +9.3 tile, +4.3 engine at FF
     - 0
     - 0 (deck, 432 of 2,160 windows at the engine)
     - 7,970 tile, 8,170 top
     - :doc:`signoff`
   * - eco-layout-1
     - wmr_engine, mirroring
     - GDS: ECO on a copy of hold-6, 130 cells added, 0 moved; credit loop +29.2 ps
     - +22.5
     - 0
     - +5.9 at FF
     - 0
     - 0 (router)
     - n/a
     - :doc:`eco_layout`
   * - eco-layout-2
     - wmr_engine, mirroring
     - GDS: ECO on engine-6 itself, same figures as eco-layout-1 (130 added, 0 moved; credit loop +29.2 ps)
     - +22.5
     - 0
     - +5.9 at FF
     - 0
     - 0 (router)
     - 8,184 top
     - :doc:`eco_layout`
   * - eco-own-1
     - wmr_engine, mirroring
     - own checks of eco-layout-2 (make eco-own-checks): scan shift, four-state, layout checks, flat timing, floorplan, equivalence, grant traces, worst paths, all passed
     - +22.5 flat
     - 0
     - +6.8 flat at FF
     - n/a
     - n/a
     - n/a
     - :doc:`eco_layout`
   * - eco-mutants-1
     - wmr_engine, mirroring
     - survivors 10 and 96 killed by the mirroring testbench (run after_accept, runs redirect and lanes); 106 is the base's 105, already proved
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`mutants`
   * - eco-selftest-1
     - wmr_engine, mirroring
     - ECO stage's pattern check and cell budget gate each fail on a bad input (make eco-layout-selftest)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`eco_layout`
   * - signoff-4
     - wmr_engine, mirroring
     - whole sign-off run of eco-layout-2: every check passed but the record, which had no row for the revision
     - +39.0
     - 0
     - +4.2 at FF
     - 0
     - 0 (deck, 432 of 2,160 windows)
     - 8,184 top
     - :doc:`signoff`
   * - eco-rtl-2
     - wmr_engine, mirroring
     - make eco-tests at commit a9c9f22: 29 passed, with after_accept; skewed workload 2.195 results a cycle with mirroring off, 3.990 on
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``eco/tests.mk``
   * - tile-7, engine-7, eco-layout-3
     - all
     - GDS, clean build inside signoff-5 at 53bf2ff; the same layouts as tile-6, engine-6 and eco-layout-2
     - +34.1 tile, +39.1 engine, +22.5 ECO (flow)
     - 0
     - +9.3, +4.0, +5.9
     - 0
     - 0 (router)
     - 7,970 tile, 8,170 top, 8,184 ECO top
     - :doc:`signoff`
   * - signoff-5
     - all
     - one make signoff in a clean clone at 53bf2ff: SIGNOFF PASS wmr_tile and wmr_engine-eco and every own check of both revisions; the base engine's run was ended by the out-of-memory killer, so the call failed
     - +34.1 tile, +39.0 ECO
     - 0
     - +9.3 tile, +4.2 ECO at FF
     - 0
     - 0 (deck, 432 of 2,160 windows)
     - 7,970 tile, 8,184 ECO top
     - :doc:`signoff`
   * - signoff-5b
     - wmr_engine
     - the base engine's run of signoff-5 repeated alone in the same clone on the same build: SIGNOFF PASS, 29 passed
     - +39.1
     - 0
     - +4.3 at FF
     - 0
     - 0 (deck, 432 of 2,160 windows)
     - 8,170 top
     - :doc:`signoff`
   * - eco-rtl-3
     - wmr_engine, mirroring
     - make eco-tests with seven directed runs for review rows 14, 15, 16, 18, 19 and 22, and a wrong reference rule for each new check: 50 passed, 0 failed; skewed workload 2.195 and 3.990 results a cycle as before
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``eco/tests.mk``
   * - release-1
     - wmr_tile
     - signoff run --release on tile-6 (the same layout as tile-7): SIGNOFF PASS, 28 passed, record compared
     - +34.1
     - 0
     - +9.3 at FF
     - 0
     - 0 (deck)
     - 7,970
     - :doc:`signoff`
   * - release-2
     - wmr_engine, mirroring
     - signoff run --release in the clean clone of signoff-5: 22 groups passed, stopped by hand in DRC (30 of 432 windows); no verdict
     - +39.0
     - 0
     - +4.2 at FF
     - 0
     - not finished
     - 8,184 top
     - :doc:`signoff`
   * - tile-8, engine-8, eco-layout-4
     - all
     - GDS, clean build inside signoff-6 at 941d8c1 in 7 minutes; every sign-off figure equals that of tile-7, engine-7 and eco-layout-3 in the record
     - +34.1 tile, +39.1 engine, +39.0 ECO (sign-off)
     - 0
     - +9.3, +4.3, +4.2 at FF (sign-off)
     - 0
     - 0 (deck, 65 of 324 and 432 of 2,160 windows)
     - 7,970 tile, 8,170 top, 8,184 ECO top
     - :doc:`signoff`
   * - signoff-6
     - all
     - one make signoff with SIGNOFF_FLAGS=--release in a clean clone at 941d8c1, status 0 in 1 h 44 min: SIGNOFF PASS wmr_tile (29 passed), wmr_engine (30) and wmr_engine-eco (31), record compared on all three, and every own check of both revisions passed
     - +34.1 tile, +39.1 engine, +39.0 ECO
     - 0
     - +9.3 tile, +4.3 engine, +4.2 ECO at FF
     - 0
     - 0 (deck)
     - 7,970 tile, 8,170 top, 8,184 ECO top
     - :doc:`signoff`
   * - handoff-1
     - all
     - make handoff in the clean clone of signoff-6 at 941d8c1: the base, mirroring and tile sets written, status 0
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``doc/integration.rst``
   * - handoff-2
     - all
     - make handoff handoff-check in a clean clone at feffab2: layouts equal to signoff-6's, plain SDC for every level, mode and corner, all 27 fresh-session comparisons within 0.001 ps, self-test failed as expected
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`handoff`
   * - eco-composition-trial-1
     - wmr_engine, mirroring
     - top ring node and top registers with the MIRROR assumption on the node's ring input, seven tries of the equivalence checker in modes replace and reset: no answer (exit 2) in each, after 60 s to 345 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - design specification, section Shard mirroring revision
   * - eco-composition-1
     - wmr_engine, mirroring
     - make eco-composition from an empty build/eco in 26 s: 22 of 26 units the same source, top wiring within its rules, dispatcher, ring units and MIRROR write link proved, each negative case failed as it must
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - design specification, section Shard mirroring revision
   * - fence-rtl-1
     - wmr_engine, fence
     - make fence-tests fence-grant-trace on the fence revision's patched copy: 61 passed, 0 failed (16 directed runs, 29 wrong rules, 15 identity runs against the mirroring revision and one that must differ); grant traces on four seeds with FENCE patterns matched in every cycle, the model that ignores FENCE and the broken RTL failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - design specification, section Tile fence revision
   * - spares-1
     - wmr_engine, base and mirroring
     - GDS; first spare plan, 34 islands (6 in the dispatcher's fence), 822 spare and 170 tie cells; mirroring ECO 126 cells added, 0 moved
     - +49.5 base, +26.2 ECO
     - 0
     - +4.9 base, +5.8 ECO
     - 0
     - 0
     - n/a
     - :doc:`fence_eco`

   * - spares-2
     - wmr_engine, base and mirroring
     - GDS; the spare plan of the design specification, 30 islands (12 in the fence), 846 spare and 180 tie cells; mirroring ECO 128 cells added, 0 moved; credit loop +100.3 base, +34.8 ECO
     - +25.3 base, +25.4 ECO
     - 0
     - +3.5 base, +6.3 ECO
     - 0
     - 0
     - n/a
     - :doc:`fence_eco`

   * - fence-eco-1
     - wmr_engine, fence
     - trials 1a to 1e of the fence in metal alone on spares-1: no cell changed, 0 router markers, negative slack in each
     - -294.4 best
     - n/a
     - +5.8
     - 0
     - 0
     - n/a
     - :doc:`fence_eco`

   * - fence-eco-2
     - wmr_engine, fence
     - trials 2a to 2s on spares-2; the committed mapping 2l uses 155 spare cells, reroutes 264 nets on M1 to M7 and misses in the credit loop
     - -35.7 (2l)
     - n/a
     - +6.3
     - 0
     - 0
     - n/a
     - :doc:`fence_eco`
   * - signoff-7
     - all, base and mirroring
     - make signoff with SIGNOFF_FLAGS=--record at c9f26bb on the spares-2 layouts, status 0 in 1 h 44 min: SIGNOFF PASS wmr_tile (28), wmr_engine (29), wmr_engine-eco (30), figures written to runs/signoff.csv, every own check passed; not release runs
     - +31.6 engine, +31.2 ECO
     - 0
     - +6.6, +6.6 at FF
     - 0
     - 0 (deck)
     - n/a
     - :doc:`signoff`
   * - spares-3
     - wmr_engine, base and mirroring
     - GDS; the spare plan of spares-2 with SLVT gates and buffers in the dispatcher's twelve islands; mirroring ECO 154 cells added, 0 moved; credit loop +32.9 ECO
     - +41.1 base, +27.9 ECO
     - 0
     - +7.2 base, +7.2 ECO
     - 0
     - 0
     - n/a
     - :doc:`fence_eco`
   * - fence-eco-3
     - wmr_engine, fence
     - trials 3a to 3h on spares-3; the committed mapping 3h uses 152 spare cells, changes no cell, credit loop +12.1; three later trials on the slew misses were dropped
     - +5.5 (3h)
     - 0
     - +6.6
     - 0
     - 0
     - n/a
     - :doc:`fence_eco`
   * - fence-rtl-2
     - fence RTL
     - the pair terms and the address match held in registers; make fence-tests 61 passed, 0 failed; fence grant traces pass, broken model and RTL fail
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`fence_eco`
   * - signoff-8
     - tile, base, mirroring, fence
     - tile whole run SIGNOFF PASS (29); base, mirroring and fence on spares-3 with --only lock,slack,electrical,frozen,goals: slack, electrical and frozen pass on base and mirroring, the fence fails electrical on 16 slew pins; not signed off
     - +33.4 base, +34.0 ECO, +28.7 fence
     - 0
     - +7.4, +7.2, +7.5
     - 0
     - not run
     - n/a
     - :doc:`fence_eco`
   * - handoff-3
     - all four sets
     - make handoff-fence and make handoff-check at 4056cb4's files in the working build: 36 cases passed, fence level within 0.001 ps; not a clean clone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`handoff`
   * - fence-eco-4
     - wmr_engine, fence
     - trials 4a to 4e on spares-3; the committed mapping 4e (commit ed8d1cb) builds the ring node's write path beside its spare flops and holds the pair terms through their own QN; 144 spare cells, no cell changed, no slew miss, credit loop +12.4; proof against the fence RTL EQUIVALENT
     - +4.9 (4e)
     - 0
     - +6.6 at FF
     - 0
     - 0
     - n/a
     - :doc:`fence_eco`
   * - signoff-9
     - base, mirroring, fence
     - partial runs with --record of every check that gives a recorded figure but drc, at ed8d1cb's layouts (spares-3, fence 4e): lock, placement, routing, power, slack, clocks, electrical, constrained, exceptions, sdc, corners, parasitics, frozen, goals, and for the fence bench and size; all pass but goals, which needs the bench's figures in the same run; figures written to runs/signoff.csv; not signed off
     - +33.4 base, +34.0 ECO, +24.8 fence
     - 0
     - +7.4, +7.2, +7.4
     - 0
     - not run
     - n/a
     - :doc:`signoff`
   * - handoff-4
     - all four sets
     - make handoff and make handoff-check at c53276e's files in the working build, fence mapping 4e: 36 cases passed, fence level within 0.001 ps; not a clean clone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`handoff`
   * - fence-mutants-1
     - fence revision
     - sign-off --only lock,design,bench,coverage,mutants: pass, survivors 6, 12, 96 and 106; make fence-mutant-tests kills 6, 12 and 96 (3 passed, 0 failed), 106 is the base's 105
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`mutants`
   * - release-3
     - tile, base, mirroring, fence
     - one make signoff SIGNOFF_FLAGS=--release in a clean clone at 662ac0a, from nothing, 2 h 43 min: SIGNOFF PASS wmr_tile (29), wmr_engine (30), wmr_engine-eco (31); wmr_engine-fence FAIL on crossings, rtl and equiv (28 passed, drc and record pass); every own check passed
     - +34.1 tile, +33.4 base, +34.0 ECO, +24.8 fence
     - 0
     - +9.3, +7.4, +7.2, +7.4
     - 0
     - 0 (deck, 432 of 2,160 windows)
     - n/a
     - :doc:`signoff`
   * - fence-logic-2
     - fence revision
     - sign-off --only lock,crossings,equiv,rtl after the crossing entry and the moved registers were listed: crossings 12 of 12, rtl pass (93 points on random runs), equiv fail, then open with a tool: row
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`signoff`
   * - equiv-retry-1
     - fence revision
     - sign-off 1.6d --only lock,equiv on the fence layout rebuilt from e4a902e: open as before, 63 s; 22 registers on each side without a partner (the spare flops and the fence's RTL registers), 93 of 12,593 next states differ, all of them unmatched registers
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`signoff`
   * - release-4
     - tile, base, mirroring, fence
     - one make signoff SIGNOFF_FLAGS=--release in a clean clone at e4a902e, from nothing, 3 h 0 min: SIGNOFF PASS wmr_tile (29), wmr_engine (30), wmr_engine-eco (31); wmr_engine-fence FAIL on equiv alone (30 passed), its pending item not accepted in a release run; every own check passed
     - +34.1 tile, +33.4 base, +34.0 ECO, +24.8 fence
     - 0
     - +9.3, +7.4, +7.2, +7.4
     - 0
     - 0 (deck, 432 of 2,160 windows)
     - n/a
     - :doc:`signoff`
   * - tile-spares-1
     - wmr_tile
     - GDS and views with 26 spare islands at fixed places (two a bank channel at a third and two thirds, four 6 um outside the arbiters, two each by contexts, ring node and loader); arbitration loop +82.0, +93.7, +47.2 (requests, pointers, grants)
     - +20.9
     - 0
     - +2.5 at FF (make tile-timing)
     - 0
     - 0
     - n/a
     - :doc:`tile_spares`
   * - tile-spares-2
     - wmr_tile
     - least crowded sites, macros counted as full, no spacing between units; loop +85.7, +118.3, +72.2
     - +33.0
     - 0
     - +10.4 at FF
     - 0
     - 0
     - n/a
     - :doc:`tile_spares`
   * - tile-spares-3
     - wmr_tile
     - the committed rule: macros left out of the crowding window, islands 14 um apart; loop +63.1, +91.9, +65.7
     - +34.5
     - 0
     - +10.8 at FF
     - 0
     - 0
     - n/a
     - :doc:`tile_spares`
   * - tile-9
     - wmr_tile
     - tile-spares-3 rebuilt with the committed scripts, same views; 728 spare and 156 tie cells; utilization 57.42% with the spares, 57.09% without
     - +34.5
     - 0
     - +10.8 at FF
     - 0
     - 0
     - 8,128.7 (sign-off)
     - :doc:`tile_spares`
   * - engine-9
     - wmr_engine, mirroring, fence
     - base on tile-9's views with 8 ps hold margin on global routes: final hold -2.0 ps at SS (scan hop into g_queue[5]) and -0.3 ps at FF (ld_tvalid); with a 12 ps margin +2.3 ps; fence trials 5b to 5g on it (:doc:`fence_eco`)
     - +42.0
     - 0
     - -2.0, then +2.3
     - 0
     - 0
     - n/a
     - ``flow/engine_global_route.tcl``
   * - engine-10
     - wmr_engine, mirroring, fence
     - base with 33 spare islands (three by rdata) and the 12 ps margin; ECO 192 cells added, 0 moved, 3 removed, 25 resized; credit loop +126.2 base, +41.4 mirroring; fence mapping 5j +19.3
     - +41.4 base, +30.8 ECO, +8.0 fence
     - 0
     - +8.8, +8.7, +8.6
     - 0
     - 0
     - n/a
     - :doc:`fence_eco`
   * - equiv-a-1
     - fence revision
     - sign-off --only lock,equiv,frozen on mapping 5a-2 over release 1.1's layouts: PASS, 12,615 of 12,615 next states proved, no register without a partner, 0 cells changed, 285 nets rerouted
     - +6.8 (flow)
     - 0
     - +7.2
     - 0
     - n/a
     - n/a
     - :doc:`fence_eco`
   * - rtl-a-1
     - fence revision
     - sign-off --only lock,rtl,equiv, the same layout without the [[retimed]] list and the pending row: PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`fence_eco`
   * - equiv-b-1
     - fence revision
     - sign-off --only lock,equiv,frozen,crossings,rtl on trial 5i: equiv and rtl FAIL, 6 of 12,620 next states differ (rdata[0] to [5], the read select's sense)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`fence_eco`
   * - equiv-c-1
     - fence revision
     - the same checks on mapping 5j: PASS, 12,620 of 12,620 next states proved in equiv and rtl, no register without a partner, 0 cells changed, 318 nets rerouted
     - +8.0 (flow)
     - 0
     - +8.6
     - 0
     - n/a
     - n/a
     - :doc:`fence_eco`
   * - signoff-10
     - wmr_tile
     - whole sign-off run with --record on tile-9 in the working checkout: SIGNOFF PASS, 28 passed, figures written to runs/signoff.csv
     - +37.7
     - 0
     - +10.2 at FF
     - 0
     - 0 (deck)
     - 8,128.7
     - :doc:`signoff`
   * - signoff-11
     - base, mirroring, fence
     - partial runs with --record of every check that gives a recorded figure but drc, on engine-10 and mapping 5j; all passed; figures written to runs/signoff.csv; not signed off
     - +33.6 base, +34.0 ECO, +24.6 fence (5k)
     - 0
     - +10.6, +10.6, +10.8
     - 0
     - not run
     - n/a
     - :doc:`signoff`
   * - handoff-5
     - all four sets
     - make handoff and make handoff-check on mapping 5k in the working build: 36 cases passed, every level within 0.001 ps; not a clean clone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`handoff`
   * - fence-eco-5
     - wmr_engine, fence
     - trials 5a-1 to 5k (:doc:`fence_eco`): every spare flop holds its register's own value; the committed mapping 5k uses 160 spare cells, changes no cell, and its final stage now stops on any pin over a limit (seen to stop on 1,001 pins with a 150 ps transition limit added); credit loop +21.1 at SS, +19.6 at FF; fence own checks pass (flat timing +9.9 setup, +8.6 hold; proof EQUIVALENT; grant traces 0 mismatching cycles)
     - +9.9
     - 0
     - +8.6 at FF
     - 0
     - 0
     - n/a
     - :doc:`fence_eco`
   * - budget-1
     - wmr_tile, base, mirroring
     - make grade-budget on tile-9, engine-10 and its ECO: end points below 100.9 ps by class at SS, func, with the worst path of each (design specification, section Timing budget of the 1.25 GHz grade)
     - +34.5 tile, +43.6 base, +30.8 ECO
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``build/budget``
   * - lock-1
     - all four configurations
     - sign-off --only lock in the working checkout at the release files: PASS on each
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`signoff`
   * - release-5
     - tile, base, mirroring, fence
     - one make signoff SIGNOFF_FLAGS=--release in a clean clone at d1dd043, from nothing, 2 h 56 min: SIGNOFF PASS wmr_tile (28), wmr_engine (29), wmr_engine-eco (30), wmr_engine-fence (30); lock not applicable outside the locked folder; every own check passed but eco-check-floorplan, whose chain tracer stopped at 6 buffers
     - +37.7 tile, +33.6 base, +34.0 ECO, +24.6 fence
     - 0
     - +10.2, +10.6, +10.6, +10.8
     - 0
     - 0 (deck)
     - 8,128.7 tile
     - :doc:`signoff`
   * - release-5b
     - mirroring
     - make eco-check-floorplan again in the clone of release-5 on the same layout, with the chain tracer's limit at 16 (commit 3c0c3c3): 25 passed, chain 25 traced over 6,029 flops
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`signoff`
   * - cells-1
     - tile, base, mirroring, fence
     - rebuild from committed files in the working checkout, then every revision's own checks with the cell check at the requirements' estimates: top 48,184 (48,373 in the mirroring and fence revisions) against 30,000 +- 20%, open; tile 53,170 and engine 367,204 pass; the check fails with an empty pending list
     - +34.5 (flat)
     - 0
     - +8.8 (flat, FF)
     - 0
     - 0
     - 8,128.7 tile
     - :doc:`signoff`
   * - release-own-1
     - wmr_tile
     - sign-off command's release run on the tile of cells-1 with the own row engine_top_cells listed: SIGNOFF PASS, 29 passed
     - +37.7
     - 0
     - +10.2
     - 0
     - 0 (deck)
     - 8,128.7
     - :doc:`signoff`
