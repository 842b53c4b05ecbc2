The block is a 3:2 rectangle, 3195.30 um wide and 2132.48 um high, with its
long edges north and south. Data flows from west to east: the descriptor
inputs enter on the west edge, pass the ingress band and the policer
cluster, cross the middle channel into the shaper cluster and leave on the
east edge. The register port enters at the north end of the middle channel,
and the clock, the resets and the scan pins at its south end. The
floorplan is built by scripts that query the synthesized netlist and the
macros' views (``flow/outline.tcl``, ``flow/macros.tcl``, ``flow/pins.tcl``).
The outline is fixed; the channels and bands below are recomputed from it
and from the netlist.

Outline
~~~~~~~

Utilization is counted as the floorplan tools count it: standard cells with
taps, ties and clock cells, but no fill or decap, plus the macros, over the
core area. The outline was fixed at RTL freeze from the first routed run
(run 18), whose standard cells took 427,203 um2 after routing. At 48% of a
3:2 core, with the ten macros' 2,751,600 um2 (nine 683.10 x 416.54 um
macros and one 479.78 x 397.50 um macro), that gives a die of about
3195.3 x 2133.7 um, and the specification holds the die area to
6,817,800 um2 from then on. Cells that closure adds raise the utilization
and never move the die.

Sign-off holds the routed block to 48% within one point (47.0 to 49.0%) and
the die's width over its height to 1.5 within 1% (``scripts/utilization.py``).
One point is about 67,500 um2 of cells, a sixth of the standard-cell area,
which leaves room for the repair buffers, diodes and ECO cells that closure
adds and still catches a netlist that has grown or shrunk by a large step.
Rounding the core to whole rows and sites moves the ratio by less than 0.2%,
so 1% admits the fixed outline and rejects a square or a 2:1 one of its area.

The core keeps two rows of margin (5.44 um) above and below it and 5.52 um
(12 sites) at the sides, for the pins and the ends of the rails. Its height
is a whole number of rows, 780 rows of 2.72 um (2121.60 um), so the die is
2132.48 um high. The die keeps the freeze's width of 3195.30 um, and the
core is 3184.12 um wide (6922 sites), from 5.52 to 3189.64 um in x and from
5.44 to 2127.04 um in y. The die area is 6,813,913 um2.

Channel widths
~~~~~~~~~~~~~~

Every macro pin is reached through a channel, so a channel is sized from the
pins that face it. A signal leaves an SRAM pin on met4 and joins the channel
wiring through met2 and met4. With pitches of 0.46 um and 0.92 um and 60% of
the tracks usable after the grid, vias and detours, that gives 1.96 tracks
per micrometre. Each macro keeps a halo of 4 um in which no row lies.

=======================  ==========  =================================================
space                    width (um)  derivation
=======================  ==========  =================================================
ingress band (west)      104.8       share of the width left by the clusters
policer cluster          1388.3      two macros of 683.10 and a 22.1 um slot
middle channel           232.8       share of the width left by the clusters
shaper cluster           1388.3      as the policer cluster
release band (east)      69.9        share of the width left by the clusters
policer channel          365.7       524 nets through the east mouth / 1.47, halos
shaper channels          409.6 each  the height left by three rows and two outer channels
outer shaper channels    26.4 each   36 write pins / 1.96 plus the halos
column slots             22.1        12 port-1 pins / 1.96, halos, 8 um for straps
=======================  ==========  =================================================

Across the core the two clusters and their slots take 2776.6 um, and the
407.5 um that remain go to the ingress band, the middle channel and the
release band in the ratio 90 : 200 : 60. Every wire between the policer and
the shaper, the register logic and the clock root cross the middle channel,
and global routing overflowed there with the plan's 150 : 120 : 80 (runs 6
and 7). The ingress band still holds its logic with room to spare. The script prints the width that each band's logic needs at the
placement density of 0.55 (63 um for the ingress, 67 um for the register
logic) and warns when a band falls short.
The logic of a unit is estimated from its share of the flip-flops, since
flat synthesis keeps module names only on registers.

