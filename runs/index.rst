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
