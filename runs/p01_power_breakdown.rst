Power 1: release 1.0's power by part and by unit
=================================================

Sign-off gives one power figure for each revision, 148.33 mW for the base
and 148.41 mW for the lending revision at tt on the bench's workload. To
see where it goes, ``scripts/power_breakdown.py`` reads sign-off's power
table (OpenSTA on the final database with the workload's activity, one
row per leaf instance), the figures of its ``report.json``, the final
netlist of the revision for connectivity and the locked limits for the
fixed 5 mW that sign-off adds for each SRAM. It sorts every instance into
a part by its cell and its name, and into a unit by its name or, for the
cells that the flat netlist leaves without hierarchy, by the units that
its output reaches. The parts must add up to ``power_mw`` within 0.05 mW,
or the script fails.

The figures below are release 1.0's. The base's database is run 31's and
its sign-off report is the one that run 32 wrote on it (run 31's sign-off
gave the same 148.33 mW). The lending revision's database and report are
run 32's. Both reports were made at commit c0f8a1b. Every figure that
involves the SRAMs rests on their typical-only views and is an estimate.

Commands, from the project's root with ``build/signoff``,
``build/flow/results/sky130hd/orontes_tm/base`` and ``build/eco/closure``
linked to release 1.0's build:

::

   make power-report
   python3 -m docutils --halt=warning build/power/base.rst > /dev/null
   python3 -m docutils --halt=warning build/power/lending.rst > /dev/null
   grep -E '\$_(S?DFFE|SDFFCE)_' build/signoff/orontes_tm-base/power/instances.tsv | wc -l

The target wrote ``build/power/base.rst`` and ``build/power/lending.rst``
in about 16 s, and both files read cleanly as reStructuredText.

By part
-------

Power in mW. Internal power is the base's. The SRAM rows split the
macros' figure into the fixed share from the limits, the internal power
of their clock pins and the rest.

============  ===========================================  ======  ========  =======  ========  =======
group         part                                         cells   internal  base     share     lending
============  ===========================================  ======  ========  =======  ========  =======
SRAM          fixed share (limits, 5 mW each)              10      --        50.000   33.7%     50.000
SRAM          clock pins (internal)                        10      44.173    44.173   29.8%     44.173
SRAM          other (switching, leakage)                   10      --        0.293    0.2%      0.293
clock         clock gates (sdlclkp)                        30      0.071     0.073    0.0%      0.073
clock         trunk and taps (clk_root, clk_rib, clk_tap)  23      0.338     1.042    0.7%      1.045
clock         tree builder's branch buffers                96      0.996     3.482    2.3%      3.491
clock         leaf buffers                                 566     6.111     11.642   7.8%      11.662
clock         tree builder's dummy loads (clkload)         461     1.435     1.435    1.0%      1.435
clock         SRAM clock feeds (sram_clkbuf)               56      0.660     1.083    0.7%      1.084
clock         delay cells (clk_delay)                      53      0.187     0.280    0.2%      0.280
flops         sdfxtp                                       3933    10.579    11.133   7.5%      11.137
flops         sdfrbp, sdfstp                               1460    4.537     4.622    3.1%      4.644
data buffers  placement repair (place)                     6058    1.867     8.714    5.9%      8.724
data buffers  wire repair (wire, load_slew, max_length)    1023    1.266     3.710    2.5%      3.717
data buffers  SRAM pin buffers (sram_buffer)               808     0.509     1.478    1.0%      1.478
data buffers  hold buffers (hold)                          197     0.038     0.061    0.0%      0.061
data buffers  port buffers (input, output, scan)           364     0.052     0.134    0.1%      0.134
data buffers  other (rebuffer, split, clone)               145     0.006     0.016    0.0%      0.016
logic         synthesized logic and ties                   34421   1.676     4.956    3.3%      4.958
logic         gate clones (clone)                          5       0.000     0.000    0.0%      0.000
logic         ECO cells (eco)                              0       --        --       --        0.005
physical      diodes, taps, fill                           498067  0.000     0.000    0.0%      0.000
all           total                                        547776  --        148.327  100.0%    148.411
============  ===========================================  ======  ========  =======  ========  =======

