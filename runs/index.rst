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
