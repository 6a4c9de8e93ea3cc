Spare cells and the fence in metal alone
========================================

The fence revision is made on the mirroring revision's routed database in metal alone, from
spare cells that the base holds. Runs spares-1, spares-2 and spares-3 put three plans of spare
cells into the base, and runs fence-eco-1 to fence-eco-4 mapped the fence logic onto them with
``make fence-layout``. Every trial changed wires and vias only. On the first two plans none met
timing; the best, trial 2l, missed by 35.7 ps at SS. On the third plan, whose gates inside the
dispatcher's fence are SLVT, trial 3h met timing with +5.5 ps but broke the slew limit and could
not be proved equal to the fence RTL. Trial 4e, on the same plan, meets timing, slew and the
proof, and is the committed mapping.

Spare cells in the base
-----------------------

Both runs built the base from its global placement on with the spares stage and remade the
mirroring revision on it by its ECO stage. The figures are the flow's own at the final stage,
and the credit loop's worst slack is from ``make eco-timing``.

=====================================  ================  ================  ================
Figure                                 spares-1          spares-2          spares-3
=====================================  ================  ================  ================
Islands (fence, beside units, spine)   34 (6, 6, 22)     30 (12, 6, 12)    30 (12, 6, 12)
Spare cells and tie cells              822 and 170       846 and 180       846 and 180
Strong buffers (BUFx4)                 34                60                60
Gates inside the dispatcher's fence    RVT               RVT               SLVT
Base worst setup / hold                +49.5 / +4.9 ps   +25.3 / +3.5 ps   +41.1 / +7.2 ps
Mirroring ECO cells added, moved       126, 0            128, 0            154, 0
Mirroring worst setup / hold           +26.2 / +5.8 ps   +25.4 / +6.3 ps   +27.9 / +7.2 ps
Credit loop, mirroring                 not measured      +34.8 ps          +32.9 ps
=====================================  ================  ================  ================

Run spares-3 is the plan in the design specification, section Spare cells. It differs from
spares-2 only in the thresholds of the gates and buffers in the dispatcher's twelve islands,
whose footprints are the same, yet the flow's later stages came out otherwise, with the base's
worst setup 15.8 ps better and its ECO adding 26 cells more. Where in the flow the two builds part
was not traced. The base's worst path in spares-2 lies in the collector, not in the credit loop.

