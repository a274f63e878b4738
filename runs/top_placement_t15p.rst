Top placement by data flow (run T15p)
=====================================

Until run T14 the top was placed with one uniform density of 0.55 and no regions, and the
placer packed the top's logic into the west half of the spine and the junction with the centre
bays. The detailed router's last markers stood in the same three spine squares in T10, T12 and
T13, from (100, 150) to (150, 200), (250, 150) to (300, 200) and (350, 150) to (400, 200) um,
and the spine's most used layer ran at 89 to 90% over its west half. Run T15p places the
top's units along the data flow instead, on T14's synthesis, floorplan and power grid.

Cause
-----

Read by unit on T14's placement, with the unit rules of the fix below, each square held a
unit that the plan puts elsewhere:

.. list-table::
   :header-rows: 1

   * - Square (um)
     - Cells in the square
     - Unit that dominates
   * - 100 to 150
     - 2,209 of the parser and its bank registers (221 XOR, XNOR and MAJ), 89 of the pool,
       389 other
     - configuration parser, planned for the north bay
   * - 250 to 300
     - 3,143 of the pool, 527 of them XOR, XNOR and MAJ (the cluster of run T12), 505 other
     - pool, whose adder trees sat where every stream wire crosses the centre
   * - 350 to 400
     - 534 of the decoder pipelines, 316 of the pool, 142 other
     - stage 1 of the pipelines of layers 0, 1, 4 and 5, which the placer had pulled halfway
       east (``g_port_out[0]`` at x = 341 um)

Fix
---

``flow/pnt_top/place_regions.tcl`` finds the units by instance name, gives each cell of
unnamed logic the unit whose registers and ports it feeds (where that is exactly one unit), and
places each unit in its own region before global placement. The place stage sources it only
where the level's settings name it, so the partition's flow does not change. The regions
of run T15p, from ``build/pnt_top/place_regions.rpt``:

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Box (um)
     - Cells
     - Fill
   * - detector
     - ``u_in_join``, meant with ``g_port_in[*]`` and the detector port buffers, which the
       pattern missed (see run T15p2 below)
     - spine, x 0 to 72.3
     - 3,348
     - 30%
   * - out_stage0 to 2, 4 to 6
     - stage 0 of each decoder pipeline
     - the half of the spine facing the partition, 15.9 um centred on its ``out_`` pins
     - about 302 each
     - 30%
   * - decoder
     - stage 1 of every decoder pipeline, stage 0 of layers 3 and 7, the ``dec_`` port
       registers and buffers
     - spine, x 557.7 to 645.4
     - 4,108
     - 30%
   * - pool
     - ``u_pool``, ``bc_*``
     - south bay, from the keep-out (y = 40 um) to the spine
     - 9,029
     - 18%
   * - control
     - ``u_cfg_parser``, bank registers, ``u_clock_ctrl``, ``u_scan_retime``
     - north bay, from the spine to the core's top edge
     - 7,504
     - 11%

The pool is placed in the south bay next to the spine, nearest the ``sum_`` and ``bc_`` pins
of columns 1 and 2 (x = 257 to 263 and 456 to 461 um on the spine edge), but off the spine.
That moves its arithmetic out of the junction without padding or a partial blockage.

A trial and the first try failed, and both fixes are in the script:

