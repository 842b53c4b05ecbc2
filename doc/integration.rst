Orontes-TM integration notes
============================

Orontes-TM is one flat hard block, ``orontes_tm``, of which the chip has one
instance. Its descriptor inputs come from the port classifiers, which adjoin
it, and its released and dropped descriptors go to the buffer manager across
the die. It is a 3:2 rectangle of 3195.30 x 2132.48 um with ten SRAM macros
inside, runs at 82.5 MHz and is delivered in two revisions, the base and the
lending revision. Function, ports and registers are in the interface
document, and the floorplan and clocking are in the specification, section
Floorplan and clocking.

Outline and pins
----------------

The die is 3195.30 um wide and 2132.48 um high, with its long edges north
and south. The core runs from 5.52 to 3189.64 um in x and from 5.44 to
2127.04 um in y, and the margin outside it holds the pins and the ends of
the rails. Signal pins sit on every second track of their layer, centred on
the channel that they serve (``flow/pins.tcl``). Within an edge the ports
follow the order of the table, each bus from bit 0, from south to north on
the west and east edges and from west to east on the north and south edges.
The LEF abstract gives each pin's exact place.

=====  =======================================================  ====  =====  =========  =======  ========================
edge   ports in order                                           pins  layer  pin (um)   pitch    centred on
=====  =======================================================  ====  =====  =========  =======  ========================
west   ``in_valid``, ``in_ready``, ``in_desc``                  200   met3   1.0 x 0.3  1.36 um  the policer channel
east   ``out_valid``, ``out_desc``, ``drop_valid``,             100   met3   1.0 x 0.3  1.36 um  the lower shaper channel
       ``drop_reason``, ``drop_desc``
north  ``cfg_clk``, ``cfg_rst_n``, ``reg_req``, ``reg_we``,     81    met2   0.3 x 1.0  0.92 um  the middle channel
       ``reg_ack``, ``reg_addr``, ``reg_wdata``, ``reg_rdata``
south  ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,          22    met2   0.3 x 1.0  0.92 um  the middle channel
       ``scan_in``, ``scan_out``
=====  =======================================================  ====  =====  =========  =======  ========================

The west row spans 270.6 um, the east row 134.6 um, the north row 73.6 um
and the south row 19.3 um. Signals inside the block route on met1 to met4,
and met5 carries only the supply grid. The LEF abstract is written with its
occupied layers bloated (``write_abstract_lef -bloat_occupied_layers``).
Every layer that the block uses is then one obstruction over the whole block,
and chip wiring goes around it.

Port timing
-----------

The budgets are the specification's. Each one is the time taken outside the
block, counted from the mean clock arrival at the block's port registers, and
every minimum delay is 0 ns. Inputs are driven in the constraints by the cell
named below and outputs see the load named below. Sign-off holds every port
register within 0.5 ns of that mean arrival at every corner.

=============================  =====  ======  =========  ==============  ==============
port                           dir    width   clock      budget (ns)     driver or load
=============================  =====  ======  =========  ==============  ==============
``in_valid``                   in     4       clk        5.5 input       ``buf_2``
``in_desc``                    in     192     clk        5.5 input       ``buf_2``
``in_ready``                   out    4       clk        5.5 output      10 fF
``out_valid``, ``out_desc``    out    1, 48   clk        6.6 output      20 fF
``drop_valid``, ``drop_desc``  out    1, 48   clk        6.6 output      20 fF
``drop_reason``                out    2       clk        6.6 output      20 fF
``reg_req``, ``reg_we``        in     1, 1    cfg_clk    16.0 input      ``buf_2``
``reg_addr``, ``reg_wdata``    in     12, 32  cfg_clk    16.0 input      ``buf_2``
``reg_ack``, ``reg_rdata``     out    1, 32   cfg_clk    16.0 output     10 fF
``clk``, ``cfg_clk``           in     1, 1    --         clock           ``clkbuf_8``
``rst_n``, ``cfg_rst_n``       in     1, 1    --         asynchronous    ``buf_2``
``scan_en``, ``test_mode``     in     1, 1    --         static          ``buf_2``
``scan_in``, functional        in     9       see below  2.0 input       ``buf_2``
``scan_out``, functional       out    9       see below  2.0 output      10 fF
``scan_in``, shift             in     9       see below  10.0 input      ``buf_2``
``scan_out``, shift            out    9       see below  10.0 output     10 fF
=============================  =====  ======  =========  ==============  ==============

