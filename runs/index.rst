Runs
====

One row per run that reached a stage worth recording. Slack is at SS 0.63 V 100 C with
5% OCV and 27 ps setup uncertainty; hold is at FF with 10 ps. Placement figures use ideal
clocks and estimated parasitics, global-route figures propagated clocks and parasitics
from the global routes. Area is standard cells, taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level and stage
     - Commit
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - L1
     - pnt_layer, global placement
     - RTL before e3048c0
     - -134.2
     - -10,908
     - 15.2 (SS, ideal)
     - n/a
     - n/a
     - 54,840 cells
     - ``layer_placement.rst``
   * - L2
     - pnt_layer, global placement
     - a4717df
     - +27.1
     - 0
     - 8.8 (SS, ideal)
     - n/a
     - n/a
     - 46,525 cells
     - ``layer_placement.rst``
   * - L3
     - pnt_layer, global route
     - a4717df with the back-end scripts of a later commit
     - +0.1
     - 0
     - +8.0
     - 0
     - not run
     - 9,971 (51.0% of 19,547)
     - ``layer_placement.rst``
   * - L4
     - pnt_layer, detailed route
     - as L3
     - +22.0
     - 0
     - +0.5
     - 0
     - 0 (router)
     - 9,971 (51.0% of 19,547)
     - ``layer_placement.rst``
   * - L5
     - pnt_layer, whole sign-off run on L4
     - 181ec3b (bench), L4 (layout)
     - pass (setup, every mode and corner)
     - 0
     - -43 (capture, SS)
     - 0
     - drc and lvs pass
     - 9,971 (51.0%)
     - ``layer_signoff_first.rst``
   * - L6
     - pnt_layer, clock tree to GDS with the post-route ECO
     - 0c13dac
     - +10.7
     - 0
     - +11.1
     - 0
     - 0 (router)
     - 10,252 (52.5% of 19,547), 55,155 cells
     - ``layer_signoff_pass.rst``
   * - L7
     - pnt_layer, whole sign-off run on L6: SIGNOFF PASS
     - 0c13dac (layout), ea3562a (record)
     - +3.6 (capture, SS)
     - 0
     - +11.1 (FF)
     - 0
     - drc and lvs pass
     - 10,252 (52.5%)
     - ``layer_signoff_pass.rst``
   * - L8
     - pnt_layer at 54%: floorplan growth 0.13 (measured) and the core's own offset, to final
       views; sign-off run
     - 5617446
     - +28.7 (route extraction, SS); +28.2 (sign-off, func SS)
     - 0
     - +10.0 (FF)
     - 0
     - 0 router markers; SIGNOFF PASS with ``--record`` on T14's feed points (first run failed
       only the record's moved figures)
     - 10,243 (53.7% of a 19,081 um2 core)
     - ``layer_signoff_pass.rst``
   * - L8r
     - pnt_layer L8, sign-off with the release bars (``--release``)
     - fc1f15d (partition stages as 5617446)
     - +20 (sign-off's figure, rounded to 10 ps)
     - 0
     - +10.0 (FF)
     - 0
     - SIGNOFF PASS, 29 passed
     - 10,243 (53.7% of a 19,081 um2 core)
     - ``layer_signoff_pass.rst``
   * - T0
     - pnt_top, global placement
     - 6f73e35
     - -207.6
     - -16,693
     - 39.3 (SS, ideal)
     - n/a
     - n/a
     - 33,194 cells
     - ``top_placement.rst``
   * - T1
     - pnt_top, global placement (unconstrained-endpoint check bypassed in a scratch copy)
     - a4717df
     - +31.3 (next to 0.0 at the lockup latches)
     - 0
     - not reported
     - n/a
     - n/a
     - 32,593 cells
     - ``top_placement.rst``
   * - T2
     - pnt_top, global placement, with the partition's placed views carrying scan arcs
     - b3682cd
     - -4.3
     - -4.3
     - 10.1 (SS, ideal)
     - n/a
     - n/a
     - 33,111 cells
     - ``top_placement.rst``
   * - T3
     - pnt_top, clock tree, 20 ps hold margin
     - 0a7760f
     - -100.1
     - -9,205
     - -27.5
     - n/a
     - n/a
     - 46,558 cells
     - ``top_backend_first.rst``
   * - T4
     - pnt_top, clock tree, 10 ps hold margin
     - bec7ae5
     - -67.9
     - -7,426
     - -15.6
     - n/a
     - n/a
     - 42,238 cells
     - ``top_backend_first.rst``
   * - T5
     - pnt_top, global route and repair on T4
     - ca196d9
     - -251.0 (after setup repair)
     - -5,098
     - -103.6 (before hold repair)
     - 0
     - not run
     - 163,360 um2 (77.2% of the core, partitions included)
     - ``top_backend_first.rst``
   * - T6
     - pnt_top, clock tree with separate roots (stage of 6b9acc9)
     - 6b9acc9
     - -33.9
     - -272
     - -90.2 (hold repair stopped at -97 on the scan return flops)
     - n/a
     - n/a
     - 41,295 cells, 290 hold buffers
     - ``top_clock_tree.rst``
   * - T7
     - pnt_top, tree stage with hold rounds, resistance-aware global route, setup repair
       on it (hold left to the post-route ECO)
     - 87ef65d
     - -1.0 (global route, after repair)
     - -2.3
     - -6.0 (at SS; +2.5 at FF), after the tree stage's hold repair
     - 0
     - not yet routed
     - 41,451 cells, 163,288 um2 (77.2% of the core, partitions included)
     - ``top_global_route.rst``
   * - T8
     - pnt_top, first detailed route of T7's global routes
     - 87ef65d
     - not yet extracted
     - n/a
     - n/a
     - n/a
     - 59 router violations after 16 iterations, stopped, nothing written
     - 649 mm of wire
     - ``top_route_first.rst``
   * - T9
     - pnt_top, detailed route of T7's global routes, router stopped after 8 iterations
     - b002051
     - -78.9 (extracted, before the ECO)
     - -2,561
     - -12.0
     - n/a
     - 84 router markers, 76 of them at the pins' die edges
     - 649 mm of wire
     - ``top_route_first.rst``
   * - T10
     - pnt_top from the floorplan, pins kept off the straps, to global route and repair
     - 5080320
     - +0.5 (global route, after repair)
     - 0.0
     - +2.5 (FF; +3.7 at SS), before the post-route ECO
     - 0
     - not yet routed
     - 40,895 cells, 163,238 um2 (77.2% of the core, partitions included)
     - ``top_route_first.rst``
   * - T9s
     - pnt_top, sign-off without the DRC deck on T9's routed layout (no ECO)
     - 3057725
     - -78.9 (func SS); capture -877.7 from scan_en
     - -2,564
     - -12.0
     - n/a
     - routing and lvs failed on T9's markers; DRC deck not run
     - 77.2% of the core
     - ``top_signoff_first.rst``
   * - T10 route
     - pnt_top, detailed route of T10's global routes, 8 iterations
     - 3057725
     - -83.4 (extracted, before the ECO)
     - -5,686
     - -2.7 (FF; -2.0 at SS)
     - n/a
     - 7 router markers, none at the die edge
     - 660 mm of wire, 560,461 vias
     - ``top_route_first.rst``
   * - T10e
     - pnt_top, post-route ECO: scan_en tree, stagger repeaters, repair
     - 29b8eda with repair_design in the round
     - +0.8 (repair estimate, new nets unextracted)
     - 0.0
     - +10.1 (repair estimate)
     - n/a
     - router stopped in pass 3 with DRT-1231, nothing written
     - 581 new or changed cells
     - ``top_eco.rst``
   * - T10f
     - pnt_top, ECO as T10e with the neighbours' nets routed again (10,779 nets)
     - edce923
     - as T10e
     - as T10e
     - as T10e
     - n/a
     - 35,773 violations after the first pass; stopped in the second, nothing written
     - as T10e
     - ``top_eco.rst``
   * - T10s
     - pnt_top, sign-off timing, macros, structure, crossings on T10's route (no ECO)
     - 043746c
     - -83.4 (func SS); capture -908.9 from scan_en
     - -5,656
     - -4.3 (TT)
     - n/a
     - not judged
     - n/a
     - ``top_eco.rst``
   * - T11
     - pnt_top from the tree stage: scan_en tree by location and stagger repeaters in the tree
       stage, routed abstract's obstructions, setup repaired to 80 ps at the global route
     - 62e9747 on T10's placement
     - -23.2 (tree stage, after repair; global route unfinished after 93 minutes)
     - -106.9
     - +8.8 (FF; +11.6 at SS)
     - not yet
     - not yet routed
     - 41,150 cells, 163,258 um2 (77.2% of the core)
     - ``top_eco.rst``
   * - T12a
     - pnt_top, global route of T11's tree stage with M4 to M7 adjusted by 0.05
     - ad2254c with that setting, separate checkout, 4 threads
     - -41.3 before repair; +38.5 on the repair's estimate; -213.2 after the incremental route
       (one scan_in net)
     - -249.7
     - -24.5 (FF, after the setup repair's 1,747 SLVT swaps)
     - 0, in 43 iterations (36 min)
     - n/a
     - 41,222 cells, 163,278 um2 (77.2%)
     - ``top_eco.rst``
   * - T10w
     - pnt_top, whole sign-off run on T10's route (no ECO), final database read again with the
       routed partition abstract
     - layout as T10s, configuration and block_masters.tcl of ad2254c
     - -83.4 (func SS); capture -908.9 from scan_en
     - -5,656
     - -2.7 (FF); -4.3 (TT)
     - n/a
     - M4.AUX.3, 3 markers; LVS 2 shorts; routing 13 markers
     - 41,745 nets, 659,950 um of wire
     - ``top_signoff_whole.rst``
   * - T12
     - pnt_top, global route of T11's tree stage with M4 to M7 at 0.05, setup repaired to 80 ps,
       hold on the placement estimate
     - 8e74176
     - -210.9 (one scan_in net; +38.5 on the repair's estimate)
     - -283.9
     - -13.5 (FF, TNS -400.9)
     - 0, in 43 iterations
     - detailed route running at this commit
     - 41,633 cells, 163,308 um2 (77.2%)
     - ``top_eco.rst``
   * - T12 route
     - pnt_top, detailed route of T12, 8 iterations (2 h 23 min)
     - 8e74176
     - -117.7 (scan_in[67] net); -71.8 and -51.8 next
     - -591.3
     - -21.5 (FF, TNS -955.3)
     - 0 (global route)
     - 93 router markers, 73 of them near (292, 165)
     - 41,633 cells, 163,308 um2 (77.2%)
     - ``top_eco.rst``
   * - T12e
     - pnt_top, post-route ECO on T12 with 60 ps of hold uncertainty at the partitions
     - 7443d1b
     - -89.8 before repair; +0.9 on the repair's estimate
     - n/a
     - -71.5 with the 60 ps (820 endpoints); 2,090 buffers to +10.0
     - n/a
     - stopped before its detailed route (11,621 nets), nothing written
     - 2,157 new or changed cells
     - ``top_eco.rst``
   * - T13a
     - pnt_top from synthesis (same netlist as T12) with the corrected partition views, tree stage
     - 9aa9e1b
     - -64.3 before repair; -21.0 after (SS)
     - -476.8
     - +8.7 (FF) after 5,938 hold buffers; -88.6 before
     - n/a
     - n/a
     - partitions' registers 25 to 110 ps after the top's mean; stopped in the global route
     - ``top_eco.rst``
   * - T13b
     - pnt_top tree stage as T13a, the top's register roots delayed to the latest partition
     - 9dfd3f6
     - -119.8 before repair; -33.3 after (SS)
     - -1,464.4
     - +8.5 (FF) after 6,034 hold buffers; -110.7 before
     - n/a
     - n/a
     - partitions within 15 ps of the top's mean (677.4 ps); withdrawn
     - ``top_eco.rst``
   * - T13
     - pnt_top on the corrected partition views: tree stage as T13a, global route, setup repaired
       to 80 ps, hold on the placement estimate
     - fc876d0
     - -36.4 before repair; -5.3 after the incremental route (SS)
     - -6.2
     - +2.8 (FF); 254 hold buffers on the placement estimate
     - 0, in 45 extra iterations (34 min)
     - detailed route running at this commit
     - 41,615 cells, 163,305 um2 (77.2%), 5.1% SLVT
     - ``top_eco.rst``
   * - T13 route
     - pnt_top, detailed route of T13's global routes
     - fc876d0
     - not extracted (stopped in the router)
     - n/a
     - n/a
     - 0 (global route)
     - 65 violations after the 8th pass, the 9th held 27 min on one tile at 64; stopped when
       the partition changed (run L8), nothing written
     - 41,615 cells
     - ``top_eco.rst``
   * - T14
     - pnt_top from synthesis on the 54% partition (run L8), flow as T13, to global route
     - 839a54f
     - -10.7 after the tree stage's repair; +24.5 after the global route's (SS)
     - 0.0
     - -1.5 (FF, TNS -2.6); 5,403 hold buffers in the tree stage, 155 at the global route
     - 0, in 20 min
     - not yet routed
     - 41,073 cells, 159,510 um2 (77.0%), 3.1% SLVT; block 645.408 x 322.200 um
     - ``top_eco.rst``
   * - T15c1
     - pnt_top, tree stage on T14's placement: input-port registers behind a root of their own,
       balanced 20 ps ahead of the mean (trial branch)
     - 6085501 + trial
     - -54.3 before repair; -9.9 after (SS)
     - -8,321 before repair
     - -34.8 (FF) after 8,748 hold buffers; -99.9 before
     - n/a
     - n/a
     - 43,915 cells; worse than T14, not kept
     - ``top_clock_tree.rst``
   * - T15c2
     - as T15c1, with a root at each cluster's centroid fed by repeater trunks
     - 6085501 + trial
     - -137.4 before repair (SS)
     - -24,716 before repair
     - -130.6 (FF) before repair
     - n/a
     - n/a
     - stopped before repair; not kept
     - ``top_clock_tree.rst``
   * - T15p
     - pnt_top on T14's power grid, the top's units placed in regions along the data flow, to
       the tree stage; global route stopped unconverged
     - 2222b92
     - +12.7 at placement; -1.7 after the tree stage's repair (SS)
     - -1.7
     - -10.6 (FF, TNS -30.9); 3,540 hold buffers in the tree stage
     - not converged after 36 extra iterations (82 min, 3 threads), stopped
     - not routed
     - 38,798 cells after the tree stage, 76.9%
     - ``top_placement_t15p.rst``
   * - T14 route
     - pnt_top, detailed route of T14's global routes (8 passes)
     - 839a54f
     - -53.1 (SS), the worst from ``bank_count[10]`` into ``u_pool.queue_entry[106]``
     - -400.1
     - -5.8 (FF, TNS -51.5)
     - 0 (global route)
     - 44 router markers after the 8th pass (2 h 35 min), 42 of them in the spine from x 100
       to 200 um
     - 41,073 cells, 77.0%
     - ``top_eco.rst``
   * - T14e
     - pnt_top, post-route ECO on T14's route: 604 hold buffers with 26 ps of hold uncertainty at
       the partitions, 7,861 nets routed again
     - c2a122d
     - -2,891.4 (SS) on the ECO's extraction: a rerouted net of 178.9 fF
     - -224,464.5
     - -25.0 (FF)
     - n/a
     - 174 router markers after nine passes (2 h 15 min), 170 in the junction square
     - 41,696 cells; not used
     - ``top_eco.rst``
   * - T15p2
     - pnt_top as T15p with the port registers alone in the detector region, the join free and
       stage 0 in quarter-height strips, to the global route
     - 7b51706
     - -17.8 at placement; -11.3 after the tree stage's repair (SS)
     - -42.5
     - +6.1 (FF); 4,384 hold buffers in the tree stage
     - not converged after 59 extra iterations (83 min, 3 threads), stopped
     - not routed
     - 41,011 cells after the tree stage, 77.0%
     - ``top_placement_t15p.rst``
   * - T15p2b
     - pnt_top as T15p2 with the join's control in the north bay and column 1's stage 0 west
       of its pins, to the global route
     - ea90367
     - -10.8 at placement; -0.6 after the tree stage's repair (SS)
     - -0.6
     - -15.9 (FF, TNS -22.6); 3,470 hold buffers in the tree stage
     - not converged after 50 extra iterations (47 min, 3 threads), stopped
     - not routed
     - 38,206 cells after the tree stage, 76.9%
     - ``top_placement_t15p.rst``
   * - T14w
     - sign-off of T14's route stage without an ECO, in two parts (DRC alone), with the
       project's checks
     - 3354bb3
     - -53.1 (SS, route's extraction)
     - -400.1
     - -5.8 (FF)
     - 0 (global route)
     - 44 router markers; DRC and LVS running
     - 41,073 cells, 77.0%
     - ``top_signoff_t14w.rst``
   * - T14f
     - pnt_top, post-route ECO on T14's route, reworked: 8 ps over the SDC's hold uncertainty
       into the partitions, 5 ps margins, a slow clock leaf split, the outer-edge band closed,
       marker nets and touching neighbours routed again
     - 44ae813
     - -125.6 (SS, the ECO's extraction)
     - -1,629.6
     - +5.0 (FF)
     - n/a
     - 2 router markers after nine passes (1 h 41 min), M3 spacing at the partitions' spine edge
     - 41,214 cells, 77.0%
     - ``top_eco.rst``
   * - T14g
     - pnt_top, second round of the post-route ECO on T14f's database (16 changed cells, 147
       nets routed again)
     - 4320a21
     - -72.5 (SS, the round's extraction)
     - -285.1
     - +4.3 (FF)
     - n/a
     - 2 router markers (M3 spacing at two partitions' spine edge); 48 slew pins
     - 41,220 cells, 77.0%
     - ``top_eco.rst``
   * - T14gs
     - sign-off of T14g's finished top, whole (``-j 12 --record``), with the project's checks
     - 4320a21
     - -88.0 (SS, sign-off)
     - n/a
     - +2.8 (FF, shift)
     - n/a
     - DRC and LVS clean; 2 router markers; 45 slew pins; SIGNOFF FAIL (23 passed)
     - 41,220 cells, 77.0%
     - ``top_signoff_t14g.rst``
   * - T14h1
     - pnt_top, third ECO round on T14g (trees rebuilt, marker blockages, hold with 25 ps at
       the partitions), 8 threads
     - fc1f15d
     - stopped in the incremental global route after 52 min, nothing written
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``top_eco3.rst``
   * - T14h2
     - as T14h1 with congestion allowed and 10 global-route iterations, 7 threads
     - a5769df
     - -3,440.5 (SS, the round's extraction)
     - -492,200.7
     - +0.2 (FF)
     - allowed (GRT-0115)
     - 124 router markers after 8 passes; 190 slew pins; new nets routed over detours
     - 41,582 cells, 77.0%
     - ``top_eco3.rst``
   * - T15 place
     - pnt_top from synthesis on the L8 partition with the views' input slew limits; 30
       fanout trees rebuilt as repeater chains at placement (175 buffers and inverters out,
       209 in)
     - ba86e55
     - -26.9 (ideal clocks, placement estimate)
     - -934.5
     - +9.4 (ideal)
     - n/a
     - n/a
     - 34,670 cells
     - ``top_t15.rst``
   * - T15 tree
     - tree stage of T15, M2 and M3 strips along the partitions' pin edges
     - ba86e55
     - -25.2 (SS)
     - -141.7
     - -0.2 (FF); 2,696 hold buffers (T14: 5,403)
     - n/a
     - n/a
     - 46,359 cells, 77.2%
     - ``top_t15.rst``
   * - T15 grt
     - global route of T15's tree stage (100 congestion iterations)
     - ba86e55
     - n/a
     - n/a
     - n/a
     - not converged, stopped at the 60th extra iteration (1 h 45 min)
     - n/a
     - 46,359 cells before its repair
     - ``top_t15.rst``
   * - T15 A, B
     - trial placement and tree stages: A T14's flow, B the partitions' input limit alone (6
       threads)
     - 212efc0
     - A -10.7, B -20.7 (tree stage, SS)
     - A -333.2, B -62.8
     - A +8.3, B -0.2 (FF); 5,403 and 5,456 hold buffers
     - n/a
     - n/a
     - A 40,825, B 46,245 cells at the tree stage
     - ``top_t15.rst``
   * - T16 place
     - pnt_top, full build: views without an input limit; trees of 4 leaves and 150 um or more,
       and those reaching a partition's pin over 200 ps, rebuilt at placement
     - a21b364
     - -19.3 (ideal clocks, placement estimate)
     - -19.3
     - +9.9 (ideal)
     - n/a
     - n/a
     - 34,133 cells
     - ``top_t16.rst``
   * - T16 tree
     - tree stage of T16
     - a21b364
     - -10.7 (SS)
     - -332.9
     - +8.3 (FF); 5,460 hold buffers
     - n/a
     - n/a
     - 41,842 cells, 77.1%
     - ``top_t16.rst``
   * - T16 grt
     - global route of T16 and its repair (setup margin 80 ps)
     - a21b364
     - +22.3 (SS)
     - 0
     - +1.3 (FF)
     - none, 40 extra iterations (42 min)
     - n/a
     - 42,134 cells, 77.1%
     - ``top_t16.rst``
   * - T16 D, HB
     - trials at 6 threads: D the views with a 300 ps input limit (place and tree stage), HB
       T16's placement with the kit's HB delay cells free for hold (tree stage and global route)
     - a21b364
     - D -38.5 (tree stage); HB -32.4 (global route)
     - D -1,426.5; HB -459.0
     - D +1.4, HB +0.4 (FF); D 9,893 hold buffers, HB 3,030 HB4xp67
     - HB none (40 iterations)
     - n/a
     - D 46,376 cells at the tree stage; HB 39,759 after global route
     - ``top_t16.rst``
   * - T16 route
     - pnt_top, detailed route of T16's global route (8 iterations, 8 threads, 2 h 15 min)
     - a21b364
     - -17.1 (SS)
     - -20.3
     - -3.5 (FF)
     - n/a
     - 20 router markers (T14: 44)
     - 42,134 cells, 653 mm of wire
     - ``top_t16.rst``
   * - T16e1
     - pnt_top, first ECO round on T16's route with a 300 ps slew limit at the partitions' data
       inputs (8 threads)
     - 52fa411
     - n/a
     - n/a
     - n/a
     - incremental global route of 1,952 nets not ended after 36 min; stopped
     - n/a
     - 211 slew buffers and 150 hold buffers placed
     - ``top_t16.rst``
   * - T16e
     - pnt_top, ECO round 1 on T16's route (the Makefile's ``eco`` stage, 8 threads; run again
       whole after the session's end had stopped it in its fourth routing pass)
     - 4a779e7
     - +5.1 (SS, own extraction)
     - 0.0
     - -0.0 (FF, 25 ps uncertainty at the partitions)
     - n/a
     - 5 router markers; 16 slew pins
     - 42,297 cells, 77.1% utilization
     - ``top_t16.rst``
   * - T16e2
     - pnt_top, ECO round 2 (from T16e, with the slew repeaters), then the finish stage
     - 49367ab
     - -102.0 (SS, one endpoint: scan_out[66] behind a slew repeater off its net's way)
     - -102.0
     - +4.9 (FF)
     - n/a
     - 0 router markers; 3 slew pins (read again up to the next round's repair)
     - 42,319 cells, 77.1% utilization
     - ``top_t16.rst``
   * - T16es1
     - pnt_top, whole sign-off of T16e (round 1) finished, in a separate checkout (-j 7); drc
       stopped at about 57% of its windows
     - 4a779e7
     - +5.1 (func, SS)
     - 0.0
     - -0.05 (FF, one endpoint, every mode)
     - n/a
     - 4 router markers and 1 LVS short at x = 191.35 um; slew 16 pins at SS
     - flat: setup -5.6 ps at SS, hold -0.0 ps at FF
     - ``top_t16.rst``
   * - T16es2
     - pnt_top, sign-off of T16e2 finished, in part (slack, electrical, lvs, routing, clocks;
       separate checkout, -j 6)
     - 6708b81
     - -103.5 (func output setup, SS, one endpoint)
     - -103.5
     - met (every mode and corner)
     - n/a
     - LVS passes; slew 3 pins
     - n/a
     - ``top_t16.rst``
   * - T16e3
     - pnt_top, ECO round 3 (from T16e2: detour repeater out, weak drivers upsized), 8 threads
     - 6708b81
     - -111.3 (SS, scan_out[66])
     - -163.8
     - +5.0 (FF)
     - n/a
     - 0 router markers; 3 slew pins
     - 42,323 cells
     - ``top_t16.rst``
   * - L9
     - pnt_layer on the mended RTL, from synthesis to the route stage and ECO, 8 threads
     - d5163f7 (RTL of 1bdb98f)
     - +25.4 (route; +20.6 on the ECO's reading)
     - 0
     - +9.8 (FF)
     - n/a
     - 0 router violations
     - 55,791 cells, 54.4% utilization
     - ``build_t17.rst``
   * - T17p
     - pnt_top on the mended RTL, placement, 8 threads
     - d5163f7 (RTL of 1bdb98f)
     - -26.0 (ideal clocks)
     - -26.0
     - +3.1 (ideal clocks)
     - n/a
     - n/a
     - 34,726 cells
     - ``build_t17.rst``
   * - T17g
     - pnt_top on the mended RTL, tree stage and global route (25% slew margin, router options
       in the incremental routes), 8 threads
     - 36bcdf1 (RTL of 1bdb98f)
     - -113.3 (SS, one endpoint: in_beat[339] into u_layer7 over a detoured net)
     - -113.3
     - +2.9 (FF)
     - 0
     - n/a
     - 43,094 cells, 77.1% utilization
     - ``build_t17.rst``
   * - L9s
     - pnt_layer L9 finished, whole sign-off with ``--record`` (SIGNOFF PASS, 28 passed)
     - 36bcdf1 (RTL of 1bdb98f)
     - +22.9 (func, SS)
     - 0
     - +9.8 (FF)
     - n/a
     - 0
     - 6,704.5 um2 of cells, die 19,092 um2
     - ``build_t17.rst``
   * - L9r
     - pnt_layer L9, sign-off with the release bars (``--release``): SIGNOFF PASS, 29 passed
     - 36bcdf1 (RTL of 1bdb98f)
     - +22.9 (func, SS)
     - 0
     - +9.8 (FF)
     - n/a
     - 0
     - 6,704.5 um2 of cells
     - ``build_t17.rst``
   * - T17r
     - pnt_top T17, detailed route, 8 threads (2 h 52 min)
     - 36bcdf1 (RTL of 1bdb98f)
     - -171.4 (SS)
     - -378.4
     - -7.5 (FF)
     - n/a
     - 80 router markers
     - 43,094 cells
     - ``build_t17.rst``
   * - T17e
     - pnt_top T17, post-route ECO round one, 8 threads (1 h 52 min)
     - 36bcdf1 (RTL of 1bdb98f)
     - -232.9 (SS, one endpoint: in_beat[339] over the same detour)
     - -232.9
     - -6.2 (FF, input skid registers)
     - n/a
     - 6 router markers
     - 43,244 cells
     - ``build_t17.rst``
   * - T17es1
     - pnt_top T17e finished (``FINISH_FROM=eco``), whole sign-off in a separate checkout,
       7 jobs: SIGNOFF FAIL on slack, electrical, routing, lvs (lock N/A there)
     - 7721531 (RTL of 1bdb98f)
     - -258.8 (func, SS, one endpoint)
     - -258.8
     - -6.1 (shift, FF)
     - n/a
     - 6 router markers, 2 LVS shorts
     - 43,244 cells
     - ``build_t17.rst``
   * - T17e2a
     - pnt_top T17e, ECO round two with blockages past a partition's corner, 8 threads
       (1 h 23 min); database set aside
     - 7721531 (RTL of 1bdb98f)
     - +3.2 (SS)
     - 0
     - +5.6 (FF)
     - n/a
     - 119 router markers
     - 43,281 cells
     - ``build_t17.rst``
   * - T17e2
     - pnt_top T17e, ECO round two with the blockages ended at the corner, 8 threads
       (1 h 19 min)
     - 7721531 and the blockage change of the next commit (RTL of 1bdb98f)
     - +3.1 (SS)
     - 0
     - +5.6 (FF)
     - n/a
     - 8 router markers
     - 43,281 cells
     - ``build_t17.rst``
   * - L10
     - pnt_layer on the RTL of e2755d0, from synthesis to the route stage and ECO, 8 threads
     - e2755d0 (flow of T17)
     - +7.9 (route; +4.4 on the ECO's reading)
     - 0
     - +15.4 (FF)
     - n/a
     - 0 router violations
     - 56,679 cells, 54.2% utilization
     - ``build_t18.rst``
   * - L10s
     - pnt_layer L10 finished, whole sign-off with ``--record``: SIGNOFF FAIL on rtl alone
       (27 passed)
     - a5b054f (RTL of e2755d0)
     - +4.6 (func, SS)
     - 0
     - +15.4 (FF)
     - n/a
     - 0
     - 6,802.6 um2 of cells, die 19,360 um2
     - ``build_t18.rst``
   * - T18
     - pnt_top on the RTL of e2755d0, placement, tree stage and global route, 8 threads
     - a5b054f (RTL of e2755d0)
     - +25.2 (grt; place -42.2 with ideal clocks)
     - 0
     - +1.5 (SS), +3.6 (FF)
     - 0
     - n/a
     - 42,620 cells, 77.2% utilization
     - ``build_t18.rst``
   * - T18r
     - pnt_top T18, detailed route, 8 threads (2 h 35 min)
     - a5b054f (RTL of e2755d0)
     - -27.3 (SS)
     - -89.9
     - -10.8 (FF)
     - n/a
     - 60 router markers
     - 42,620 cells
     - ``build_t18.rst``
   * - L11
     - pnt_layer on the RTL of 5c1ccdb (difference registers on their own clock gate), synthesis
       to final views, 8 threads
     - 5c1ccdb
     - +14.9 (route), +17.6 (ECO's extraction)
     - 0
     - +9.3 (FF)
     - 0
     - 0 router violations
     - 56,210 cells, 54.3% utilization
     - ``build_l11.rst``
   * - L11s
     - pnt_layer L11 finished, whole sign-off with ``--record``: SIGNOFF FAIL on electrical (one
       scan enable pin, 320.3 ps of slew at FF against 320) and on the stale pending row of rtl
       (26 passed; rtl proves every register)
     - 5c1ccdb
     - +17.6 (func, SS)
     - 0
     - +9.3 (FF)
     - n/a
     - 0
     - 6,760.3 um2 of cells, die 19,226 um2
     - ``build_l11.rst``
   * - T19 (first start)
     - pnt_top on L11's views: placement, tree stage and global route; stopped in its detailed
       route when L11 failed sign-off
     - 5c1ccdb
     - +14.8 (grt; place -43.1 with ideal clocks)
     - 0
     - n/a
     - 0
     - n/a
     - 34,683 cells placed
     - ``build_l11.rst``
   * - L12
     - pnt_layer on 5c1ccdb's RTL with the scan enable tree by location, synthesis to final
       views, 8 threads
     - b8a29ba
     - +16.0 (route), +15.7 (ECO's extraction)
     - 0
     - +10.3 (FF)
     - 0
     - 0 router violations, no slew pin
     - 56,366 cells, 54.4% utilization
     - ``build_l11.rst``
   * - L13, L13s
     - pnt_layer on 02fb6ed's RTL by stages, 8 threads, and its sign-off with ``--record``; the
       build and report were not kept, only the figures in ``runs/signoff.csv``
     - 02fb6ed
     - +16.1 (recorded)
     - n/a
     - +9.0 (FF, recorded)
     - n/a
     - n/a
     - 6,908.2 um2 of cells (recorded)
     - ``build_l14.rst``
   * - L14
     - pnt_layer from a clean checkout, ``make -k -j2 signoff FLOW_THREADS=8``, synthesis to
       final views
     - 6fddb5b
     - +16.1 (route and ECO)
     - 0
     - +9.0 (FF)
     - 0
     - 0 router violations, no slew pin
     - 57,737 cells, 54.3% utilization
     - ``build_l14.rst``
   * - L14s
     - pnt_layer L14, whole sign-off run by make: SIGNOFF PASS (28 passed; lock N/A in the
       clean folder, passed in the project's checkout); record 16 of 16 against L13s
     - 6fddb5b
     - +16.1 (func, SS)
     - 0
     - +9.0 (FF)
     - n/a
     - 0
     - 6,908.2 um2 of cells, die 19,495 um2
     - ``build_l14.rst``
   * - T21
     - pnt_top on L14's views in the same clean build: placement, tree stage, global route
       (no overflow, -5.6 ps) and detailed route, 8 threads (2 h 31 min); the route stage
       stops make with 26 router markers
     - 6fddb5b
     - -16.4 (route; grt -5.6; place +21.7 with ideal clocks)
     - -34.3 (route)
     - -4.2 (FF, route)
     - 0 (grt)
     - 26 router markers
     - 42,679 cells, 77.2% utilization
     - ``build_l14.rst``
   * - L15
     - pnt_layer on the RTL of ee4d63b, clean build by make (12 threads): synthesis to finish
       and views; detailed route 45 min
     - 1f2f1da
     - +20.1 (route), +21.7 (ECO)
     - 0
     - +11.4 (FF)
     - 0
     - 0 router violations, no slew pin
     - 57,789 cells, 54.3% utilization
     - ``build_l15.rst``
   * - L15s
     - pnt_layer L15, whole sign-off run by make: SIGNOFF PASS (28 passed; lock N/A in the
       clean folder); record 16 of 16 against L13s
     - 1f2f1da
     - +19.2 (func, SS)
     - 0
     - +11.4 (FF)
     - n/a
     - 0
     - 6,902.7 um2 of cells, die 19,495 um2
     - ``build_l15.rst``
   * - T22
     - pnt_top on L15's views in the same clean build: placement, tree stage, global route
       (no overflow) and detailed route, 12 threads (2 h 12 min); ECO round one (2 h 12 min)
       ends with 2,389 markers, -56.3 ps at SS, +4.3 ps hold at FF; round two stops with
       ODB-0370 on a dont_touch delay cell, make exits 2
     - 1f2f1da
     - -73.0 (route; grt -51.2; cts -48.0; place -29.2 with ideal clocks)
     - -1,213.3 (route)
     - -7.7 (FF, route)
     - 0 (grt)
     - 0 router markers
     - 44,375 cells, 77.3% utilization
     - ``build_l15.rst``
   * - T22e2a
     - pnt_top T22, ECO round two again from round one's database with the ODB-0370 mend,
       3 threads: stops in the setup repair with RSZ-0074 on a marked marker net
     - a47bf7f (its first mend)
     - -55.7 (round one's extraction)
     - n/a
     - +4.3 (FF)
     - n/a
     - 2,389 markers in
     - n/a
     - ``top_t23.rst``
   * - T22e2b
     - pnt_top T22, ECO round two again with both mends, 3 threads: repair through (16 changed
       cells, 1,298 nets), stopped by hand in its detailed route
     - a47bf7f
     - -55.7 (before the repair)
     - n/a
     - +5.2 (FF, after the repair's estimate)
     - n/a
     - 2,389 markers in
     - n/a
     - ``top_t23.rst``
   * - T23
     - pnt_top from T22's placement with the partitions' hold uncertainty in every stage after
       the tree: tree stage, global route and detailed route, 12 threads (1 h 58 min)
     - a47bf7f
     - -78.1 (route; grt -44.7; cts -48.0)
     - -1,317.7 (route)
     - -0.2 (FF, route)
     - 0 (grt)
     - 12 router markers
     - 44,626 cells, 77.3% utilization
     - ``top_t23.rst``
   * - T23e
     - pnt_top T23, ECO round one (69 changed cells, 736 nets routed again), 12 threads
       (1 h 20 min)
     - a47bf7f
     - -6.0 (one endpoint)
     - -6.0
     - +4.5 (FF)
     - n/a
     - 2 router markers
     - 44,654 cells, 77.3% utilization
     - ``top_t23.rst``
   * - T23e2
     - pnt_top T23, ECO round two (8 changed cells, 47 nets routed again), 12 threads
       (1 h 19 min)
     - a47bf7f
     - +4.7
     - 0
     - +4.8 (FF)
     - n/a
     - 2 router markers
     - 44,658 cells, 77.3% utilization
     - ``top_t23.rst``
   * - L16
     - pnt_layer on the RTL of 0ea456c (pause mend), clean build by make (12 threads):
       synthesis to finish and views; detailed route 43 min
     - 0ea456c
     - +12.9 (route and ECO)
     - 0
     - +8.1 (FF)
     - 0
     - 0 router violations, no slew pin
     - 58,154 cells, 54.6% utilization
     - ``build_l16.rst``
   * - L16s
     - pnt_layer L16, whole sign-off run by make: SIGNOFF PASS (28 passed; lock N/A in the
       clean folder); record 16 of 16 against L13s
     - 0ea456c
     - +12.9 (func, SS)
     - 0
     - +8.1 (FF)
     - n/a
     - 0
     - 6,957.1 um2 of cells, die 19,495 um2
     - ``build_l16.rst``
   * - T24
     - pnt_top on L16's views in the same clean build: placement, tree stage, global route (no
       overflow) and detailed route, 12 threads (route 4 h 49 min, two passes over an hour on
       one worker); ECO round one started, no result recorded
     - 0ea456c
     - -11.4 (route; grt +29.3; cts -23.6; place -43.0 with ideal clocks)
     - -19.3 (route)
     - -10.1 (FF, route); -23.4 (SS, route)
     - 0 (grt)
     - 58 router markers
     - 43,802 cells, 77.3% utilization
     - ``build_l16.rst``