A sign-off run of the base on spares-2 alone, in its build folder, passed 28 items and failed
levels and record, because the tile had no run of its own in that folder (the engine's power read
32.1 mW without the tiles' share). The whole ``make signoff`` of run signoff-7 then passed the
tile, the base and the mirroring revision on spares-2 (``runs/signoff.rst``).

Mapping the fence
-----------------

``flow/fence_patch.tcl`` finds the nets of the mirroring revision by the registers' RTL names and
checks the form of the logic that the change relies on: the enable muxes of the ring node's write
data, the hold of rdata, MIRROR's enable, the lanes' choice gates and the seen gates. It takes for
each new gate the free spare of its kind nearest a chosen site, rewires the pins that change and
puts chains of spare buffers on long nets. Every trial ended with 0 cells added, removed,
resized or moved and 0 router markers, and the final stage then stopped on negative slack, as it
must. The hold slack stayed at +5.8 to +6.6 ps.

=====  =========  =======================================================  ==========
Trial  Spares     Mapping                                                  Worst SS
=====  =========  =======================================================  ==========
1a     spares-1   Each gate at the middle of its connections, the tile     -1268.5 ps
                  field of a split pair forced at the seen gates
1b     spares-1   Each part at its own site, FENCE in the dispatcher's     -353.6 ps
                  fence, repeaters on long nets
1c     spares-1   One FENCE register, the reset folded into the write      -377.4 ps
1d     spares-1   The reset from west_rst_n's tree, reads by an AO22       -294.4 ps
1e     spares-1   Field forcing in three levels                            -1244.9 ps
2a     spares-2   As 1e on the second plan                                 -372.6 ps
2b     spares-2   All logic local, forcing terms in three gates            -279.1 ps
2c     spares-2   The forcing enters the credit loop through an OR2 on     -162.8 ps
                  each pair choice
2d-2h  spares-2   The address match and the pair terms in spare flops of   -305.7 to
                  their own, loaded with the next values of FENCE and      -38.0 ps
                  MIRROR; buffers on the write selects
2i-2k  spares-2   MIRROR's next value tapped or buffered, FENCE terms in   -60.2 to
                  flops with MIRROR joined at their use                    -101.7 ps
2l     spares-2   FENCE terms in flops beside each MIRROR flop, MIRROR     -35.7 ps
                  joined in one gate there, an OR2 on each choice
2m-2s  spares-2   Spare NAND2s or two OAI21s in place of the choices'      -44.2 to
                  last gates, buffers on MIRROR and the reset              -112.7 ps
=====  =========  =======================================================  ==========

What each step found:

- In 1a the FENCE flops came from islands 250 um from the dispatcher, and x1 gates drove long
  wires with slews of 447 ps. From 1b on, each part has a site beside what it joins.
- In 1b to 1d the write path crosses the spine, 210 um from the top ring node to the
  dispatcher. MIRROR's reset term turned out to be shared with other logic by synthesis (1c), so
  the fence takes its reset from west_rst_n's buffer tree.
- In 1e and 2a the dispatcher's islands ran out of gates and strong buffers, and cells came from
  far islands. The second plan has twelve islands in the fence and two BUFx4 an island.
- In 2b every path was local, but a static term from the FENCE flops passed nine gates to the
  seen gates, whose cone into the credit check takes about 450 ps more.
- In 2c a term reaches a choice gate's MIRROR pin three gates after its flop, where MIRROR itself
  comes one inverter after its flop in the mirroring revision. The terms therefore have to be
  held in flops: the address match (loaded beside access_address from held_address on start) and
  each pair's FENCE terms. MIRROR's own next value arrives too late to be folded in (2h to 2j), so
  it joins the held terms in one gate at their use (2k, 2l).
- From 2l on the worst path is the credit loop itself, through the OR2 that adds the forcing
  term to a choice: a spare RVT OR2x1 costs about 55 ps there, and the loop had +34.8 ps in the
  mirroring revision. A spare NAND2 in place of a choice's last inverter, or two OAI21s in place
  of an OA211, keeps the depth but costs as much, since the cells replaced are fast SLVT ones.
  Each of these trials also moved the greedy choice of spares, and none came out better.

Trial 2l
--------

Trial 2l is the committed mapping, run again from the committed script with the same result:

- worst setup -35.7 ps (the credit loop, u_dispatcher.free[12] to u_dispatcher.u_skid.ready
  through the OR2 of pair 1's even choice), worst hold +6.3 ps at FF;
- worst slack into the credit counters -27.6 ps, against +34.8 ps in the mirroring revision;
- next worst, the reset's path into a pair term's flop, -29.3 ps;
- 155 spare cells used: 32 BUFx4, 1 BUFx2, 26 NOR2, 6 NAND2, 7 AND2, 9 OR2, 18 INV, 15 AO22,
  13 AOI22, 6 XNOR2, 19 scan flops on clk and 3 on ring_clk;
- 22 spare flops hold state: held_wdata[5:3] on ring_clk, access_wdata[5:3], the FENCE address
  match, FENCE[5:0] and three terms a pair;
- 264 nets routed again, on M1 to M7 and their vias; nothing below M1 changed;
- 246 spare cells left free in the dispatcher's twelve islands, among them 11 scan flops, 35
  NAND2, 18 NOR2, 24 AOI21, 24 OAI21, 18 AOI22, 15 AO22, 22 INV and 15 BUFx4.

Trials on the third plan
------------------------

Run fence-eco-3 mapped the fence onto spares-3. The mirroring revision's netlist there has
repair's buffers on MIRROR's QN, on the ring node's hold selects and on answered, so the patch
script first learned to look through buffers to the net behind them. Each trial below changed
the script for a cause read from the worst path of the one before.

=====  =======================================================================  ==========
Trial  Mapping                                                                  Worst SS
=====  =======================================================================  ==========
3a     2l, looking through buffers: the read path takes answered after          -127.1 ps
       repair's four buffers
3b     answered taken ahead of the buffers; the rdata bits' old hold NOR2 is    -63.6 ps
       still fed late and the AO22 after it adds 134 ps
3c     bits 3 to 5 held through a spare buffer on early answered; the credit    -19.8 ps
       loop through the SLVT OR2 on a choice (39.7 ps)
3d-3e  a spare NAND2 of the held-off value and the inverted forcing term in     -33.4 ps
       place of a choice's last inverter, an OR2 after other last gates; the
       fence's four gates a pair load MIRROR's QN to a 218 ps slew
3f     MIRROR through one spare buffer, a spare AO22 in place of a last AND2;   -21.7 ps
       the pair terms' gates sit by the MIRROR flops and take RVT spares
       from the top registers' islands
3g     the loop's gates take their spares before any other part, the pair       -5.3 ps
       terms built beside their choices; the read select crosses the spine
       through repeaters taken 30 to 60 um off their sites
3h     a repeater only where a free buffer lies within 25 um of its site, and   +5.5 ps
       no chain for loads whose middle is within 40 um of the driver
=====  =======================================================================  ==========

Trial 3h
--------

Trial 3h was the committed mapping until run fence-eco-4. ``make fence-layout`` and ``make
fence-timing`` gave:

- worst setup +5.5 ps at SS (the credit loop, into u_dispatcher.u_skid.ready), worst hold
  +6.6 ps at FF in func and shift mode;
- the credit loop's slack into the free counters: +32.9 ps in the mirroring revision and
  +12.1 ps in the fence revision;
- 0 cells added, removed, resized or moved, and 0 router markers;
- 152 spare cells used: 27 BUFx4, 20 NOR2, 9 NAND2, 7 AND2, 10 OR2, 21 INV, 17 AO22, 13 AOI22,
  6 XNOR2, 19 scan flops on clk and 3 on ring_clk.

Checks on trial 3h
------------------

The fence revision's own checks and a partial sign-off run (signoff-8, ``--only
lock,slack,electrical,frozen,goals``) were made on the layout of trial 3h:

==============================  ==========================================================
Check                           Result
==============================  ==========================================================
Scan shift, four-state          pass, every chain with the used spare flops
Own layout checks               pass (top 47,843 cells against 48,200)
Grant traces, fence RTL         pass, the broken model and the broken RTL fail
``make fence-tests``            61 passed, 0 failed (run fence-rtl-2, RTL with held terms)
Sign-off slack                  pass: setup +28.7 ps, hold +7.5 ps
Sign-off frozen                 pass, 6 of 6 (base layers, clock tree, ports, pins, pin
                                order, outline)
Sign-off goals                  0 cells added, removed, moved and resized; 274 nets
                                routed again
Sign-off electrical             fail: 16 pins over the 320 ps slew limit at SS, worst
                                439 ps
Proof against the fence RTL     no answer
==============================  ==========================================================

The slew misses lie on the long wires that the patch adds from u_ring_entry.packet_data[3:5]
to spare inverters 200 um away in island 22, and on two AOI22 inputs of the ring node's widened
write data. Three more trials put repeaters on those nets, gave the write data's nets the
buffers first and took the load select through a buffer, but the buffers near the top ring node
then ran short, the misses moved to other nets, and the last trial missed setup by 65.4 ps.
They were dropped, and trial 3h stands.

The proof gave no answer three times. With the base engine's job it found no partner for the
spare flops. The fence RTL then got registers of its own for the pair terms and the address
match, and the finished netlist's 22 state-holding spare flops were named after the RTL's
registers, 13 of them with an inverter on each side, since they hold a complement. Every RTL
register then had its partner, but 33 compare points still rested on the 44 unused spare flops,
and the search ended at its budget, with and without the reset named.

Trials on the fourth mapping
----------------------------

Run fence-eco-4 kept trial 3h's credit loop gates and changed the two parts that failed its
checks. The slew misses came from two kinds of long wire, both driven by weak cells: the packet
bits' QN pins of u_ring_entry.packet_data[5:3] (x = 80 um) drove spare inverters in island 22
(x = 219 um), and the new held flops, which can only be the ring_clk spares in islands 15 to 17,
sent their D and QN across to AOI22s in islands 12, 13 and 22. The proof failed because the
three pair-term flops of each pair were loaded, while no write came, with the terms of the
present FENCE, not with their own value as the RTL's registers are, so their next state equalled
the RTL's only under an invariant that the proof had to find. The write path's selects and the
load paths into it have 142 ps and more of slack, so moving that logic costs no timing.

=====  =======================================================================  ==========
Trial  Mapping                                                                  Worst SS
=====  =======================================================================  ==========
4a     each new held flop and access flop with its AOI22 beside it in islands   +0.1 ps
       15 to 17 (six spare clk flops stand there too); the ring and core
       selects through one spare buffer each beside their drivers; each
       packet bit from the ring entry's own inverter through a spare buffer
       halfway. One slew miss left, 398 ps: the select buffers took island
       13's BUFx4s, and a repeater chain across the spine lost its first
       step
4b     the select and packet buffers take a BUFx2, OR2x2 or AND2x2 first, and   +4.4 ps
       a BUFx4 only where it lies 30 um nearer; no slew miss
4c     each pair term's flop holds its own value through an AOI22 of its QN,    -0.7 ps
       loaded with the complement of the next term (XOR2, NAND2), as the
       FENCE flops are; the rdata[2] path, through an AO22 50 um from its
       flop, misses
4d     the rdata AO22 of bits 0 to 2 ahead of the BUFx2 that repair put         -110.5 ps
       across the spine, beside the mux that makes the old D; the answer's
       AND2 stays by the rdata flops, so the read select crosses the spine
       twice
4e     those three bits take the answer from an AND2 of their own beside the    +4.9 ps
       muxes, fed from the nearest copy in answered's buffer tree
=====  =======================================================================  ==========

Trial 4e
--------

Trial 4e is the committed mapping (commit ed8d1cb). ``make fence-layout`` and ``make fence-timing``
give:

- worst setup +4.9 ps at SS (the read path into u_ring_node_top.rdata[0]), worst hold +6.6 ps at
  FF in func and shift mode, and no slew, capacitance or fanout miss in the flow's report;
- the credit loop's slack into the free counters: +32.9 ps in the mirroring revision and +12.4 ps
  in the fence revision;
- 0 cells added, removed, resized or moved, and 0 router markers;
- 144 spare cells used: 28 BUFx4, 4 BUFx2, 15 NAND2, 8 NOR2, 10 AND2, 12 OR2, 12 INV, 8 AO22,
  22 AOI22, 3 XOR2, 19 scan flops on clk and 3 on ring_clk;
- 80 of them in the dispatcher's twelve islands, which keep 256 of their 336 spare cells free:
  11 scan flops, 26 NAND2, 33 NOR2, 6 AND2, 3 OR2, 24 AOI21, 24 OAI21, 11 AOI22, 12 OAI22,
  9 XOR2, 12 XNOR2, 22 AO22, 25 INV, 12 BUFx2, 14 BUFx4 and 12 hold delay cells. This count
  takes the spare cells of islands spare_00 to spare_11 from the finished DEF and the used ones
  from the patch stage's record (``reports/fence_patch.txt``), on the layout rebuilt from commit
  e4a902e in the working checkout, which uses the same 144 spares.

Checks on trial 4e
------------------

==============================  ==========================================================
Check                           Result
==============================  ==========================================================
Scan shift, four-state          pass, every chain with the used spare flops (16,384 shifts)
Own layout checks               pass (top 47,843 cells against 48,200), self-tests fail as
                                they must
Flat timing                     pass: func setup +4.9 ps at SS, hold +8.9 ps at FF
Proof against the fence RTL     EQUIVALENT in 21 s, with the base engine's job and the
                                spare flops named as the RTL's registers
Grant traces, fence RTL         pass, four runs of about 231,300 checks; the broken model
                                and the broken RTL fail
Sign-off, partial (signoff-9)   slack pass (setup +24.8 ps, hold +7.4 ps), electrical pass
                                (19 of 19), frozen 6 of 6, 0 cells added, removed, moved
                                and resized, 273 nets routed again
==============================  ==========================================================

The own checks are those of ``make fence-own-checks``, run on this layout in the working
checkout. Run signoff-9 is a partial run with ``--record`` of every check that gives a recorded
figure but drc (``runs/signoff.rst``).

Earlier trials on the slew misses
---------------------------------

Before run fence-eco-4, three trials on trial 3h put repeaters on the packet and held nets, gave
the write data's nets the buffers first and took the load select through a buffer. The buffers
near the top ring node then ran short, the misses moved to other nets, and the last trial missed
setup by 65.4 ps. They kept the write path's gates where 3h had put them, away from the only
ring_clk spare flops; trial 4a moved the gates to the flops instead.

Release 1.2: every spare flop holds its register's own value (mapping 5)
-------------------------------------------------------------------------

Mapping 4e held 13 of the fence's 22 registers in complement: their AOI22 took the next value,
so the flop stored its inverse and QN gave the value. The sign-off command's equiv check paired
none of the 22 spare flops with the synthesised netlist's registers (runs release-3, release-4
and equiv-retry-1). Mapping 5 makes every spare flop hold its RTL register's own value: each
AOI22 on a D takes the complement of the next value, and each reader takes QN through a gate of
the opposite sense or through an inverter outside the credit loop.

