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