Bits 0 to 7 of ``scan_in`` and ``scan_out`` are timed against ``clk`` and
bit 8 against ``cfg_clk``.
In the functional mode their nominal budget keeps the ends of the chains
timed, and in the shift mode it is a fifth of the shift period. The
descriptor and register ports keep their budgets in the shift mode, against
the shift clocks. The output ports have no back-pressure, and the buffer
manager must take every cycle in which ``out_valid`` or ``drop_valid`` is 1.
Every signal port other than the clocks has a port buffer inside the block,
inserted as a ``buf_4`` (a ``buf_2`` on the scan ports).

Clocks
------

``clk`` enters at the south mouth of the middle channel and drives a root
``clkbuf_16`` beside the pin, from which a trunk runs north up the middle
channel. The SRAM clock pins hang on the same tree as the registers.
``cfg_clk`` enters at the north mouth, next to the register pins, and has a
tree of its own. The Liberty models include each tree's insertion delay and
take a source latency of 0. The chip therefore times its paths against its
own clock at the pins and adds its own source latency. The insertion delays
of release 1.0 are given under `Sign-off figures`_.

=======  =========  =====================  ===================================
port     mode       period                 relation
=======  =========  =====================  ===================================
clk      func       12.121 ns (82.5 MHz)   asynchronous to ``cfg_clk``
cfg_clk  func       40 ns (25 MHz)         asynchronous to ``clk``
clk      shift      50 ns (20 MHz)         same source as ``cfg_clk``, timed
                                           as asynchronous
cfg_clk  shift      50 ns (20 MHz)         as above
=======  =========  =====================  ===================================

Setup uncertainty is 3% of each period and hold uncertainty 50 ps in both
modes. Every signal between the two clocks passes a two-flop synchronizer,
or is held stable while a synchronized level qualifies it, inside the block.
Those paths carry a maximum delay of 12 ns and no hold check. The chip needs
no phase relation between ``clk`` and ``cfg_clk``, and their frequencies need
only the ratio that the interface document, section Clocks and resets, gives
for a register-side reset.

Resets
------

Each reset is active low, asserted asynchronously and released through a
two-flop synchronizer of its own clock (the specification, section Resets
and the table clear). The reset nets must reach every reset pin within 12 ns
of the port, which the block's own wiring meets. No order is required
between the two resets. Either one can be asserted or released alone, at any
time, and the other domain keeps running. A release takes effect only while
its own clock runs, and the chip must start both clocks before it releases
the resets.

===========  ===================================================  ================================================
reset        while low                                            after the release
===========  ===================================================  ================================================
rst_n        ``in_ready``, ``out_valid``, ``drop_valid`` are 0,   the table clear runs for 520 clk cycles, then
             descriptors inside are lost, a request to a core     ``in_ready`` may rise and a held request is
             address is held without ``reg_ack``, the ID          answered
             register is still answered
cfg_rst_n    ``reg_ack`` and ``reg_rdata`` are 0, the core keeps  the register side waits until the core holds no
             its configuration and traffic                        request, then takes new ones
===========  ===================================================  ================================================

Software need not poll STATUS after a core reset, because a register access
issued during the table clear is held and answered after it. In the lending
revision ``cfg_rst_n`` also clears LEND_CTRL, 2 to 4 clk cycles after its
fall. That clear is certain only for a pulse of at least 30 ns, and the
chip's register-side reset must stay low at least that long.

Scan and test
-------------

The block has full scan with mux-D scan flops and nine chains, stitched by
place after global placement (``flow/scan_stitch.tcl``). No chain crosses
between the two clocks. The base has 5,393 scan flops. Those on ``clk`` are
cut into eight chains of equal length, those on ``cfg_clk`` form the ninth,
and the chain order is written to ``scan_chains.txt`` among the flow's
reports.

=======  ==================  ==================  =======  ===============
chain    input               output              clock    flops (base)
=======  ==================  ==================  =======  ===============
0 to 7   ``scan_in[7:0]``    ``scan_out[7:0]``   clk      663 or 664 each
8        ``scan_in[8]``      ``scan_out[8]``     cfg_clk  85
=======  ==================  ==================  =======  ===============

