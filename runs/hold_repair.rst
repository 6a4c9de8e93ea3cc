Hold repair in the top
======================

The routed top of run engine-5 held 2,177 hold buffers, 4.5% of its 48,588 cells. We counted
them by the register pin that each one delays, found the causes, and fixed them in the port
structure, the scan order, the tap balance and the repair settings. Runs hold-1 to hold-6 took a
copy of engine-5 from detailed placement (or from the clock tree) to the routed top, each with
one more fix. Run engine-6 is the same flow from synthesis.

Where the buffers were
----------------------

``scripts/hold_buffers.py`` follows each buffer named ``hold*`` to the pin it delays. On
engine-5 it gives::

    2177 buffers named hold*
      1022  u_dispatcher.u_skid  D
       282  u_loader.u_skid  D
       255  u_collector.g_fifo[]  SI
       113  u_dispatcher.u_skid  SI
        77  g_result[].u_result_hop  D
        58  u_collector  SI
        42  g_queue[].u_queue  SI
    ...

- 1,304 (60%) sat on the query and load inputs, between the port buffer and the stream pin
  registers.
- 516 (24%) sat on scan hops, from one flop's QN to the next flop's SI.
- About 100 sat on paths from the tiles' result outputs to the result hops, and the rest on
  spine paths.

Hold repair sees both corners. Before it, the worst hold slack was -37.1 ps at FF and -51.6 ps
at SS, both on port inputs, since the insertion delay is larger at SS. Scan hops missed by up
to 15 ps at FF, and the first flop behind a scan input by 29 ps.

Port inputs
-----------

The worst port path at FF before repair (engine-5, after the clock tree)::

    276.0  276.0   clock network delay (propagated)       reference register, early
      0.0  276.0 v input external delay
     13.9  290.4 v input4860/Y (BUFx2_ASAP7_75t_R)
    312.9  312.9   clock network delay (propagated)       pin register, late
      0.0  320.9   clock reconvergence pessimism
      6.9  327.8   library hold time
           -37.1   slack (VIOLATED)

An input's minimum delay of 0 counts from the mean clock arrival. The launch takes the early
(-5%) arrival of the reference register and the capture the late (+5%) arrival of the pin
register. The timer gives a port path no reconvergence credit, so the 5% OCV on about 290 ps
of insertion at FF costs about 29 ps, with 8 ps of uncertainty and the hold time on top. Each
input that ends at a register thus needs about 45 ps of delay at FF, and about 60 ps at SS. The tiles' clock pins and
the tap balance were not the cause, since the top's registers all arrived within 257 to 269 ps
at FF, with a mean of 264 ps.

Hold repair met this need with five or six BUFx2 of 13 ps each. The fix gives such inputs the
delay by design: the port buffer is a delay buffer (HB3xp67, about 25 ps at FF) and a delay cell
(HB4xp67, 37 ps) stands behind it. Both are kept from repair. This covers 243 inputs of the query,
load and ring streams and the top's three scan inputs. At SS the two cells take about 130 ps of
the 450 ps left to these inputs after their budget.

Scan hops
---------

The chains are stitched by place after global placement, before the tree exists, so a chain
often steps between flops on different taps, where the OCV on the tree below the split eats the
hold margin of a direct QN to SI hop. After the tree is built, each top chain is now stitched
again with the flops of each leaf net in a row, the leaf nets in the order in which the chain
met them, and the reset flop last. Chain lengths stay the same (5,992, 5,992 and 560).

Repair settings
---------------

Two settings bought buffers that sign-off does not need:

- A hold margin of 10 ps. The flow's last hold slack and sign-off's agreed to 0.1 ps on engine-5
  (+9.0 and +9.1 ps), so hold is now repaired to 5 ps after the tree and to 8 ps on the global
  routes, where hold moved by up to 5 ps to the routed wires (run hold-3).
- The router's own padding. Ends that met the margin narrowly were padded further, for example
  ``RSZ-9495 560 endpoints meet hold too narrowly for coupling and variation. They are padded``
  in run hold-2, which added 567 buffers at global route for no failing end. The repair now keeps
  nothing in hand at ends that meet the margin.

Tap balance
-----------

The taps are balanced by whole BUFx4 buffers of about 29 ps each, so the rounding can leave two
taps up to 30 ps apart. In run hold-5 the west port tap ended 29 ps before column 1, and a
path from ``r_tready`` into the collector's output register missed setup by 43.9 ps after
the tree. Each tap that ends more than a third of a buffer before the latest now gets one
BUFx2 trim buffer of about 16 ps, in two rounds. The spread fell from 38.5 to 7.8 ps (run
hold-6), and the check on it from 1.5 to 0.75 of a buffer.

Runs
----

Hold buffers are counted after the clock tree (CTS) and on the global routes (GR). Slack is the
flow's, on the routed top, setup at SS and hold at FF.

==========  ========================================  ======  ======  ======  ==========  ======
Run         Change                                    CTS     GR      Total   Setup       Hold
==========  ========================================  ======  ======  ======  ==========  ======
engine-5    before                                    1,184   993     2,177   +41.1       +9.0
hold-1      delay cell on 243 inputs                  452     784     1,236   not routed
hold-2      scan order by leaf, margin 5              209     567     776     not routed
hold-3      no padding of ends that meet the margin   136     32      168     +30.5       0.0
hold-4      margin 8 on global routes                 136     63      199     +31.8       +2.5
hold-5      delay buffer at the port                  70      --      --      stopped
hold-6      tap trims                                 10      33      43      +37.2       +4.0
==========  ========================================  ======  ======  ======  ==========  ======

Run hold-5 was stopped after global route: its taps ended 38.5 ps apart (see above). The delay
cells themselves (243) and the changed port buffers are not counted as hold buffers. Runs hold-1
to hold-6 used five threads, so their results differ a little from a run of the same scripts at
another thread count.

Hold-6 has 43 hold buffers and 243 delay cells where engine-5 had 2,177 hold buffers, and the
top has 47,217 cells against 48,588. The flow's setup slack is 3.9 ps below engine-5's, on
another path (``u_collector.out_data[111]``, from ``r_tready``). The flow's worst hold is 4.0 ps.
Its remaining hold buffers sit on scan hops (41) and on three stream pin registers.

What was not done: the remaining hops from the tiles' result outputs to the result hops needed
no buffer in hold-6, so the tiles' port registers were not made a group of their own, and the
tile was not changed.
