``make signoff`` from a clean checkout (runs L14, L14s and T21)
================================================================

Commit 6fddb5b (the RTL of 02fb6ed, differences from a trusted reference, with the finish stage
of each level naming its own database) was cloned into an empty folder with an empty build
folder, and the whole sign-off target was started there:

.. code-block:: text

   taskset -c 0-14 make -k -j2 signoff FLOW_THREADS=8

With two jobs, make lays out the partition (run L14) beside the top's synthesis and placement
(run T21), runs the partition's sign-off (run L14s, the Makefile's ``signoff-pnt_layer``)
beside the top's tree stage, and builds the partition's finish inside the graph of the top's
final database, the case that stopped with ORD-0007 before commit 6405ddf. Each level's stages
run with 8 threads; while both jobs are heavy the two share the 15 cores.

Before the first stage, ``scripts/check_make_plan.py`` (in CI) read make's plan: the
partition's finish reads ``eco.odb`` and the top's ``eco3.odb``. On the Makefile before
6405ddf it fails (neither finish names a stage of its own).

The target regenerates ``signoff/sources/*.toml`` from the top's power grid. On this build both
files changed: the committed feed points were written from the grid of an earlier plan, about
2.6 um off the current straps. They are committed as regenerated (6d7ad76), so the tree no
longer changes under ``make signoff``. The floorplan check (64 targets) and the pin strap check
pass on this plan.

An earlier build of the same RTL and flow (partition L13 with its sign-off L13s, top T20) was
made by stages and not kept; only the figures that L13s wrote with ``--record`` remained, and
they were committed in 6fddb5b.

Partition, run L14
------------------

.. code-block:: text

   synth 86 s (48,841 cells), floorplan 13 s, pdn 4 s, place 315 s, cts 407 s, grt 276 s,
   route 3,065 s, eco 75 s, finish 173 s, views 55, 48 and 54 s (SS, TT, FF), each corner
   in a session of its own
   die 135.216 x 144.180 um (19,495 um2, core 135.216 x 143.100 um, 19,349 um2)

   stage   cells    SS setup WNS   FF hold WNS   utilization
   place   48,923     -3.8 ps      -11.2 ps (ideal clocks)
   cts     57,593     -0.3 ps      +18.2 ps      54.3%
   grt     57,737     -2.5 ps      +20.0 ps      54.3%
   route   57,737    +16.1 ps       +9.0 ps      54.3%, 0 router violations
   eco     57,737    +16.1 ps       +9.0 ps      0 slew pins, nothing repaired

The global route and the route stage read the same slack as run L13 did (grt -2.5 ps, TNS
-5.8 ps; route +16.1 ps and +9.0 ps).

Partition sign-off, run L14s
----------------------------

``signoff run signoff/pnt_layer.toml -j 8 --out build/signoff/pnt_layer``, run by make, took
33 min:

.. code-block:: text

   PASS  size, structure, design, placement, lvs, parasitics, electrical (19 of 19),
         slack (51 of 51), corners, grid, equiv, macros, crossings, exceptions, clocks,
         constrained, sdc, bench (15 of 15), coverage, routing, power, drc, rtl (6 of 6),
         gatesim (24 of 24), ir, mutants, goals, record (16 of 16)
   N/A   rebuilt, frozen, antenna (the kit has no antenna rules), levels, faults,
         lock (the clean folder has no locked copy beside it to compare)
   figures: setup +16.1 ps (func, SS), hold +9.0 ps (FF), power 23.28 mW, IR drop
            0.161% (VDD) and 0.142% (VSS), 48,836 cells synthesized (47,318 logic),
            die 19,495 um2, 222.5 mm of wire on M2 to M6, 0 router violations,
            coverage 99.7% of lines and 99.6% of branches, mutants 27 of 30 and 20 of 20
   SIGNOFF PASS pnt_layer: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
                levels, faults

``record`` compares the run's main figures with ``runs/signoff.csv``, which held run L13s's:
all 16 agree, so the partition is rebuilt to the same figures at 8 threads. ``lock`` was run
on its own in the project's checkout (``signoff run signoff/pnt_layer.toml --only lock``) and
passes. The mutant survivors are the three listed in ``runs/mutants.rst``
(``pnt_in_stage.sv:145``, ``read_issued``, ``pnt_sram_256x64.sv:25``). The worst setup path runs
from ``acc_difference[2]`` to ``u_regress.mean_low[26]``. The uncovered line and branch are at
``rtl/pnt_regress.sv`` 370 and 371.

The partition's part of the Makefile's ``scan-shift`` target was run by hand in the same
folder while the top routed (``scripts/scan_shift.sh build/pnt_layer/final.v``, 4 min):
``SCAN SHIFT PASS``, 8 chains of 562 or 563 flops, 4,503 in all.

The picture ``runs/pnt_layer_final.png`` is of this run's final database
(``scripts/layout_png.tcl``, ``scripts/layout_png.py``).

Top, run T21
------------

.. code-block:: text

   synth 37 s, floorplan 13 s, pdn 9 s, place 560 s
   block 648.864 x 324.360 um (2.000:1) on the 135.216 x 144.180 um partition
   place   34,754 cells; setup WNS +21.7 ps, TNS 0 (ideal clocks); hold +9.6 ps
   cts     501 s; 5,488 hold buffers; 42,403 cells, 77.2% utilization
           SS setup WNS -17.9 ps, TNS -50.4 ps; FF hold +4.5 ps
   grt     2,823 s (global route 40 min 50 s); no overflow, 731,772 um; 42,679 cells
           (L 83.3%, R 13.3%, SL 3.4%), 77.2% utilization
           before repair: SS setup WNS -31.1 ps, TNS -313.6 ps; SS hold -4.9 ps
           after repair:  SS setup WNS -5.6 ps, TNS -5.6 ps (one endpoint); SS hold WNS
                          -4.7 ps, TNS -17.9 ps; FF hold WNS -0.3 ps

With no overflow and setup within 6 ps, make went on to the detailed route (8 threads) at
21:34 UTC.