In functional operation ``scan_en`` and ``test_mode`` must be 0. For a
shift both are 1, both clock ports carry the 20 MHz shift clock, and
``rst_n`` and ``cfg_rst_n`` are held at 1, else the chains clear. With
``test_mode`` at 1 the reset synchronizers are bypassed and the reset ports
drive every reset pin, and every clock gate (``sdlclkp``) is held open by
``scan_en | test_mode``. Sign-off times two modes, functional and scan
shift. A capture with ``test_mode`` at 1 is not timed as a mode of its own.

Supply and IR drop
------------------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.60 V in the
sign-off corner. The grid has met1 rails along the rows, met4 straps of
1.6 um at a pitch of 27.14 um in the channels and bands, and met5 straps of
1.6 um at a pitch of 27.2 um that run east to west across the whole core,
over the macros (``flow/pdn.tcl``). The met5 straps are the supply pins.
Each SRAM's ``vccd1`` and ``vssd1`` are joined to ``VDD`` and ``VSS``, and
the met5 straps land on the macros' met4 supply stripes. The chip's grid
joins the block on met5 only.

The specification allows a static drop of 3% per rail, shared between the
block and the chip, since their drops add. The block's own drop was
computed with the supply fed at its met5 pins and each SRAM taken as 5 mW,
as the specification states. The chip's share is what the block leaves of
the 3%, and both figures are given under `Sign-off figures`_. The power
estimate given there puts the ten SRAMs well above the 50 mW that the drop
assumes, and the chip's supply plan should rest on the power estimate.

Metal density fill
------------------

The block's GDS has no metal density fill. The flow leaves ``USE_FILL`` at
its default of off, and its finishing stage copies the routed database
unchanged. The rows are closed with filler cells only (``fill_1`` to
``fill_8``, no decap cells). Sign-off's DRC on the block did not check
density. Density fill over the block's area is therefore left to the chip's
own fill step. The block's parasitics and timing views contain no fill, and
the coupling that fill adds is not in them.

Antennas
--------

The SRAM views of the kit give no antenna gate area. The flow and sign-off
read run-time copies of the LEF that give every SRAM input a stand-in gate
area of 0.06 um2 (``flow/sram_views.sh``). Every live SRAM signal pin has a
buffer just outside the macro's halo (``flow/sram_buffers.tcl``), a
``buf_2`` in front of each input and a ``buf_4`` behind each read output, so
every long net and every diode sits on a standard-cell gate. Diodes are
inserted on the global routes, after the repair before detailed routing,
and in up to two rounds after detailed routing; the base's diode count is
given under `Sign-off figures`_. The lending revision's routes add their
own diodes in each incremental route's antenna round (19, 8 and none in
run 31's ECO, its routed repair and run 32's closure round). The ECO's own
antenna round and its fill run in an OpenROAD run of their own
(``scripts/eco_antennas.tcl``). The repair names a new diode after the
number of diodes in the block, and the ECO's sweep removes some of the
base's, so each repair in the ECO's runs has placeholders under the freed
names (``scripts/repair_common.tcl``); without them OpenROAD stopped with
signal 11 when a new diode's name was taken.

Sign-off's antenna check covers the block's own wiring only. A chip net into
an input pin ends inside the block on the input of a port buffer, inserted
as a ``buf_4`` (a ``buf_2`` for a scan input), and the chip's antenna check
must count its own metal on that net against that gate. A long chip net into
a block input may need a diode, which the chip places outside the block.
Every output pin is driven by a port buffer of the block.

Estimates
---------

The SRAMs have only a typical view (TT, 1.8 V, 25 C). The flow and sign-off
use it at both ss_100C_1v60 and ff_n40C_1v95, with derates of 0.90 and 1.10
on the SRAM cells. Every figure that includes an SRAM path or the SRAMs'
power is therefore an estimate. That covers the setup and hold slack of the
paths to and from the macros, the clock balance at the SRAM clock pins, the
power and the IR drop, and any arc of the hand-off Liberty models that
passes an SRAM. The IR drop also rests on the specification's 5 mW per
SRAM.

Lending revision
----------------

The lending revision adds a stricter lending rule per class (the
specification, section Lending revision). It is made as an ECO on the base's
routed database, so its outline, pins, grid and clock tree are the base's.

=========================  ======================================  ==============================================
item                       base                                    lending revision
=========================  ======================================  ==============================================
RTL                        ``rtl/``, frozen                        ``rtl/`` with ``eco/lending_rule.patch``
LEND_CTRL (0x00C)          reserved, reads 0, writes ignored       bits 3:0, one strict bit per class, reset 0
flip-flops                 5,393                                   5,399, the six new ones being the four
                                                                   LEND_CTRL bits and two stages that
                                                                   synchronize ``cfg_rst_n`` to clk