.. code-block:: text

   [ERROR DPL-0036] Detailed placement failed.
   [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

The detailed placer keeps every cell that is not in a region's group out of that region. On
a trial with one region inside the north bay, 128 other cells lay in it after global placement,
and 19 of them (registers of ``u_scan_retime`` among them) could not leave it within the
displacement limit (DPL-0036). The tree
stage's clock and hold buffers would meet the same limit. The regions therefore steer global
placement only and are released before the scan stitch and the legalization. The global placer
counted the keep-out's placement blockage (2,542 um2) as fixed area inside every region, so a
region of 146 um2 had a density below zero and the placer diverged (GPL-0305). The keep-out
has no rows, so its blockage is held aside during global placement and put back after it.

The second try placed and went into the tree stage with -220.3 ps at SS before repair, from
``u_layer0/out_tone[4]`` through a skid mux 400 um east and back to stage 0 by the partition.
Synthesis flattens the port pipeline's unpacked ``skid_beat[2]`` with stage 0 in the upper
45 bits, and the first script had put each stage's skid register with the other stage. That
tree stage was stopped, and run T15p is the placement with the stages the right way round.

Results
-------

The place, tree and global route stages of T15p ran at 3 threads on a shared machine, T14's at
8, so run times compare only roughly. The global route of T15p did not converge:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 36/100
   (stopped after 4,957 s; the iterations had grown from about 40 s to about 4 min each)

.. list-table::
   :header-rows: 1

   * - Figure
     - T14
     - T15p
   * - HPWL at the end of global placement
     - 5.423e5
     - 6.124e5
   * - place, SS setup WNS / TNS (ps, ideal clocks)
     - -18.9 / -18.9
     - +12.7 / 0.0
   * - place, hold WNS (ps, ideal clocks)
     - +9.9
     - +3.4
   * - place, cells
     - 33,176
     - 33,546
   * - tree stage, buffers ahead of the top's leaves
     - 910 ahead of 251 leaves
     - 295 ahead of 186 leaves
   * - tree stage before repair, SS setup WNS / TNS (ps)
     - -53.1 / -5,568.2
     - -34.0 / -2,103.5
   * - tree stage before repair, FF hold WNS / TNS (ps)
     - -88.8 / -36,942.7
     - -100.1 / -16,604.9
   * - tree stage after repair, SS setup WNS / TNS (ps)
     - -10.7 / -333.2
     - -1.7 / -1.7
   * - tree stage after repair, FF hold WNS / TNS (ps)
     - +8.3 / 0.0
     - -10.6 / -30.9
   * - hold buffers in the tree stage
     - 5,403
     - 3,540
   * - cells and utilization after the tree stage
     - 40,825, 77.0%
     - 38,798, 76.9%
   * - global route
     - no overflow after 22 extra iterations, 20 min (8 threads)
     - not converged after 36 extra iterations, 82 min (3 threads), stopped
   * - global route after repair, SS setup / FF hold WNS (ps)
     - +24.5 / -1.5 (TNS -2.6), 41,073 cells, 77.0%
     - not reached
   * - congestion map, spine band from x = 100 to 150 um (mean / 90th percentile / tiles at
       100% or more, of them over 100%)
     - 83.5% / 97.1% / 207, none
     - 86.4% / 97.2% / 299, 107
   * - x = 250 to 300 um
     - 87.8% / 97.2% / 251, none
     - 90.0% / 102.8% / 746, 398
   * - x = 350 to 400 um
     - 85.4% / 91.7% / 35, none
     - 85.2% / 91.2% / 1, none
   * - junction, x = 291 to 354 um
     - 79.4% / 88.9% / 8, none
     - 70.0% / 77.8% / none
   * - x = 40 to 100 um
     - 66.1% / 80.6% / none
     - 84.5% / 108.3% / 1,105, 816

The congestion maps come from ``scripts/congestion_map.sh``, which routes a database again at
3 threads. T14's is its ``grt.odb``, converged after 29 extra iterations (the stage itself took
22) with no tile over 100%. T15p has no global route, so its map is its tree stage cut off after
10 congestion iterations (``STAGE=cts ITERATIONS=10``), with the overflow that was left:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1488630        359822           24.17%             8 /  0 / 2325
   M4             1635996        361782           22.11%             6 /  0 / 1433
   M6             1054770        213186           20.21%             5 /  0 / 488
   Total          8602893       1261575           14.66%            19 /  6 / 4496
   [INFO GRT-0018] Total wirelength: 810483 um
   639580 tiles, worst 123.5%, mean 86.7%, 1901 tiles over 100%

A map cut off with overflow and a converged one are not alike, so the table shows where the
demand is rather than its final level. The spine squares are read from the map's 0.57 um tiles
in the spine band, y = 150 to 173 um. In T14's map every square has tiles at 100%, so the peak
alone does not separate the runs.

