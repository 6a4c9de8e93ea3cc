Worst paths after closure
=========================

These lists come from ``scripts/worst_paths.tcl`` on the routed levels of runs tile-6 and
engine-6 (the clean build of the sign-off run signoff-3), with the flow's extracted SPEF, one
corner a session: SS for setup and FF for hold, in the functional mode. Sign-off extracts its
own parasitics, so its figures differ from these by a few picoseconds. Paths through the SRAMs
use their typical timing with a 10% derate and are estimates.

Tile
----

Five worst setup endpoints at SS (path group clk)::

    g_bank[0].u_bank.p_ones[5]$_DFF_P_/D   (SDFHx1_ASAP7_75t_R) 1035.9 1006.6   29.3 (MET)
    g_bank[3].u_bank.p_down[14]$_DFF_P_/D  (SDFHx1_ASAP7_75t_R) 1034.3  997.5   36.8 (MET)
    g_bank[7].u_bank.p_up[14]$_DFF_P_/D    (SDFHx1_ASAP7_75t_R) 1037.3  994.7   42.6 (MET)
    g_bank[1].u_bank.p_ones[5]$_DFF_P_/D   (SDFHx1_ASAP7_75t_R) 1028.5  981.1   47.4 (MET)
    g_bank[6].u_bank.p_down[14]$_DFF_P_/D  (SDFHx1_ASAP7_75t_R) 1026.7  977.0   49.7 (MET)

All five run from a bit-word macro's read data through the popcount into the step pipeline of
stage P. The worst starts at ``g_bank[0].u_bank.u_memory.u_words``.

Worst hold at FF::

    g_bank[4].u_bank.x_context[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  134.2  144.4   10.2 (MET)

The arbitration loop, from the request flops through the 40-way round robin to the grant
register and back:

============================================  ================  ===============
Registers that end the loop's paths           Setup at SS (ps)  Hold at FF (ps)
============================================  ================  ===============
Context requests (``u_context.request``)      +103.8            +16.8
Arbiter pointers (``u_arbiter.upper``)        +129.7            +11.6
Grant registers (``u_hub.grant_*``)           +84.0             +15.3
============================================  ================  ===============

Engine
------

Five worst setup endpoints at SS (path group clk)::

    u_collector.out_data[111]$_DFFE_PP_/D           (SDFHx1_ASAP7_75t_SL) 1277.0 1237.6   39.4 (MET)
    u_collector.g_fifo[3].u_fifo.count[1]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  1258.4 1216.7   41.7 (MET)
    u_collector.g_fifo[1].u_fifo.count[0]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  1258.2 1216.2   42.0 (MET)
    u_collector.g_fifo[0].u_fifo.read_pointer[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL) 1283.2 1240.6 42.6 (MET)
    u_collector.out_data[27]$_DFFE_PP_/D            (SDFHx1_ASAP7_75t_SL) 1279.2 1236.3   42.9 (MET)

The worst starts at ``r_tready``, whose 450 ps budget leaves the collector's pop logic about
450 ps to its output register and its FIFOs' pointers.

Worst hold at FF::

    u_collector.g_fifo[2].u_fifo.entry[553]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)  287.2  294.0    6.9 (MET)

The dispatcher's credit loop, from the free counters through the four-wide credit check back
to the counters and to the skid buffer's entries:

==========================================  ========  ========  ========  ========
Registers that end the loop's paths         Setup at SS (ps)    Hold at FF (ps)
------------------------------------------  ------------------  ------------------
\                                           engine-5  engine-6  engine-5  engine-6
==========================================  ========  ========  ========  ========
Free counters (``u_dispatcher.free*``)      +110.6    +115.7    +12.5     +18.9
Skid entries (``u_dispatcher.u_skid.*``)    +80.5     +75.1     +13.5     +13.2
==========================================  ========  ========  ========  ========

The mirroring change spends 40 to 80 ps of this loop in the plan. The trial in
``runs/eco_trial.rst`` found its pair choice to lengthen the loop by under a picosecond at
synthesis, so at least 75 ps should remain.
