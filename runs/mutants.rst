Mutant runs
===========

After the bank-write fix (``yosys_bank_write.rst``) the top's mutant check caught 22 of 30
mutants over all modules (bar 26) and 16 of 20 in control logic. Three changes followed.

The bench gained a shift phase at the end of every run (``test_mode`` and ``scan_en`` raised
under the plan's protocol, ``scan_clk`` at 5 ns, every ``scan_out`` bit 0 after the flush), a
three-layer pooled slot in ``cfg_errors`` that reaches the pool's scale carries, and a
``stall`` run of 48 slots. These caught a stuck bit on the scan return path, a carry-save
bit of the pool's scale tree, and two clock-gate enables of the phase and slope queues that
are not power-only, because an entry reloaded every cycle shows once a newer phase arrives
while an older one waits. The check then read 25 of 30 and 17 of 20.

The equivalence prover could not run, because ``pnt_scan_retime`` declared its stages as
unpacked arrays written on several clocks, which Yosys keeps as a memory cell
(``Cannot find the model for subcircuit $mem_v2``). With packed vectors the prover runs:

.. code-block:: text

   pass all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   pass control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

On the frozen RTL (commit 18917b8, which lengthened the stagger steps and armed the top's
design checks after the first reset) ``signoff --only mutants`` drew the same mutants at both
levels and gave the same verdicts: pnt_top 26 of 30 with two proved equivalent and 17 of 20,
pnt_layer 27 of 30 and 20 of 20 in the partition's whole sign-off run L7.

Two survivors after the RTL mends
---------------------------------

After the mends of d8a0139 and 1bdb98f the draw changed. On the RTL of f532d96 the top's check
in CI read 24 of 30 with two proved equivalent, under the bar of 26, and 17 of 20 in control
logic. Four survivors were the known ones in the table further down. Two were new, both in
layer 0:

.. code-block:: text

   survivor 1 (all): rtl/pnt_residue_store.sv:130: u_layer0.reset_n stuck at 1 as the condition of 'written <= 9'd0;', in the logic of u_layer0.u_residue.written
   survivor 18 (all): rtl/pnt_clock_gate.sv:10: u_layer0.u_buffer.g_record[5].u_slope_gate.enable stuck at 1 at pin ENA of u_layer0.u_buffer.g_record[5].u_slope_gate.u_icg

The residue store counts the words written in the slot, ``written``, and a word at or above the
count reads as 0. The count clears at each slot's last tone and at reset (block specification,
Reference and mean phase). Without the reset, a reset in the middle of a slot leaves the count
stale. The first pilot symbol after it skips the SRAM read, so each of its words below the stale
count takes the read register's held word as its old value. No run showed it. The chained runs
reset after a slot end, where the count is already 0. The ``reset`` run resets after the slot's
first pilot symbol, when the count is 16, and its next bank has 12 pilots, so every word of a
symbol gets the same offset. The slope's weights 2i - (N-1) sum to zero, and the offset cancels.

Each of the symbol buffer's eight records keeps the slope of a waiting symbol. The phase queue
loads the next symbol's slope in the cycle after the symbol ahead starts and holds it until its
own start. With its gate always open, record 5 follows the regression's slope register, so it
goes wrong only when a later slope has arrived before the record is loaded and differs from it.
The acceptance rule holds each last tone until no more than 57 cycles of output are owed
(block specification, Acceptance rule), so a later slope reaches a stored record first only
when the symbols ahead are short and the decoder refuses most edges. We counted such loads with
a probe copy of the layer, which was not kept. In ``stall`` at seed 1, layer 0 loads a stored
slope 101 times and never after a differing later slope had arrived. Over all layers 34 of 907
loads had, all in layer 2, whose decoder the run holds low for 2,000 cycles. At seed 3 the run
holds layer 4, and 32 of 800 loads had, 29 in layer 4 and 3 in layer 6, none of them in layer 0.
Under the 50% random backpressure that follows the long stall, the decoder refuses too few edges
for the queue to grow that long. The slopes of 12-tone symbols also move a tone by little, since
2k minus the centre 2k0 + (N-1)s is at most 12 in size there.

