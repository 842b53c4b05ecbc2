``tm_token_bank`` keeps the bank as a signed 24.8 register, ``bank_value``.
It is 0 after reset. Each cycle it takes one of two updates:

==============  ============================================
``bank_debit``  next value
==============  ============================================
0               ``sat(bank_value + BANK_RATE)``
1               ``sat(bank_base + 2 * BANK_RATE)``
==============  ============================================

``sat`` limits the refill to ``+cap`` and the debit to ``+cap`` and
``-cap``, with ``cap = BANK_CAP << 8``. The refill has no floor, so a bank
left below ``-cap`` when ``BANK_CAP`` is lowered stays there until refills
or a debit bring it back.
``BANK_RATE`` is 8.8 bytes per cycle, so it adds to the 24.8 bank with no
shift.

``bank_base`` is the bank value that P2 registered two cycles earlier, less
the descriptor's length. The debit update replaces the two refills since then
with ``2 * BANK_RATE``, which is the same amount unless the bank was at its
cap in between. Only one descriptor can be in P3 per slot, so two debits
never meet.

The bank's whole bytes (``bank_value >>> 8``) are 24 bits signed. A
``BANK_CAP`` above 8,388,607 bytes is taken as 8,388,607, so that the bank
and its floor stay in that range. ``bank_base`` cannot go below
``-2^31`` (``-2^23`` whole bytes) and is limited there, which only affects a
bank within one frame length of its floor with a capacity near the limit.
