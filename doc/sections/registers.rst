The register port is split between two modules. ``tm_reg_port``
(``u_reg_port``) runs on cfg_clk, answers the master and answers the ID
register itself. ``tm_reg_core`` (``u_reg_core``) runs on clk, holds every
other register and runs the table accesses. The two sides exchange three
levels, each through a two-flop synchronizer (``tm_sync``) in the receiving
domain, and two groups of held data that are read only while a synchronized
level says they are stable.

=============  ===========  =====================================================
signal         source       meaning
=============  ===========  =====================================================
core_req       reg port     request level, synchronized into clk
core_we        reg port     holding register, write flag (no reset)
core_addr      reg port     holding register, address (no reset)
core_wdata     reg port     holding register, write data (no reset)
core_ack       reg core     acknowledge level, synchronized into cfg_clk
core_busy      reg core     the core holds a request, synchronized into cfg_clk
core_rdata     reg core     read data, valid while core_ack is 1 (no reset)
=============  ===========  =====================================================

The held data go straight from their source register into the receiving
register, whose enable comes from the synchronized level. Their paths carry a
maximum delay of 12 ns, which is less than the two clock edges that the
qualifying level needs to pass its synchronizer.

Handshake
~~~~~~~~~

A core access runs as follows:

#. The master raises ``reg_req``.
#. The register side waits until its synchronized ``core_busy`` and
   ``core_ack`` are both 0. It then loads the holding registers from
   ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises ``core_req`` at the
   same edge.
#. The core sees the synchronized request high while it is idle and the
   table clear is done. It captures the holding registers and raises
   ``core_busy`` at that edge.
#. In the next cycle the core decodes the captured address, does the read or
   write and loads ``core_rdata`` (0 for a write). It raises ``core_ack`` at
   the same edge, or after the unit's done pulse for a write to TBL_CMD.
#. The register side sees the synchronized acknowledge. At one edge it copies
   ``core_rdata`` into ``reg_rdata``, raises ``reg_ack`` and drops
   ``core_req``.
#. The core sees the synchronized request low and drops ``core_ack`` and
   ``core_busy`` together.
#. The master drops ``reg_req``, and the register side drops ``reg_ack`` at
   the next edge.

Steps 6 and 7 overlap. A request to address 0 skips steps 2 to 6. The
register side loads the ID into ``reg_rdata`` and raises ``reg_ack`` at the
first edge that sees ``reg_req``, whatever the core is doing. A write to
address 0 is acknowledged and does nothing.

``core_req`` falls at the acknowledge (step 5) and not when the master lets
go of ``reg_req``. A request therefore exists in the clk domain only until
it has been answered once, and a core reset after step 5 cannot run it
again. The register side starts nothing while ``core_busy`` or ``core_ack``
is seen high, so the core holds at most one request and an acknowledge is
always the answer to the request that the register side is waiting for.

A core register access raises ``reg_ack`` three or four cfg_clk cycles
after the first edge that sees ``reg_req``, depending on the phase between
the clocks. The next core request can start at the third cfg_clk edge after
``reg_req`` falls. A table access adds the unit's own time, and a request
held by a core reset waits for the end of the clear.

Register core
~~~~~~~~~~~~~

The capture registers and ``core_rdata`` sit on clock gates that open only
at a capture and at the decode cycle. Configuration registers (BANK_RATE,
BANK_CAP, CLASS_THR0 to CLASS_THR3, TBL_CMD) and the four TBL_DATA words
have a clock gate each, opened by their write. CAL_SHIFT is three flip-flops
with an enable that includes ``cal_empty``, sampled in the decode cycle.
LEND_CTRL has no storage in the base revision and reads 0. In the lending
revision its bits 3:0 are four flip-flops with an enable, like CAL_SHIFT.
The core reset clears them asynchronously. The register-side reset clears
them at a clk edge, after a ``tm_sync`` of ``cfg_rst_n`` on clk (see
`Lending revision`_).

The eight event counters each add one on their event pulse. They are
32 bits, wrap, and are cleared only by the core reset. BANK shows
``bank_value`` in whole bytes, that is bits 31:8 sign-extended to 32 bits.
STATUS bit 0 is the clear's done flag. Since the core captures no request
before the clear has finished, a read of STATUS always finds it set.

Table access
~~~~~~~~~~~~

A write to TBL_CMD stores the command in the decode cycle and pulses
``tbl_req`` in the cycle after. ``tbl_write``, ``tbl_table`` and
``tbl_index`` come from TBL_CMD and ``tbl_wdata`` from TBL_DATA3 to
TBL_DATA0, so they hold until the done pulse without further logic (no
other register access can start meanwhile). The policer answers table 0 and
the shaper tables 1 to 4, each with one done pulse. For tables 5 to 7 no
``tbl_req`` is sent and the core makes its own done pulse in that cycle.
A table write captured in the first cycle after the clear has waited
through a core reset, which cleared TBL_DATA, so it is stored as a read.

At the done pulse of a read, all four TBL_DATA words are loaded. Table 0
gives the policer's 128 bits, tables 1 to 4 give the shaper's 32 bits in
TBL_DATA0 with the other words 0, and tables 5 to 7 give 0. A write leaves
TBL_DATA unchanged. ``core_ack`` rises at the edge of the done pulse.

==========================  =========================================
clk cycle after capture     event
==========================  =========================================
1                           decode, TBL_CMD written, ``core_rdata`` = 0
2                           ``tbl_req``
2 + n                       unit's done pulse, TBL_DATA loaded for a read
3 + n                       ``core_ack`` = 1
==========================  =========================================