- FENCE: the write data enters as a NAND2 of the written bit and the released reset in place of
  the AND2, and the pair terms take the data's complement directly, with an inverter for the
  true value in place of the one for the complement.
- The address match: an inverter on the decode feeds the AOI22; the load enable takes the match
  through an inverter on the flop's QN.
- The ring node's write data: the held flop's AOI22 takes the ring entry flop's QN through a
  spare buffer, the access flop's AOI22 takes the held flop's QN, and an inverter beside the
  access flop gives the value to FENCE's write side.

The flow's figures are its own at the final stage, and the credit loop's from ``make
fence-timing``. Trials 5a are on release 1.1's layouts; 5b to 5j on the tile with spare cells
(tile-9) and the base built on it (engine-9 with the 12 ps hold margin, then engine-10 with the
three islands by rdata from trial 5h on).

=====  ==========================================================================  ===============
Trial  Change                                                                      Worst setup
=====  ==========================================================================  ===============
5a-1   the polarities above, the read path as in 4e (an AND2 of answered and the   -3.9 ps
       read select ahead of each AO22)
5a-2   the read path takes read & FENCE as a NOR2 of the read select's complement  +6.8 ps
       and the FENCE flop's QN beside each AO22; the late answered passes the
       AO22 alone (commit f069083)
