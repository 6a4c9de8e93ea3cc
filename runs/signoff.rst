Whole sign-off runs
===================

The sign-off command was run in full, every mode at every corner, on the routed tile (tile-4)
and the routed engine (engine-3). Each run took 75 to 80 minutes on four jobs, most of it in the
mutant and gate-level simulation checks.

First runs (signoff-1)
----------------------

The first run of each level was made with the pending list as it stood before any whole run,
so most of its failures were rows under which nothing failed any more. The real misses were
few.

Tile, every check but three passed outright:

- structure: 54 unread inputs, the query lane's reserved bits (15 to 23, 48 to 58 and 63), the
  write data of the read-only tile registers and ``test_mode``, which the tile does not need
  because it resets synchronously. They are listed under ``[[allow]]`` with their reasons.
  The tile's ``test_mode`` port buffer, which drove nothing, is no longer inserted.
- record: no row in ``runs/signoff.csv`` yet.
- Figures: setup +39.4 ps at SS, hold +9.4 ps at FF, port skew 15.3 ps, clock slew 31.2 ps,
  94.0 mW in the workload window (69.4 mW of it in the SRAMs), static drop 1.06% of 1.5%,
  no router or deck marker (the deck ran on 65 of 324 windows, and 28,558 markers in 13 rules
  that stock blocks break too were not judged), 100% line and branch coverage, mutants 29 of 30
  and 18 of 20.

