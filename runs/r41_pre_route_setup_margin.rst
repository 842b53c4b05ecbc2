Run 41: a setup margin in the repair ahead of the detailed route
=================================================================

Run 41 is ``make route`` (14 threads) on run 40's build, which had
repeated run 39 from an empty build of commit e43964b through the global
route. Two files were changed in that clone and nowhere else: the clock
balance of commit 05df78c (with its slew guard), and, in
``flow/pre_drt.tcl``, the setup repair on the final global routes with
``-setup_margin 0.15`` in place of 0. The stamps up to the global route
matched, so the run began at the route stage.

Why: in run 39 the enable of pol_mem1's port 0 clock gate passed that
repair and failed sign-off by 0.121 ns after the detailed route; a margin
there would leave room for what the route costs.

=====================================  ============================================
stage                                  result
=====================================  ============================================
repair on the final global routes      final worst slack +0.028 ns on the global
                                       routes' wires, 3 endpoints still under the
                                       0.15 ns margin (worst
                                       ``u_shaper.u_departure.s2_product[19]``);
                                       after the incremental route -0.00 ns (run
                                       39: 0.000 and -0.07 ns)
detailed route, first pass             clean after 17 iterations (run 39: 12)
detailed route after the antenna       3 violations left after the 20th and last
repair                                 iteration of the second pass; a third pass
                                       began at 602 and stood at 64 after its
                                       7th iteration (run 39's second and third
                                       passes each ended clean after 12)
=====================================  ============================================

The run was stopped in that third pass, so it gives
no routed timing: whether the margin keeps the clock gate's enable above
zero after the route is not known.

The margin is not on main: the repair could not reach it on the global
routes' wires, and the route that followed was slower to clear than run
39's.
