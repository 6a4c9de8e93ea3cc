Plain hand-off constraints
==========================

Release 1.0 handed off each level's constraints as the project's own file with the mode set. That
file sources the sign-off installation's port-budget procedures, and its budgets count from the
mean clock arrival that those procedures measure in a session of the routed layout, so a chip
team could not read it alone. Run handoff-2 replaces it by plain SDC and shows that the plain
files time each hand-off set exactly as the project's constraints do.

How the files are made
----------------------

``flow/plain_sdc.tcl`` opens the routed layout of a level with its SPEF at one corner, sets the
mode, and sources the project's constraints with every constraint command wrapped, so that each
call is recorded with the line of the file that made it and its objects and numbers as the
session resolved them. ``scripts/plain_sdc.py`` writes the SDC of that mode and corner from the
record and takes the comments from the constraints file. Port delays name the register clock
pin that the procedure picked, and the reset and crossing bounds are numbers.

A first trial wrote one file a mode, with one reference pin chosen to be nearest the mean at all
three corners. Its comparison failed: at the tile, every output's slack moved by 5.3 ps at SS
(``rg_ack`` +231.6 ps with the project's constraints, +236.9 ps plain), and the worst setup at FF
by 6.2 ps (+253.1 against +246.9 ps). The reference pin's latency was within 0.7 ps of the
session's own pick, but the clock path that it shares with each port register differs, and the
timer's reconvergence credit (12.0 against 18.0 ps on ``rg_ack``) follows it. Each corner's
session picks another register, so each mode now has one file per corner.

What was run
------------

In a clean clone at commit feffab2, with a new build folder, ``make handoff handoff-check``
rebuilt the tile, the base engine and the mirroring ECO from nothing and wrote all three hand-off
sets (status 0). The layouts are those of release 1.0: the netlists, DEFs and the engine SPEF,
less their date lines, have the same SHA-256 as those of run signoff-6.

``make handoff-check`` runs two fresh timing sessions for each level, mode and corner. Each reads
only the hand-off folder's netlist and SPEF, the kit's Liberty of the corner and, at the engine,
the tile's timing model of that corner from the tile's folder. One reads the project's
constraints as the flow does, the other the plain SDC. The comparison takes the worst setup and
hold slack, the number of timed end points, and the setup and hold slack of every end point and
every input port, and allows 0.5 ps. It also requires the three files of a mode to be equal but
for their reference pins and reset bounds, and the plain session to print no warning that the
other does not.

Results
-------

All 27 cases passed. The figures are those of this timer on the hand-off SPEF, not sign-off's,
which extracts afresh.

==========  =======  ==============================  =============================  ==================
Level       Mode     Worst setup SS / TT / FF (ps)   Worst hold SS / TT / FF (ps)   Largest difference
==========  =======  ==============================  =============================  ==================
tile        func     +29.3 / +182.2 / +253.1         +30.1 / +18.8 / +10.2          0.000 ps
tile        shift    +5619.4 / +5731.3 / +5802.2     +30.1 / +18.8 / +10.2          0.000 ps
tile        capture  +5619.4 / +5731.3 / +5802.2     +30.1 / +18.8 / +10.2          0.000 ps
base        func     +39.4 / +139.7 / +191.1         +4.0 / +8.4 / +6.9             0.001 ps
base        shift    +105.2 / +184.5 / +230.7        +4.0 / +8.4 / +6.9             0.001 ps
base        capture  +105.2 / +184.5 / +230.7        +4.0 / +8.4 / +6.9             0.001 ps
mirroring   func     +22.5 / +139.6 / +191.0         +21.2 / +13.3 / +6.8           0.001 ps
mirroring   shift    +105.1 / +184.5 / +230.6        +21.2 / +13.3 / +6.8           0.001 ps
mirroring   capture  +105.1 / +184.5 / +230.6        +21.2 / +13.3 / +6.8           0.001 ps
==========  =======  ==============================  =============================  ==================

The timed end points agree in every case (20,747 at the tile, 26,087 and 26,107 in func mode at
the base and the mirroring revision). The largest difference in any case is 0.001 ps. Every mode's three files differ only in the reference pins and reset bounds.

Self-test: the base's func SDC at SS with the result stream's output budget moved from 450 to
460 ps fails both comparisons::

    self-test: failed as expected,   r_tdata[0] setup: +114.688 ps against +104.688 ps
    self-test of the corners: failed as expected

Fence revision on mapping 4e (handoff-4)
----------------------------------------

After the fence layout changed to mapping 4e, ``make handoff handoff-check`` ran again in the
working checkout's build folder at commit c53276e (not a clean clone) and passed all 36 cases:
the tile, base and mirroring levels as before, and the fence level within 0.001 ps in every
mode and corner, with 26,195 end points in func mode and a worst setup of +4.913 ps at SS in
both sessions. Every mode's three files differ only in the reference pins and reset bounds.

Release 1.2 layouts (handoff-5)
-------------------------------

After the tile took its spare cells (tile-9), the base was rebuilt on its views (engine-10), the
mirroring revision remade on that base and the fence revision remade as mapping 5k, ``make handoff
handoff-check`` ran again in the working checkout's build folder (not a clean clone), with the
files of the commit that names release 1.2's layouts, and passed all 36 cases, each level within 0.001 ps in every mode and corner. In func mode
at SS the plain SDC and the project's constraints gave the same worst setup: +43.629 ps in the
base, +30.818 ps in the mirroring revision and +9.937 ps in the fence revision, over 26,159,
26,179 and 26,201 end points. Every mode's three files differ only in the reference pins and
reset bounds, and the check's self-tests failed as they must.

Not checked
-----------

Only this timer read the plain files. They use SDC commands that any timer should take, but no
other timer was run on them. The timing models in the folders are unchanged and still come from
sessions without the port driving cell, as ``doc/integration.rst`` says.
