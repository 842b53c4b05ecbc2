Power 3: release 1.1's base against release 1.0, by part
=========================================================

Sign-off measured the release 1.1 design for the first time on run 39's
base, continued at commit e43964b (``runs/r39_routed_clock_balance.rst``):
``power_mw`` 128.25 mW at tt on the bench's workload, against 148.33 mW in
release 1.0, 13.5% less, and 5.2 mW under the goal of 133.5 mW. Sign-off's
``goals`` check passed (4 of 4). That same sign-off failed on two other
checks (setup -0.121 ns on one clock gate's enable, and the slew at 25
clock pins of delay cells after the clock balance), so this is the base of
a failing run, not a release figure; the lending revision's sign-off did
not run. Every figure that involves the SRAMs rests on their typical-only
views and is an estimate.

The breakdown is ``scripts/power_breakdown.py`` on that run's sign-off
folder and final netlist:

::

   python3 scripts/power_breakdown.py build/signoff/orontes_tm-base \
     build/flow/results/sky130hd/orontes_tm/base/6_final.v --output build/power/base.rst

Its first try failed on ``max_cap19939``, a repair buffer whose name no
rule classified (the script fails on any such cell); the wire repair rule
now takes the ``max_cap`` prefix too, and the second try passed its total
check (the parts sum to ``power_mw``).

By part
-------

Power in mW, release 1.0's base (``runs/p01_power_breakdown.rst``, run 31)
against release 1.1's base (run 39 at e43964b):

============  ===========================================  ===========  ===========  =======
group         part                                         release 1.0  release 1.1  change
============  ===========================================  ===========  ===========  =======
SRAM          fixed share (limits, 5 mW each)              50.000       50.000       0.000
SRAM          clock pins (internal)                        44.173       27.473       -16.700
SRAM          other (switching, leakage)                   0.293        0.295        +0.002
clock         clock gates (sdlclkp)                        0.073        0.158        +0.085
clock         trunk and taps                               1.042        1.164        +0.122
clock         tree builder's branch buffers                3.482        2.941        -0.541
clock         leaf buffers                                 11.642       9.168        -2.474
clock         tree builder's dummy loads                   1.435        1.248        -0.187
clock         SRAM clock feeds (sram_clkbuf)               1.083        0.308        -0.775
clock         delay cells                                  0.280        0.295        +0.015
flops         sdfxtp                                       11.133       11.207       +0.074
flops         sdfrbp, sdfstp                               4.622        4.613        -0.009
data buffers  placement repair (place)                     8.714        8.663        -0.051
data buffers  wire repair (wire, load_slew, max_length,    3.710        4.079        +0.369
              max_cap)
data buffers  SRAM pin buffers                             1.478        1.474        -0.004
data buffers  hold, port and other buffers                 0.211        0.204        -0.007
logic         synthesized logic, ties and clones           4.956        4.962        +0.006
all           total                                        148.327      128.252      -20.075
============  ===========================================  ===========  ===========  =======

Where the 20.1 mW came from:

* SRAM clock pins, 16.7 mW: the port clock gates. The estimate from the
  bench's edge counts was about 27.5 mW; sign-off read 27.473 mW. The
  macros' Liberty charges every edge alike, so this saving is counted in
  a model that does not tell an access from an idle cycle.
* The clock tree, 3.8 mW net: ``clkbuf_8`` leaves (403 of the 606 leaves;
  the tree builder kept ``clkbuf_16`` for 203) take 2.5 mW less, the
  branches 0.5 mW less, and the SRAM feeds 0.8 mW less, since a gated
  feed runs only when its gate is open; the 20 new gates cost 0.085 mW.
* The rest moved by less than 0.4 mW each; wire repair rose by 0.37 mW
  with 191 more buffers.

By unit (each unit with its macros, the fixed share included), the
policer fell from 45.7 to 36.5 mW, the shaper from 79.7 to 72.7 mW and the
clock tree from 19.0 to 15.1 mW (the clock part above, without the gates
that sit in the units).