We added two runs through the case generator, appended to the chained entry of both design
files:

``reset_residue``
   Runs like ``reset``, with three segments, but starts from the chain's reset, without gaps and
   with the decoders always ready. Its reset comes at a fixed point, 20 edges into symbol 3 of a
   slot under a bank of 8 pilots, when words 0 to 7 are written. The bank after the reset has 16
   pilots, so a stale count offsets words 0 to 7 only, which the weights do not cancel. The bench
   takes the point from the case's new ``reset_point.hex`` (Top-level testbench, section Runs). Outputs
   after the reset follow the model's rule for a reset. No bank is in force until a packet is
   accepted, and no word counts as written.

``slope_backlog``
   One-symbol slots of 12 tones on all eight layers, with the slope's sign turning from one symbol
   to the next, so that two symbols in a row differ in slope by at least 0.05 degrees a tone (the
   generator stops otherwise, and the case has 0.0975). From symbol 12 every decoder is high for 40
   edges and low for 80 (``ready.hex``). With the probe, layer 0 loads a stored slope 18 or 19 times
   for each record, and 7 to 12 of these come after a differing later slope, 12 of 19 for record 5.

We checked both on hand-made copies of ``rtl/``, with the mutation in layer 0 alone (a parameter
set on ``u_layer0``) and in every layer, built with Verilator 5.046 as the Top-level testbench
document shows, at seed 1 and ``+period_ns=0.8888``:

.. code-block:: text

   reset_residue, written's reset dropped in layer 0:
   ERROR cycle 1405: layer 0 segment 2 beat 0: expected re 2297 im 2104 tone 0 sym_last 0 slot_last 0, got re 3050 im 641 tone 0 sym_last 0 slot_last 0
   slope_backlog, record 5's slope gate open in layer 0:
   ERROR cycle 351: layer 0 segment 1 beat 156: expected re 5963 im -5990 tone 0 sym_last 0 slot_last 0, got re 6030 im -5917 tone 0 sym_last 0 slot_last 0

.. list-table::
   :header-rows: 1
   :widths: 22 24 27 27

   * - Run
     - RTL of f532d96
     - ``written`` kept through reset, layer 0
     - record 5's slope gate open, layer 0
   * - ``reset_residue``
     - BENCH PASS
     - BENCH FAIL, 201 errors, first at layer 0 segment 2 beat 0
     - BENCH PASS
   * - ``slope_backlog``
     - BENCH PASS
     - BENCH PASS
     - BENCH FAIL, 132 errors, first at layer 0 beat 156, in the first stop
   * - chain of nine
     - BENCH PASS
     - BENCH FAIL in ``reset_residue``
     - BENCH FAIL in ``slope_backlog``
   * - the other eleven entries
     - BENCH PASS
     - not run by hand
     - not run by hand

