Mutant survivors of the engine bench
====================================

The sign-off mutant check of wmr_engine (run mutants-1) passed both bars, with 28 of 30 mutants
caught over all modules and 17 of 20 in control logic. Five mutants survived every bench run:

======  ===============================================  ============================================
Mutant  Place                                            Change
======  ===============================================  ============================================
11      u_tile5.u_load_path.u_buffer                     Bit 1 of the count decrement stuck at 0
14      u_tile5.u_result_port.u_arbiter                  Bit 0 of the step-16 prefix term of
                                                         masked_below stuck at 0
101     u_tile4.u_hub.g_bank[4].u_arbiter                Pointer update enabled without a request
106     u_tile2.u_hub.g_bank[0].u_arbiter                Pointer update enabled without a request
105     u_tile0.u_hub.g_context[26].u_context            Reset term of the field clock gate enable
                                                         stuck off
======  ===============================================  ============================================

We applied each mutant by hand to a copy of the RTL, in a renamed copy of the modules on the
path to the one instance that the draw named, and built the bench with Verilator (--binary
--timing) as the check does. With the old bench all eleven runs passed on all five copies, which
reproduces the survivors.

Causes
------

- **11.** A load buffer that pops without a push while it holds three or four beats drops its
  count by three instead of one. The beats stay in the buffer but are hidden, so the TLAST beat
  of the last packet is never consumed and the tile stays in its load. The buffer only fills when
  a header waits for busy contexts (design specification, section Load). An instrumented copy
  showed that old runs did this only in tiles 1, 2 and 4 (runs loads, core_reset and
  both_resets). The stalls run loads tiles 1, 3 and 5 under light traffic, and no buffer drained
  from three beats there.
- **14.** The arbiter's pointer includes context 0 only between a reset and the first pick. The
  mutant then makes the grant two-hot when contexts 0 and 1 are both DONE at that first pick. No
  run produced that tie.
- **101 and 106.** The pointer moves to context 0 after any cycle without a request, where the
  design specification (section Cycle rules) keeps it. The result differs only when two contexts
  meet at the bank after an idle cycle, with one at or below the last winner and one above it.
  This changes grant timing by a cycle, which the random runs cannot predict, so they do not check
  it. The grant-trace harness compares every grant with the model, but it is not part of the
  bench.

New tests
---------

- **loads.** The split second load now goes to tiles 1, 2, 4 and 5, and tiles 0 and 3 then
  rewrite their start tables in one final packet each while queries keep flowing. Every header
  reaches a busy tile, so its buffer fills and then drains from full. The instrumented copy
  counted 19 such drains, covering all six tiles. The tiles with single final packets must give
  no UNLOADED answer, because admission stays blocked from the header to the TLAST beat
  (interface specification, section Where requests meet).
- **edges.** Before the edge queries, every tile runs nine directed sequences. In each one the
  leading query takes bank k at some level n and asks for it again six cycles later. A late query,
  admitted six cycles after the leading query, asks for bank k at level n in that same cycle, and the
  bank's pointer gives it the grant. The leading query falls one cycle behind and then steps next to
  the query admitted right after it, on other banks, so the two are DONE in the same cycle. The
  first sequence runs right after the reset and the load, so the result port picks with its
  pointer at 0. The other eight cover banks 0 to 7 and start with an error query, which moves
  the result pointer to 1 so that the second query must leave first. The bench places the
  queries in consecutive beats. A small cycle model built from the design specification's cycle
  rules (admission, bank round robin, six-cycle step, result port) predicts each tile's pick
  order, and the bench checks that order at r_tdata. The bench fails if the beats are not taken
  in consecutive cycles, because their admission offsets would then be unknown.

The interface specification (section Result stream) fixes the order of one tile's results as its
result port's picks, so the check does not depend on the collector or on other tiles.

Results
-------

Each copy was run on the new bench, all eleven runs.