The policer channel takes the data edges of all four policer macros: 69 live
pins on each of the two facing edges need 70.5 um, and the policer and
token bank logic (66,400 um2 at a density of 0.55 over the cluster's width)
needs 87.0 um more, 165.5 um in all. That is not what binds: every net
between the policer cluster and the rest of the block leaves the channel
through its east mouth on the horizontal layers, met1 and met3, and run 8
counted 524 such nets on its placed design. Sized at 2.35 tracks per
micrometre for them (232.1 um), the channel still sent the crossing nets
around the cluster in global routing (run 14), and eight iterations of
global routing on a new placement of that floorplan overflowed mostly in the channel's
eastern half. With the layer adjustments of global routing, the router
counts 1.62 horizontal tracks per micrometre on met1 and 1.32 on met3;
half of that, 1.47 tracks per micrometre, is counted for the crossing nets,
the rest going to the channel's own logic and the turns into the middle
channel. The channel is therefore 364.3 um tall for the crossing nets and
halos (365.7 um once the data edges lie on the router's tile lines). On
run 18's global placement, eight iterations of global routing left 665
units of overflow, against 5,223 on the previous floorplan's, with 12% less
wire (run 18's record). A soft placement
blockage 40 um to either side of the mouth keeps the placer's cells out of
the turn, so that their pins and rails leave met1 to the crossing wires;
repair buffers may still go there.
A second soft blockage covers the middle channel's pinch, the gap between
pol_mem1's south-east corner and desc_mem1's north-west corner, from 60 um
below pol_mem1's south edge to 60 um above desc_mem1's north edge. Both
corners carry their macro's port 0 address and control pins, and every net
between the north and south of the middle channel passes the gap. Run 37's
first global route, with release 1.1's port clock gates beside those pins,
ended with 95 units of overflow, 149 of its 159 congested tiles in the gap,
and its detailed route did not converge there; on the same netlist, keep-outs
of 25, 40 and 60 um were tried, and 60 um left the first global route with
no overflow and the least demand (run 38's record).
The shaper's logic needs 176 um of each shaper channel.
The slot between the columns holds no rows, because the taps alternate
between rows and a row shorter than two tap distances can be left without
one. It carries only port 1's pins on the macros' side edges:
tie-offs on the policer macros and six read controls on each shaper macro.

Macros
~~~~~~

Every macro stays in the R0 family (R0, MX, MY, R180) with its long side
east-west, so its met4 supply stripes run north-south at its east and west
ends and every met5 strap that crosses the macro lands on them. The global
router's tiles are 6.9 um squares from the die's origin, and a tile that a
macro covers in part counts as blocked on the vertical layers, so a data
edge inside a tile leaves its pins without vertical capacity. The policer
macros' data edges therefore lie on tile lines, and every shaper macro's top
edge 0.8 um above one, so the channels come out a few micrometres off the
figures above.

===========================  ===========  ==============================================
macro                        orientation  place
===========================  ===========  ==============================================
``u_policer/pol_mem0``       R0           policer cluster, north-west
``u_policer/pol_mem1``       MY           policer cluster, north-east
``u_policer/pol_mem2``       MX           policer cluster, south-west
``u_policer/pol_mem3``       R180         policer cluster, south-east
``u_shaper/queue_mem``       MX           shaper, north row, west
``u_shaper/rate_mem``        R180         shaper, north row, east
``u_shaper/desc_mem1``       MX           shaper, middle row, west
``u_shaper/desc_mem0``       R180         shaper, middle row, east
``u_shaper/time_mem``        R0           shaper, south row, west
``u_shaper/calendar_mem``    MY           shaper, south row, east edge aligned
===========================  ===========  ==============================================

The policer cluster is centred on the core's height, west of its centre.
Its north pair (R0, MY) and south pair (MX, R180) turn their bottom edges,
which carry the data pins and port 0's address and control, to the policer
channel between them, and their port-1 edges face each other across the
slot. The west macros' port-0 control edge faces the ingress band and the
east macros' faces the middle channel.

In the shaper the two upper rows read downwards and the south row reads
upwards, so every read edge (port 1, top) faces one of the two shaper
channels. The descriptor store sits on the lower channel with the time and
calendar macros, because its reads feed the release beside the output pins.
The queue and rate macros sit on the upper channel, next to the middle
channel where marked descriptors arrive. The calendar macro, the smaller
one, is aligned to the east edge and to the read edge of its row. The write
edges of the north and south rows face the outer channels.

The departure's datapath runs from the rate reads on the upper channel to
the calendar on the lower one, so it must cross the middle row. Placement
estimates wires as if the row were not there and can split the multiplier
across it (run 44). The 25 product registers are therefore fixed before
global placement in five rows on the upper channel, centred over desc_mem1
and ten rows above its halo (``flow/pre_global_place.tcl``), so that the
crossing falls on the delta shift after them.

Pins
~~~~

Pins sit on every second track of met3 (west and east, 1.36 um apart) or
met2 (north and south, 0.92 um apart), centred on the channel that they
serve.

=======  =====================================================  ====  ============================
edge     ports                                                  pins  centred on
=======  =====================================================  ====  ============================
west     ``in_valid``, ``in_ready``, ``in_desc``                200   the policer channel
east     ``out_valid``, ``out_desc``, ``drop_*``                100   the lower shaper channel
north    ``cfg_clk``, ``cfg_rst_n``, ``reg_*``                   81   the middle channel
south    ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,         22   the middle channel
         ``scan_in``, ``scan_out``
=======  =====================================================  ====  ============================

Power grid
~~~~~~~~~~

The grid has met1 rails along the rows (0.48 um), met4 straps of 1.6 um at a
pitch of 27.14 um and met5 straps of 1.6 um at a pitch of 27.2 um. The met4
straps stop at the macros' obstructions, so they lie only in the channels
and bands. The met5 straps run across the whole core, over the macros, and
are the block's supply pins (``VDD``, ``VSS``). Each SRAM's ``vccd1`` and
``vssd1`` are joined to ``VDD`` and ``VSS``, and a macro grid places the
met4-to-met5 vias where the straps cross the macros' supply stripes. Signals
route on met1 to met4, and met5 carries only the grid.

Placement
~~~~~~~~~

Cells are placed at a target density of 0.55, so that each unit stays
beside its macros and pins instead of spreading over the 4.1 mm2 of free
core. The placer's routability mode is off: it counts the tiles over the
macros (46% of the core) as overflowed and never converges. Congestion is
judged at global routing instead.

After global placement every live SRAM signal pin gets a buffer of its own
just outside the macro's halo (``flow/sram_buffers.tcl``): a ``buf_2`` in
front of each input and a ``buf_4`` behind each read output. The SRAM pins
carry only a small antenna gate area, so on run 18 a long net into one broke
the antenna rule even with a dozen diodes on it, the diodes then broke the
slew limit, and a read output that drove its loads directly went over its
own 27.6 fF limit. With the buffer, the long wire and any diodes sit on a
standard-cell gate, and the read output drives a few micrometres of wire.
Timing repair removes no buffers, so that the pins keep theirs.

Scan
~~~~

Scan flops (``sdfxtp``, ``sdfrbp``, ``sdfstp``) replace the plain ones after
the floorplan is made. Enable flops are kept out of synthesis, because their
scan twin is slower than a mux in front of ``sdfxtp``. After global
placement the flops are stitched by location into eight chains on ``clk``
and one on ``cfg_clk`` (``scan_in[8]``, ``scan_out[8]``). Each domain's
flops are ordered along a serpentine of bands 20 rows high and cut into
chains of equal length. A buffer sits at every scan port, and no chain ends
on a synchronizer's first stage. The chain order is written to
``scan_chains.txt`` in the flow's reports.

Clocking
~~~~~~~~

``clk`` enters at the south mouth of the middle channel and ``cfg_clk`` at
the north mouth, next to the register port that it serves. The ``clk``
tree has a trunk that the flow places itself (``flow/pre_cts.tcl``). A root
``clkbuf_16`` sits beside the pin, and the trunk runs north from it through
the middle channel. At the height of each tap a rib buffer on the trunk
drives a rib across to the tap's buffer. The taps are found from the placed
registers: one at the centre of the ingress FIFOs (``u_fifo*``), one at the
register logic (``u_reg*``), one in the release band (the registers east of
the shaper macros), and one in each part of the policer channel and of each
shaper channel, which are cut into parts no wider than 800 um. Every
register joins the nearest tap that it can reach along the channels, and
the clock gates get taps of their own. A gate whose registers spread over
more than 800 um along either axis is first copied, once for each further
800 um part, and each copy clocks the registers of its part (run 36, where
11 of the merge register's flops lay 1.1 mm from the rest). The trunk's
nets carry a non-default rule with twice the spacing on met3 and met4, the
flow's clock layers.

Below the taps, under every clock gate and on ``cfg_clk`` the tree builder
(OpenROAD's TritonCTS) builds the rest from ``clkbuf_8``, with leaves of at
most 16 flops within 50 um. At the placement density of 0.55 a 50 um
circle holds 16 flops at the median. With ``clkbuf_8`` leaves the
register clock pins saw at most 0.136 ns of slew at tt at the tree stage
of run 33, against sign-off's 0.15 ns. Release 1.0 built the tree from ``clkbuf_16``,
whose leaves alone drew 11.6 mW on the workload
(``runs/p01_power_breakdown.rst``). The tree builder balances
the registers below one tap, but not the taps against each other, nor a
gated branch against a free one, so ``flow/post_cts.tcl`` finishes the
tree:

* A register that the builder left alone on a branch net moves to the
  nearest leaf on that branch, and a leaf whose flops span more than 150 um
  is cut in two.
* Each SRAM port clock comes from its own clock gate in the SRAM wrapper
  (see the specification's port clocks). The gate is fed from the nearest
  register tap through as many stages as the flops there have below the
  tap. The gate and a ``clkbuf_8`` after it are the last two stages, just
  outside the macro's halo on the pin's edge, so that the pin gets a
  buffer's sharp edge and not the gate's. The SRAMs thus stay on the
  register tree, where the builder would have given each gate a tree of
  its own (run 8).
* Synthesis merges the enable logic of ports that are always used together
  (port 0 of pol_mem0, pol_mem1 and pol_mem2 share one OR), so once the
  gates stand at their pins one driver would feed gates up to 1.4 mm
  apart. Each gate but the one nearest that driver gets a copy of it, and
  of an inverter in front of it, placed beside the gate and fed from the
  net ahead of the repair buffers.
* The mean arrival below each tap and each clock gate, and the arrival at
  each SRAM pin, are measured at ss, and clock delay cells go in front of
  the early ones until each is as close to the latest tap as a cell allows.
  The gated FIFO registers of the ingress band on the west edge and the
  output registers of the release band on the east edge then arrive
  together.

Only then does the flow read the constraints again, so that port budgets
count from the registers' mean clock arrival, and repair timing.

Those arrivals are estimated on the placement. Routing and extraction move
the branches apart again: on run 21 the tree's delay cells held the clk
sinks within 0.2 ns at the tree stage, and after routing they spread over
0.441 ns at ss (desc_mem1's clk1 feed 0.4 ns earlier than estimated, the
calendar's tap early and the bank-rate gate's registers last). So after
detailed routing ``scripts/clock_balance.tcl`` sizes the delay cells again
against the kit's extraction of the routed database (maximum RC at ss,
minimum at ff). Besides the delay cells, it may size the tap buffers, the
roots of the tree builder's trees and the SRAM feed stages whose loads are
all clock buffers or delay cells, so that no register, clock gate or macro
pin is driven by a resized cell. Each may take another clock buffer or
delay cell that fits its footprint, at the same origin, so that no cell
moves. Round by round the cells above the first few sinks at the earliest
and the latest arrival (those within 10 ps of either) are tried two steps
slower and faster, and the choice that narrows the skew most, or failing
that leaves it and takes the most sinks out of those two crowds, is kept
unless the worst setup or hold slack falls below the lesser of its value
before and the flow's margin. It stops at 0.33 ns at ss, or when no choice
helps, and routes the nets of the resized cells again. With release 1.1's
``clkbuf_8`` tree, run 39 came out of the route at 0.649 ns, the taps with
the longest ribs up to 0.4 ns before their estimate; the delay cells alone
took it to 0.604 ns, and with the other cells and the crowds it reached
0.370 ns on the same database.

The balance then sizes the data path of every endpoint under 0.05 ns of
setup slack in its own timing (the kit's extraction, as above). A clock
gate's clock leaves the tree 0.6 to 0.8 ns before the registers' clock, so
each SRAM port gate enable has that much less of the period than a
register path, and the repair ahead of the detailed route judges it on
estimated wires. The twenty gate enables are named, since
``find_timing_paths`` returns no gating check among the worst paths, and
scan enable endpoints are left out, since the flow's constraints let
``scan_en`` switch where sign-off holds it in each mode. Worst endpoint
first, each logic cell on its worst path is tried one drive strength up in
its own function; the step that gains most at the endpoint is kept if the
worst setup and hold slacks stay at or above the lesser of their value
before and their margin and no slew or capacitance limit is broken, until
the endpoint reaches 0.05 ns or no step gains. The sized cells are
legalized with the delay cells and routed again.

Sign-off holds every register on a port path to 0.5 ns from the mean
arrival of those registers, at every corner. We hold the skew of each
clock, over all its registers and SRAM pins, to 0.40 ns at both corners.
The port rule is then met wherever the mean falls, and 0.10 ns remain for
what routing and extraction change between branches: on run 18 that cost
0.054 ns of hold at ff on a path between the gated and the free tree, which
the flow's hold margin now covers. The derates of 0.95 and 1.05 charge 10%
of the clock path below the last common buffer to every setup and hold
check between branches. At ss we let that charge reach the setup
uncertainty of 0.364 ns, which allows 3.64 ns below the root buffer, or
4.0 ns of insertion delay from the pin. A clock buffer at ff has 0.43 to
0.45 of its delay at ss, so the insertion budget there is 1.8 ns.
``scripts/clock_tree_report.tcl`` measures each clock's skew and insertion
delay at one corner and fails when either exceeds its budget.
``scripts/clock_tree_check.sh`` runs it on a final database at both
corners, each with parasitics extracted at its own RC corner as sign-off
times it: ss with the kit's maximum-RC rules and ff with its minimum-RC
rules. The flow's own final extraction uses the nominal rules, which no
sign-off corner pairs with ss cells; since wire delay weighs more on the
long ribs than on the delay cells, the skew read that way at ss is larger
(0.441 ns against 0.373 ns with maximum RC on run 45's final database).

=======  =========  ============================
corner   skew (ns)  greatest insertion delay (ns)
=======  =========  ============================
ss       0.40       4.0
ff       0.40       1.8
=======  =========  ============================
