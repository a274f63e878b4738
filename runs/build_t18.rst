New layout of the pilot differences from the first pilot (runs L10 and T18)
===========================================================================

Commit e2755d0 takes each symbol's pilot differences from its own first pilot, unwrapped from
pilot to pilot in 17 bits, in place of the re-anchor of d8a0139 (block specification, Reference
and mean phase; bench runs in ``runs/bench_mends.rst``). The residue words grow to 21 bits and the
``sum_`` message no longer needs its own copy of the reference. Both levels' netlists change, so
the partition (run L10) and the top (run T18) are built again from synthesis with the flow of
run T17, at 8 threads each. Run T17's top database was set aside, uncommitted, with its third ECO
round not run.

Partition, run L10
------------------

.. code-block:: text

   synth 73 s (47,796 cells, 5,686 um2 before the scan swap; L9 47,045 and 5,592)
   die 134.784 x 143.640 um (19,360 um2, core 19,215 um2), 915 taps
   floorplan 11 s, pdn 3 s, place 307 s, cts 370 s, grt 257 s, route 3,249 s, eco 63 s,
   finish 166 s, views 68, 51 and 53 s, each corner in a session of its own

   stage   cells    SS setup WNS   FF hold WNS   utilization
   place   47,796    +22.1 ps      -11.7 ps (ideal clocks)
   cts     56,523     -2.6 ps      +18.9 ps      54.1%
   grt     56,679     -0.4 ps      +20.0 ps      54.2%
   route   56,679     +7.9 ps      +15.4 ps      54.2%, 0 router violations
   eco     56,679     +4.4 ps      +15.4 ps      no repair, no slew pin

The worst setup path at the route stage is the port budget from ``out_ready`` to the output
registers, as on run L9, not the new difference logic. The die grew 0.86 um in x and 1.08 um
in y within the outline's 19,600 um2. The top's plan keeps its 647.136 x 323.280 um die, so the
east edge strip narrows to 9.98 um and the north strip to 6.0 um.

Top, run T18
------------

.. code-block:: text

   synth 52 s (30,366 cells), floorplan 16 s, pdn 9 s, place 633 s
   place    34,734 cells (T17: 34,726); setup WNS -42.2 ps, TNS -207.7 ps (ideal clocks;
            T17 -26.0 ps); hold -1.6 ps

The tree stage waits for the routed partition's views, so it started after L10's finish.

.. code-block:: text

   cts      491 s; 5,648 hold buffers (T17: 3,400); 42,347 cells
            SS setup WNS -33.1 ps, TNS -513.6 ps; FF hold +8.1 ps (T17: -35.5 ps, +6.3 ps)
   grt      1,207 s (T17: 2,144 s); no overflow, 718,925 um (T17: 724,688 um)
   after    42,620 cells (L 82.0%, R 13.6%, SL 4.4%), 77.2% utilization
            SS setup WNS +25.2 ps, TNS 0; SS hold +1.5 ps; FF hold +3.6 ps
            (T17: -113.3 ps on one endpoint over a detoured net)

Every endpoint meets setup after the global route's repair, so the detailed route was started
on this database (``make build/pnt_top/route.odb``, 8 threads, cores 0 to 7). It ran 2 h 35 min.
Violations after its passes: 27,623, 8,561, 6,603, 977, 269, 137, 80, 74, then 60 markers
written (T17: 29,510, 9,928, 7,682, 1,322, 543, 253, 132, 98, then 80). The stage stops with an
error when markers remain, so make counts it failed; the database and its extraction are saved.

.. code-block:: text

   route    42,620 cells; SS setup WNS -27.3 ps, TNS -89.9 ps; FF hold WNS -10.8 ps,
            TNS -104.4 ps; 60 router markers (T17: -171.4 ps, -7.5 ps, 80 markers)

The worst setup path starts at the ``rst_n`` input and ends at the reset synchronizer's first
flop. The markers lie in two spots. 35 are in the centre bay's west mouth, x 282.1 to 291.9 um
and y 149.6 to 173.5 um, between ``u_layer1``'s and ``u_layer5``'s corners, where T17's markers
lay too. 23 are at the east die edge, x 646.9 to 647.0 um and y 152.3 to 170.6 um, where the
spine's east end meets the edge strip, which the larger partition narrowed from 13.4 to
9.98 um. The paths and markers have not been read further. The post-route ECO rounds, the
finish stage and the top's sign-off have not run on T18.


