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
the north mouth, next to the register port that it serves. The tree builder
(OpenROAD's TritonCTS, ``clkbuf_16`` throughout) builds one tree for the
flip-flops on ``clk``, a second for the 30 clock gates, balanced against the
first, and a tree under each gate. The tree's source is the ``clk`` pin at
the south mouth; the builder puts the first buffer of each tree at the
centre of its sinks (run 9: the flip-flop tree's at (1666, 1001) um, in the
middle channel at the height of the policer's mouth, and the gates' tree's
at (808, 1177) um), so the root net runs about 1 mm north through the
middle channel.

The SRAM clock pins hang on the register tree, not on a tree of their own:
``flow/pre_cts.tcl`` takes all twenty off ``clk`` before the tree is built,
and ``flow/post_cts.tcl`` then gives each pin a ``clkbuf_8`` beside it, fed
from the net that feeds the nearest leaf buffer of the flip-flop tree, so
that the pin is clocked at the level of the leaves. A leaf counts only if it
drives flip-flops and reaches ``clk`` through buffers alone, not through a
gate. Pins on the macros' outer edges lie up to 960 um from any flip-flop,
and the buffer keeps that feed wire off the macro's pin.

Once the tree is built the flow reads the constraints again, so that port
budgets count from the registers' mean clock arrival, and only then repairs
timing (``flow/post_cts.tcl``). ``scripts/clock_tree_report.tcl`` measures
the insertion delay and skew of every clock at one corner, and each SRAM
pin's arrival against the registers' mean. On run 18's detailed route,
``clk`` reached its registers 3.80 to 5.02 ns after the port at ss (skew
1.21 ns) and 1.51 to 2.02 ns at ff. The release band's output registers on
the east edge are the latest, and sign-off's port skew on ``clk`` was
0.68 ns at ss against its limit of 0.5 ns.
