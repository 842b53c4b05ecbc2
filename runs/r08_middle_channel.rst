Run 8: a wider middle channel
=============================

Runs 6 and 7 put most of the global route overflow in the middle channel,
between the policer's east macros and the shaper's west column, at the
height of the policer's north macros and the shaper's middle row. Every wire
between the policer and the shaper, the register logic and the clock root
pass through it. Run 8 shares the width left by the clusters 90 : 200 : 60
between the ingress band, the middle channel and the release band instead of
the plan's 150 : 120 : 80 (106.7, 237.0 and 71.1 um, was 177.8, 142.2 and
94.8), with the shaper's slot back at 22.1 um. The ingress logic needs
62.6 um of its band. The run used the RTL of commit de89976 on 4 threads,
from synthesis through the clock tree to global routing, and was stopped in
global routing.

=====================================  =========  =========  =========
figure                                 run 6      run 7      run 8
=====================================  =========  =========  =========
setup WNS after placement (ns)         -0.607     -0.554     -0.228
setup TNS after placement (ns)         -13.38     -15.57     -1.044
setup after the tree and repair (ns)   -0.011     -0.002     +0.002
hold after the tree and repair (ns)    +0.050     +0.051     +0.050
overflow after 5 extra iterations      9,212      14,653     17,241
overflow after 10 extra iterations     9,764      11,392     2,406
overflow after 15 extra iterations     5,358      --         5,021
overflow after 20 extra iterations     4,463      --         513
violations after 20 extra iterations   4,011      --         471
=====================================  =========  =========  =========

Run 6 used the RTL of commit 3d25280 at ``INGRESS_DEPTH`` 8, runs 7 and 8
that of de89976 at 4. Timing is at ss_100C_1v60 in the functional mode.

The overflow now sits in far fewer places, and after 20 iterations it was
down to 513 units against run 6's 4,463. After 15 iterations 4,462 of its
5,021 units lay between x = 1200 and 1600 um and y = 800 and 1000 um, and
most of it was horizontal: the east mouth of the policer channel, where the
policer's wires turn into the middle channel. That mouth is the next thing
to relieve, for example with a soft placement blockage that keeps cells out
of it, before detailed routing is tried.

Setup met after the tree with the wider channel (+0.002 ns after repair).
The tree builder again put the SRAMs' clock pins on a tree of their own.
Not run: a converged global route, detailed routing, the shift mode's slack,
hold at the fast corner.