With the mutation in every layer the chain fails at the same beats. We also moved the reset point
of ``reset_residue`` in a scratch copy of the case, over symbols 0 to 6 of the mid slot and 1 to
120 edges. The mutation fails at 23 of the 24 points, and the one that passes comes 1 edge into
symbol 0, before the slot has written any word. ``slope_backlog`` also catches control mutant 100
(``pnt_phase_queue.sv:67``, entry 5 of layer 1's phase queue always loaded), which had survived.

The sign-off command, with ``--only mutants -j 3`` at the top and ``--only bench,mutants -j 3`` at
the partition, on the RTL of f532d96:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Before the two runs
     - After
   * - pnt_top, all modules
     - 24 of 30, 2 proved equivalent
     - 26 of 30, 2 proved equivalent (86.667%)
   * - pnt_top, control logic
     - 17 of 20
     - 18 of 20 (90%)
   * - pnt_layer, all modules
     - 27 of 30, 1 proved equivalent
     - 27 of 30, 1 proved equivalent (90%)
   * - pnt_layer, control logic
     - 20 of 20, 4 proved equivalent
     - 20 of 20, 4 proved equivalent
   * - pnt_layer, bench
     - 12 of 12 runs pass, 25.8 s of CPU in all, the chain 9.6 s
     - 12 of 12 runs pass, 25.4 s of CPU in all, the chain 10.1 s

Survivors at f532d96
--------------------

.. list-table:: Survivors at pnt_top and why no test shows them
   :header-rows: 1

   * - Mutant
     - Reading
   * - ``pnt_delay_line.sv:22``, ``pnt_clock_mux.sv:19``, ``pnt_clock_and.sv:9``
     - A shift group's clock stops. In RTL the partitions have no chains, so the only effect at
       the ports is functional traffic stopping in shift, and a check for that would fail gate
       simulation of the stitched netlist. The scan shift simulation of the stitched netlists
       covers this function. It passes through every chain of the partition's final netlist and,
       at FF delays, of the top's layout T14g, but has not been run with one of these mutants in.
   * - ``pnt_in_stage.sv:125``
     - Moves the input credit threshold by one entry. No run, the two new ones included, fills
       more than seven of the eight FIFO entries (measured with a probe copy of the layer), so the
       extra beat still fits and none is lost.
   * - ``pnt_pool.sv:422`` (control)
     - ``pred`` is written every cycle instead of once a symbol. It is read only after the last
       loop stage has written the right value. Not proved.
   * - ``pnt_residue_store.sv:177`` (control)
     - The modify event is forced on. The regression reads the registers that it loads only in a
       pilot's or a symbol end's accumulation cycle, when they hold that event's values. Not
       proved.

.. list-table:: Survivors at pnt_layer and why no test shows them
   :header-rows: 1

   * - Mutant
     - Reading
   * - ``pnt_in_stage.sv:145``
     - The same credit threshold, moved by one entry where ``in_ready`` is formed.
   * - ``pnt_symbol_buffer.sv:108``
     - The ``read_issued`` interlock is redundant, because a symbol's first word is always read
       about 31 cycles before its phase arrives.
   * - ``pnt_sram_256x64.sv:25``
     - The SRAM's enable hold-off in shift, which no functional run can see.

At e2755d0 and a5b054f
----------------------

With the pilot differences taken from the first pilot and the runs ``wide_slope`` and
``reset_slope`` in the chain, the sign-off command (``--only lock,design,bench,coverage,mutants
-j 7``) gives pnt_top 86.7% of all mutants and 90% of control mutants, and pnt_layer 90% and
100%, with the same survivors as the tables above. Coverage: pnt_top 99.4% of lines and 99.2% of
branches, pnt_layer 99.7% and 99.6%.

At ee4d63b
----------

With the trust rule of ee4d63b and the runs ``idle_slope`` and ``far_pilots`` in the chain, CI's
sign-off runs (``--only lock,design,bench,coverage,mutants``) give pnt_top 26 of 30 (2 more proved
equivalent) and 18 of 20 control mutants, and pnt_layer 27 of 30 (1 more proved equivalent) and 20
of 20, with the survivors of the tables above. Only their line numbers in ``pnt_in_stage.sv`` moved,
to 140 and 160. Run L15s drew the same partition mutants. Coverage: pnt_top 99.5% of lines and 99.2%
of branches, pnt_layer 99.7% and 99.6%.

What went unchecked
-------------------

The other eleven bench entries were not run by hand on the mutated copies. The sign-off command
ran them on its own mutants, and its draw is the same 30 as before. Gate-level simulation and the
coverage check were not run on the new runs. The probe counts of ``slope_backlog`` come from seed
1 alone, which is enough because neither new run has random gaps or backpressure. The CPU times
vary with the load on the machine, and the earlier figure comes from a more loaded one. The
readings of the two control survivors and of the symbol buffer's interlock are not proved.