The tile's mutant check named three survivors at this level: 11 (one context's idle bit stuck
at 1 in the load path's all-idle), 98 (``!address[11]`` stuck at 1 in the load path) and 110
(the register port's reset of ``request_valid`` lost). Each needs a better test.

Engine:

- structure: 80 unread inputs (the query lanes' reserved bits) and 68 constant outputs (the
  result lanes' zero fields), now listed with their reasons.
- crossings: the ring nodes' handshakes, held fields and read data, both resets and the tiles'
  scan inputs had no entries, and in capture mode the raw resets pass around their
  synchronizers. Each now has an entry with its scheme and reason.
- ir: 5.25% on VDD and 5.14% on VSS against 1.5%, at the middle of tiles 3 and 2::

      fail drop/VDD: 5.249 % (at most 1.5), 36.7 mV at u_tile3 (266.112, 86.352)

  The currents show why: the analysis loads a hardened block at the middle of each supply pin
  shape, so every whole M6 strap of a tile drew its share at x = 266.112, and the current ran
  4 um along the strap to the nearest M7 strap and then all of it up that one strap. Tiles 4
  and 5, which have an M7 strap close to their middle, read about 3%. Inside the tile each M6
  strap is fed by the M5 straps every 5.4 um, so the tile's abstract now splits each supply pin
  into pieces around its M5 straps, and the load falls along the strap as it does in the tile.
- Every other check that finished failed only on rows under which nothing failed any more:
  the clock check (port registers within the window of the mean arrival at every corner),
  slack in every mode and corner, electrical, routing, LVS, equivalence, the gate-level runs,
  coverage and mutants (30 of 30 and 19 of 20, survivor 105). The run was stopped during DRC,
  since the finished layout had been replaced by then.

Coverage (coverage-1)
---------------------

The coverage check, over all runs together, reached 100% of the tile's 363 lines and 119
branches and of the engine's 719 lines and 240 branches, with no exclusion. One branch of the
engine, the reset synchronizer's test-mode bypass, was reached only after the reset_ready run
was given a phase with ``test_mode`` high. The empty default of the load path's region case is
not counted by the check.

Second runs (signoff-2)
-----------------------

The second runs were made from a clean clone of the repository, with the layout built there
(tile-5 and engine-4, seven threads), so that the engine's run finds the tile's run beside it.
The lock check has nothing to compare in such a clone and reads N/A.

The tile ended ``SIGNOFF PASS wmr_tile: 26 passed``, and its figures are in
``runs/signoff.csv``::

    setup_slack_ns=0.034133 hold_slack_ns=0.00934 power_mw=94.028 ir_drop_pct=1.056
    port_skew_ns=0.0151 clock_skew_ns=0.0277 clock_slew_ps=31.5 placed_cells=51610
    utilisation_pct=56.87 mutants_percent=96.7 control_mutants_percent=85.0

Its mutant check left survivors 11, 98, 107 and 110, all of which the bars allow. The bench now
catches 11 and 98 (see the mutants record), and 107 and 110 are argued there.

On the engine, with the tile's split supply pins, the static drop check passed on both nets
(0.49% on VDD and 0.41% on VSS, from the run's voltage tables, against 1.5%),
and every check up to the clock, slack and gate-level checks passed but one:

    fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n

Setup repair before legalisation had taken out the buffer on ``ring_rst_n``. The engine flow
now buffers any input whose loads meet logic after that repair and keeps every port buffer
from later repairs (engine-5, +41.1 ps setup and +9.0 ps hold in the flow's timing). A run of
the electrical, slack and clock checks alone on engine-5 passed all three (19 of 19, 63 of 63
and 24 of 24 items; setup +35.8 ps at SS, hold +9.1 ps at FF), and its finished netlist is
proved equal to the RTL. A whole run of engine-5 has not been made yet, so the engine is not
signed off. In engine-4's run the mutant check passed (30 of 30 and 19 of 20); its DRC check
had not finished when this record was written.

With the bench that catches the tile-level survivors, the engine's lock, design, bench,
coverage and mutant checks pass together (100% lines and branches, mutants 30 of 30 and 19 of
20, survivor 105), as CI runs them.

Third runs (signoff-3)
----------------------

One ``make signoff RUN_CPUS=8-14 THREADS=7 SIGNOFF_CORES="10 --record"`` was run in a clean
clone at commit 7dcc5df. It built the tile (tile-6) and the engine (engine-6, with the hold
repair fixed at its causes, ``runs/hold_repair.rst``) from the repository, and ran the sign-off
command in full on each, the engine beside the tile's run, so that its levels check found the
tile's drc and lvs on the same GDS. The tile took 36 minutes and the engine 107, about 70 of them in
DRC on 432 of the die's 2,160 windows. The lock check reads N/A in a clone with nothing beside
it to compare.

::

    SIGNOFF PASS wmr_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wmr_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

=====================================  =================  =================
Figure                                 wmr_tile           wmr_engine
=====================================  =================  =================
Setup slack at SS, func                +34.1 ps           +39.1 ps
Hold slack at FF, every mode           +9.3 ps            +4.3 ps
Port registers about the mean arrival  15.1 ps            12.4 ps
Clock skew, clock slew                 27.7 ps, 31.5 ps   24.0 ps, 27.3 ps
Clock latency at SS                    197.7 ps           458.8 ps
Workload power                         94.03 mW           596.0 mW
Static drop, VDD and VSS               1.06%, 1.05%       0.49%, 0.41%
Placed cells                           51,610             47,217 (top)
Die area                               29,860 um2         211,527 um2
DRC markers judged                     0                  0
Lines, branches                        100%, 100%         100%, 100%
Mutants caught, control mutants        100%, 95%          100%, 95%
=====================================  =================  =================

The engine's static drop comes from an analysis in which each tile's supply pins carry that
tile's own workload power, SRAMs included. Its script sets every tile to the power of the
tile's run, and its report counts the whole engine::

    note: each wmr_tile counts with the 94.03 mW of its own run
    "u_tile0" "0.09402787218549616"   ... the same for u_tile1 to u_tile5
    Total power      : 5.96e-01 W
    Percentage drop  : 0.49 %         (VDD; 0.41 % on VSS)

The total, 596.0 mW, is six tiles at 94.03 mW (564.2 mW) and the top's 31.8 mW. Tile and
engine drops add up to 1.55% on VDD and 1.46% on VSS, against 3%.

The engine's mutant check again left survivor 105 (control), which ``make mutant-proofs``
proves equal to the RTL under the drive it gets (``runs/mutants.rst``). The tile's figures are
those of signoff-2, because tile-6 is the same layout as tile-5.

After the two sign-off runs, ``make signoff`` ran the own checks. The layout self-test failed
on one expectation, its listed case still expecting the top's cell row to be open, which the
corrected plan had closed. Commit 2748198 corrected the expectation, and the own checks were
then run again in the same clone on the same layout, with no layout stage rebuilt::

    own layout checks: PASS          (15 passed, 0 failed)
    flat timing: PASS                (worst setup +29.3 ps at SS, hold +4.0 ps at SS, +6.9 ps at FF)

The other own checks had passed within ``make signoff`` itself: the scan shift through every
chain of both netlists (6,144 and 16,384 shifts), the four-state runs (8 and 32 control
outputs known after reset), the model check and grant traces (185,526 and 185,622 checks, and
the broken model failing), equivalence of both finished netlists with the RTL, and the
floorplan check with its self-test. The make target itself exited with an error because of the
self-test, so a single ``make signoff`` in which every own script passes is still to be run.

Mirroring revision, first whole run (signoff-4)
-----------------------------------------------

The ECO of run eco-layout-2 was judged by one whole run of ``signoff/wmr_engine_eco.toml``
(eight cores) in the clean clone of signoff-3, beside the base's and the tile's reports of that
run. Every check passed except the record, because ``runs/signoff.csv`` had no row for the
revision yet::

    PASS  frozen       6 of 6 items passed, 480 s
            note: clock_tree: frozen.except allows 10 changes
    PASS  drc          3 of 3 items passed, 7914 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for wmr_engine-eco: run once with --record, and commit it
    SIGNOFF FAIL wmr_engine-eco (not signed off): 29 passed; failed: record; not applicable: lock, antenna, rebuilt, faults

Its figures were those of the base, apart from the change: setup +39.0 ps at SS, hold +4.2 ps at
FF, port skew 12.5 ps, 596.0 mW, static drop 0.49% and 0.41%, 47,344 placed cells in the top,
130 cells added and 0 moved, 3 removed, 55 resized and 276 nets routed again. The mutant check
caught 29 of 30 and 18 of 20. Survivors 10 and 96 lie in the new credit check and lane routing,
and the mirroring testbench now kills both (``make eco-mutant-tests``). Survivor 106 is the
base's 105, which ``make mutant-proofs`` proves (``runs/mutants.rst``). The sign-off bench of the
revision is the base's engine bench on the patched RTL, so its mutant check does not run the
mirroring directed runs, and a new run still lists 10 and 96.

Release runs (signoff-5)
------------------------

One ``make signoff RUN_CPUS=8-14 THREADS=7 SIGNOFF_CORES=10 SIGNOFF_PAIR_CORES=7
SIGNOFF_FLAGS=--record`` was run in a clean clone at commit 53bf2ff, beside the project's own
checkout, so that the lock check compared the limits. It built the tile (tile-7), the base
engine (engine-7) and the mirroring ECO (eco-layout-3) from nothing in 15 minutes, each the same
layout as tile-6, engine-6 and eco-layout-2, then ran the sign-off command on the tile and on
both engine revisions side by side, and then every own check on both revisions::

    SIGNOFF PASS wmr_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wmr_engine-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The base engine's run in that call stopped four minutes in, after its equivalence group, with no
verdict. The kernel's out-of-memory killer had ended it at 17:57, when two further sign-off runs
and a DRC run were sharing the machine's 47 GB::

    Out of memory: Killed process 9193 (python3) total-vm:12254476kB, anon-rss:7845844kB

The call therefore failed (``make: *** [Makefile:60: signoff] Error 1``) although every own
check in it passed. The base engine's run was repeated alone with the same command in the same
clone on the same build (signoff-5b)::

    SIGNOFF PASS wmr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks that passed within the call are these. For the base: scan shift through every
chain of both netlists, the four-state runs (8 and 32 control outputs), the layout checks
(15 passed), flat timing (18 passed, worst setup +29.3 ps at SS, hold +4.0 ps at SS and +6.9 ps
at FF), the model check and grant traces, equivalence of both finished netlists, and the
floorplan check. For the mirroring revision (``make eco-own-checks``): scan shift through all 27
chains and the four-state run, the layout checks, flat timing (worst setup +22.5 ps, hold
+6.8 ps at FF), the floorplan check of the placed ECO (25 passed), equivalence of its finished
netlist with the patched RTL, the grant traces with MIRROR 0, 0, 7 and 5 and both broken
references failing, and the worst paths, where the credit loop reads +115.7 ps on the base and
+29.2 ps on the ECO.

==========================================  =================  =================  =================
Figure                                      wmr_tile           wmr_engine         wmr_engine-eco
==========================================  =================  =================  =================
Setup slack at SS, func                     +34.1 ps           +39.1 ps           +39.0 ps
Hold slack at FF, every mode                +9.3 ps            +4.3 ps            +4.2 ps
Port registers about the mean arrival       15.1 ps            12.4 ps            12.5 ps
Workload power                              94.03 mW           596.0 mW           596.0 mW
Static drop, VDD and VSS                    1.06%, 1.05%       0.49%, 0.41%       0.49%, 0.41%
Placed cells                                51,610             47,217 (top)       47,344 (top)
ECO cells added, moved, removed, resized    n/a                n/a                130, 0, 3, 55
DRC markers judged                          0                  0                  0
Lines, branches                             100%, 100%         100%, 100%         100%, 100%
Mutants caught, control mutants             100%, 95%          100%, 95%          97%, 90%
==========================================  =================  =================  =================

The mirroring revision's survivors are 10 and 96, in the new credit check and lane routing,
which the mirroring testbench kills (``make eco-mutant-tests``), and 106, the base's 105, which
``make mutant-proofs`` proves. Its rows in ``runs/signoff.csv`` come from this run.

Release bars
------------

``signoff run --release`` was first run on wmr_tile alone (release-1, in the clean clone of
signoff-3 with the tile of tile-6, which tile-7 repeats)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS wmr_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

A release run of wmr_engine was started beside it and stopped by hand after 33 minutes, to free
memory for the runs of signoff-5. The mirroring revision's release run (release-2) could only
start once signoff-5 had written its record rows, passed 22 groups and was stopped by hand in
its DRC, at 30 of 432 windows, because it could not finish before the end of the working
session. Neither of these two gave a verdict. Run signoff-6 below replaces both.

Release run in one call (signoff-6)
-----------------------------------

One ``make signoff RUN_CPUS=0-14 THREADS=7 SIGNOFF_CORES=14 SIGNOFF_PAIR_CORES=7
SIGNOFF_FLAGS=--release`` was run in a clean clone at commit 941d8c1, beside the project's own
checkout, with a new build folder and nothing else heavy on the machine. Every sign-off run in
it was a release run, so the record was compared on all three and nothing could stay open. It
built the tile, the base engine and the mirroring ECO from nothing in 7 minutes (tile-8,
engine-8 and eco-layout-4, whose sign-off figures all equal those of tile-7, engine-7 and
eco-layout-3 in the record), ran the tile's sign-off in 18 minutes, both engine revisions
side by side in 69 minutes, and then every own check on both revisions in 11 minutes. The call
started at 22:25 and ended with status 0 at 00:09::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS wmr_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 4017 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wmr_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  frozen       6 of 6 items passed, 307 s
    PASS  drc          3 of 3 items passed, 4116 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS wmr_engine-eco: 31 passed; not applicable: antenna, rebuilt, faults

The lowest free memory seen during the pair was 5.0 GB of 47 GB. The deck ran on 65 of the
tile's 324 windows and on 432 of the engine's 2,160 windows, and the markers in rules that stock
blocks break too (12 rules in the tile, 17 in the engine) were not judged, as in every earlier
run. The own checks in the same call printed, among others::

    scan shift passed: 6144 shifts, pause of 50 cycles, flush compared
    scan shift passed: 16384 shifts, pause of 50 cycles, flush compared
    four-state check passed: 32 control outputs known in each of 4500 cycles after reset
    own layout checks: PASS
    flat timing: PASS
    loop credit max slack 115.7 ps over 54 registers
    loop credit max slack 29.2 ps over 54 registers

The equivalence tool proved the tile's and the engine's finished netlists and the mirroring
revision's finished netlist equal to their RTL. The grant traces ran without a mismatch on both revisions (185,526 and 185,622 checks on the
base, four runs of about 225,200 on the mirroring revision with MIRROR 0, 0, 7 and 5), and each
broken reference failed as it must. The floorplan check passed 39 items on the tile and 25 on
the engine, and failed on the turned macro. Every figure equals that of signoff-5 and
signoff-5b (the table above), and the mirroring revision's mutant check again lists survivors
10 and 96, which only the mirroring testbench kills, and 106.

Base and mirroring revision on the spare cells (signoff-7)
----------------------------------------------------------

After the spares stage was added (run spares-2), one ``make signoff RUN_CPUS=0-14 THREADS=7
SIGNOFF_CORES=14 SIGNOFF_PAIR_CORES=7 SIGNOFF_FLAGS=--record`` ran at commit c9f26bb, in a clone
whose build folder already held that commit's layouts, so no stage was rebuilt. It ended with
status 0 after 1 h 44 min::

    SIGNOFF PASS wmr_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wmr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS wmr_engine-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

These are record runs, so record is not applicable: they wrote their figures to
``runs/signoff.csv`` in place of release 1.0's, which stay in that file at commit 941d8c1. They
are not release runs, and the fence revision was not part of this call.

=====================================  ==================  ==================
Figure                                 Base                Mirroring
=====================================  ==================  ==================
Setup slack at SS (sign-off)           +31.6 ps            +31.2 ps
Hold slack at FF (sign-off)            +6.6 ps             +6.6 ps
Workload power                         596.25 mW           596.29 mW
Top cells (own check, plan 48,200)     47,801              47,926
ECO cells added or moved, removed      n/a                 128, 3 (12 resized)
Credit loop at SS                      +100.3 ps           +34.8 ps
Flat timing, func at SS / FF           +25.3 / +3.5 ps     +25.4 / +6.3 ps
=====================================  ==================  ==================

Every own check in the same call passed on both revisions: scan shift on all chains with the spare
flops in them, the four-state runs, the layout checks and flat timing, the equivalence of the
finished netlists with the RTL (exit 0), the grant traces and the floorplan check.

Records of the three revisions on spares-3 and fence mapping 4e (signoff-9)
------------------------------------------------------------------------------

Before the release run, the record in ``runs/signoff.csv`` was renewed for the layouts of commit
ed8d1cb, in the working checkout's build folder. Each revision had partial runs with
``--record``: ``--only lock,placement,routing,power,slack,clocks,electrical,constrained,
exceptions,sdc,corners,parasitics,frozen,goals``, and for the fence revision, whose rows were new,
also ``--only lock,design,bench,size`` and ``--only lock,bench,frozen,goals``. A partial record
run writes only the figures of the checks that it ran, so the bench and synthesis rows of the
base and mirroring revisions stay those of signoff-7, whose RTL is the same. Every check run
passed but goals, which needs figures from checks left out of the same run. drc and the other
checks were not run; the release run below runs them all. The runs are not sign-off verdicts.

=====================================  ==================  ==================  ==================
Figure (signoff-9)                     Base                Mirroring           Fence
=====================================  ==================  ==================  ==================
Setup slack at SS                      +33.4 ps            +34.0 ps            +24.8 ps
Hold slack at FF                       +7.4 ps             +7.2 ps             +7.4 ps
Workload power                         595.84 mW           595.89 mW           595.90 mW
Electrical                             19 of 19            19 of 19            19 of 19
Frozen                                 n/a                 6 of 6              6 of 6
ECO cells added or moved, removed      n/a                 154, 3 (0 resized)  0, 0 (0 moved, 0
                                                                               resized)
Nets routed again                      n/a                 n/a                 273
Wire length                            477,527 um          481,127 um          486,708 um
=====================================  ==================  ==================  ==================

Release run of release 1.1 (release-3)
--------------------------------------

One ``make signoff RUN_CPUS=0-14 THREADS=7 SIGNOFF_CORES=14 SIGNOFF_PAIR_CORES=7
SIGNOFF_FLAGS=--release`` ran in a clean clone at commit 662ac0a, with a new build folder. It
built the tile and the three engine revisions from nothing, ran the tile's release run, the base
and mirroring revisions' side by side, the fence revision's when the base's had ended, and every
own check on the three revisions while the fence revision's run went on. It started at 16:10 and
ended after 2 h 43 min with status 1, because the fence revision failed::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS wmr_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 4205 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wmr_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  frozen       6 of 6 items passed, 259 s
    PASS  drc          3 of 3 items passed, 4303 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS wmr_engine-eco: 31 passed; not applicable: antenna, rebuilt, faults
    FAIL  crossings    9 of 11 items passed, 334 s
    FAIL  equiv        5 of 6 items passed, 797 s
    FAIL  rtl          5 of 6 items passed, 1187 s
    PASS  drc          3 of 3 items passed, 4036 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL wmr_engine-fence (not signed off): 28 passed; failed: equiv, rtl, crossings; not applicable: antenna, rebuilt, faults

Every own check passed in the same call: scan shift and four-state on every revision, the own
layout checks, flat timing (base +29.3 ps setup at SS and +9.0 ps hold at FF, mirroring +27.9 and
+8.9 ps, fence +4.9 and +8.9 ps), the equivalence tool's proofs of the tile's, the base's, the
mirroring revision's and the fence revision's finished netlists against their RTL (each
EQUIVALENT), the grant traces of all three revisions with every broken reference failing, the
floorplan check, and the credit loop at +117.6 ps in the base, +32.9 ps in the mirroring
revision and +12.4 ps in the fence revision (loop credit min slack +11.9 ps at FF). The deck
ran on 432 of the engine's 2,160 windows, and markers in the rules that stock blocks break too
were not judged, as in every earlier run.

The fence revision's three failures:

- crossings: the three held write data flops on ring_clk that the metal change uses
  (``spare_16_flop_1``, ``spare_17_flop_0``, ``spare_17_flop_1``) feed the spare flops on clk that hold access_wdata
  bits 5:3, and the configuration had no entry for them. They now have a qualified entry, as the
  ring node's own held data has, and the check passes 12 of 12 (partial run fence-logic-2).
- rtl and equiv: neither pairs the 22 spare flops that hold the fence's registers with the RTL's
  or the synthesised netlist's registers, and both fail the 93 registers that these feed (the
  credit counters, the skid buffer, route_held, accepted and rdata). The spare flops keep their
  island names, since a change in metal alone renames no cell, and 13 of them hold the
  complement of their register. With the 22 RTL registers listed under ``[[retimed]]``, rtl
  passes with 93 of 39,120 compare points on its random runs; equiv does not take such points,
  so it stays open in ``signoff/pending`` with a reason that starts with 'tool:'. The
  equivalence tool's proof of the finished netlist against the fence RTL, with each spare flop
  named after its register from the patch stage's record, stands in (``make
  fence-layout-equivalence``, EQUIVALENT in this call too).

The whole call was then made again at commit e4a902e (release-4, below).

The fence revision's equivalence check tried again (equiv-retry-1)
------------------------------------------------------------------

With the sign-off command at version 1.6d, ``signoff run signoff/wmr_engine_fence.toml -j 4
--only lock,equiv`` ran on the fence layout rebuilt from commit e4a902e in the working checkout.
It ended as before, open on its 'tool:' row, after 63 s::

    OPEN  equiv        5 of 6 items passed, 63 s
            fail registers: 93 of 12593 registers' next states differ from the synthesised netlist
            note: 22 registers of the synthesised netlist have no partner: u_ring_node_top.access_match, ...
            note: 22 registers of the final netlist have no partner: spare_02_flop_0, spare_02_flop_1, ...

Each of the 93 points in its list of unproved points reads ``unmatched registers``: the
registers that the fence's registers feed, whose next state the check does not compare once an
input register has no partner. The check pairs registers by name, and has no setting that maps
one name to another or a register to a complement.

Release run of release 1.1 (release-4)
--------------------------------------

One ``make signoff RUN_CPUS=0-14 THREADS=7 SIGNOFF_CORES=14 SIGNOFF_PAIR_CORES=7
SIGNOFF_FLAGS=--release`` ran in a clean clone at commit e4a902e, with a new build folder, in the
same way as release-3. It started at 19:50 and ended after 3 h 0 min at 22:50 with make's status 2, because the
fence revision's run failed::

    PASS  drc          3 of 3 items passed, 730 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS wmr_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 4623 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wmr_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  frozen       6 of 6 items passed, 309 s
    PASS  drc          3 of 3 items passed, 4735 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS wmr_engine-eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  frozen       6 of 6 items passed, 275 s
    PASS  crossings    12 of 12 items passed, 421 s
    FAIL  equiv        5 of 6 items passed, 901 s
            fail registers: 93 of 12593 registers' next states differ from the synthesised netlist: u_dispatcher.accepted, u_dispatcher.free[0], ... and 88 more [open: tool: ...]
    PASS  rtl          7 of 7 items passed, 1317 s
    PASS  drc          3 of 3 items passed, 4537 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL wmr_engine-fence (not signed off): 30 passed; failed: equiv; not applicable: antenna, rebuilt, faults

In a release run an item on the pending list still fails, so the open equivalence item makes the
fence revision's verdict FAIL. The recorded figures of all four runs equal those of release-3,
and each record check passed against ``runs/signoff.csv``: setup and hold at sign-off +34.1 and
+9.3 ps in the tile, +33.4 and +7.4 ps in the base, +34.0 and +7.2 ps in the mirroring revision
and +24.8 and +7.4 ps in the fence revision; workload power 595.8, 595.9 and 595.9 mW; the fence
revision adds, removes, moves and resizes no cell, and 273 nets are routed again.

Every own check passed in the same call, as in release-3: scan shift and four-state on every
revision, the own layout checks with their self-tests failing as they must (top 47,692 cells in
the base and 47,843 in both revisions), flat timing (base +29.3 ps setup at SS and +9.0 ps hold
at FF, mirroring +27.9 and +8.9 ps, fence +4.9 and +8.9 ps), the equivalence tool's proofs of
the tile's, the base's, the mirroring revision's and the fence revision's finished netlists
against their RTL (each EQUIVALENT; for the fence revision with its 22 spare flops named after
their registers, 13 of them inverted), the grant traces of all three revisions (the fence RTL
in four runs of about 231,300 checks each, 0 mismatching cycles) with the broken model and the
broken RTL failing, the floorplan check, and the credit loop at +117.6 ps in the base, +32.9 ps
in the mirroring revision and +12.4 ps in the fence revision (loop credit min slack +11.9 ps at
FF).

Release 1.2: the tile with spare cells (signoff-10)
---------------------------------------------------

``signoff run signoff/wmr_tile.toml -j 6 --record`` ran in the working checkout on tile-9 and
passed in 29 minutes::

    SIGNOFF PASS wmr_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +37.7 ps at SS and hold +10.2 ps at FF (release 1.1: +34.1 and +9.3 ps), workload power
94.22 mW (94.03), cell area 8,128.7 um² (7,970.5), and the tile's rows of ``runs/signoff.csv``
were written again. The deck passed on the whole tile.

Release 1.2: the engine's recorded figures (signoff-11)
--------------------------------------------------------

On engine-10, the mirroring revision remade on it and the fence revision's mapping, partial runs
with ``--record`` of every check that gives a recorded figure but drc (lock, bench, size,
placement, routing, power, slack, clocks, electrical, constrained, exceptions, sdc, corners,
parasitics, frozen and goals), each with its own ``--out``, wrote the engine's rows of
``runs/signoff.csv`` again:

==============  ==============  ==============  ==========  ======================================
Revision        Setup at SS     Hold at FF      Power       Result
==============  ==============  ==============  ==========  ======================================
base            +33.6 ps        +10.6 ps        597.14 mW   15 passed
mirroring       +34.0 ps        +10.6 ps        597.22 mW   16 passed; 192 cells added, 0 moved,
                                                            3 removed, 25 resized
fence, 5j       +22.2 ps        +10.5 ps        597.24 mW   FAIL on electrical: one pin at 365 ps
                                                            of slew (spare_24_bufstrong_0/A)
fence, 5k       +24.6 ps        +10.8 ps        597.24 mW   19 passed, with equiv, rtl and
                                                            crossings; 316 nets rerouted
==============  ==============  ==============  ==========  ======================================

The slew miss of 5j came from its repeater chain, and 5k mends it (``runs/fence_eco.rst``). The
run on 5k also took equiv, rtl and crossings.

Release run of release 1.2 (release-5)
---------------------------------------

One ``make signoff RUN_CPUS=0-14 THREADS=7 SIGNOFF_CORES=14 SIGNOFF_PAIR_CORES=7
SIGNOFF_FLAGS=--release`` ran in a clean clone at commit d1dd043, with a new build folder. It
started at 02:31 and ended after 2 h 56 min with make's status 2, because the one own check below failed::

    SIGNOFF PASS wmr_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wmr_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS wmr_engine-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS wmr_engine-fence: 30 passed; not applicable: lock, antenna, rebuilt, faults

The clone stood outside the folder that holds the locked files, so the lock check had nothing
to compare there and reported itself not applicable. Run lock-1 ran ``--only lock`` on all four
configurations in the working checkout at the same files, and each passed.

Every record check passed against ``runs/signoff.csv``. Sign-off setup and hold are +37.7 and
+10.2 ps in the tile, +33.6 and +10.6 ps in the base, +34.0 and +10.6 ps in the mirroring
revision and +24.6 and +10.8 ps in the fence revision. Static IR drop is 0.99% in the tile and
0.49% at the top, workload power 94.22 mW in the tile and 597.1, 597.2 and 597.2 mW in the three
revisions, and the deck passed on every level.

Every own check passed in the same call but one: ``eco-check-floorplan`` failed on the mirroring
revision's chain 25, whose last flop reaches scan_out[25] through 7 buffers across the spine,
while the check followed a scan link through 6 at most. The chain's scan shift passed in the
same call. Commit 3c0c3c3 raises the limit to 16; the check was run again in the same clone on
the same layout, with that one script changed, and passed 25 items, with chain 25 traced over
its 6,029 flops (run release-5b). The other own checks in the call: scan shift and four-state on
every revision, the own layout checks with their self-tests, flat timing (base +34.5 ps setup
at SS and +8.8 ps hold at FF, mirroring +30.8 and +8.7 ps, fence +9.9 and +8.6 ps), the
equivalence tool's proofs of the tile's and the three revisions' finished netlists (each
EQUIVALENT), the grant traces of the three revisions with every broken reference failing, the
base's floorplan check, and the credit loop at +126.2 ps in the base, +41.4 ps in the mirroring
revision and +21.1 ps in the fence revision (+19.6 ps at FF).