Neither revision has plain flops or latches. The lending revision has 6
more flops with reset or set (the four lending enable bits and a two-flop
synchronizer), 45 more wire repair buffers and 147 ECO cells, 547,929
instances in all.

By unit
-------

Power in mW. The SRAM column holds each unit's macros with their fixed
share. The clock tree holds every clock buffer, dummy load and delay cell,
and a unit keeps its own clock gates. Synthesized logic and flow-inserted
buffers carry no hierarchy in the flat netlist. Each such cell goes to the
unit of the named cells that its output reaches through other unnamed
cells (or, for the port buffers that drive only ports, its input), and to
"shared" when those are in more than one unit.

==============  ======  ======  =======  =======
unit            cells   SRAM    base     lending
==============  ======  ======  =======  =======
u_shaper        22727   56.125  79.713   79.722
u_policer       15664   38.341  45.717   45.724
u_reg_core      3110    --      1.130    1.153
u_merge         1689    --      0.947    0.948
u_bank          1299    --      0.206    0.208
u_fifo0..3      1263    --      0.419    0.419
u_timebase      87      --      0.104    0.104
u_reg_port      371     --      0.091    0.091
u_clear         39      --      0.043    0.043
reset synchron  6       --      0.010    0.010
clock tree      1255    --      18.964   18.997
shared          2199    --      0.983    0.992
physical cells  498067  --      0.000    0.000
total           547776  94.466  148.327  148.411
==============  ======  ======  =======  =======

Cell counts are the base's. The reset synchronizers are ``u_rst_sync``
and ``u_cfg_rst_sync``.

Clock leaves
------------

A leaf buffer is a clock buffer whose output drives only flop clock pins,
with the tree builder's dummy loads on the same net left out of the test.
All 566 leaves are clkbuf_16 and together they drive every one of the
5,393 flops of the base.

===================  ======  =====  ==============  =======  ==========
leaves               count   flops  flops per leaf  range    power (mW)
===================  ======  =====  ==============  =======  ==========
free-running         425     4223   9.9             2 to 21  11.541
behind a clock gate  141     1170   8.3             1 to 16  0.101
all                  566     5393   9.5             1 to 21  11.642
===================  ======  =====  ==============  =======  ==========

SRAM port clocks (estimate)
---------------------------

The macros' Liberty charges the same energy at every edge of clk0 and clk1
(13.81 pJ on a 512x32 port, 9.59 pJ on the 256x32), whether or not the
port is selected. At 82.5 MHz that is 2.278 mW and 1.582 mW per port,
which add up to the macros' internal power in the table. We took
each port's share of enabled cycles as the probability that its csb pin is
low in release 1.0's activity (the ``sram_buffer_*_csb0`` and ``csb1``
nets, tied high for the policer macros' port 1). A port whose clock runs
only in enabled cycles would then draw its clock-pin power times that
share. Commit 99715cc puts every port clock behind such a gate.

===========================  ====  =======  ===============  ==========
macro                        port  enabled  at release 1.0   gated
===========================  ====  =======  ===============  ==========
u_policer.pol_mem0.macro     0     99.8%    2.278            2.274
u_policer.pol_mem0.macro     1     0.0%     2.278            0.000
u_policer.pol_mem1.macro     0     99.8%    2.278            2.274
u_policer.pol_mem1.macro     1     0.0%     2.278            0.000
u_policer.pol_mem2.macro     0     99.8%    2.278            2.274
u_policer.pol_mem2.macro     1     0.0%     2.278            0.000
u_policer.pol_mem3.macro     0     50.5%    2.278            1.150
u_policer.pol_mem3.macro     1     0.0%     2.278            0.000
u_shaper.calendar_mem.macro  0     30.6%    1.582            0.484
u_shaper.calendar_mem.macro  1     29.4%    1.582            0.465
u_shaper.desc_mem0.macro     0     41.7%    2.278            0.949
u_shaper.desc_mem0.macro     1     89.9%    2.278            2.049
u_shaper.desc_mem1.macro     0     57.0%    2.278            1.299
u_shaper.desc_mem1.macro     1     40.4%    2.278            0.920
u_shaper.queue_mem.macro     0     81.7%    2.278            1.862
u_shaper.queue_mem.macro     1     78.6%    2.278            1.792
u_shaper.rate_mem.macro      0     1.1%     2.278            0.026
u_shaper.rate_mem.macro      1     63.1%    2.278            1.438
u_shaper.time_mem.macro      0     43.8%    2.278            0.999
u_shaper.time_mem.macro      1     53.1%    2.278            1.209
total                                       44.173           21.463
===========================  ====  =======  ===============  ==========