clock tree                 as built                                kept, the six flops join existing leaves
                                                                   of the clk tree, behind no clock gate
scan chains                nine                                    the same nine, the six flops join clk chains
outline, pins, pin order   as built                                kept
met5 grid                  as built                                kept
cells added or moved       --                                      at most 250, new flops included; 198
                                                                   added and 16 moved in run 32
sign-off configuration     ``signoff/orontes_tm.toml``             the same file with ``-D variant=eco``, which
                                                                   adds ``signoff/orontes_tm-eco.toml`` with its
                                                                   frozen table and the cell goal
hand-off views             ``build/views/base``                    ``build/views/lending``
=========================  ======================================  ==============================================

The revision's ports and their budgets are the base's. Its only new
condition at the boundary is the 30 ns minimum pulse on ``cfg_rst_n`` given
under `Resets`_. With every LEND_CTRL bit clear the revision behaves as the
base.

The revision is signed off (run 32, release 1.0): SIGNOFF PASS with 30
checks, and every project script passes. Its physical change is made in
three stages on the base's routed database: the ECO with a repair on
placement parasitics before its one route (``scripts/eco_lending.tcl``),
a repair on the routed revision's extraction (``scripts/eco_repair.tcl``)
and a closure round that repairs what is left over a limit on the
repaired revision's extraction, setup by sizing alone
(``scripts/eco_closure.tcl``). Its final database, netlist, parasitics
and GDS are in ``build/eco/closure``.

Rebuilding
----------

Each target restarts from the database of the stage before and runs again
only when the content of its inputs changes. The flow runs on 8 threads
(``NUM_CORES`` in ``flow/config.mk``), and its results repeat exactly only at
a fixed thread count. It needs OpenROAD-flow-scripts at ``$FLOW_HOME`` and
the sky130A PDK with the ``sky130_sram_macros`` views at ``$PDK_ROOT``.

======================  ============================================================
target                  result
======================  ============================================================
``make finish``         the base's final database, netlist, SPEF and GDS in
                        ``build/flow/results/sky130hd/orontes_tm/base``
``make eco-rtl``        the revision's RTL, a patched copy in ``build/eco/rtl``,
                        and its design file
``make eco-synth``      the revision's synthesis in ``build/eco/flow``
``make eco``            the revision's physical ECO on the base's routed database
                        (``scripts/eco_lending.tcl``, ``scripts/eco_patch.tcl``,
                        then ``scripts/eco_antennas.tcl``)
                        in ``build/eco/layout``, the repair on the routed
                        revision's extraction (``scripts/eco_repair.tcl``) in
                        ``build/eco/final``, then the closure round
                        (``scripts/eco_closure.tcl``) and the finishing stages,
                        in ``build/eco/closure``
``make signoff-base``   the base to GDS, then the sign-off command in both modes
                        and the project's own scripts on its final database
``make signoff-eco``    the same for the lending revision
``make signoff``        both of the above, the base first, failing if either fails
``make views``          the hand-off views of both revisions
======================  ============================================================

Hand-off views
--------------

``make views`` runs ``scripts/views.sh`` on each revision's final database
and writes ``build/views/base`` and ``build/views/lending``. The parasitics
are extracted with the kit's OpenRCX rules at maximum and at minimum RC. The
Liberty model at ss_100C_1v60 is timed with the maximum-RC parasitics and the
one at ff_n40C_1v95 with the minimum-RC ones, each in an OpenROAD run of its
own, under the functional constraints less their input drivers, since the
chip applies its own. The register map is generated from the interface
document's Registers section for each revision (``scripts/register_map.py``).
LEND_CTRL is reserved in the base's map and has its four bits in the
revision's.

==========================  ======================================================
view                        file
==========================  ======================================================
GDS, SRAM layouts merged    ``orontes_tm.gds``
LEF abstract                ``orontes_tm.lef``
Liberty, ss_100C_1v60       ``orontes_tm_ss_100C_1v60.lib``
Liberty, ff_n40C_1v95       ``orontes_tm_ff_n40C_1v95.lib``
netlist                     ``orontes_tm.v``
SPEF, maximum RC            ``orontes_tm_max.spef``
SPEF, minimum RC            ``orontes_tm_min.spef``
SDC, functional mode        ``orontes_tm_func.sdc``
SDC, scan shift mode        ``orontes_tm_shift.sdc``
register map                ``orontes_tm_registers.csv``, ``orontes_tm_tables.csv``,
                            ``orontes_tm_registers.h``
