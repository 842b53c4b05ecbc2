Run 18: the timing repair round on the routed database
========================================================

The repair round on the routed database was called the ECO round until now.
It is now the timing repair round (``make timing_repair``,
``scripts/timing_repair.tcl``, ``5_4_timing_repair.odb``), since ``eco``
names the lending revision. We ran it again on run 18's detailed route (RTL
de89976, flow dca16a0) in a work folder of its own, on 4 threads throughout,
and judged the result with sign-off's timing, electrical and antenna checks.

Cause
-----

On run 18 the round read the kit's extraction from SPEF and nothing else, so
the resizer had no parasitics source of its own (``EST-0027``, wire load
models, of which the platform has none). A net that the repair created had
no wire in its view. It chose ``clkbuf_1`` wire buffers for wires of several
hundred micrometres, and sign-off found slews of up to 6.96 ns behind them.

On the same database, ``repair_design`` with the SPEF alone inserted 97
buffers, 37 of them ``clkbuf_1``. With placement set as the source after the
SPEF was read it inserted no ``clkbuf_1`` (35 ``buf_16`` and 5 ``buf_12``
among them). Its worst slack before routing was the same in both cases
(-0.053 ns in the flow's SDC), since the nets that repair leaves alone keep
their extraction.

Fix
---

After ``read_spef`` the round sets placement as the parasitics source
(``est::set_parasitics_src placement``). Every net that repair creates or
changes is then estimated from its placement, and every other net keeps the
kit's extraction.

On 1,915 nets of the route the platform's estimate (met1) gave 0.8 to 0.9 of
the extracted maximum-RC wire capacitance, and 0.68 to 0.79 of it on nets
above 50 fF. The slow corner therefore estimates signal wires as met3, whose
capacitance per micrometre is 1.25 times met1's. After routing, sign-off's
extraction of the 122 nets that the round had created gave 1.03 to 1.14
times that estimate (summed over nets below 10 fF, 10 to 50 fF and above
50 fF), so the estimate held.

The trials brought three more changes:

* The SRAM views limit their outputs to a fanout of 4, and the resizer
  counts antenna diodes as loads. It moved groups of four diodes behind
  ``clkdlybuf4s15_1`` buffers of their own (33 of them), away from the gates
  they protect. Sign-off does not count diodes as fanout, so the 98 SRAM
  output nets with diodes are now held with ``set_dont_touch``.
* ``repair_timing`` stopped with ``GRT-0703`` (no route segment at the pin)
  when it removed a routed buffer, so it runs with ``-skip_buffer_removal``.
* The rerouted nets broke the antenna rule on 30 nets that had passed, and
  ``repair_antennas`` in a run on the result stopped the detailed route on a
  neighbouring pin (``DRT-1231``). The round now reads its own antenna
  report, puts one diode beside each gate below a ratio of 2,500 (one diode
  lifts the side-area limit from 400 to about 2,600), and routes those nets
  again in the same way.

The round's log, worst of both corners in the flow's SDC:

::

   timing_repair: routed
   worst slack max -0.324
   worst slack min -0.005
   timing_repair: 653 slew and 10 capacitance violations
   timing_repair: 98 SRAM output nets with diodes held
   [INFO RSZ-0034] Found 305 slew violations.
   [INFO RSZ-0039] Resized 185 instances.
   [INFO RSZ-0038] Inserted 80 buffers in 187 nets.
   [INFO RSZ-0032] Inserted 24 hold buffers.
   timing_repair: repaired, before routing
   worst slack max 0.048
   worst slack min 0.080
   timing_repair: 143 slew and 8 capacitance violations
   timing_repair: 800 nets new or changed, wires of 3563 more nets on neighbouring cells removed

The detailed route ended clean after its 9th iteration
(15201 3667 2703 463 68 5 2 2 0) with 105 nets over the antenna ratio. The
antenna pass then placed 86 diodes, removed the wires of 77 changed and
1,079 neighbouring nets, and routed clean after 8 iterations with 34 nets
left. Of their 35 pins, 26 are SRAM inputs and 2 are gates that already had a
diode, where one more diode does little. We did not examine the other 7.

Figures
-------

Sign-off's figures (``signoff run CONFIG --only timing,electrical,antenna
-j 4``, with a configuration that includes the limits and names each
database and GDS), after the finishing stage on each database:

======================================  ===================  ===================  ===================
figure                                  run 18, route        round, first route   round, with diodes
======================================  ===================  ===================  ===================
setup, func, ss (ns)                    -0.326, 1 endpoint   -0.326, 1 endpoint   -0.325, 1 endpoint
hold, ff (ns)                           -0.004, 3 endpoints  +0.077               +0.065
slew pins over 0.75 ns, ss / tt / ff    654 / 51 / 24        276 / 37 / 8         279 / 39 / 8
capacitance pins over, ss / tt / ff     10 / 4 / 2           9 / 4 / 3            9 / 5 / 3
antenna nets                            90                   105                  34
port skew on clk, ss (ns)               0.677, 78 of 919     0.693, 143 of 919    0.696, 148 of 919
clock pin slew, tt (ps)                 301.8                302.3                302.2
======================================  ===================  ===================  ===================

The shift mode gave the same slew and capacitance counts as the functional
mode. The round takes about 59 minutes to its first route and 34 more for
the antenna pass on 4 threads. The finishing stage took 8 minutes and the
three sign-off groups 9 to 11.

What failed
-----------

The round makes four figures worse, so it stays out of the path to GDS and
the finishing stage reads the detailed route as before.

* Setup is unchanged. The round mended the path from ``far_index[2]`` to
  the calendar's ``s1_read``, but it resized ``_63576_`` (``a221oi_2`` to
  ``a221oi_4``) on the path from ``pos_index[1]``, and the router gave its
  output net ``_08408_`` 96.5 fF of wire against 21.7 fF before. That path
  went from +0.716 ns to -0.326 ns. The estimate from placement can't see
  such a detour.
* Capacitance at tt and ff grew by one pin each. The held SRAM output nets
  lost their wires as neighbours of changed cells, and
  ``u_shaper.time_mem.macro/dout1[4]`` came back with 24.6 fF of wire
  against 19.4 fF, over its 27.56 fF limit at tt and ff.
* Port skew grew from 0.677 to 0.696 ns and the registers over it from 78
  to 148. We take it that clock nets beside changed cells were routed again
  too, since the neighbour clearing spares only supply nets, but we did not
  check this net by net.
* The clock pin slew at tt rose by 0.4 ps.

The obvious next steps are to keep the wires of clock nets and held nets
when only their neighbours changed, at the risk of ``DRT-1231``, and to
judge resized cells on their nets' global routes before the detailed route.

The committed script runs both passes in one OpenROAD run. We ran the first
pass through ``make timing_repair`` and the antenna pass, copied from the
script unchanged, in a second run on its database, so the script has not
been run in one piece. A first attempt also stopped in the round's own
report, where ``sta::max_fanout_violation_count`` crashed (signal 11 in
``CheckFanouts``), and the report now counts slew and capacitance only.
DRC, LVS, routing, power, IR drop and the function checks were not run on
these databases.
