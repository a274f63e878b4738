Loop latency counted from the ports
===================================

The first full bench run on the integrated RTL (commit 52cc1e4, ``ROT_WIDTH``
14) passed ten of eleven runs. ``long_short`` failed:

.. code-block:: text

   +test=long_short: BENCH FAIL 2 error(s), first at: input symbol 3 (24 tones,
   layers 11111111): loop latency 1609 cycles, limit 64

Cause
-----

The partition applied its acceptance rule at the head of its input FIFO. The
top delivers beats on credit and the partition must take every beat it is
given, so the 24-tone symbol's last tone, already handed over by the
detector, waited in the FIFO until the 1,584-tone symbol ahead of it had
drained. The bench counts from the ``det_`` handshake, as the requirements
count from the tone entering the block, so the wait counted in full. The
12-tone symbol after the 40-tone slot measured 83 cycles for the same
reason.

Fix
---

The join now keeps a copy of each layer's output backlog and, with the tone
count T of the bank in force, holds a symbol at its first tone while its last
tone is still outside the block (``doc/plan.rst``, "Guard at the join"). The
partition's own limit moved from 56 to 60, where it no longer binds while the
decoders are ready (counted with a probe copy of the bench in every run).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (52cc1e4)
     - After (6f73e35)
   * - long_short worst symbol
     - 1,609 cycles
     - 62 cycles
   * - workload ``loop_latency_cycles``
     - 49
     - 49
   * - workload ``tones_per_cycle``
     - 7.985
     - 7.984
   * - ``pnt_in_join`` cells (delay mapping)
     - 1,894
     - 4,840

A copy of the RTL at ``ROT_WIDTH`` 18, with cases generated for 18, reached
exactly 64 cycles in ``long_short``, so the bound is tight at the widest
rotator. Symbols whose length differs from the bank's T are derotated
correctly but are outside the latency guarantee. A single shared backlog
would cost about 800 cells instead of 2,950 and is exact while every decoder
is ready; it was not adopted in this run.