5b     5a-2 on engine-9: the read select took an inverter, a NOR2 and an           -53.1 ps, slew
       inverter before its long wire; the write path's load select was buffered    373 ps
       by a spare AND2 that drove three islands
5c     the read select's complement as one NAND2; the four write-path selects      -6.1 ps
       through spare BUFx4
5d     answered, a base net, left out of the repeaters, which had put a spare      -134.7 ps,
       BUFx4 into the base's own rdata path                                        slew 434 ps
5e     no spare buffer at the rdata flops fed from the tree's root; each AO22      -61.5 ps
       takes the nearest copy in answered's buffer tree
5f     two spare BUFx4 of the fence's own at the root, so the base's tree keeps    -36.5 ps
       its load (5e had slowed it by 44 ps)
5g     the bits that rdata holds through a NOR2 of its QN take one OAI22 in that   -166.8 ps
       NOR2's place; the nearest free NAND2 and OAI22 stood 35 and 45 um from the
       rdata flops
5h     on engine-10, whose three new islands stand by the rdata flops: all of the  -2.3 ps, slew
       read logic beside the flops; a far bit takes an AO22 after its buffers      617 ps
5i     a repeater step may take a spare buffer up to 45 um from its site (5h had   +7.7 ps
       one BUFx2 driving the read select 219 um)