.. image:: pnt_top_congestion_t14.png

.. image:: pnt_top_congestion_t15p.png

.. image:: pnt_top_place_t15p.png

The picture is T15p's tree stage (instance boxes: partitions grey, flops dark blue, buffers
orange). Timing improved at every stage up to the tree stage, which needed a third fewer hold
buffers. The pool and the parser left the spine, and the junction's mean use fell by nine points.
The overflow moved instead to two places. 816 of the 1,901 tiles over 100% lie in the spine
between x = 40 and 100 um, at the east edge of the detector region, where the join's 360
stream outputs leave a block that T14's placer had spread over 400 um, next to column 0's
``in_`` and ``cfg_`` pins (x = 60 to 92 um). A further 398 lie between x = 250 and 300 um,
where the stage 0 regions of layers 1 and 5 stand side by side across the whole spine, likely
made worse by the pool's and parser's wires turning into the bays next to them. The global
placement's wirelength rose 13%, and the map's wire 12% (810,483 against 723,526 um).

T15p is therefore not to be routed. The next placement should keep only the port registers in
the detector region and leave the join free, and move the stage 0 regions of layers 1 and 5
apart or away from the junction, then be judged again at the global route.

Not run
-------

The global route of T15p was stopped unconverged, so its repair, timing and cell count at that
stage are missing, and its detailed route, extraction and post-route ECO were not run. The hold
buffers were not sorted by endpoint unit. The FF hold miss after the tree stage (-10.6 ps,
``u_pool.d_base[14]`` to ``u_pool.e_offset[15]``, 127 ps of skew between two of the pool's
leaves) was left to the global route's hold repair, which was not reached. No partial blockage
or padding was tried for the pool's adder trees, since the pool no longer sits in the spine.

Second placement by data flow (runs T15p2 and T15p2b)
-----------------------------------------------------

Runs T15p2 and T15p2b place the top again on T14's synthesis, floorplan and power grid, with
the same flow from placement to global route at 3 threads.

Cause
~~~~~

Of T15p's 1,901 tiles over 100%, 1,169 lie at x = 60 to 90 um and y = 140 to 180 um. That is
the east edge of the detector region, where column 0's ``in_`` and ``cfg_`` pins (672 in the
two partitions) meet the spine. T15p's placement shows why. The detector region held the join
alone (3,348 cells), with its 360 stage 1 beat registers. The port registers and their buffers
were meant to be in it as well, but the script's pattern for ``g_port_in[*]`` never matched,
because Tcl's list parsing had taken the backslashes out of ``\[*\]`` and left a bracket
expression that matches a literal ``*``. The join's registers, the free port registers and the
stage 2 registers of layers 0 and 4 then piled up around the region's east edge, with 607
registers in the spine between x = 60 and 90 um, against 343 there in T14, which had spread the
same registers over x = 0 to 100 um.

Another 484 lie at x = 250 to 300 um, next to and in the spine (y = 140 to 190 um), where the
stage 0 regions of layers 1 and 5 stood one above the other across the spine. Column 1's
``out_``, ``sum_`` and ``bc_`` pins (x = 257 to 281 um) are there too, 10 um short of the
centre bays, whose wires turn into the spine at that point. The same square was the busiest of
the three in T14 (87.8% mean).

Fix
~~~

T15p2 changed three things in ``flow/pnt_top/place_regions.tcl``:

* The pattern is braced so that the detector region holds the port registers, their logic and
  the detector port buffers (2,846 cells, 760 registers), and it ends at x = 59.6 um, where
  column 0's pins begin. The join is free.
* Each stage 0 region is a strip a quarter of the spine high along its own partition's edge,
  the south row's west of its ``out_`` pins and the north row's east of them, so no stretch of
  the spine is covered from edge to edge.
* Stage 0 is found by connectivity. A pipeline register whose data cone reaches a partition
  pin is stage 0, and the rest is stage 1. This gives the same 93 registers a layer (302 cells
  with their logic) as the split by ``skid_beat`` bit order, which depended on how synthesis
  flattens the array.