note on the views           ``orontes_tm_views.txt``
==========================  ======================================================

The SDC files under ``constraints/`` set each port budget against the clock
arrival of the register nearest the tree's mean, which the sign-off
command's SDC procedures find on the routed database. The handed-off SDC
files name that register's clock pin instead (``-reference_pin``), so a chip
flow reads them without those procedures. ``scripts/views_sdc.tcl`` chooses
the register on each revision's final database with the slow corner
(maximum RC) and the fast corner (minimum RC) loaded together, and its log
(``logs/sdc_func.log`` in the views folder) gives the register's arrival and
the mean of all registers at each corner. Sign-off times each corner in a
run of its own and may choose a different register at each one, so its port
budgets can differ from the handed-off SDC's by that register's distance
from the mean. On run 31's base the register's choice was run again with
one corner loaded at a time: the registers' mean arrivals were the same to
the picosecond, and the two-corner choice lay within 2 ps of the mean at
both corners (``runs/r31_lending_closure.rst``). In run 32 the lending
revision's choice lay within 2 ps of the mean at both corners too.

The Liberty library names carry the revision (``orontes_tm_base_ss_100C_1v60``,
``orontes_tm_lending_ss_100C_1v60`` and so on); the cell is ``orontes_tm`` in
both.

Sign-off figures
----------------

The figures below are release 1.0's: the base from run 31, ``make
signoff`` from an empty build of a clean checkout of commit 2d39413 (RTL
of commit de89976), whose recorded figures equal run 23's; the lending
revision from run 32, ``make signoff`` on run 31's build at commit
c0f8a1b, which added the closure round (``runs/r31_lending_closure.rst``).
Timing is sign-off's, with the kit's extraction (maximum RC at ss,
minimum RC at ff) and 5% OCV. Clock insertion is from
``scripts/clock_tree_report.tcl`` with the flow's extraction (nominal RC);
the project's sign-off script now reads it with the corner's own
extraction (``scripts/clock_tree_check.sh``).

=====================================  ============================  ============================
figure                                 base, run 31                  lending revision, run 32
=====================================  ============================  ============================
setup, worst, ss, both modes           +0.107 ns (estimate)          +0.073 ns (estimate)
hold, worst, ff                        +0.082 ns (estimate)          +0.083 ns (estimate)
clk insertion delay, ss                3.214 to 3.560 ns,            3.224 to 3.586 ns,
                                       skew 0.346 ns                 skew 0.361 ns
clk insertion delay, ff                1.248 to 1.409 ns,            1.249 to 1.410 ns,
                                       skew 0.161 ns                 skew 0.161 ns
port skew, clock-pin slew              pass at every corner          pass at every corner
standard cells                         55,623, with 5,924 antenna    55,850
                                       diodes and 808 SRAM pin
                                       buffers
cells added and moved                  --                            198 and 16 (sign-off's count)
standard-cell area, utilization        448,215 um2, 48.33%           450,184 um2, 48.36%
die area                               6,813,913 um2                 unchanged
antenna nets                           0                             0
slew, capacitance, fanout              clean at every corner         clean at every corner
static IR drop, block                  0.047% on VDD, 0.046% on      0.047% on VDD, 0.046% on
                                       VSS (estimate)                VSS (estimate)
static IR drop, chip's share           2.95% per rail, 47.2 mV at    2.95% per rail (estimate)
                                       1.60 V (estimate)
power, tt, bench workload              148.3 mW, 94.5 mW of it in    148.4 mW (estimate)
                                       the SRAMs (estimate)
DRC, LVS                               clean (SRAMs as black boxes   clean (SRAMs as black boxes
                                       in LVS)                       in LVS)
scan shift, all nine chains            pass (5,393 flops)            pass (5,399 flops)
sign-off                               SIGNOFF PASS, 29 checks;      SIGNOFF PASS, 30 checks;
                                       --release: SIGNOFF PASS,      --release: SIGNOFF PASS,
                                       30 checks
=====================================  ============================  ============================

Both revisions are signed off, and the project's scan shift, clock tree
and utilization scripts pass on both. The clk skew is within the clocking
section's budget of 0.40 ns at both corners.
