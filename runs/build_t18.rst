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