Cell check against the requirements' estimates (cells-1, release-own-1)
-----------------------------------------------------------------------

The own cell check holds each level within 20% of the requirements' estimates: 50,000 cells in
the tile, 30,000 in the top and about 330,000 in the engine. Before this, it held the top to the
design specification's plan of 48,200 (commit 3830846) and the engine to 348,200, and release-5
passed it on those figures. The top misses its estimate, so ``signoff/pending`` lists it under
the own key ``engine_top_cells``.

Run cells-1 rebuilt the tile, the base, the mirroring ECO and the fence change from committed
files in the working checkout (``make layout``, ``make own-checks``, ``make eco-own-checks`` and
``make fence-own-checks``, ``THREADS=7``). The layouts gave release-5's cell counts::

    pass  tile_cells  tile: 53,170 standard cells against 50,000 +- 20%
    OPEN  engine_top_cells  top: 48,184 standard cells against 30,000 +- 20% [open: ...]
    pass  engine_cells  top and 6 tiles: 367,204 standard cells against 330,000 +- 20%
    own layout checks: OPEN

The mirroring and fence revisions gave 48,373 top cells and 367,393 in all, with the same
verdicts, and both ``make eco-own-checks`` and ``make fence-own-checks`` ended with status 0.
With an empty pending list the check fails on the top and exits 1::

    FAIL  engine_top_cells  top: 48,184 standard cells against 30,000 +- 20%
    14 passed, 1 failed
    own layout checks: FAIL

Flat timing on the rebuilt base matched release-5: setup +34.5 ps at SS and hold +8.8 ps at FF
in func.

Run release-own-1 was a release run of the sign-off command on the rebuilt tile, in the working
checkout, with the row above in ``signoff/pending``, to see whether a row of the project's own
bars a release::

    SIGNOFF PASS wmr_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 49 minutes on four jobs beside the revisions' own checks. Lock passed, the record check
passed against ``runs/signoff.csv``, and the figures equal release-5's: setup +37.7 ps, hold
+10.2 ps, 94.22 mW and 0.99% drop. The sign-off command read the row and did not count it, so a
row of the project's own leaves its release verdict as it is. No engine run was made with the
row listed.
