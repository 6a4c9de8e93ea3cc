========================
musoma-wmr design review
========================

The plan was reviewed once before any design work, from the requirements
and the plan alone. The review worked concrete cases through ordinary
operation, limits, errors and mode changes, and the budgets. Every finding
below came with a failing case, and the plan was changed as its fix says.
A second review of the specification added cases 9 to 12, which are
settled in the design specification.

The last column names the testbench run, harness or flow run that checks
each case. Every testbench run named here and the grant-trace harness pass
on the RTL (runs bench-1 and mutants-2 in the run table). The four-state
simulation after reset passes on both routed netlists, flat timing across
the levels passes in every mode at SS and FF, and the engine's clock and
slack checks pass in its whole sign-off run (runs engine-3 and signoff-1).
The engine's IR-drop run with each tile's full power on its pins failed in
its first whole run and is repeated on the finished layout (see the run
table).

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
     - the engine's sign-off ir run, not yet run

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
