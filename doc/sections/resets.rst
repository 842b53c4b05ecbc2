Each domain has its own reset, asserted asynchronously and released through
a two-flop synchronizer (``tm_reset_sync``) of its own clock. In
``test_mode`` the synchronizers are bypassed, so scan drives every reset pin
from the port.

============  ==================  ============================================
port          synchronizer        resets
============  ==================  ============================================
rst_n         ``u_rst_sync``      every clk register that has a reset (time
                                  counter, table clear, FIFO pointers, merge,
                                  policer, token bank, shaper, register core)
cfg_rst_n     ``u_cfg_rst_sync``  ``tm_reg_port``: ``core_req``, ``reg_ack``,
                                  ``reg_rdata`` and the synchronizers of
                                  ``core_ack`` and ``core_busy``
============  ==================  ============================================

Entry registers, holding registers, capture registers and ``core_rdata``
have no reset.

Table clear
~~~~~~~~~~~

When the core reset is released, ``tm_table_clear`` (``u_clear``) raises
``clear_active`` for 512 cycles while ``clear_index`` counts from 0 to 511,
and each unit writes its reset word at that index (the calendar uses indexes
below 256). The clear's done flag rises 8 cycles after ``clear_active``
falls, 520 cycles after the release. Units may register ``clear_index``
ahead of their macro pins, so their last writes can land a cycle or two
after ``clear_active`` has fallen, and the margin keeps the first descriptor
and the first table access clear of them.

The done flag opens ``in_ready`` and lets the register core capture
requests. The time counter starts from 0 at the synchronized release and is
not held by the clear.

Core reset alone
~~~~~~~~~~~~~~~~

While ``rst_n`` is low, ``in_ready``, ``out_valid`` and ``drop_valid`` are 0.
Descriptors inside the block are lost without a report, the configuration
registers and counters take their reset values, and the tables are cleared
again after the release. The register side keeps running and still answers
the ID register.

A core request that the register side has raised is held without
``reg_ack``. The core's request synchronizer resets to 0, so a request level
that is still high after the release is seen as a new rising edge and is
captured once the clear is done. The holding registers keep their contents
through the core reset, so the capture finds the request intact. This also
covers a request that the core had captured, or even acknowledged, before
its acknowledge reached the register side. Such a request runs again after
the clear, which is harmless because the reset has undone the first run. A
table write runs again as a read, since the reset has also cleared the
TBL_DATA words that it would write.

Once the register side has seen the acknowledge, it has already dropped
``core_req``, so a core reset after that point cannot run the request a
second time. If the reset races the acknowledge through its synchronizer,
the register side either takes the acknowledge or runs the request again
after the clear. Both are consistent, and ``core_rdata`` has no reset, so the
read data that it copies are stable either way.

Register-side reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

While ``cfg_rst_n`` is low, ``reg_ack`` and ``reg_rdata`` are 0 and
``core_req`` is 0. The core keeps its configuration, its counters and its
traffic. A request that the core has captured runs to the end (a write takes
effect) and its acknowledge is dropped unseen. ``core_busy`` stays high from
the capture until the core sees its request low and has dropped its
acknowledge.

The register side's busy synchronizer resets to 1, so after the release it
first waits to see ``core_busy`` and ``core_ack`` low before it starts a
request. A request level that was already inside the core's synchronizer
when the reset came may still be captured, within three clk cycles (36 ns). The
register side first samples ``core_busy`` at least two cfg_clk cycles
(80 ns) after the reset was asserted, so it sees that capture as busy. The holding registers have no
reset, so such a capture still finds the old request's fields.

After the release a ``reg_req`` that is high is taken as a new request, even
if the master raised it before the reset.

Failure cases
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - case
     - what prevents it
   * - A request is held through the clear, the register side is reset and
       the master writes. The old request's acknowledge completes the write.
     - The busy synchronizer resets to 1, and no request starts until busy and
       acknowledge are seen low, so the old request has finished first.
   * - The core is reset after the acknowledge while ``reg_req`` is still
       high, and the request runs again after the clear.
     - ``core_req`` falls at the acknowledge, so the core sees no new rising
       edge after its reset.
   * - The register side is reset while the core runs a request, and a new
       request overwrites the holding registers under it.
     - The core finishes the request from its capture registers, and the
       register side waits for busy low before loading them again.
   * - A request reaches a core in reset or clearing.
     - The core captures only after the clear, and the register side holds
       ``reg_ack`` until then.
