Post-route ECO of the top
=========================

Run T10e is the ECO stage of commit 29b8eda (with ``repair_design`` added in the same round)
on T10's routed database: 7 router markers, -83.4 ps of setup at SS and -2.7 ps of hold at FF
on the route stage's extraction.

Before its detailed route the round read:

.. code-block:: text

   slew swaps        248 pins over the slew limit, 195 after two rounds of SLVT swaps
   scan_en tree      91 repeaters removed (deepest SE pin 24 repeaters down); 257 leaves,
                     40 branches, 6 top buffers and 25 repeaters on long loads, deepest 9 down
   stagger chain     3 hops of 43 to 99 um, 4 repeaters
   repair_design     44 slew misses, 22 buffers, 2 resized
   repair_timing     351 setup endpoints, 80 cells resized, WNS +0.8 ps on the extraction
                     (new nets unextracted)
   hold              158 endpoints, worst +10.1 ps after one round
   routed again      581 new or changed cells, 829 nets

The detailed route then went from 9,083 violations after its first pass (28 min at 8 threads)
to 1,214 after the second (22 min), and stopped in the third:

.. code-block:: text

   [ERROR DRT-1231] Pin in_beat\[110\]$_DFF_P_/D does not have access point

``in_beat[110]`` is a flop that the repair did not touch, next to a new cell, and its net kept
its wires. Nothing was written. The stage now also destroys the wires of every net on a cell
within a micron (0.3 um across rows) of a new, moved or resized cell, 9,950 more nets on T10,
and run T10f repeats the ECO with that.