======  ===================  ==========================================================================
Mutant  Failing run          First failing line
======  ===================  ==========================================================================
11      loads (seed 5)       cycle 37923: query eeca049ed83395a7 got no result
14      edges (seed 2)       cycle 7885: result e800001f000000f5 has no query outstanding with its tag
                             (duplicate or invented)
101     edges (seed 2)       cycle 8612: tile 4 sent tag 131 where its cycle rules give tag 132 first
106     edges (seed 2)       cycle 8022: tile 2 sent tag 27 where its cycle rules give tag 28 first
105     none                 all eleven runs pass
======  ===================  ==========================================================================

The other ten runs passed on every copy. Edges with seeds 12 to 17 also failed on 14, 101 and
106 with the same kind of message, and passed on the real RTL. To see the acceptance check fail, we
added random gaps to the directed beats in a bench copy, and edges then failed with "the 17
directed beats were not taken in consecutive cycles".

On the real RTL all eleven runs pass. Edges reports "directed sequences: 210 results in the
order of the cycle rules". The sign-off bench group (signoff run --only bench, output
build/signoff/bench_after_mutants) passed 15 of 15 items, with 25.2 s of RTL simulation for the
eleven runs on a loaded machine. Run bench-1 measured 21.0 s. Only edges and loads
grew, by the simulated cycles below, and the workload figure is unchanged at 4.932.

===============  ==============  =============
Run              Cycles before   Cycles after
===============  ==============  =============
edges            8,158           9,456
loads            16,256          17,079
other nine       124,359         124,359
===============  ==============  =============

Mutant 105
----------

We found no input that makes mutant 105 visible, and we expect none. Without the reset term,
context 26's fields (op, tile, tag, symbol, position, level and status) keep their values through
a reset. Its state and request bits are on the ungated clock and are still reset to IDLE and
zero. The fields reach the tile outputs only through three paths.

- The result port reads a context's fields through its one-hot pick, and it can only pick a DONE
  context.
- The forward crossbar reads the fields of the context in grant_context[k]. That register resets
  to 0 and takes the bank's winner index every cycle (0 when there is no grant), so it holds 26
  only in the cycle after context 26 won bank k.
- The context updates its own symbol, position and level only on a step return, and a step
  returns only to a context that won a grant.

Each path therefore needs context 26 to have been admitted since the reset. Admission writes all
seven fields in the same cycle that it leaves IDLE, so the value held through reset is never read.
This holds from any start state, because the argument rests only on registers that keep their
reset (the state and request bits, grant_context and the step valid bits). The check gave no
verdict in its proof time limit. We later proved the mutated context equal to the original
(section Proofs of survivors 105, 107 and 110).

Not done
--------

- The sign-off mutant check was not run again, so the bars after these tests are not measured.
  The figures above come from the hand-applied copies.
- The grant-trace harness was not run on the mutated copies.
- Mutant 14 also affects the tie of contexts 0 and 33 at the first pick. The bench only makes
  the tie of contexts 0 and 1.
- The bench cannot see the load buffer's occupancy. Only the instrumented copy shows that the
  loads run drains every tile's buffer from full, and only for seed 5.

CI run after the new tests (mutants-2): 30 of 30 caught over all modules and 19 of 20 in
control logic. Survivor 105 remains, for the reason given above.

Tile-level survivors (mutants-3)
--------------------------------

The first whole sign-off runs of the tile drew mutants inside the tile, tested where it stands
in the engine bench, and caught 29 of 30 over all modules and 17 to 18 of 20 in control logic
(the draw moves with the netlist). Four survived.

Survivor 11 leaves context 23 out of the load path's all-idle term, and survivor 98 holds
``!address[11]`` at 1 in the load path's beat address. Both now fail the bench:

- The edges run fills contexts 0 to 22 of every tile, then sends a rank that lands in context
  23 and, by the bench's schedule, finishes at least four cycles after the others. A load header
  for all six tiles follows while context 23 alone is busy, with a start-table value that
  differs from the tile's. The late rank must be answered from the old table, because a header
  is taken only when every context is idle. With the mutant in all six tiles, or in tile 3
  alone, the run fails at cycle 9231 or 9235 on that rank.