T15p2 cleared the west end of the spine, but its global route did not converge either. The
free join's control (208 registers, 2,967 cells with its logic) went to the spine, 198 of the
registers between x = 250 and 330 um. The spine from x = 250 to 360 um then held 4,744 cells
against 1,944 in T15p, and the tiles over 100% around column 1's pins rose from 484 to 807.

Run T15p2b therefore puts the join, all but its beat registers, with the parser in the north
bay, since it keeps the bank state that the parser fills. The control region then holds 10,472
cells at 15% of its area. The north stage 0 of column 1 moves west beside the south one, so
that it stays out of the junction's west edge, where the bays' wires come down.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - T14
     - T15p
     - T15p2
     - T15p2b
   * - HPWL at the end of global placement
     - 5.423e5
     - 6.124e5
     - 5.679e5
     - 5.817e5
   * - place, SS setup WNS / TNS (ps, ideal clocks)
     - -18.9 / -18.9
     - +12.7 / 0.0
     - -17.8 / -21.9
     - -10.8 / -27.4
   * - place, hold WNS (ps, ideal clocks)
     - +9.9
     - +3.4
     - +9.5
     - +10.2
   * - tree stage, buffers ahead of the top's leaves
     - 910 ahead of 251 leaves
     - 295 ahead of 186 leaves
     - 908 ahead of 269 leaves
     - 311 ahead of 211 leaves
   * - tree stage before repair, SS setup WNS / TNS (ps)
     - -53.1 / -5,568.2
     - -34.0 / -2,103.5
     - -64.7 / -14,569.2
     - -53.6 / -1,646.8
   * - tree stage before repair, FF hold WNS / TNS (ps)
     - -88.8 / -36,942.7
     - -100.1 / -16,604.9
     - -115.0 / -47,700.3
     - -88.5 / -19,463.2
   * - tree stage after repair, SS setup WNS / TNS (ps)
     - -10.7 / -333.2
     - -1.7 / -1.7
     - -11.3 / -42.5
     - -0.6 / -0.6
   * - tree stage after repair, FF hold WNS / TNS (ps)
     - +8.3 / 0.0
     - -10.6 / -30.9
     - +6.1 / 0.0
     - -15.9 / -22.6
   * - hold buffers in the tree stage
     - 5,403
     - 3,540
     - 4,384
     - 3,470
   * - cells and utilization after the tree stage
     - 40,825, 77.0%
     - 38,798, 76.9%
     - 41,011, 77.0%
     - 38,206, 76.9%
   * - global route
     - no overflow after 22 extra iterations, 20 min (8 threads)
     - not converged after 36 extra iterations, 82 min, stopped
     - not converged after 59 extra iterations, 83 min, stopped
     - not converged after 50 extra iterations, 47 min, stopped
   * - global route after repair, SS setup / FF hold WNS (ps)
     - +24.5 / -1.5 (TNS -2.6), 41,073 cells, 77.0%
     - not reached
     - not reached
     - not reached
   * - tree stage cut off after 10 congestion iterations: overflow, wirelength, tiles over
       100% (worst)
     - 536, 723,228 um, 503 (105.7%)
     - 4,496, 810,483 um, 1,901 (123.5%)
     - 1,386, 749,876 um, 1,043 (120.0%)
     - 550, 756,610 um, 515 (105.9%)
   * - spine x = 40 to 100 um (mean / 90th percentile / tiles at 100% or more, of them over
       100%)
     - 65.7% / 77.8% / none
     - 84.5% / 108.3% / 1,105, 816
     - 66.1% / 79.4% / none
     - 66.8% / 80.6% / none
   * - x = 100 to 150 um
     - 83.3% / 94.4% / 145, 7
     - 86.4% / 97.2% / 299, 107
     - 81.6% / 91.2% / 3, none
     - 81.8% / 91.2% / 3, none
   * - x = 250 to 300 um
     - 87.5% / 97.1% / 180, 13
     - 90.0% / 102.8% / 746, 398
     - 91.6% / 102.9% / 1,144, 583
     - 89.4% / 100.0% / 481, 144
   * - junction, x = 291 to 354 um
     - 77.2% / 85.3% / 1, none
     - 70.0% / 77.8% / none
     - 72.5% / 82.9% / 12, 1
     - 73.1% / 80.6% / none
   * - x = 350 to 400 um
     - 85.3% / 91.4% / 10, none
     - 85.2% / 91.2% / 1, none
     - 85.0% / 91.2% / none
     - 85.5% / 91.4% / none

