Bank writes as Yosys reads them
===============================

The first mutant run of ``pnt_top`` (``signoff run signoff/pnt_top.toml
--only lock,design,bench,mutants``, commit 6f73e35) stopped before any mutant:

.. code-block:: text

   ERROR mutants  with no mutant on, run test=workload of pnt_top_tb does not
   pass on the RTL as Yosys reads it: BENCH FAIL 202 error(s), first at:
   layer 0 segment 1 beat 7920

Beat 7920 is the first tone of the slot in which the second packet's bank
takes force. A side-by-side simulation of the RTL and of the netlist that
Yosys writes from it, comparing about 75 internal signals every cycle, first
differed when the parser wrote bank 1: every ``bank_*`` register of
``pnt_cfg_parser`` kept its old upper half.

Cause
-----

The parser wrote each bank through a part-select with a signal offset
(``bank_k0[11*target +: 11] <= ...``). read_slang turns this into a mask and
a read at a negative offset, and the written netlist holds a select that is
partly out of range. The language standard returns the in-range bits there,
and Icarus does, but Verilator 5.046 returns zero with a SELRANGE warning,
so in the mutant simulation bank 1 was never written.

Fix
---

Commit b5122cc writes each bank through fixed ranges in two branches. All
eleven bench runs pass on the RTL and on the Yosys reading, with no
difference in any compared signal. The mutant check then ran: 22 of 30
mutants caught over all modules (bar 26) and 16 of 20 in control logic (bar
14), so the first bar is still missed and stands in ``signoff/pending``.
