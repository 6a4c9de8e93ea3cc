Placement with the tile's own timing views
==========================================

The tile flow now writes the tile's abstract and one Liberty view for each corner (SS, TT, FF),
each in a session with only that corner loaded and from a copy of the tile SDC without
``set_driving_cell``, so the clock port's driver is not counted into every arc. The views are
written from the placed tile before its clock tree, which the view stage states.

The tile was placed again on the final RTL (tile-2): 49,768 cells, 5.8% SLVT, WNS +19.1 ps at
SS with ideal clocks, on the forward crossbar from ``u_hub.grant_context`` to the X-stage
registers of bank 2. Hold is -8.0 ps and not yet repaired.

The engine, placed against these views, first failed one path::

    rst_n -> ld_tready    bound 1300 ps    slack -1.4 ps

Synthesis had merged the core reset synchronizer's test-mode mux into gates in the middle of the
spine, so the raw reset ran from the west pin to mid-spine before it turned east to the loader's
ready gate, about 530 um in all. The constraint is right, so the flow was changed: each ready
gate now takes the raw reset from a buffer of its own, fixed beside the reset pin before global
placement.

============================================  =========  ========
Engine run                                    Worst      TNS
============================================  =========  ========
Views as found                                -1.4 ps    -1.4 ps
Own buffer, placed by the placer              -7.5 ps    -7.5 ps
Own BUFx4, fixed beside the pin               +5.3 ps    0
Own BUFx12f, fixed beside the pin (engine-2)  +50.5 ps   0
============================================  =========  ========

In engine-2 the worst paths into the tiles have +386.4 ps (``u_tile1/tr_credit``) and out of
them +228.2 ps (``u_tile3/rg_ack`` into the column-1 ring node). Hold at SS is +19.8 ps. A
one-off check at the fast corner, outside the flow, gave +4.4 ps of hold at worst.

Both early sign-off runs pass on these placements (tile 11 min, engine 7 min 49 s). The engine
run notes that ``ld_tready`` and ``ring_in_ready`` are timed by their set_max_delay bounds alone.

Open: the views come from the tile before its clock tree (its clock pin shows 3.1 pF), the
tile's outputs have no port buffers yet, and the tile's derates are counted again at the top on
the clock-to-output arcs (about 5% pessimistic).
