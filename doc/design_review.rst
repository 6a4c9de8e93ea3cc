========================
musoma-wmr design review
========================

The plan was reviewed once before any design work, from the requirements
and the plan alone. The review worked concrete cases through ordinary
operation, limits, errors and mode changes, and the budgets. Every finding
below came with a failing case, and the plan was changed as its fix says.
A second review of the specification added cases 9 to 12, which are
settled in the design specification. The shard mirroring revision was
reviewed twice in the same way, from the requirements and the interface
specification, first on an earlier text and then on the current one.
Cases 13 to 23 come from both reviews and are settled in the interface and
design specifications. The tile fence revision was reviewed once in the
same way, from the requirements, the interface specification and the
sections of the design specification that its figures cite. Rows 24 to 32
are the cases that review worked through, and rows 33 to 38 its faults.
The timing budget of the 1.25 GHz grade was reviewed once before any
layout of the grade, from the requirements, the grade's limits, the
design specification and the reports that the budget quotes. Rows 39 to
52 are its findings. No layout of the grade exists yet, so none of them is
checked by a run; the last column names the run that is to check it.

The last column names the testbench run, harness or flow run that checks
each case. Every testbench run named in rows 1 to 23 and the grant-trace
harness pass on the RTL (runs bench-1 and mutants-2 in the run table). The
four-state simulation after reset passes on both routed netlists, flat
timing across the levels passes in every mode at SS and FF (engine-6), and
the engine's clock, slack and IR-drop checks pass in its whole sign-off
run (signoff-3), with each tile's full power on its pins. The mirroring
cases are checked on the patched copy by make eco-tests, eco-model-check,
eco-grant-trace and eco-bench, which pass there (run eco-rtl-1 in the run table, and for the
eco-tests runs named in rows 14 to 22, run eco-rtl-3). Where no run checks a case, or
checks only part of it, the last column says so.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Checked by
   * - 1
     - Clock-gate enables left out the grant, loader writes and reset. A
       lone requester won bank 3 in cycle 0 and, with its gated state
       unchanged, won again in cycle 1. No bank gate opened during a load,
       so nothing was written. After a core reset in mid-traffic about 26
       contexts waited for returns that never came, and the four-state
       run showed X.
     - high
     - Every gate's enable covers every event that writes its flops,
       reset included. The request and state bits are ungated. Bank gates
       open on a valid step, a loader write and reset, and every bank
       keeps its own zero counts.
     - core_reset, loads, four-state simulation after reset, grant-trace
       harness
   * - 2
     - A core reset during a ring access left the ring side of the
       handshake waiting. With the request raised 1 ns before rst_n fell,
       the core side cleared with its acknowledge low and the access ran
       after the reset. A one-cycle acknowledge was caught about 9% of the
       time and returned cleared data as a good read.
     - high
     - rst_n is also synchronized into the ring domain. While it is
       asserted, the nodes drop their request, ignore the acknowledge and
       data, and answer CORE_RESET.
     - ring_core_reset
   * - 3
     - ring_in had no handshake. A read sent one ring cycle after
       ring_rst_n rose was cleared by the first hop, still in reset, and
       the master waited for ever.
     - high
     - ring_in_ready was added. It is low during the ring reset and its
       synchronizer.
     - ring_reset, reset_ready
   * - 4
     - Queries for tiles 6 and 7 had no queue, credit or result path.
       With r_tready low, beats of four such queries were accepted every
       cycle, and 4,000 results were owed after 1,000 cycles.
     - medium
     - The dispatcher charges them to tile 0's queue and credits, without
       mirroring, and tile 0 answers them with status TILE at admission.
     - errors
   * - 5
     - The registered ready outputs were still high at the first clock
       edge of a reset. With rst_n falling 0.3 ns before an edge and
       q_tvalid high, the beat was taken and lost. ld_tready, 490 um from
       the synchronizer, stayed high longer.
     - medium
     - q_tready, ld_tready and ring_in_ready pass through an AND gate with
       the raw reset next to the pin, bounded by set_max_delay with a
       written reason.
     - reset_ready
   * - 6
     - Tile credits counted contexts. A load header for idle tile 2 held
       admission for over 3,000 cycles, while its 40 credits let 40
       queries through in about 60 cycles with nowhere to wait.
     - medium
     - Tile credits count a small input buffer in front of admission, and
       a credit returns when a query enters a context.
     - loads, stalls
   * - 7
     - A ring write to the mirroring bits lands in a cycle that depends on
       the clock phase. A toggle 0.10 ns after a core edge was caught one
       cycle earlier in the netlist than in the RTL for about a third of
       phases, and every later grant at the pair's banks differed from the
       model.
     - medium
     - Ring writes are the only asynchronous input to the grant traces.
       The harness applies each core-side register write to the model in
       the RTL's cycle, and the workload changes the bits only while the
       engine is idle.
     - grant-trace harness, mirroring revision (the base has no such bit)
   * - 8
     - A tapped clock trunk along the spine put the port registers far
       outside the skew window. Column taps arrived 40 to 205 ps and the
       east ld_* registers about 240 ps after the root, against a window
       of 45 ps about the mean, and hops between columns lost about 165 ps
       of setup or hold.
     - high
     - The trunk runs untapped to the middle of the spine and splits there
       into mirror-image branches to the columns and both port-register
       groups.
     - sign-off clock and slack checks at the engine, flat timing across
       the levels
   * - 9
     - Queries admitted between the packets of one shard load returned
       wrong results with good status.
     - medium
     - Every header clears the loaded flag of the tiles it names, only the
       TLAST of a packet marked final sets it, and queries admitted
       meanwhile get UNLOADED.
     - loads
   * - 10
     - The core reset asserted asynchronously into running ring logic and
       could lose a response.
     - high
     - The ring domain's synchronized copy of rst_n passes through two
       more plain ring_clk flops before node logic uses it, and the
       minimum length of rst_n includes that delay.
     - ring_core_reset, both_resets
   * - 11
     - After a core reset in the middle of a load, the next data beat
       could be taken as a header.
     - medium
     - The load source is reset with rst_n, as the ring master is with
       ring_rst_n, and the first beat accepted after a core reset is
       always a header.
     - core_reset
   * - 12
     - The engine's IR-drop analysis stated no current for the six tiles.
     - medium
     - The engine's analysis loads each tile's supply pins with that
       tile's full workload power, macros included (1.5 mW for each
       256x64 and 0.9 mW for each 256x32 macro, 16 a tile), and the
       reported total must contain all six tiles.
     - the engine's sign-off ir run in signoff-3: 596.0 mW in all,
       6 x 94.03 mW in the tiles, 0.49% on VDD and 0.41% on VSS