Every map in this table is the tree stage's global route cut off after 10 congestion
iterations (``STAGE=cts ITERATIONS=10``), T14's included, so that the four runs compare
directly. The spine squares are read as in the table above. T15p2b's overflow at that
point, by layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1488730        340721           22.89%             2 /  0 / 280
   M4             1635996        348684           21.31%             2 /  0 / 94
   M6             1054770        203253           19.27%             1 /  0 / 58
   M7             1104664         11952            1.08%             0 /  1 / 118
   Total          8602993       1190674           13.84%             5 /  1 / 550
   [INFO GRT-0018] Total wirelength: 756610 um
   639580 tiles, worst 105.9%, mean 86.5%, 515 tiles over 100%

.. image:: pnt_top_congestion_t15p2b.png

T14's tree stage, cut off in the same way, reads almost the same totals as T15p2b (overflow
536 against 550, 503 tiles over 100% against 515), but in other places. Of T14's 503 tiles,
472 form two rows of single tiles over partition 5 (y = 231 and 241 um), each at 102.9%, which
is one wire more than a full track. T15p2 and T15p2b have one such row (236 tiles), so these
rows do not stop a route from converging. What T15p2b has and T14 has not is 151 tiles in and
beside the spine at column 1's pins (x = 270 to 290 um, y = 140 to 190 um, 12 in T14) and 126
in two columns of tiles beside the keep-out's west edge (x = 286 and 290 um, y = 0 to 40 um),
which T15p had as well.

The tree stage of T15p2b missed FF hold by -15.9 ps inside the pool again, on a scan path from
``u_pool.e_offset[13]`` to the ``SI`` pin of ``u_pool.e_carry[29]``, with 120 ps between the
two leaves (321.1 and 441.7 ps). T15p2 met hold there (+6.1 ps) with 914 more hold buffers.

The global routes were stopped with the tool's last line standing:

.. code-block:: text

   T15p2   [INFO GRT-0102] Start extra iteration 59/100   (83 min, 1 to 3 min an iteration)
   T15p2b  [INFO GRT-0102] Start extra iteration 50/100   (47 min, about 2 min an iteration)

Neither run is to be routed. T15p2b is the best placement by data flow so far. It matches
T14's congestion at 10 iterations in total and clears the west end of the spine, and its tree
stage reached -0.6 ps of setup with 1,933 fewer hold buffers than T14. What remains is local.
The spine at column 1's pins is still hotter than in T14. T14 had the pool in the spine there
and the parser further west, so fewer wires turned into the spine at the junction's west edge,
where the wires to every partition's 289 ``cfg_`` pins now come down from the north bay. The
next attempt should move column 1's stage 0 regions off its pin field, for example into the
junction, whose mean use is the lowest in the spine (73%), and should find the nets behind the
two columns of tiles beside the keep-out before any other change.

Not run
~~~~~~~

Neither global route converged, so the route stage's repair, its timing, hold buffers and cell
count are missing for both runs, and nothing was detailed-routed. The congestion maps are cut
off after 10 iterations, and T15p2b has no map of a converged route. The nets in the two columns
of tiles beside the keep-out and in the rows over partition 5 were not traced. T15p2b's FF hold
miss in the pool (-15.9 ps) was left to the global route's repair, which was not reached. The
new stage 0 rule was checked by its counts (93 registers and 302 cells a layer, the same as
the old rule) and not register by register.
