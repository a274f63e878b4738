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

.. list-table:: Survivors at pnt_top and why no test shows them
   :header-rows: 1

   * - Mutant
     - Reading
   * - ``pnt_delay_line.sv:18``, ``pnt_clock_mux.sv:19``, ``pnt_clock_and.sv:9``
     - A shift group's clock stops. In RTL the partitions have no chains, so the only effect at
       the ports is functional traffic stopping in shift, and a check for that would fail gate
       simulation of the stitched netlist. The scan shift simulation of the final netlists is to
       cover them; it has not run yet.
   * - ``pnt_in_stage.sv:125``
     - Moves the input credit threshold by one entry. No run fills more than seven of the eight
       FIFO entries (measured with a probe copy of the bench), so no beat is lost.
   * - ``pnt_in_join.sv:218``
     - The join's backlog update; ``long_short`` gives the same latencies with and without it.
       Not proved.
   * - ``pnt_pool.sv:407``
     - ``pred`` is written every cycle instead of once a symbol; it is read only after the
       last loop stage has written the right value. Not proved.
   * - ``pnt_residue_store.sv:146``
     - The modify event is forced on; the regression reads those registers only in a pilot's or
       symbol end's accumulation cycle, when they hold that event's values. Not proved.

At ``pnt_layer`` (27 of 30, 20 of 20) the survivors are the same credit threshold, the
symbol buffer's ``read_issued`` interlock, which is redundant because a symbol's first word
is always read about 31 cycles before its phase arrives, and the SRAM's enable hold-off in
shift, which no functional run can see.

On the frozen RTL (commit 18917b8, which lengthened the stagger steps and armed the top's
design checks after the first reset) ``signoff --only mutants`` drew the same mutants at both
levels and gave the same verdicts: pnt_top 26 of 30 with two proved equivalent and 17 of 20,
pnt_layer 27 of 30 and 20 of 20 in the partition's whole sign-off run L7.