- The loads run sends every tile a final zero-count packet that starts at beat address 2047
  and has 2,052 beats, all past the end of the region, so the image must not change. If the
  beat address wrapped at 4096 the last three beats would overwrite the zero counts. With the
  mutant the run fails at cycle 21989 on a wrong answer.

These add 6,078 cycles to the bench (from 153,760 to 159,838), which still simulates in under
30 s.

Survivor 110 removes the reset of ``request_valid``, the register that takes ``rg_valid`` at the
tile's edge. The register then follows ``rg_valid`` during reset too, so the tile differs only
when ``rg_valid`` is high at an edge at which its registered reset is still low. The engine
never drives a tile so. A tile's ``rg_valid`` is the ``access_valid`` register of its column
node, which ``column_rst_n`` clears, and the tile's reset pin and ``column_rst_n`` are registers
with the same input, which the tile registers once more. Whenever the tile's registered reset
is low, ``access_valid`` was already low. A copy with the mutant in all six tiles passed all
eleven runs. The proof and the question of a test at the tile's pins follow in section Proofs
of survivors 105, 107 and 110.

Survivor 107 removes the reset term from a bank pipeline's clock-gate enable, as survivor 105
does for a context. Its argument is the same: the gated registers are written by the first
valid step or loader write before anything reads them. It is proved in the section below.

For survivor 105, a copy with the reset term removed in all 240 contexts passed all eleven runs
of the new bench, which agrees with the argument above and does not prove it.

The whole mutant check has not been run on the bench with these tests; the CI run of the
engine's mutant check does so.

Proofs of survivors 105, 107 and 110 (mutant-proofs-1)
-------------------------------------------------------

None of the three can change an output of the tile or the engine, so no bench run can catch
them. We proved each mutated unit equal to its original instead (``make mutant-proofs``). The
mutants reports of the last whole runs, the engine's and the tile's, name them as follows.

.. code-block:: text

   wmr_engine 105,control,survived,,"rtl/wmr_context.sv:96: u_tile0.u_hub.g_bank[0].u_arbiter.rst_n stuck at 1 in '!rst_n', in the logic of u_tile0.u_hub.g_context[26].u_context.gate_enable"
   wmr_tile   107,control,survived,,"rtl/wmr_bank_pipe.sv:81: tile_rst_n stuck at 1 in '!rst_n', in the logic of g_bank[1].u_bank.gate_enable"
   wmr_tile   110,control,survived,,"rtl/wmr_tile_registers.sv:36: tile_rst_n stuck at 1 in 'request_valid <= 1'b0;', in the logic of u_registers.request_valid"

A script (tests/mutant_proofs/make_mutants.py) writes each mutated unit from the RTL with the
one edit that the check names, the reset term stuck at 1 written as ``!1'b1``. It stops if an
edit no longer matches exactly once. It also writes a faulty copy of each mutant, with the tag
field, the return bit or rg_ack inverted, and the target fails unless every proof fails on its
faulty copy.

Method
~~~~~~

Compared alone, every one of the three units differs from its original. A wrapper in
tests/mutant_proofs gives each unit the drive that it has in the tile or the engine, and
compares only what the tile reads.

======  ==================  ===============================================  ==========================================
Mutant  Unit                Drive in the proof                               Outputs compared
======  ==================  ===============================================  ==========================================
105     wmr_context         A bank grants only a raised request bit, and a   request, idle and done in every cycle,
                            step returns only after its grant and before     the seven fields while the context is
                            the next reset. Admission and release are free.  not idle
107     wmr_bank_pipe       Free. Both copies read the same data from        return_valid in every cycle, the return
        (BANK = 1)          their macros.                                    fields while it is high, and the macro
                                                                             pins while enabled
110     wmr_tile_registers  As in the engine: the tile's rst_n pin and its   rg_ack and rg_rdata in every cycle
                            column's column_rst_n are registers of one
                            input, column_rst_n clears the ring node's
                            access_valid, and the tile registers its pin.
