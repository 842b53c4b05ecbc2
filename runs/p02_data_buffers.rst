Power 2: release 1.0's repair buffers and the nets they drive
=============================================================

Release 1.0's power report gives 13.7 mW to data buffers
(``p01_power_breakdown.rst``). This reading asked which nets the placement
repair buffered, how much of their power a shorter placement could take
off, and whether that belongs in release 1.1.

How it was read
---------------

From every placement repair buffer (``place*``) of release 1.0's final
database, the buffer tree was followed back through repair buffers to the
first real driver and forward to the real sinks: 4,330 trees that hold all
6,058 ``place*`` cells. Each tree's power is the ``total_w`` of its repair
buffers in sign-off's power table plus the switching of the driver's own
segment, from the sign-off extraction's wire capacitance and the Liberty
pin capacitances with the workload's toggle rate (0.5 C V\ :sup:`2` f; on
one net this gave 6.05 nW against the table's 6.11 nW). Positions were
read from the global placement, the placement and the final database with
OpenROAD's Python interface; these one-off scripts are not in the
repository.

=============================================================  =======
part of the trees                                              mW
=============================================================  =======
``place*`` buffers                                             8.714
other repair buffers in the trees (mostly wire repair)         3.372
switching of the drivers' own segments                         1.300
total                                                          13.386
=============================================================  =======

Length decides it. The 256 trees whose farthest sink lies 1 mm or more
from the driver carry 6.43 mW, and the 1,836 trees under 100 um carry
0.68 mW. Those lengths are set at global placement: the distances there
are within a few micrometres of the final ones for nearly every large
tree.

What placement could change
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 8 8 24 20

   * - group
     - trees
     - mW
     - length
     - placement could save (mW)
   * - ``slot_end`` (``now[0]``) and its inverse, 3,273 sinks over both clusters
     - 2
     - 2.97
     - up to 2.0 mm
     - about 0.15
   * - shaper nets between the upper and lower channels, routed round through the middle channel
     - 56
     - 1.51
     - 714 um, routed 2.6 times the spanning tree
     - 0.3 to 0.8
   * - desc_mem0 read data to the free list
     - 9
     - 0.89
     - 1.35 mm
     - 0.2 to 0.25
   * - merge logic to ``merge_next_flow`` flops placed at the policer's east end
     - 24
     - 0.60
     - 1.24 mm
     - about 0.4
   * - policer address and control, from the channel's east end to the west macros' pins
     - 13
     - 0.56
     - 1.48 mm
     - none (the west macros' pin edges)

The ``slot_end`` broadcast is inherent: split by region its sinks still
need as much wire. The merge nets are long on the wrong side of their
flops: the merge logic at x 245 to 370 um toggles at 45 M/s on average
and the ``merge_next_flow`` flops, placed 0.8 to 1.2 mm east, at 7 M/s, so
fixing those nine flops beside the merge register would carry the slow
signal over the distance instead. The crossing nets of the shaper would
need its units' cells kept on one side of the row, where the middle
channel and the column slot between the shaper macros are already full.

Decision
--------

About 1 mW, and at most about 2 mW, could come from placement, each
change with a timing and congestion risk at the policer channel's east
mouth and in the middle channel. The SRAM port clocks and the clock tree
give release 1.1 its saving, so these placement changes are not in it.
Two findings outside placement are listed for later: the inverted copy of
``slot_end`` is a second chip-wide tree of 1.41 mW, and the policer's and
desc_mem1's write masks toggle in every cycle on 1.2 to 2.4 mm of wire
(0.29 mW) where a mask held between writes would stay quiet.

Not checked: timing and congestion of any of these changes, which were
estimated and not run.