Partition sign-off, run L10s
----------------------------

``signoff run signoff/pnt_layer.toml --record -j 6 --out build/signoff/pnt_layer`` on cores 8 to
14, beside the top's tree stage, took 30 min and fails on one check:

.. code-block:: text

   PASS  lock, design, size, structure, placement, grid, lvs, equiv, crossings, electrical,
         parasitics, slack, corners, macros, bench, routing, coverage, power, exceptions,
         clocks, constrained, sdc, ir, drc, gatesim (24 of 24), mutants
   FAIL  rtl   4 of 6 items passed
         registers: 440 of 4526 registers' next states differ from the RTL: acc_count[0], ...
         macros: 1 of 375 macro inputs differ from the RTL: u_residue.u_sram.u_macro/ce_in
         note: 43 registers of the RTL have no partner: u_regress.ending[3], u_regress.ending[2],
               acc_pilot_symbols[2], ...
         note: 6 registers of the final netlist have no partner: acc_pilot_symbols[0], ...,
               u_residue.modify_bank and 1 more
   figures: setup +4.6 ps (func, SS; out_ready to the output registers), hold +15.4 ps (FF),
            power 23.394 mW, IR 0.161%, 0 DRC violations, 56,679 cells, 54.2% utilization
   SIGNOFF FAIL pnt_layer (not signed off): 27 passed; failed: rtl

Of the points that the check could not prove, 117 "differ" and 323 are unmatched. The ones
that differ are the residue store's control registers (its pilot, symbol-end, slot and bank
delay lines, the words-written count, the pilot index) and the constants that its gated clock
loads (``acc_count``, ``acc_recip_count``, ``acc_slope_gain``, ``acc_slope_shift``). The
unmatched ones are the regression's datapath registers on its gated clocks. The RTL's pilot
delay line has no partner from stage 2 on: the synthesis merges it with the CORDIC's valid
pipeline, and its other delay lines, declared ``[1:12]``, come out of synthesis named from the
other end (the register named ``bank_line[11]`` takes ``tone_bank``). The synthesis of run L9's
RTL (commit 396de0c), made again with the same script, names and merges these registers in the
same way, and run L9s passed the check. The equivalence of the final netlist with the
synthesized one passes, and so does gate simulation of both netlists on every bench run, so
nothing here reads as a functional difference, but that is not the check's verdict. The check
stays failed and is listed in ``signoff/pending`` (``pnt_layer:rtl``).

To find the RTL change behind it, the check was run alone (``--only rtl``) on the netlists of
five scratch syntheses, each taken to its floorplan with the flow's own scripts and that
database given as the final one (about 4 min of check each):

.. list-table::
   :header-rows: 1

   * - RTL
     - ``rtl``
   * - 396de0c (run L9's)
     - PASS, 6 of 6
   * - e2755d0 (run L10's)
     - FAIL, 4 of 6, the same points as L10s
   * - e2755d0 without the first-pilot assertion and its counter
     - FAIL
   * - e2755d0 with the ``sum_`` message's old copy of the reference
     - FAIL
   * - e2755d0 with ``d`` and ``first_angle`` loaded at every tick of the pilot clock, without
       their ``angle_valid`` enable (a trial only: it breaks the function)
     - PASS
   * - e2755d0 with ``d`` and ``first_angle`` on a clock gate of their own, enabled by
       ``angle_valid``, in place of the enable on the pilot clock
     - PASS

So the check fails as soon as the two registers of the new difference logic carry a data
enable on the gated pilot clock, although the points it cannot prove lie elsewhere, in the
residue store and the regression's sums. The last variant passes the top-level bench (every
entry, Verilator) but fails the regression's unit bench in its first 28 outputs of ``d``, after
its first pilot, with the right outputs from then on. That was not looked into, and the variant
was not committed; the current RTL keeps the enable. A change of the RTL here means a new
layout of both levels.

``--record`` wrote L10s's figures to ``runs/signoff.csv`` in place of L9s's, although the run
failed.