======  ==================  ===============================================  ==========================================

In every proof the reset is held for 16 cycles from power-up and is free after that, so later
resets of any length are covered. Registers that no reset sets may power up in any state, and
the proofs show that for every power-up of one version some power-up of the other behaves
alike. The two copies of the bank pipeline are simply taken to power up alike in the zero
counts, the macro pins and the macro read data.

- **105 and 110.** The equivalence checker compares the original unit's RTL with a netlist of
  the mutated unit from synthesis, from the end of the reset on. A second run proves that
  netlist equal to the mutated RTL register by register, so together they compare the two RTL
  versions. Each pass comes with a certificate that the checker's proof checker accepted.
- **107.** The equivalence checker gave no answer in six tries of up to 764 s, with the real
  memory models, with two-row ones and with the pipeline stages compared as well. SymbiYosys with
  Yices proves it instead by k-induction at depth 44 (22 clock cycles), with both copies in one
  design. Every pipeline stage is compared while its valid bit is set, and the zero counts, the
  macro pins and the read data in every cycle, so that the induction closes. The macros are
  stand-ins that give both copies the same read data. Two real macros with the same content
  behave so as long as their pins agree whenever they are enabled, and the proof checks that
  they do. A behavioural
  model stands for the kit's clock-gate cell, and the RTL's own assertions are not read.

The outputs left out are not read in the tile, by the following reading of the RTL.

- **105.** The result port reads the fields of the DONE context that it picks. The forward
  crossbar reads the fields of context i when grant_context[k] is i, which for context 26
  happens only in the cycle after it won bank k, when it is in STEP. The proof covers every
  context, but this reading holds for context 26, the one drawn. Context 0 is also selected
  when a bank grants nothing (grant_context[k] is then 0), with step_valid low, and we did not
  follow that path further.
- **107.** The hub's return crossbar ANDs every return field with return_valid.

Outcome
~~~~~~~

======  ===========================  ===================================  ===============================
Mutant  Proof                        Result                               Faulty copy
======  ===========================  ===================================  ===============================
105     after reset, 58 outputs      equal, 19.8 s                        differs at tag[0]
105     netlist against mutant RTL   equal register by register, 2.1 s
107     k-induction, depth 44        pass, 147 s                          fails at step 39 from reset
110     after reset, 33 outputs      equal, 3.8 s                         differs at rg_ack
110     netlist against mutant RTL   equal register by register, 3.2 s
======  ===========================  ===================================  ===============================

The whole target took 4 min 35 s on two cores. SymbiYosys ended its runs with these lines:

.. code-block:: text

   proof: summary: successful proof by k-induction.
   proof: DONE (PASS, rc=0)
   faulty: summary:   failed assertion wmr_bank_pipe_equal.u_check._witness_.check_assert_proof_check_sv_22_6 at proof_check.sv:22.5-22.22 step 39
   faulty: DONE (FAIL, rc=2)

The equivalence checker's own lines for this run, and for the tries on 107, are kept with the
proof scripts in tools/mutant_proofs/mutant_proofs_1.txt.

We also ran the proofs with parts of the drive removed, to see what it carries.

======  ============================================  ==============================================
Mutant  Change                                        Result
======  ============================================  ==============================================
105     bare unit                                     differs at level[1], a field kept through the
                                                      reset
105     no grant rule                                 differs at position[0]
105     no return rule                                differs at level[0]
105     no rule on admission or release               equal, so these rules were dropped
107     return fields compared while return_valid     fails at step 31, the first cycle after the
        is low                                        reset
110     bare unit, reset on its own rst_n             differs at rg_ack
======  ============================================  ==============================================

