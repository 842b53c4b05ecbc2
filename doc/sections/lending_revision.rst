The lending revision is a second revision of the block with a stricter
lending rule for chosen classes. The base revision ships without it, and
both are delivered. The revision is made as an ECO on the base's final
database: the base RTL stays frozen, and the change is a patch
(``eco/lending_rule.patch``) that ``make eco-rtl`` applies to a copy in
``build/eco/rtl``. Everything in the other sections holds for both
revisions except where this section says otherwise.

Rule
~~~~

In the base, a flow lends while the bank lies above its class's threshold
(see `Token bank`_ and the interface document's policing rules). In the
revision, each class has a strict bit in LEND_CTRL. A descriptor of a class
whose bit is set lends only while the bank, less the descriptor's own
length, stays above the class's threshold:

================  ==========================================
strict bit        the flow may lend when
================  ==========================================
0 (base rule)     ``BANK > THR[class]``
1 (strict rule)   ``BANK - L > THR[class]``
================  ==========================================

``BANK`` is the bank's whole bytes (``bank_value >>> 8``), taken three
cycles after the arrival time as in the base, ``L`` is the descriptor's
length in bytes and ``THR`` the signed class threshold. Both sides are
signed, so the bank less the length may be negative. Only the lending
decision changes. Refill, marking, the bank debit and every port stay as in
the base.

A refresh carries no length, so it always uses the bank itself, whatever
the bits. With length 0 the two rules agree, so this only keeps the
refresh away from a length that it does not have.

Example
~~~~~~~

Class 1 has ``THR1`` = 1000 bytes, and the bank stands at 1024.5 bytes when
a class-1 flow's descriptor reaches P2. Its committed tokens are short of
its length, so the descriptor is green only if the flow lends.

==========  ====================  =================  =================
length      bank less length      strict bit 0       strict bit 1
==========  ====================  =================  =================
48 bytes    1024 - 48 = 976       lends, green       no lending, red
25 bytes    1024 - 25 = 999       lends, green       no lending, red
24 bytes    1024 - 24 = 1000      lends, green       no lending, red
23 bytes    1024 - 23 = 1001      lends, green       lends, green
==========  ====================  =================  =================

The half byte of the bank is dropped before the compare, as in the base. A
class-1 descriptor of 23 bytes therefore lends and one of 24 bytes does not.
A class-0 descriptor of 48 bytes at the same moment, with its bit clear and
``THR0`` = 1000, lends by the base rule.

With the strict bit, a flow lends only if the bank would still be above the
threshold after its own frame's debit, so a low-priority class gives way to
higher ones before its frames draw the bank down to its threshold.

Register
~~~~~~~~

==========  =========  ======  =====  ================================================
address     register   bits    reset  function
==========  =========  ======  =====  ================================================
0x00C       LEND_CTRL  [3:0]   0      bit c is the strict bit of class c
0x00C       LEND_CTRL  [31:4]  0      reserved, reads 0, writes ignored
==========  =========  ======  =====  ================================================

In the base revision LEND_CTRL has no storage: it reads 0 and ignores
writes. In the revision the four bits are core registers on clk, and either
reset clears them. They are the only core registers that the register-side
reset touches. The rest of the configuration, the counters, the tables and
the traffic are kept through ``cfg_rst_n`` as in the base (see `Resets and
the table clear`_).

=====================  ==================================  ==============================
reset                  LEND_CTRL                           rest of the core
=====================  ==================================  ==============================
``rst_n`` alone        cleared at once, asynchronously     cleared, tables cleared again
``cfg_rst_n`` alone    cleared at a clk edge 2 to 4        kept, traffic goes on
                       cycles after the fall
=====================  ==================================  ==============================

A write takes effect at the clk edge at which the core decodes it, and all
four bits change at that edge. A descriptor uses the bits that hold in its
P3 cycle, so descriptors whose P3 cycle follows the edge use the new bits
and earlier ones the old. Since the register port is asynchronous to clk,
the first descriptor to see a write is not fixed. Each descriptor sees
either the old bits or the new ones, never a mix, and once a descriptor has
seen the new bits every later one does. The write needs no idle time and
loses no tokens.

Resets of LEND_CTRL
~~~~~~~~~~~~~~~~~~~

The core reset clears the bits through their asynchronous reset, as it
clears the rest of the configuration. Every descriptor inside the block is
lost in a core reset, so none is marked while the bits change.

The register-side reset is asynchronous to clk, and the bits feed the
lending compare in P3 directly, so it must not reach their reset pins.
Instead, a two-flop synchronizer on clk (``u_reg_core.u_cfg_reset_sync``, a
``tm_sync`` that the core reset sets to 1) takes ``cfg_rst_n`` as data, and
while its output is 0 the bits are cleared at every clk edge, ahead of any
write. The bits therefore change only at clk edges, like every other
configuration register, and a descriptor in P3 sees either the old bits or
0 for its whole cycle. The bits' only asynchronous reset is the core reset,
which resets P3 as well.

=======================  ====================================================
clk edge after the fall  event
=======================  ====================================================
1                        the synchronizer's first stage takes the low level
2                        the synchronizer's output falls
3                        LEND_CTRL is cleared
=======================  ====================================================

If ``cfg_rst_n`` falls within the first stage's setup time before edge 1,
the first stage may take the low level only at edge 2, and every later
event comes one edge later. The bits are therefore cleared 2 to 4 clk
cycles (24.2 to 48.5 ns) after the fall. Descriptors whose P3 cycle begins
at or after the clearing edge use the base rule, and a read of LEND_CTRL in
the first cycle after the reset returns 0. The clear is repeated at every
edge up to the second or third clk edge after ``cfg_rst_n`` rises. A class
whose bit was set lends by the base rule until its bit is written again.
With every bit already clear the reset changes nothing in the traffic.

The clear is certain only if ``cfg_rst_n`` is still low at edge 2, so that
the first stage takes the low level cleanly at one of the first two edges.
A pulse of at least 30 ns (two clk cycles and a margin for the first
stage's setup and hold times) always meets this. A shorter pulse can be
missed, and LEND_CTRL then keeps its value although the register side was
reset. In either case all four bits change together at one edge, or not at
all.

A LEND_CTRL write that meets a register-side reset of at least 30 ns never
survives it. A write that the core decodes before the clear is undone by
it. The core can still capture a request up to three clk cycles after the
fall (see `Register-side reset alone`_) and decodes it in the next cycle,
so the latest such write lands at edge 4 after the fall. The synchronizer's
output is still 0 at that edge, because the first stage was low at edge 2,
and the clear takes precedence over the write. LEND_CTRL therefore reads 0
after such a reset, whatever write it met, and the master writes it again
to restore the rule. A new request cannot reach the core before the clear
has ended, since the register side's own reset synchronizer and the core's
request synchronizer take longer. After a shorter pulse a racing write can
land after the clear, so LEND_CTRL may hold its old value, 0 or the value
written, and the master reads it back to know which.

With every bit clear
~~~~~~~~~~~~~~~~~~~~

With LEND_CTRL at 0 (its reset value) the revision behaves exactly as the
base. Every descriptor compares the bank itself, the select in P3 passes the
same register that the base compares, and nothing else in the datapath
differs. The only visible difference is that LEND_CTRL keeps what is written
to bits 3:0 and reads it back.

Implementation
~~~~~~~~~~~~~~

P2 already registers both the bank (``p2_bank``) and the bank less the
length (``bank_base``, the register that the base debits from). The
revision adds a select in front of the existing compare in P3:

==========================  ===============================================
module                      change
==========================  ===============================================
``tm_reg_core``             four flip-flops with an enable (no clock gate),
                            decode of 0x00C, the read of bits 3:0, and a
                            ``tm_sync`` of ``cfg_rst_n`` whose output clears
                            the bits at a clk edge
``tm_policer``              picks the strict bit by the class of the
                            descriptor in P3
``tm_bucket_update``        selects the bank or the bank less the length as
                            the compare's operand, the bank for a refresh
``orontes_tm``              wires the four bits from the register core to
                            the policer, and ``cfg_rst_n`` to the register
                            core
==========================  ===============================================

The select's inputs are registers, so it adds one multiplexer level ahead
of the compare's adder tree and none after it. The patch adds 38 lines,
not counting blank ones, and changes one. The six new flip-flops are the
only new clock sinks:

=================================================  ==========================
synthesized name                                   function
=================================================  ==========================
``u_reg_core.lend_strict[N]$_DFFE_PN0P_``          LEND_CTRL bit N, N = 0..3
``u_reg_core.u_cfg_reset_sync.stage1$_DFF_PN1_``   first stage, ``cfg_rst_n``
                                                   on clk
``u_reg_core.u_cfg_reset_sync.q$_DFF_PN1_``        second stage, the clear
=================================================  ==========================

The physical change is bounded by the specification at 250 cells added or
moved, new flip-flops included.

The added logic is small. Synthesized alone with the flow's Yosys and the
kit's typical library, the select takes 26 cells (24 two-input
multiplexers, one four-input multiplexer for the class's bit and one gate
for the refresh), and the register core grows from 2,027 to 2,055 cells,
six of them the new flip-flops. A flat resynthesis of the whole revision
(``make eco-synth``) gives 42,531 standard cells against the base's 42,445,
and 5,399 flip-flops against 5,393, but ABC restructures the whole flat
netlist there, so that difference of 86 cells is not the size of the ECO.
These are synthesis figures, and the ECO's own count on the layout is still
to be made.

Timed at ss_100C_1v60 on the two synthesized netlists, with ideal clocks
and no wires, the new paths have ample slack:

===============================================  ==========  ==========
setup path                                       base        revision
===============================================  ==========  ==========
into the result register (P3)                    3.82 ns     3.79 ns
into the committed bucket of the result          4.01 ns     3.87 ns
synchronizer output to the LEND_CTRL flops       --          9.58 ns
``cfg_rst_n`` to the first stage (12 ns budget)  --          11.77 ns
===============================================  ==========  ==========

The last path is held by the SDC's maximum delay of 12 ns from the reset
ports, which now also covers the first stage's data input.

Verification
~~~~~~~~~~~~

The revision's bench is the base bench built with the define
``LENDING_RULE``, which adds the runs below (``tb/eco_runs.svh``, cases
from ``eco/lending_cases.py``). The revision runs every base run unchanged,
except that its smoke run finds the four bits where the base finds a
reserved field.

================  ===========================================================
run               what it checks
================  ===========================================================
``eco_smoke``     the base smoke run; LEND_CTRL keeps bits 3:0 and is cleared
                  again before the traffic
``eco_lending``   LEND_CTRL's reset value and width; each class's bit set
                  alone, all clear and all set, with the bank less length
                  exactly at the threshold for every class, and one byte above
                  and below it for the strict class; a negative threshold
                  with the bank less length negative; a refresh that lends by
                  the bank while the merge register holds a class-3
                  descriptor whose length would stop it. Then class 1's bit
                  set and cleared during traffic: one clean change to red and
                  one back to green, while a class-2 flow stays green
``eco_reset``     a register-side reset alone in mid-traffic clears class
                  2's bit (LEND_CTRL read in the first cycle after it), and
                  the class-2 flow turns from red to green within two
                  descriptors of the expected point while a class-0 flow
                  stays green; a register-side reset at five points of a
                  LEND_CTRL write leaves 0; a core reset alone clears the bits
                  (read held through the clear), after which the base rule
                  holds until the bit is set again
================  ===========================================================

In each trial of ``eco_lending`` the bank is refilled faster than any debit
and so stands at BANK_CAP at every P2 register, and the flow's committed
bucket (64 bytes, refilled by lending alone) is emptied by a first
descriptor and refilled, or not, for a second one a slot later. The
second descriptor is green exactly when the flow may lend.

Every run of the revision passes on its RTL (``signoff run
signoff/orontes_tm.toml -D variant=eco --only lock,design,bench``), and the
workload gives 41.09 M descriptors per second accepted and 41.10 M released,
the same as the base, with every bit clear. The base RTL fails all three
new runs. Each fault below was put by hand into a copy of the revision's
RTL, and the revision's three runs were run on it:

===========================================================  ==========================
fault                                                        failing run
===========================================================  ==========================
no clear from the register-side reset                        ``eco_reset``, LEND_CTRL
                                                             reads 4 after the reset
no core reset on the bits                                    ``eco_reset``, LEND_CTRL
                                                             reads 4 after the core
                                                             reset
the strict rule applied to a refresh                         ``eco_lending``
the strict bit taken from the next class                     ``eco_lending`` and
                                                             ``eco_reset``
a bank less length equal to the threshold taken as lending   ``eco_lending``
a LEND_CTRL write taking precedence over the clear           none
===========================================================  ==========================

The last fault is not seen, and cannot be with zero-delay RTL. The
precedence matters only when a racing write lands at the last edge of the
clear. With a pulse of 30 ns or more that needs the core's request
synchronizer to resolve late at the fall and the pulse to end before edge 3,
and the bench models no such late resolution. ``eco_reset`` with the flow's color change expected at any other
descriptor fails its sequence check.
