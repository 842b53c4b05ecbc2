Runs 10 to 14: from the tree's database to a kept global route
=================================================================

All five runs start from run 9's tree (``4_cts.odb``, RTL of commit
de89976, 8 threads) and change only the global routing stage.

Run 10: met2 keeps 75% of its tracks
------------------------------------

Run 9's remaining overflow was vertical, in the middle channel north of the
policer's mouth. Run 10 lowers met2's adjustment from 0.35 to 0.25 and lets
the router keep its routes (``-allow_congestion``). After 30 iterations the
overflow was 572 units (the router's own figure, ``GRT-0096``), at most 5
horizontal and 7 vertical in a tile. Nearly all of it lies in the tiles just
outside the policer macros' pin edges:

::

   Vertical congestion srcs: net:u_policer.u_update.arrival[11] net:u_policer.u_update.p1_elapsed[11]
       comment: capacity:0 usage:2 overflow:2 bbox = (1317.9000, 952.2000) - (1324.8000, 959.1000)

The tile from 952.2 to 959.1 um holds the top 0.8 um of the south-east
policer macro (its edge is at 953.0 um), and the router counts that strip
as blocking every vertical track of the tile, so each pin on that edge
shows as one or two units of overflow. The detailed router reaches those
pins from the channel above. The repair that follows global routing then
ran an incremental route of another 30 iterations on the same overflow,
and twice took the non-default rule off a clock net (``GRT-0273``) and
started again; after 40 minutes it had not finished, and the run was
stopped.

Run 11 took the non-default rule off every clock net before routing and
reached 476 units after 30 iterations; it was stopped for run 12, which
combined both and was stopped when run 13 showed that the flow's
incremental routes stop on the kept overflow:

::

   Error: global_route.tcl, 121 GRT-0116

Run 13: incremental routes keep the overflow, repair after the tree only
------------------------------------------------------------------------

``flow/pre_grt.tcl`` now passes ``-allow_congestion`` to every call of
``global_route``, and the repair at global routing is skipped
(``SKIP_INCREMENTAL_REPAIR``): setup and hold were met after the tree
(+0.002 ns and +0.050 ns with margin at ss), and each repair round cost 30
more iterations. The first route ended at 535 units (5 horizontal, 8
vertical at most). The antenna repair after it inserted 3,229 diodes, most
of them on nets into the SRAMs, whose inputs now carry an antenna gate
area, and its incremental routing was still running after 20 minutes.

Run 14 is run 13 without the antenna repair after global routing, so that
the detailed router's own repair serves instead.

Run 14: detailed routing
------------------------

Run 14's global route ended at 535 units of overflow, as run 13's first
route, and timing read from its global routes was far worse than after the
tree (``scripts/report_timing.tcl`` with ``TIMING_PARASITICS
global_routing``, propagated clocks, functional mode):

====================  ==========  ==========
figure                ss          ff
====================  ==========  ==========
setup WNS (ns)        -3.360      +1.790
setup TNS (ns)        -358.4      0.0
setup endpoints       212         0
hold WNS (ns)         -0.331      -0.275
====================  ==========  ==========

The worst paths run through nets of 0.6 to 0.7 pF driven by ``buf_12``
(from the merge register into the policer's P1 stage, and from
``in_valid`` into the merge): wires of about 3 mm, where the global router
has taken nets around congested tiles. An experiment on a copy of the
database (``repair_design`` and ``repair_timing`` against the global routes,
4 threads, not part of the flow) brought setup to -1.732 ns (TNS -801 ns
with the shift paths that the flow's SDC leaves free) and stopped there.

Detailed routing, violations after each iteration (8 threads):

::

   32170 16384 15065 3084 572 254 203 189 179 177 177 177 161 151 151 151 149 348 189

The run was stopped in the 20th iteration. The violations left after the
9th iteration are shorts and spacing between 1300 and 1500 um in x and 800
and 1000 um in y, several of them against the south-east policer macro
itself:

::

   violation type: Short
       srcs: net:_18793_ inst:u_policer.pol_mem3.macro
       bbox = (1425.1500, 896.2800) - (1425.4700, 896.5400) on Layer met1

Those nets join cells in the channel just north of the macro (y about
957 um), so their global routes cut across the macro's north-east corner,
where global routing kept horizontal overflow in tiles that the macro
blocks. The flow now stops the detailed router after its 8th iteration and
runs one antenna repair, and run 14's database was routed again that way.

Two of the long nets on the worst paths, read from run 14's global-route
database (pin places and the lengths of the route guides):

==========================  ========  ===============  ==================
net (driver)                pins      half-perimeter   guides, summed
==========================  ========  ===============  ==================
``net16175`` (place16176)   7         1,011 um         about 4,640 um
``net14763`` (place14764)   2         915 um           about 4,490 um
==========================  ========  ===============  ==================

Both cross between the middle channel (x about 1,600 um) and the policer
channel (x 650 to 915 um), and the global router took them about four times
their span, around the policer cluster, since the channel's horizontal
tracks were taken. The second one feeds ``u_merge.merge_next_flow[8]``,
which the placer put at x = 1,660 um in the middle channel, not in the
ingress band on the west edge: the merge's registers are drawn east by the
policer, the register core and the shaper, and each of their nets then
adds to the traffic through the policer channel. Keeping the ingress units
in their band (a placement region) and the policer's logic in its channel
would cut that traffic; it has not been tried.

Run 16 tried that for the ingress: its 878 registers (``u_fifo*``,
``u_merge*``) in an inclusive region over the west band, on run 9's
floorplan, 6 threads. After global placement and repair the nets crossing
the policer channel's east mouth rose from 476 (run 9) to 585, and detailed
placement stopped with 35 cells outside their region (``DPL-0033``). The
merge's logic follows its loads east whether or not its registers stay
west, so the region is not part of the flow.

Run 14 again, with the router stopped after its 8th iteration: the same
counts as before up to there (the run repeats at 8 threads), then the
antenna repair inserted 2,006 diodes, and the detailed router, run again,
started over from its first iteration:

::

   32170 16384 15065 3084 572 254 203 189 179 | 31003 12190 10558 5261 3532 2831 2563 2555

The second pass converged far more slowly than the first (2,555 after its
7th iteration against 189), and it had not finished its 8th iteration when
work on this run stopped, so run 14 has no final database, GDS, extracted
timing or routed picture yet. A repair after detailed routing costs a whole
second detailed route (over an hour here). Diodes placed before detailed routing, from the
global routes, would avoid that, but the antenna repair's incremental
global routes on the kept overflow did not finish in run 13.