Survivor 110 and the tile's pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bench of the tile alone could raise ``rg_valid`` in the first cycle after the tile's rst_n
pin rises, the last cycle in which the tile's registered reset is low. The original drops that
request, because its input register is still reset at that edge (design specification, section
Cycle rules: the tile runs again from the second edge after the pin rises). The mutant answers
it. The interface specification (section Tile ports) does not forbid a request in that cycle,
and it promises rg_ack exactly two cycles after rg_valid at the pin. A test that expects no
answer therefore checks what the interface does not state, and one that expects an answer fails
on the original RTL. We wrote neither. The bench also drives the engine, which never raises a
tile's rg_valid in that cycle, as the 110 proof shows, and it cannot reach a tile's pins.

Open points
~~~~~~~~~~~

- The sign-off mutant check was not run again. Its own proofs gave no verdict on these three,
  so it will still count them as survivors. The bars are met with them (mutants-2 and
  mutants-3).
- That the tile reads no field of an idle context and no return field without return_valid is
  argued from the RTL above, not proved at the tile level.
- The drive rules of 105 come from reading the arbiter and the bank pipeline. The context's own
  event checks on grants and step returns, which every bench run asserts, cover the same cases,
  but no proof shows that the hub keeps them.
- The drive of 110 is a model of eight lines of the RTL (the engine's reset stages and tile
  connections, the ring node's reset of access_valid and the tile's reset register). The script
  stops if those lines change, but the model is not proved against the engine.
- The 107 proof runs on Yosys's reading of the RTL, with stand-ins for the macros and the
  clock-gate cell, and without the RTL's assertions. It covers BANK = 1, the bank that the check
  named.
- The interface specification does not say what happens to a tile register request in the
  first cycle after the tile's rst_n pin rises. The design specification implies that it is
  dropped. This is left for the interface.
- The run table does not list mutant-proofs-1 yet.

Mirroring revision
------------------

The whole sign-off run of the mirroring revision (wmr_engine-eco) passed its mutant check with
three survivors, which its report names as follows.