5j     the read select's complement is the NAND2 of the match and id_selected's    +8.0 ps
       QN; 5c to 5i had taken match & id_selected, and sign-off's equiv and rtl
       failed 5i on the six rdata registers
5k     a repeater step may take an AND2x2 or OR2x2 with both inputs on the net,    +9.9 ps
       as it takes a BUFx2: in 5j no BUFx2 or BUFx4 was free within 45 um of the
       read select's NAND2, which drove its chain's third buffer directly, and
       sign-off's electrical check found that buffer's input at 365 ps of slew
       (run signoff-11), which the flow's landing gates did not judge
=====  ==========================================================================  ===============

The committed mapping is 5k. The fence stage's landing gates now also stop on any pin over a
slew, capacitance or fanout limit; with a maximum transition of 150 ps added to the constraints
they stopped 5k's final stage on 1,001 pins, as they must. The read path's logic, in the three islands by the rdata flops:

- a bit whose old D reaches rdata through repair's buffers takes an AO22 after them,
  D = old | Xf & read & FENCE, with read & FENCE a NOR2 of the read select's complement and the
  FENCE flop's QN;
- a bit that rdata holds through a NOR2 of its QN and a copy X of answered takes one OAI22 in
  that NOR2's place, D = !((X | QN) & (!(Xf & read) | FENCE_QN)), and the NOR2 then drives
  nothing;
