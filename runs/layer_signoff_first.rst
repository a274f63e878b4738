First whole sign-off run of the partition
=========================================

``signoff run signoff/pnt_layer.toml`` on the routed partition of run L4 (GDS, final
netlist and parasitics written by the back-end stages), with the bench of commit
181ec3b. Verdict ``SIGNOFF FAIL``.

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - lock, design, bench, coverage, mutants, size, equiv, rtl, structure, crossings
     - pass
   * - placement, macros, grid, routing, drc, lvs
     - pass
   * - corners, parasitics, clocks, sdc, constrained, exceptions
     - pass
   * - gatesim
     - fail, 22 items
   * - slack
     - fail: hold in capture
   * - electrical
     - fail: slew
   * - power, ir
     - error: the workload fails on the final netlist
   * - record
     - error: no ``runs/signoff.csv`` yet

The tool's lines:

.. code-block:: text

   synth/test=workload fail fails from seed2: %Error: pnt_in_join.sv:337: Assertion
     failed in pnt_top_tb.dut.u_in_join: symbol closed twice
   final/test=workload fail fails from seed1, seed2, seed3, ones: %Error: pnt_pool.sv:193:
     Assertion failed in pnt_top_tb.dut.u_pool.g_queue[3]: sum queue overflow on layer 3
   hold/capture/SS: -0.043018 ns (at least 0), scan_en to out_re[10]$_DFFE_PP_/SE;
     18 of 13689 endpoints miss, by 0.6507 ns in all
   slew/func/SS: 56 pins over; worst u_cordic.x_q[159]$_SDFF_PN0_/D 2.508 ns (at most 0.32)

Diagnosis
---------

The synthesized-netlist failures occur at 1 ns, in the first cycle: from a random start
the top's reset registers can read released before the synchronized reset reaches
them, and the join's design assertions then check random state. The final-netlist
failures occur in the shift phase that every run now ends with: the stitched chains of
the partition toggle its ``sum_valid`` register, and the pool's queue assertion fires.
The same phase checks that every ``scan_out`` reads 0 after a flush of zeros, which
holds for the RTL but not for chains of odd length, whose SDFH flops invert. Both are
faults of the checks, not of the netlist's function; the functional part of every run
passed before the shift phase. The power and IR checks need the workload run, so they
fail with it.

The capture-mode hold misses are ``scan_en`` to the SE pins of the output registers:
the flow repairs hold in the functional mode only, where ``scan_en`` is held at 0. The
slew misses (56 pins, up to 2.5 ns at the CORDIC's x registers) have not been read yet.

Next
----

Gate the RTL's design assertions so that they cannot judge state before a reset has
acted, hold ``rst_n`` low through the bench's shift phase, and make its ``scan_out``
check hold for any chain polarity while still failing on a stuck return bit; add the
capture mode's SDC to the hold repair; read the slew paths. Each item stands in
``signoff/pending`` with its figure.
