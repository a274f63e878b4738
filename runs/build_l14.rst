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
21:34 UTC. It ran 2 h 31 min (9,043 s to the written database). Violations after its passes:
28,836, 9,676, then 885, 129, 40, 27, 26 and 26 markers written (T18: 27,623, 8,561, ..., 60).

.. code-block:: text

   route   42,679 cells; SS setup WNS -16.4 ps, TNS -34.3 ps; SS hold -0.8 ps;
           FF hold WNS -4.2 ps, TNS -17.3 ps; 0 antenna nets; 26 router markers
           (11 shorts, 5 cut spacing, 5 end-of-line keep-out, 4 metal spacing, 1 end-of-line
           spacing)

23 of the markers lie at ``u_layer1``'s north-east corner in the centre bay's west mouth
(x 290.5 to 292.8 um, y 150.3 to 159.5 um, M2 to V4), where runs T17 and T18 left theirs;
3 lie in the spine north of ``u_layer0`` and ``u_layer1`` (x 137.4 and 234.3 um, y 162.6 um, M2
and M3). The worst setup paths run from ``bank_count[5]`` to ``u_pool.queue_entry[34]`` (-16.4 ps)
and ``[106]`` (-11.0 ps), and from ``u_layer4`` to ``scan_out[34]`` (-6.9 ps); the worst hold
paths at FF end at ``in_beat[17]`` (-4.2 ps) and at the input join's ``stage1_beat`` registers.

The route stage writes its database and extraction and then stops with an error while
markers remain, so ``make -k`` ended there (00:06 UTC): every later target of ``signoff``
depends on the top's route, and make's exit status is 2. The post-route ECO rounds, which
take up the route stage's markers and repair timing, were not reached in this make run.

Since the route stage's database was written, a second make run in the same folder takes it
as made and goes on to the ECO rounds: ``taskset -c 0-7 make build/pnt_top/final.odb
FLOW_THREADS=8`` was started at 00:19 UTC. Its results are not in this record.

After this build, commit 52d8bf1 changed ``flow/common/eco.tcl``: a round that routes nothing
again now copies its input's marker report, which the next round reads. Run L14's ECO round
routed nothing, so this leaves the partition as built; in a scratch copy of L14's folder the
round from the route stage, then two further rounds, ran with the new script to the same slack
(+16.1 ps at SS, +9.0 ps at FF). A build from 52d8bf1 or later redoes the ECO rounds and the
stages after them, since their script's content changed.