Clock-pin power in mW. These are estimates. The SRAMs have only typical
views, and their model does not tell an access from an idle cycle, so we
cannot know what a real macro draws on an idle edge or with its clock
stopped. The lending revision's activity gives the same table.

What the tables show
--------------------

Two thirds of the figure (94.5 mW) is in the SRAMs. Of that, 50 mW is the
fixed 5 mW per macro that the limits add and no design change can move,
and 44.2 mW is the clock pins, which the model charges at every edge. On
release 1.0's workload the ports were enabled in 21.5 mW worth of their
cycles, so gating the port clocks would take about 22.7 mW off (estimate).
9.1 mW of it is the policer macros' port 1, which is never used and still
clocked. Were nothing else to change, that would bring sign-off's figure
to about 125.6 mW, below the 133.5 mW that release 1.1 aims for. The new
gates and their enable logic add a little to it (the 30 gates in the
design take 0.073 mW together).

The clock tree takes 19.0 mW, and 11.6 mW of it is in the leaf buffers,
almost all (11.5 mW) on the 425 free-running leaves. The 461 dummy loads
that the tree builder added for balance take another 1.4 mW. The flops
take 15.8 mW, most of it internal power (15.1 mW), which in a scan flop
is mainly its clock pin. Only 1,170 of the 5,393 flops sit behind a clock
gate. 3,163 flops carry a synthesized enable in their names (``$_DFFE_``,
``$_SDFFCE_``, ``$_SDFFE_``), built as a multiplexer in front of a scan
flop, and none of them is behind a clock gate (the gated flops are the
FIFO entries, the merge register and the register banks). They take 11.2
mW. A clock gate on the larger groups of them would cut both their clock
pins and the leaves that feed them.

The data buffers take 14.1 mW, of which 8.7 mW is in the 6,058 buffers
of placement repair and 3.7 mW in wire repair. Most of a buffer's figure
is the switching of the net that it drives (6.8 of the 8.7 mW), which
stays with the net's driver when the buffer goes. Only the buffers' own
internal power (1.9 mW for placement repair) and their input pins fall
with fewer buffers. The synthesized logic takes only 5.0 mW. By unit the
shaper takes 79.7 mW (56.1 of it in its six macros) and the policer 45.7
mW (38.3 in its four).

Checks of the script
--------------------

The script was run on bad inputs once, in copies outside the project.
Each run ended with exit status 1 and wrote no output file:

::

   power_breakdown: FAIL .../cut/power/instances.tsv:281722: 2 columns: FILLER_279_6012 sky130_fd_sc_hd
   power_breakdown: FAIL power table has 299999 instances, the layout 547776
   power_breakdown: FAIL parts add up to 148.327 mW, report.json's power_mw is 148.400 mW
   power_breakdown: FAIL _52289_ (sky130_fd_sc_hd__inv_2) of the netlist is not in the power table as that cell: another revision?
   power_breakdown: FAIL cannot read build/signoff/orontes_tm-none/power/instances.tsv: No such file or directory

These came from a table cut in the middle of a line, a table cut at a line
boundary among the fill cells (found only by the layout's component count,
since fill has no power and is not in the netlist), a ``power_mw`` changed
to 148.40, the lending revision's netlist given with the base's report,
and a missing folder. A header other than the expected one was also
refused.

Not checked
-----------

* The unit of an unnamed cell follows its output. Logic between two units
  is counted in the one that it feeds. 2,199 cells of the base (0.98 mW)
  reach more than one unit and stand as shared.
* The csb probability is averaged over time. It equals the share of
  enabled cycles because csb comes from logic of rising-edge flops and
  changes only just after a rising edge.
* The gated estimate leaves out the gates, their enable logic and the
  SRAM clock feeds, which would then also run only in enabled cycles.
* Free-running leaves include those of ``cfg_clk``.
* No sign-off run was made for this record. Every figure is read from
  release 1.0's reports.
