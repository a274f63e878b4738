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

The code is on the branch ``t15-place`` of this repository (commits aef25a0, 2222b92 and
a757829), not on main, since the run is not to be routed. ``flow/pnt_top/place_regions.tcl``
there finds the units by instance name, gives each cell of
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
     - ``g_port_in[*]``, ``u_in_join`` and the detector port buffers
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