- Xf is a spare BUFx4 of the fence's own at the root of answered's buffer tree, carried across
  the spine by spare repeaters.

Figures of 5k (engine-10, in the working checkout): 160 spare cells used (40 BUFx4, 1 BUFx2,
23 NAND2, 10 NOR2, 2 AND2, 12 OR2, 17 INV, 5 AO22, 22 AOI22, 3 OAI22, 3 XOR2, 19 scan flops on clk
and 3 on ring_clk); no cell added, removed, resized or moved; 0 router markers and no pin over a
limit; flow setup +9.9 ps and hold +8.6 ps; credit loop +21.1 ps at SS and +19.6 ps at FF,
against +41.4 ps in the mirroring revision.

The two attempts at the sign-off command's equivalence check
------------------------------------------------------------

Attempt (a) is mapping 5. Each partial run below has its own ``--out``; the counts of
registers without a partner are the check's own notes, which it prints whenever one side has
any.

==============  ======================  ==========================================================
Run             Layout                  Result
==============  ======================  ==========================================================
equiv-a-1       5a-2 on release 1.1's   lock, equiv, frozen: PASS. equiv 12,615 of 12,615 next
                layouts                 states proved; no register without a partner on either
                                        side (release 1.1's mapping: 22 on each side); frozen 0
                                        cells changed, 285 nets rerouted
rtl-a-1         the same, without the   lock, rtl, equiv: PASS; rtl proves every register, so the
                [[retimed]] list        moved-register list and the pending row were removed
equiv-b-1       5i on engine-10         lock, crossings, frozen pass; equiv and rtl FAIL, 6 of
                                        12,620 next states differ (rdata[0] to [5]): the read
                                        select's sense was wrong
equiv-c-1       5j on engine-10         lock, equiv, rtl, crossings, frozen: PASS. 12,620 of
                                        12,620 next states proved in both; no register without a
                                        partner; 0 cells changed, 318 nets rerouted
==============  ======================  ==========================================================

So the complement was what kept the check from pairing the flops: once each spare flop holds
its register's value, the check pairs all 22 by their function although they keep their island
names. Attempt (b), renaming the spare flops after the RTL's registers, was to be made only if
(a) left flops unpaired, and was not made.