The review also recomputed these budgets, which held:

- 600 to 660 west-edge pins against about 1,800 M4 and M6 tracks in a
  50 um spine (the specification counts 675 with the scan ports)
- about 210 ps of margin in the dispatcher's credit loop, with 40 to 80 ps
  more needed by the mirroring change
- the arbitration loop at about 694 ps of 901 ps at SS, once it ends at
  ungated flops
- 5.7 steps a cycle for 40 contexts and eight banks in a quick simulation,
  and 4.9 with twelve cycles of overhead a query, against 4.44 needed
- tile utilization of 57 to 63% at 160 um before the clock tree and
  repair, so the outline is set after the first placement

Shard mirroring revision
------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Checked by
   * - 13
     - An earlier text placed the lanes of a beat one by one, each on the
       tile with more room left after the lanes before it, so up to four
       dependent choices sat in the one-cycle credit loop. A trial
       synthesis gave 224 cells and about 790 ps in the loop.
     - high
     - The check compares the pair's two free counts once a beat. The
       text of the second review already did so, and the design
       specification gives the reason with the synthesis figures.
     - eco-tests runs rule_table and lanes, eco-grant-trace seed 1
       MIRROR 7 and seed 2 MIRROR 5, make eco-cells (run eco-trial-1)
   * - 14
     - With pair 0 enabled, free counts of 2 and 1 and lanes 1, 6, 7 and
       an invalid lane, all three lanes go to tile 0 and the beat is
       held, where the base revision accepts it. During a reload of both
       tiles, with the counts frozen at 2 and 1, lanes 0, 0, 1 and 3 hold
       the stream for every tile for the whole load.
     - medium
     - None in the design, because the per-beat comparison keeps the
       loop's timing (case 13). The specification states the two cases in
       which a beat is held where the base accepts it, and that the hold
       lasts until credits return.
     - eco-tests runs lanes (lanes on both tiles of a pair),
       held_far_tiles and held_reload. held_far_tiles holds the first
       beat on counts 2 and 1, and the beat must be accepted on tile 0 in
       the cycle in which the first credits count after the release.
       held_reload holds the second beat through a four-packet reload of
       both tiles, and every query for the pair is answered from the new
       image. Its TLAST beats wait for all loader credits, so each next
       header follows at once. At the loader's own pacing the cycle
       rules let admission resume between packets, so the waiting
       queries get UNLOADED and the counts are not frozen. A reload at
       that pacing is not a listed run.
   * - 15
     - Tiles 0 and 1 hold shard A with bit 0 set, and a query for tile 0
       waits in tile 1's queue. Software clears the bit, gets OK and
       loads shard B into tile 1 alone, and the query is answered from B
       or with UNLOADED. A reload that names both tiles gives old,
       UNLOADED and new answers in no order across the pair.
     - medium
     - After clearing the bit, software waits for the result of every
       query for the pair sent before the write's response, and only then
       sends a header. The specification states that answers during a
       reload of both tiles are unordered across the pair.
     - eco-tests run pair_reload. Queries for tile 0 that wait in tile
       1's queue at the clear are answered by tile 1 before the first
       header, tile 0 answers from shard A while tile 1 alone takes shard
       B, each tile then answers from its own shard, and both answer from
       B once the bit is set again. No query for tile 1 is sent during
       its own load, and no test sends a header before the results are
       in or checks the unordered answers of a reload of both tiles.
   * - 16
     - With tile 0 loaded and bit 0 set, tile 1 takes an image of four
       packets. Between two packets, free counts of 4 and 6 send a query
       for tile 0 to tile 1, which answers UNLOADED, where the
       specification said that such queries only wait.
     - medium
     - The row gives the outcome by the load rules of one tile and marks
       the case as a software error.
     - eco-tests runs tie, redirect and lanes hold tiles inside a
       one-packet load with their pair enabled, and no held tile may
       answer before its release. eco-tests run between_packets sends
       queries for tile 0 to tile 1 before the first of its four
       packets, between every two and after the last, with tile 0 held
       at four free entries. The first must be answered from the old
       image, those between packets with UNLOADED and the last from the
       new image. A query admitted in the cycle in which a header is
       taken is not tested.
   * - 17
     - The tile that answers depends on free[t], but the interface
       specification gave neither its reset value nor the cycle in which
       a returned credit counts, so a testbench could not predict where a
       query for an enabled pair goes.
     - medium
     - free[t] is defined as the dispatcher's credit count, with its reset
       value, update and credit return taken by reference from the design
       specification. The design specification states the MIRROR settings
       of the grant-trace runs.
     - eco-tests runs tie, redirect, lanes, disabled and far_tiles,
       eco-model-check example D, eco-grant-trace seeds 1 and 2 MIRROR 0,
       seed 1 MIRROR 7 and seed 2 MIRROR 5
   * - 18
     - A write of 1 to MIRROR is caught in the crossing by a ring reset at
       its minimum length. Nothing said whether the write could still
       land after a later read-back, or land with cleared data.
     - medium
     - The specification states that the write is made with its own data
       or not at all, and that this is settled while the ring reset lasts,
       so a read after ring_in_ready rises again is final. The node's held
       data are not reset, and the core side ends the access within that
       time (design specification, section Resets).
     - eco-tests run mirror_write_reset resets the ring at its minimum
       length in each of the twelve ring_clk cycles after the write is
       taken, at a random point in the cycle. MIRROR must then read the
       old or the written value, and the written value where the
       response came first. A second read must agree, and the next two
       beats must be routed by it. eco-tests run mirror_reset checks a completed write
       across a ring reset. A ring reset together with a core reset
       inside the write is not tested.
   * - 19
     - Tile 0's queue is full while it loads and tile 1's free count is 8.
       A beat for tile 0 taken before a write of 1 to MIRROR is accepted
       at w+1 on tile 1, but the text read as if it kept the old bits.
     - low
     - One rule: a beat follows the bits of the cycle in which it is
       accepted, so a beat taken before the response can be routed by
       either value.
     - eco-model-check example D (the model's rule), eco-tests runs
       skewed (six writes under traffic, every query answered once) and
       held_mirror_write. That run holds a beat on held tiles across
       writes that enable and disable pair 0. It must be accepted between
       the write's request at ring_in and its response, on the tiles that
       the new bits give. A beat taken during the write that is not held
       is checked only in skewed.
   * - 20
     - The specification claimed that the comparison adds one gate to the
       credit loop, with no path or figure, although it compares two loop
       registers.
     - low
     - The claim left the interface specification. The design
       specification gives the synthesis figures.
     - make eco-cells (run eco-trial-1), and the worst paths of the routed
       revision (eco-layout-3 in signoff-5), where the credit loop keeps
       +29.2 ps at SS against +115.7 ps on the base.
   * - 21
     - Equality with the base was claimed at every engine port, but the
       new flops lengthen the top's scan chains, so scan_out differs in
       shift, and ring response times depend on the phase of clk.
     - low
     - The claim is limited to func mode, and at the ring ports to the
       same phase of ring_clk against clk.
     - eco-tests identity runs (nine base bench runs, traces of every
       engine and tile port). Shift is not compared, because scan_out is
       zero in the RTL.
   * - 22
     - A read after a core reset gives zero, not the last write. The
       answering tile was said to show only in ANSWERED and STEPS. The
       result order per tile and the base rows on tiles 6 and 7 did not
       say how they read with a pair enabled. A held beat was said to be
       charged.
     - low
     - Reworded, with the changed base rows restated for bit 0 set.
     - eco-tests runs mirror_reset, far_tiles and answer_order. In
       answer_order, with pair 0 enabled, tile 1 answers twelve queries
       for tiles 0 and 1 and tile 0 twenty-two of its own, and each
       tile's results must leave in the order that the cycle rules give
       its result port. The order is predicted only for tiles whose
       pointers are still at their reset values.
   * - 23
     - ID is the same in both revisions and MIRROR reads zero until it is
       written, so software can tell the revisions apart only by a write
       that enables a pair.
     - low
     - The probe and when it is safe are specified. ID stays the same, so
       that the revisions stay equal while MIRROR is clear.
     - bench run registers on the base, eco-bench run registers and
       eco-tests run mirror_register on the revision

Tile fence revision
-------------------

The fence runs named below are directed runs of the fence bench, listed
in the design specification, section Tile fence revision. Each passed in
run fence-rtl-1 (make fence-tests, 61 passed, 0 failed), and each of its
wrong reference rules made it fail there. Where a row's case is only
partly tested, the row says which part is not.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Checked by
   * - 24
     - FENCE is written to 0x01 with MIRROR at 0x1 while tile 0 has six
       busy contexts and three queries in its spine queue, with free
       counts of 15 and 12. A beat checked in w goes to tile 0 by the old
       bits, and the next beat, checked in w+1, sends all three lanes to
       tile 1.
     - none
     - None in the specification, which settles the case. Tile 0 answers
       the queries accepted before w+1, and its returned credits do not
       steer the pair. The expectation of fence_override was wrong and is
       corrected, because those queries still reach the fenced tile, and
       so do lanes for tiles 6 and 7 while tile 0 is fenced.
     - fence runs fence_drain and fence_override, passed
   * - 25
     - Tile 1 is fenced with MIRROR at 0x1, drained, loaded with a full
       image of 2,630 beats in packets for tile 1 alone, read until it is
       finished, and the fence is cleared. A header sent before the drain
       ends lets queries still held by tile 1 get UNLOADED.
     - none
     - None beyond rows 33 to 38. The drain is judged by the results, not
       by STATUS, and a query held by the tile at an early header follows
       the base revision's rules for a load and queries at one tile.
     - fence runs fence_reload and fence_serving, passed. A header sent
       before the drain ends is not tested.
   * - 26
     - Both tiles of pair 0 fenced (FENCE 0x03), free counts of 5 and 3
       and lanes 1 and 1 follow the pair choice to tile 0. A fence moved
       in two writes passes through this state, so queries can reach a
       partner that is still loading. A tile fenced for failed memories
       leaves no way to reload its partner under traffic.
     - none
     - The row on both tiles fenced now says that a fence is moved in one
       write, so that the pair never passes through the state. The
       specification states that the partner of a failed tile is reloaded
       only while the pair's queries are stopped.
     - fence runs fence_both and fence_serving, which moves the fence in
       one write, passed. A move in two writes is not tested.
   * - 27
     - With MIRROR clear and FENCE at 0x01, lanes 0, 1, 0 and 1 go to
       their own tiles. With bit 0 set, tile 0 fenced and free counts of
       3 and 1, lanes 6, 1 and 7 go to tiles 0, 1 and 0 and are accepted,
       and with counts of 3 and 0 the beat is held. While tile 0 loads,
       lanes for tiles 6 and 7 wait behind its load and at last hold the
       stream.
     - none
     - None. The routing rules and the sixth to ninth rows of the
       specification's table settle the case.
     - fence runs fence_rule_table, fence_no_mirror and fence_far_tiles,
       passed
   * - 28
     - FENCE is at 0x02 while tile 1 loads, and MIRROR is cleared. Queries
       for tile 1 then go to it, wait behind the load, get UNLOADED
       between packets and, after about 24 of them, hold the stream. In
       the reverse order MIRROR is set with tile 1 already fenced, and the
       procedure gave no point from which tile 1 counts as drained.
     - none
     - The row on a FENCE and a MIRROR write now says that the fenced
       tile is drained as in step 2, counting the queries offered before
       the MIRROR write's response was received.
     - fence run fence_mirror_clear, passed for MIRROR cleared while
       tile 0 is fenced and loading. The drain counted from a MIRROR write
       that splits a pair already fenced is not tested.
   * - 29
     - A FENCE write meets a core reset before or after its response, or
       a ring reset before or after it. From the text alone the review
       could not tell whether a ring reset can leave a write made with
       part of its data reset.
     - none
     - None. The rows on both resets give every outcome. In the RTL the
       top node's held write data has no reset, and its core side takes
       all six bits on one clk edge, as it does for MIRROR, whose path
       the fence patch only widens from three bits to six. This was read
       in the RTL and not simulated.
     - fence runs fence_core_reset and fence_ring_reset (12 phases of
       the ring reset), passed. A core reset is applied only to an idle
       engine, and no ring reset is applied under traffic.
   * - 30
     - Some beats are held by one revision and accepted by the other.
       Free counts of 8 and 2 with FENCE at 0x01 and lanes 0, 0 and 1,
       and counts of 2 and 5 with FENCE at 0x02 and lanes 1, 1 and 6, are
       held by the fence revision only. Counts of 1 and 1 with FENCE at
       0x01 and lanes 0 and 6 are held by the mirroring revision only.
     - none
     - None in the rules, which give every beat's outcome. The prose
       around them is corrected in row 35.
     - fence run fence_rule_table, whose rows 10 to 12 are these beats,
       and the grant traces of run fence-rtl-1, passed
   * - 31
     - A FENCE write of 0x02 is followed by a MIRROR write of 0x1. A beat
       checked between w1+1 and w2 is routed by the new FENCE bits and the
       old MIRROR bits.
     - none
     - None. One request is outstanding at a time, so the writes take
       effect in order, and FENCE is written first.
     - fence run fence_register, passed for the order of the two writes
       and their read-back. A beat checked between the two writes is not
       timed, so that part is not tested.
   * - 32
     - With FENCE clear, or with no pair split, the routing equals the
       mirroring revision's. Address 0x11 reads zero in the base and
       mirroring revisions, and the probe writes 1 to it with MIRROR
       clear.
     - none
     - None for the equality. The probe now writes back the value that
       it read first (row 33). The mirroring patch decodes only 0x10 for
       writes and reads, so 0x11 reads zero there. This was read in the
       patch and not simulated.
     - 15 identity runs against the mirroring revision (the base bench's
       nine, four mirroring runs, fence_zero and fence_unsplit), all
       equal at every engine and tile port, and fence_register, passed.
       No proof of the fence dispatcher with FENCE clear has been made.
       The mirroring run mirror_register fails on the fence revision, as
       its address 0x11 now holds FENCE.
   * - 33
     - A FENCE write takes all six bits, and the procedure and the probe
       wrote whole values. With tile 3 failed (FENCE 0x08, MIRROR 0x3), a
       reload of tile 1 that writes 0x02 lifts the fence of tile 3, and a
       beat for tile 2 with free counts of 5 and 16 goes to the failed
       tile. The probe's closing write of 0 did the same.
     - medium
     - Every FENCE write carries the other pairs' bits as they stand. The
       procedure sets and clears single bits, and the probe writes back
       the value that it read first.
     - fence run fence_register, in which the probe leaves a standing
       fence as it was, passed. The procedure's writes with a standing
       fence on another pair are not tested as a procedure, though the
       grant traces write values that split several pairs at once.
   * - 34
     - The mirroring revision's rules that both tiles of an enabled pair
       hold the same shard, and that a pair is not enabled while only one
       of its tiles takes an image, still held in the fence revision. The
       reload procedure broke both, so a legality check written from them
       rejects the stimulus of fence_reload.
     - medium
     - Both rules apply only to pairs that are not split. The fenced tile
       of a split pair may hold another image or be taking one.
     - fence runs fence_reload and fence_serving, whose stimulus loads
       the fenced tile alone, passed
   * - 35
     - The prose held a beat only when the unfenced tile had fewer free
       entries than the pair's lanes. With free counts of 2 and 5, FENCE
       at 0x02 and lanes 1, 1 and 6, the lane for tile 6 also counts
       against tile 0, so the beat is held where the mirroring revision
       accepts it. With counts of 1 and 1, FENCE at 0x01 and lanes 0 and
       6, the fence revision accepts a beat that the mirroring revision
       holds, which the text never said. The mirroring revision's list of
       two cases held against the base still applied, although counts of
       2 and 2, FENCE at 0x01 and lanes 0, 0, 1 and 1 give a third.
     - low
     - The condition adds the lanes for tiles 6 and 7 when the unfenced
       tile is tile 0, the reverse case is stated, the two-case list no
       longer applies to a split pair, and the three beats are rows of
       the specification's table.
     - fence runs fence_rule_table and fence_far_tiles, passed
   * - 36
     - After a core reset only tile 0 is loaded. FENCE is written to 0x02
       and then MIRROR to 0x1, and tile 1's STATUS reads 0x00000004,
       never the 0x00000005 that step 2 and the reload row promised.
       Software that waits for it never loads the tile.
     - low
     - A drained tile shows bit 2 set and bit 1 clear, and bit 0 only
       tells whether the old image is complete. The load's end is read as
       bit 0 set and bit 1 clear. The expectation of fence_drain is
       corrected in the same way.
     - fence run fence_drain, passed on a loaded tile. The drain of an
       unloaded tile and a reload of a tile left unloaded by a core reset
       are not tested.
   * - 37
     - Step 4 trusted a single STATUS read after the last load beat, on a
       consumption delay of about 20 clk cycles and a ring delay of 33 clk
       cycles that holds only at the func clocks, so software could report
       a good load as unfinished at a slower clk. The review's case at
       400 MHz rests on its own estimates. By the bounds now derived, a
       single read can fail only below 8/3 of ring_clk's frequency.
     - low
     - Software reads STATUS until it shows the image finished. The design
       specification derives from the RTL that such a reading is never
       early for an image of seven beats or more, that the last beat
       shows from clk cycle L+13-3c, and that the first read gives it when
       3+c ring_clk periods are at least 8-3c clk periods, as at the func
       clocks. A probe simulation, not kept in the run table, reached
       L+13, L+10 and L+7 in columns 0 to 2 and never passed them.
     - fence runs fence_reload and fence_serving, passed. Each reads
       STATUS once after the last beat, as the func clocks allow, and
       does not poll.
   * - 38
     - Step 3 stopped queries for tiles 6 and 7 for pair 0, and step 2
       waited for their results, even when tile 1 is reloaded and tile 0
       serves them. A reload of tile 1 then stopped them for about 6,600
       cycles for no reason.
     - low
     - Both rules apply only when tile 0 is the fenced tile, and the
       opening sentence speaks of the pair's queries.
     - fence runs fence_far_tiles and fence_serving, which sends queries
       for tiles 6 and 7 while tile 1 is reloaded, passed
   * - 39
     - The budget took the credit loop as the free counters alone and put the mirroring revision's worst loop path (free[8] to the skid buffer's control_from_entry, +30.8 ps) under the dispatcher.
     - high
     - The budget classes the loop by both ends (free counters and skid buffer). The base loop is at -12.6 ps and the mirroring loop at -70.1 ps at 0.8 ns.
     - make grade-budget, run budget-1 (done); the loop at 0.8 ns on the grade's base and ECO: not yet run
   * - 40
     - SLVT was named as the lever on every class, but the collector's paths from r_tready and the mirroring loop are SLVT and strong already, and the 1.2 ECO's 25 resized cells are swaps to SLVT.
     - high
     - The budget names sizing of the loop's launching flops, tighter placement in the dispatcher's fence and a pair comparison out of the loop's path as the top's levers.
     - a sizing and placement trial of the grade's base with a 0.8 ns period: not yet run
   * - 41
     - Two tile classes were named after their end registers' units: the worst "context update" is the arbitration loop setting a context to STEP, and the worst "crossbar" path is stage A's arithmetic into the return registers.
     - medium
     - The classes are now stage P, stage A, the arbitration loop (request, state, grant and pointer registers), stage X, the result port, the register port and the loader, each with its worst path in the report.
     - make grade-budget, run budget-1 (done)
   * - 42
     - Useful skew was offered for the P stage, which feeds stage A, itself failing, and skew does not help a register loop.
     - medium
     - The budget limits skew to the r_tready capture registers and the macros' clock, within hold at FF and the 40 ps window of the clocks check.
     - a skew trial with hold at FF in every mode and sign-off's clocks and slack checks: not yet run
   * - 43
     - The table left out classes that fail at 0.8 ns: the tile's loader path, the context clock-gate enables and the mirroring revision's rdata path.
     - medium
     - They are in the table.
     - make grade-budget, run budget-1 (done)
   * - 44
     - The port rows counted every port path below 100.9 ps though port paths lose only 50.9 or 56.1 ps, and the single-corner session read r_tready 2.2 ps better than the flow's report.
     - medium
     - The counts are marked as upper bounds and the port rows taken 2 to 3 ps worse.
     - a per-port report and sign-off's slack check with the grade's constraints: not yet run
   * - 45
     - The grade's constraints, sign-off configurations and bench clock were not planned. Both levels' constraints hold the 1.11 GHz period and budgets as numbers, and the bench runs at 0.9009 ns.
     - high
     - The budget lists them as work of the grade.
     - sign-off's sdc, constrained and exceptions checks on the grade's configurations: not yet run
   * - 46
     - Flat timing across the levels and the tile's timing views were missing; flat setup and hold read a few ps below each level's own figures.
     - medium
     - The budget lists new tile views before the top is closed, and flat timing in every mode.
     - make flat-timing on the grade's layouts: not yet run
   * - 47
     - Hold was quoted from the functional mode alone and left out the port inputs and the room that more hold buffers need in the bank channels.
     - medium
     - The budget quotes sign-off's hold over every mode and names the ports, scan hops and macro inputs.
     - hold at FF in every mode, with a utilization report, after the SLVT swaps: not yet run
   * - 48
     - The ECO's cell budget at the grade was not worked out: 192 of the 250 cells are used at 1.11 GHz, and the loop needs 70 ps more.
     - high
     - The budget names the cost of moving the pair comparison out of the loop.
     - an ECO trial on the grade's base with sign-off's frozen, goals and slack checks: not yet run
   * - 49
     - IR drop was estimated for the tile only, and the power check's workload runs at the bench's 1.11 GHz clock.
     - medium
     - The budget names both levels and the bench clock.
     - sign-off's power and ir checks with the bench at 0.8 ns: not yet run
   * - 50
     - Some figures were unsupported: stage P rests on the macros' typical-only timing, and the SLVT shares cited no run.
     - low
     - Stage P is marked as an estimate and the SLVT share names its run.
     - none needed
   * - 51
     - The budget said nothing of the rule that one RTL serves both grades, and that the fence revision is not made at this grade.
     - low
     - Both are stated.
     - none needed
   * - 52
     - The clock gates' enable checks were not a class of their own.
     - low
     - They are a class; 4 end points fall below zero at 0.8 ns.
     - make grade-budget, run budget-1 (done)