.. code-block:: text

   10 (all): build/eco/src/rtl/wmr_dispatcher.sv:153: u_dispatcher.kept_at_least[19] stuck at 1 in 'if (charge[tile][amount]) begin', in the logic of u_dispatcher.taken_at_least (Yosys's $mux, pin A, bit 3 of 4)
   96 (control): build/eco/src/rtl/wmr_dispatcher.sv:105: u_dispatcher.addressed[1] stuck at 0 in 'addressed[2*pair][lane] & odd_ahead[pair]', in the logic of u_dispatcher.lane_route
   106 (control): build/eco/src/rtl/wmr_context.sv:96: u_tile0.u_hub.g_bank[0].u_arbiter.rst_n stuck at 1 in '!rst_n', in the logic of u_tile0.u_hub.g_context[26].u_context.gate_enable

The check runs only the engine bench, whose runs leave MIRROR clear whenever queries flow, so
no mirroring path is exercised there. We killed 10 and 96 with the mirroring bench and took 106
to be the base revision's survivor 105, whose proof already exists.

======  ============================  ==================================================  ======================
Mutant  Unit                          Effect                                              Outcome
======  ============================  ==================================================  ======================
10      u_dispatcher                  After an accepted beat that charges nothing to      killed by the new
                                      tile 2, the flag "tile 2 has at least 4 free" is    after_accept run
                                      set whatever the count
96      u_dispatcher                  With pair 0 enabled and free[1] above free[0], a    killed by the redirect
                                      lane 1 addressed to tile 0 goes to no tile          and lanes runs
106     u_tile0 context 26            Reset term of the field clock gate enable stuck     proved equal, as 105
                                      off
======  ============================  ==================================================  ======================

We read the site of mutant 10 from the mutated netlist of that run. The stuck bit is
kept_at_least[2][4], and it enters the 4-bit mux of the amount-0 term, whose other input is
zero. The dispatcher keeps the "at least n free" flags of the next cycle in registers beside
the counters, and on an accept they come from taken_at_least. A beat judged in the cycle right
after an accept therefore reads the mutated flag, and a beat judged after a cycle without an
accept does not. The held-tile cases of the older runs offer their beat after idle cycles, so
they do not reach the flag. The lanes run passes on the mutant.

Mutant 96 is seen by the existing cases "redirect full" and "lanes example 3" (free counts 0 and
4, lanes 0, 0), which were written before the draw.

New run
~~~~~~~

The after_accept run (seed 10) offers a lead beat directly ahead of the case's beat. The lead
fits, so the dispatcher accepts it and judges the beat in the next cycle. The expected outcome
is the interface specification's rule (section Pair choice): the beat is accepted only if every
tile's lanes are at most its free count after the lead's charge. As in the other runs, a probe
lane behind the beat must be answered exactly when the beat was accepted, and every lane must
be answered by the tile that the rule gives it.

==========================  =======  =====================  ===========  ===========  ========
Case                        MIRROR   Free counts            Lead lanes   Beat lanes   Expected
==========================  =======  =====================  ===========  ===========  ========
after accept tile t (0-5)   000      3 at tile t, else 16   t+2 mod 6    t, t, t, t   held
after accept room           000      4 at tile 2            4            2, 2, 2, 2   accepted
after accept two lanes      000      1 at tile 2            4            2, 2         held
after accept same tile      000      5 at tile 2            2, 2         2, 2, 2, 2   held
after accept pair tie       010      3 at tiles 2 and 3     4            2, 2, 2, 2   held
==========================  =======  =====================  ===========  ===========  ========

The run takes 22,845 cycles. It passes on the base revision too, so eco-tests-base expects it
to pass there. A reference rule that allows one lane more than the free count (broken rule
one_lane_over) fails 9 of the 10 cases on the revision.

Mutated copies
~~~~~~~~~~~~~~

A script (eco/make_mutants.py) copies the revision's RTL once a mutant and makes the one edit,
limited to the drawn tile, lane or pair. It stops if an edit no longer matches exactly once.
``make eco-mutant-tests`` runs each listed run on the revision and on the copy, and passes only
if the run passes on the revision and at least one of its cases fails on the copy. The failed
assertions of the RTL do not count, because the mutant check runs a netlist without them. With
mutant 10 the dispatcher's free-count assertion fired 74 times and a spine queue assertion 70
times, beside the bench's own failures below.

.. code-block:: text

   mutant 10, after_accept: PASS on the revision, FAIL on the mutant, PASS
     case after accept tile 2: MIRROR 000, free 16,16,3,16,16,16, lead 4,-,-,-, lanes 2,2,2,2, expected 2,2,2,2 held: FAIL
     cycle 11718: case after accept tile 2: the beat was accepted, the probe lane for tile 0 behind it was answered
   mutant 96, redirect: PASS on the revision, FAIL on the mutant, PASS
     case redirect full: MIRROR 001, free 0,4,16,16,16,16, lanes 0,0,-,-, expected 1,1,-,- accepted: FAIL
     cycle 12104: query c5ce002db86fb149 got no result
   mutant 96, lanes: PASS on the revision, FAIL on the mutant, PASS
     case lanes example 3: MIRROR 001, free 0,4,16,16,16,16, lanes 0,0,-,-, expected 1,1,-,- accepted: FAIL
     cycle 15080: query c326008bbc0380e7 got no result
   eco-mutant-tests: 3 passed, 0 failed

The target was also seen to fail as it must. Listed against mutant 10, the lanes run passes on
the copy, and the target reported "0 passed, 1 failed". On the base sources the script stops at
the edit of 96, and with one tile source changed it stops at the check of 106.

With mutant 10 the bench also saw a duplicate result, a lost query and a wrong ANSWERED count
in tile 2, because the queue took four lanes with three free entries. A run stops at the case
after the first that fails, which then finds the engine busy.

Survivor 106
~~~~~~~~~~~~

The report line of 106 is that of the base revision's 105, but for the path of the copy. The
revision changes only the dispatcher, the engine top, the ring node and the top registers, and
make_mutants.py checks that all 13 tile sources of the revision equal the base files byte for
byte, so the unit, the edit and the drive that the proof assumes (the hub's arbiter and bank
pipeline) are the same. We ran ``make mutant-proof-105`` again (eco-mutants-1), with these
verdicts:

.. code-block:: text

   after_reset: Verdict: EQUIVALENT (exit 0)
   netlist: Verdict: EQUIVALENT (exit 0)
   faulty: Verdict: NOT-EQUIVALENT (exit 1)

Results (eco-mutants-1)
~~~~~~~~~~~~~~~~~~~~~~~

All runs used three cores.

=====================  ===========================  ===================================
Target                 Before                       After
=====================  ===========================  ===================================
eco-tests              27 passed (eco-rtl-1)        29 passed, 0 failed, 4 min 2 s
eco-tests-base         not run here                 15 passed, 0 failed, 55 s
eco-mutant-tests       not present                  3 passed, 0 failed, 42 s
mutant-proof-105       equal (mutant-proofs-1)      equal, faulty copy differs
=====================  ===========================  ===================================

Open points
~~~~~~~~~~~

- The sign-off mutant check was not run again. It runs only the engine bench, so it will still
  report 10 and 96 as survivors until the mirroring runs are part of that bench, and 106 as
  before.
- The mutants were applied to the RTL by our reading of the mutated netlist, not simulated as
  the netlist that the check mutates.
- after_accept covers the amount-0 term at level 4 for every tile, level 2 for tile 2 and one
  amount-2 term. The other pairs of amount and level in taken_at_least are not each aimed at.
- Mutant 96 sits in one lane of one pair's term. We did not list which other lanes and pairs
  of the same term the existing cases reach.

Fence revision (fence-mutants-1)
--------------------------------

The sign-off mutant check of the fence revision (``signoff run signoff/wmr_engine_fence.toml
--only lock,design,bench,coverage,mutants``, in the working checkout at commit 662ac0a's
files) passed both draws, with four survivors:

=====  ========  ===========================================================================
No.    Draw      Change
=====  ========  ===========================================================================
6      all       wmr_dispatcher.sv line 114: ``free[2*pair] < free[2*pair+1]`` stuck at 0 in
                 odd_ahead; the netlist's cell compares free[2] with free[3], pair 1
12     all       wmr_top_registers.sv line 80: bit 4 of FENCE's next value stuck at 0
96     control   wmr_dispatcher.sv line 119: addressed[1] stuck at 0 in
                 ``addressed[2*pair][lane] & odd_ahead[pair]``, pair 0, lane 1
106    control   wmr_context.sv line 96, the base's 105
=====  ========  ===========================================================================

The check runs the base's engine bench on the fence copy, and that bench never writes FENCE or
MIRROR. ``make fence-mutant-tests`` (``eco/fence/make_mutants.py``) makes 6, 12 and 96 again as
text edits of the fence copy, limited to the pair, lane or bit that the mutated netlist names
(pair 1 for 6, read from the free counter bits that its cell compares), and runs one directed
run of the fence bench on each:

===========  ================  ===========================================================
Mutant       Run               First failed case or check on the mutant
===========  ================  ===========================================================
6            fence_both        every tile fenced: MIRROR 111, FENCE 111111, expected lanes
                               0,3,3,0 accepted
12           fence_register    FENCE register: 11 patterns written and read back
96           fence_rule_table  example 3: MIRROR 001, FENCE 000001, expected lanes 1,1,1,-
                               held
===========  ================  ===========================================================

Each run passes on the revision and fails on its mutant: ``fence-mutant-tests: 3 passed, 0
failed``, in 18 s. Its first form named fence_override for mutant 12, which passed on the mutant
(fence_override splits no pair whose even tile is tile 4), and the target failed, as it must.
CI runs it in the model lane. Mutant 106 is the base's 105, proved by ``make mutant-proofs``.
As for the mirroring revision, the mutants were applied to the RTL by our reading of the mutated
netlist, and the sign-off check itself still lists 6, 12 and 96, since its bench is the base's.
