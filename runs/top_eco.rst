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

Run T10f: the neighbours' nets routed again too
-----------------------------------------------

With every net on a cell near a changed cell routed again (10,779 nets, of the top's 41,743),
the ECO's first routing pass took 35 min and ended with 35,773 violations, more than the full
route's first pass (28,975). Its second pass stood at 27,230 violations at 30%. At that rate
the ECO would have taken as long as the full route, about three hours, and could not end in
the time left, so it was stopped with nothing written.

Each ECO round that reroutes the spine therefore costs about a full detailed route at the top.
The next build is to reach the detailed route with margin instead: the scan_en tree built by
location in the tree stage, before any routing, and setup repaired at the global route with
enough margin for the 84 ps that T7 to T9 and T10 lost between global and detailed routing, so
that the post-route ECO has little to change.

Sign-off timing of T10 before the ECO
-------------------------------------

Run T10s is ``signoff run signoff/pnt_top.toml --only timing,macros,structure,crossings`` on
T10's routed database with fill and GDS (commit 043746c, separate checkout, no ECO). Structure,
crossings, parasitics, corners, clocks (15 of 15), constrained, sdc and exceptions (3 of 3)
passed, so the exceptions failure of run T9s came from the SDC edited during that run, and the
capture SDC's disabled gating check stands; no gating item is left in slack. Still failing, as
expected without the ECO:

.. code-block:: text

   FAIL  macros       lef/pnt_layer: 12 differences from the LEF that the layout was made with
   FAIL  electrical   slew/func/SS: 177 pins over; worst wire13074/A 0.7897 ns (at most 0.32)
   OPEN  slack        setup/func/SS: -0.083448 ns; 358 of 14033 endpoints miss
                      setup/capture/SS: -0.90886 ns, scan_en to SE pins; 1236 endpoints miss
                      hold/func/TT: -0.004307 ns; 6 endpoints miss

Run T11: the top again from the tree stage
------------------------------------------

Run T11 rebuilds the top from T10's placement with the flow of commit 62e9747. The tree stage
took the 91 repeaters of repair_design's scan_en chain out and built 262 leaves, 41 branches
and 6 top buffers, with 22 repeaters on the long wires from the port buffer and 4 on three
stagger hops (43 to 99 um); the deepest SE pin is 9 repeaters from the port. After its repair
the stage read:

.. code-block:: text

   SS: setup WNS -23.2 ps, TNS -106.9 ps, hold WNS 11.6 ps, hold TNS 0.0 ps
   FF: setup WNS 111.0 ps, TNS 0.0 ps, hold WNS 8.8 ps, hold TNS 0.0 ps

Its global route converged less well than T10's, which ended its congestion iterations after
52. After 70 extra iterations, in 45 minutes, the router took the non-default rule off one
clock net (GRT-0273, ``clknet_1_0_2_u_clock_ctrl_u_root_mux_u_mux_registers13166``) and
started its extra iterations again; it was at the 15th of those after 93 minutes, with the
setup repair to 80 ps still ahead, when the time left ran out. The rebuilt tree's 300 more
nets, spread over the spine, are the likeliest cause, and its congestion map is the next thing
to read (``scripts/congestion_map.sh``). Whether 80 ps of margin can be repaired at the global
route has not been seen.

T11 and T10 after 15 congestion iterations
------------------------------------------

To see whether the rebuilt scan_en tree causes the slow convergence,
``STAGE=cts ITERATIONS=15 scripts/congestion_map.sh pnt_top`` (commit 4b812ce) ran the
global route of each tree stage with the level's adjustments and options for 15 congestion
iterations, keeping what overflow was left, T10's ``cts.odb`` in a separate checkout and T11's
in the build folder. Both took the non-default rule off the same clock net at the end of the
15 iterations, so that step is not T11's alone. The overflow left:

.. code-block:: text

   layer   T10 (total / max H)   T11 (total / max H)
   M2        2 / 1                 6 / 1
   M4       14 / 1                 6 / 1
   M6       98 / 3                58 / 4
   M7        0 / 0                 1 / 0
   total   114                    71
   tiles   652,080; worst 102.9%, 9 over 100% (T10) and 13 (T11)

T11 is not worse than T10 at that point: the overflow is on the spine's horizontal layers in
both, M6 most (its power straps take about a sixth of its tracks there), and the map
(``pnt_top_t11_congestion15.png``) shows the spine orange from edge to edge and the bays and
channels light. The rebuilt tree is therefore not taken as the cause, and T11's global route
is run again unchanged (8 threads). The router's own message after the 15 iterations was
``GRT-0704 Try reduce the layer adjustment from 10% to 4%`` on M4 to M7; a global route of the
same tree stage with ``M4-TOP 0.05`` runs beside it in a separate checkout (4 threads), to be
judged on its convergence time, overflow and timing against the unchanged one.

Run T12a: T11's tree stage, global route with M4 to M7 at 0.05
--------------------------------------------------------------

T11's global route was run again unchanged in the build folder (8 threads) and, beside it in a
separate checkout, with ``route_layer_adjustments {M2 0.2 M3 0.15 M4-TOP 0.05}`` (run T12a,
4 threads, commit ad2254c with that one setting changed). T12a converged after 43 congestion
iterations in 36 minutes with no overflow (M6 20.4%, M4 21.3%, M2 20.2% used); the unchanged
one was at its 60th iteration after 70 minutes, still converging, and was stopped.

T12a's repair then read:

.. code-block:: text

   before repair     SS setup -41.3 ps (TNS -413.4), FF hold +2.4 ps
   repair_design     23 slew misses, 26 buffers, 2 resized
   repair_timing     948 endpoints under the 80 ps margin; WNS +38.5 ps on its estimate,
                     334 endpoints still under 80 ps; 2,078 cells resized, 1,747 of them to
                     SLVT (0.6% to 4.7% of the cells), 45 buffers
   after the incremental route
                     SS setup -213.2 ps (TNS -249.7): scan_in[67] to bank_slope_gain[17]/SI,
                     a 734 ps slew at the flop after a new BUFx16f (wire20396) at the north edge
                     FF setup -91.7 ps on the same path; FF hold -24.5 ps, TNS -1,276 ps

The flavour swaps took hold at FF from +2.4 to -24.5 ps, and the top repairs hold only in the
post-route ECO, whose route costs as much as a full route. On T12a's database, a hold repair on
the placement estimate (``repair_hold_rounds`` with the 10 ps margin, separate session) found
382 endpoints (worst -13.3 ps on that estimate), put in 416 buffers in 21 seconds and reached
+10.0 ps, with setup unchanged. The global route stage now does that after its setup repair
(``route_grt_hold_repair placement``), before the one incremental route, and the top's
adjustment on M4 to M7 is 0.05. Run T12 is that stage on T11's tree stage in the build folder,
at 8 threads. The scan_in[67] net is left to the post-route ECO's repair_design.

Run T12: the global route stage with hold repair, in the build folder
---------------------------------------------------------------------

The first try of run T12 (commit 9be1b30, hold buffers put in before the incremental route)
crashed after 45 minutes, when the detailed placer moved the new buffers:

.. code-block:: text

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    6# dpl::Opendp::updateDbInstLocations()

The router had not seen the buffers' nets. With the buffers put in inside the incremental
route (commit 8e74176), the stage ran through at 8 threads in 40 minutes. Its global route gave
the same congestion figures as T12a's at 4 threads, demand for demand. Then:

.. code-block:: text

   repair_timing     as T12a: WNS +38.5 ps on its estimate, 2,078 resized (1,747 to SLVT)
   hold, placement   -12.8 ps on the placement estimate, 382 endpoints, 411 buffers,
                     +10.0 ps after one round; max displacement 6.2 um
   grt               SS: setup WNS -210.9 ps, TNS -283.9 ps, hold WNS 3.7 ps
                     FF: setup WNS -89.4 ps, hold WNS -13.5 ps, TNS -400.9 ps
                     41,633 cells, 4.7% SLVT, utilization 77.2%, no overflow

The placement estimate read hold better than the global routes do, so a third of T12a's hold
misses remain (TNS -1,276 to -401 ps). The setup miss is the same scan_in[67] net as in T12a.
Both are left to the post-route ECO, and the detailed route was started on this database.

Probe: flavour swaps alone as the post-route repair
---------------------------------------------------

The kit's flavours share footprint and pins, so a swap needs no detailed route. A scratch
script (not kept in the flow) stepped one cell a path to the next faster flavour, where the
cell's hold slack stayed at 10 ps or more, on T10's routed database with its extraction: in six
rounds 637 cells were swapped and the worst setup path went from -83.4 to -78.5 ps, since the
paths that miss are made of long wires behind small buffers (``bank_count[14]`` to
``u_pool.queue_entry[34]``: three place buffers with 110 to 200 ps slews). Slower flavours on
the hold paths took hold from -2.7 to -1.7 ps with 19 swaps. Flavour swaps alone therefore do
not replace the repair with new cells at the top. After ``swapMaster`` through odb,
``sta::worst_slack_scene`` read -1,253.7 ps at SS and -888.4 ps at FF where
``find_timing_paths`` found -78.5 ps as the worst path, before and after a second look, and
the first already agreed with the path search before any swap (-83.4 ps). The ECO stage reads
``worst_slack_scene`` after its own slew swaps to decide on a repair round, so that decision
is open to the same error until it reads the path search instead.

Probe: hold repair into the partitions with 60 ps of uncertainty
----------------------------------------------------------------

On T10's routed database with its extraction, 60 ps of hold uncertainty at the eight
partitions' clock pins (``eco_block_hold_uncertainty``, since commit 4e8dc37) put 472 endpoints
under the 10 ps margin, worst -37.2 ps at FF. ``repair_timing -hold -hold_margin 10`` (scratch
session, no routing) closed them with 62 buffers to +5.5 ps, setup unchanged at -83.4 ps, likely since
a buffer at a partition's input pin serves every register behind it. The ECO's share of new
cells for the flat hold gap is therefore small.

Run T12: detailed route
-----------------------

The route stage of commit 8e74176 on T12's global route, at 8 threads, took 2 h 23 min
(T10: about 3 h). Its eight iterations went from 29,327 violations to 8,919, 6,708, 193, 150,
123, 108 and 93; T10 had ended at 7. The stage wrote the database and its extraction, then
stopped on the markers as set:

.. code-block:: text

   route: cells 41633 (taps, fill and macros aside), 4.7% SLVT
   SS: setup WNS -117.7 ps, TNS -591.3 ps, hold WNS -1.1 ps
   FF: setup WNS -6.0 ps, hold WNS -21.5 ps, TNS -955.3 ps
   router markers: 93 (Short M2 24, Metal M3 13, EOL keep-out M3 12 and M4 10, Short M4 9)

The worst setup paths are ``scan_in[67]`` to ``bank_slope_gain[17]/SI`` (-117.7 ps, the net
that a new buffer at the north edge lengthened at the global route), ``in_beat[305]`` into
``u_layer6`` (-71.8 ps) and ``u_layer7`` to ``u_in_join.credit`` (-51.8 ps). 73 of the 93
markers lie in the 50 um square from (250, 150) to (300, 200), most near (292.6, 160 to 170), the same place as
T10's markers: the spine just west of the centre bay, where an arithmetic cluster (515 cells
in 10 x 14 um, XOR2, XNOR2 and MAJ among them, 52% of the area) sits under the M8 and M9
mesh. 17 more lie in the square from (100, 150) to (150, 200). The layout picture is
``pnt_top_route_t12.png`` (instance boxes: partitions grey, flops dark blue, buffers orange).

What is left goes to the post-route ECO (repair_design for the scan-in net, setup repair, hold
with 60 ps at the partitions' clock pins) and its detailed route, which also takes up the 93
markers. The repeated hotspot suggests spreading that cluster (cell padding or a partial
placement blockage) before the next full placement.

Run T12e: the post-route ECO on T12, stopped before its route
-------------------------------------------------------------

The ECO stage of commit 7443d1b on T12's routed database, at 8 threads, read after its slew
swaps (97 pins over the limit, 50 after one round, 77 drivers to SLVT):

.. code-block:: text

   routed timing before the repair: setup -89.8 ps, hold -71.5 ps
                                    (hold with 60 ps at the partitions' clock pins)
   repair_design     48 slew misses, 33 buffers, 1 resized
   repair_timing     14 setup endpoints, -45.4 ps to +0.9 ps on its estimate, 39 resized
   hold              820 endpoints, worst -71.5 ps at u_layer0/in_tone[5], TNS -13,673 ps;
                     2,090 buffers to +10.0 ps
   routed again      2,157 new or changed cells, 11,621 nets with their neighbours'

On T10 the same uncertainty had needed 62 buffers; T12's route reads hold into the partitions
about 20 ps worse than T10's (FF -21.5 ps with the SDC's 10 ps against -2.7 ps), after the
setup repair's flavour swaps and a hold repair on the placement estimate that read better than
the routes. 11,621 nets to route again is more than run T10f's 10,779, whose ECO route was on
course for about three hours, which the session had no longer, so the stage was stopped here
with nothing written. The hold into the partitions is the next thing to settle, ahead of the
ECO: where the 44 ps between views and flat timing comes from, and whether the views, the
top's clock to its sending registers or the global route's hold repair should carry it.

Runs T13a and T13b: the top's tree against the corrected partition views
------------------------------------------------------------------------

The partition's views now carry its routed clock latency (``runs/own_checks.rst``, "The cause,
and the correction"): at SS the view's clock tree paths went from 134.4 / 192.6 ps to 185.2 /
247.3 ps, so the tree stage's balancing adds 55 ps to each partition's insertion. Run T13a
(commit 9aa9e1b; make took the top from synthesis, which gave the same netlist as T12's) read
after the leaf balancing:

.. code-block:: text

   top registers: 5681, mean late arrival at SS 572.9 ps
   u_layer0: registers at 682.6 ps after 0 buffers      u_layer4: 667.6 ps
   u_layer1: registers at 606.1 ps after 0 buffers      u_layer5: 597.8 ps
   u_layer2: registers at 601.8 ps after 0 buffers      u_layer6: 608.1 ps
   u_layer3: registers at 674.3 ps after 0 buffers      u_layer7: 674.2 ps
   before repair  SS: setup -64.3 ps, TNS -5,851.5   FF: hold -88.6 ps, TNS -46,164
   after repair   SS: setup -21.0 ps, TNS -476.8     FF: hold +8.7 ps (5,938 hold buffers)

Every partition now comes later than the top's registers: groups 0 and 3 (the outer columns,
whose trunks from the root mux are longest) by about 100 ps, groups 1 and 2 by about 30 ps.
The balancing only pads early partitions. Run T13b (commit 9dfd3f6) also delayed every root of
the top's registers by the same buffers (24 BUFx4f, 113 to 118 ps) to the latest partition:

.. code-block:: text

   24 buffers ahead of the register roots; mean late arrival at SS 677.4 ps
   partitions at 666.0 to 681.0 ps after 0 to 4 buffers each
   before repair  SS: setup -119.8 ps, TNS -9,596.2  FF: hold -110.7 ps, TNS -51,346
   after repair   SS: setup -33.3 ps, TNS -1,464.4   FF: hold +8.5 ps (6,034 hold buffers)

Balanced, the long paths from the spine's registers into the partitions (``bank_count`` into
``u_layer4``, -119.8 ps before repair) lose what the late partitions had given them, and the
repair ends 12 ps and 1 ns of TNS worse, for about as many hold buffers: most of those are on the
top's own paths (worst ``u_scan_retime.return_stage`` to ``return_path``, 167 ps of skew at
FF between two leaves of the top's tree), not into the partitions. Delaying the top's registers
would also bring the top's shift edge 60 to 70 ps nearer group 0's at FF, where T10 left 73 ps
over the 0.5 ns. T13b was withdrawn after its tree stage, and run T13 keeps T13a's tree.

Run T13: global route
---------------------

T13's tree stage is T13a's (the same figures; the stage is deterministic at 8 threads). Its
global route converged with no overflow after 45 extra iterations (34 min), 734,836 um of
wire. On the global routes, before repair, SS setup read -36.4 ps (TNS -890.6 ps) and FF hold
+2.8 ps. The setup repair to 80 ps resized 2,157 cells (1,872 of them to a faster flavour) and
put in 33 buffers; hold on the placement estimate then read -17.1 ps on 214 endpoints, which
254 buffers took to +10 ps. After the incremental route:

.. code-block:: text

   grt: cells 41615 (taps, fill and macros aside), LVT 80.3%, RVT 14.6%, SLVT 5.1%
   SS: setup WNS -5.3 ps, TNS -6.2 ps, hold WNS 4.0 ps
   FF: setup WNS 184.3 ps, hold WNS 2.8 ps
   utilization 77.2% (cells, taps and macros 163305 um2 over a core of 211528 um2)

T12 had read -210.9 ps of setup here on one scan-in net and -13.5 ps of hold at FF.

Run T13: detailed route, stopped
--------------------------------

The route stage on T13's global routes (8 threads, with the router's passes capped as for T12)
went from 28,056 violations after its first pass (28 min) to 8,303, 6,355, 910, 250, 123, 70
and 65 after the eighth (a guide-tiles pass), about 2 h 15 min, against T12's 93 at its end.
The last 70 sat in the same spine squares as T12's markers: 31 from (250, 150) to (300, 200),
25 from (100, 150) to (150, 200) and 14 from (350, 150) to (400, 200), mostly shorts on M2 and
M4 and end-of-line keep-outs, 12 of them against VDD or VSS. The ninth pass then ran on one
thread at 64 violations for 27 minutes. By then the partition had been resized to 54% (run
L8), which changes the top's floorplan, so the stage was stopped with nothing written and the
top was started again on the new partition (run T14).

Run T14: the top on the 54% partition
-------------------------------------

Run T14 is the flow of commit 839a54f from synthesis, on the partition of run L8 (134.352 x
143.100 um). The floorplan gives a block of 645.408 x 322.200 um (2.003:1); the floorplan check
and the pin-strap check pass on its power grid (channels 12.000 um, spine 24.000 um, keep-out
clear). The tree stage:

.. code-block:: text

   top registers: 5681, late arrival at SS 468.3 to 696.0 ps, target 582.9 ps
   910 buffers ahead of 251 leaves; registers now 533.8 to 696.0 ps
   top registers: 5681, mean late arrival at SS 561.3 ps
   partitions at 591.0 (u_layer1) to 672.1 ps (u_layer0), after 0 buffers each
   before repair  SS: setup -53.1 ps, TNS -5,568.2   FF: hold -88.8 ps, TNS -36,942.7
   after repair   SS: setup -10.7 ps, TNS -333.2     FF: hold +8.3 ps (5,403 hold buffers)

Against T13a on the larger partition the stage ends 10 ps and 140 ps of TNS better, with 535
fewer hold buffers.

T14's global route converged with no overflow in 20 minutes (722,066 um of wire). On the
global routes before repair, SS setup read -15.5 ps (TNS -58.1 ps) and FF hold -0.7 ps. The
setup repair to 80 ps (577 endpoints) resized 1,258 cells (1,046 to a faster flavour) and put
in 79 buffers; hold on the placement estimate then read -14.5 ps on 147 endpoints, which 155
buffers took to +10 ps. After the incremental route:

.. code-block:: text

   grt: cells 41073 (taps, fill and macros aside), LVT 82.6%, RVT 14.4%, SLVT 3.1%
   SS: setup WNS 24.5 ps, TNS 0.0 ps, hold WNS 5.6 ps
   FF: setup WNS 175.2 ps, hold WNS -1.5 ps, TNS -2.6 ps
   utilization 77.0% (cells, taps and macros 159510 um2 over a core of 207195 um2)

This is the first top global route with setup met at SS; hold at FF is 1.5 ps short on the
estimate from the global routes, left to the post-route ECO. The detailed route (about two and
a half hours at 8 threads) is the next stage; it was not started in the session, which had
less time left than it takes.

Run T14: detailed route
-----------------------

The route stage on T14's global routes (8 threads, passes capped at eight as for T12 and T13)
took 2 h 35 min. Violations after each pass, with its time:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Violations
     - 31,930
     - 10,084
     - 7,316
     - 1,156
     - 464
     - 109
     - 49
     - 44
   * - Minutes
     - 33
     - 35
     - 26
     - 18
     - 8
     - 4
     - 3
     - 13

The 44 markers that remain lie in two spine squares, 27 from (150, 150) to (200, 200) um and
15 from (100, 150) to (150, 200), one each at (250, 150) and (350, 150). Twelve are M2
end-of-line keep-outs, nine M2 shorts, seven M3 spacing, four V3 cut spacing and the rest on M4;
seven are against VDD or VSS. This is the west half of the spine, where the configuration parser
and its bank registers were placed (run T15p's reading of T14's placement), and where the
markers of T10, T12 and T13 stood too. The stage stopped on them as it should
(``Error: route.tcl, 39 44 router markers remain``) after writing the database.

On the routed extraction:

.. code-block:: text

   route: cells 41073 (taps, fill and macros aside)
   SS: setup WNS -53.1 ps, TNS -400.1 ps, hold WNS 0.6 ps
   FF: setup WNS 146.6 ps, hold WNS -5.8 ps, TNS -51.5 ps

Setup fell by 77.6 ps from the global route (+24.5 ps), as in T7 to T10. The global route's
setup repair had set 80 ps as its goal and reached only +24.5 ps, so the route lands short. The
worst path runs from ``bank_count[10]`` (an SDFHx1 whose QN drives 23.4 fF in 186.6 ps, its clock
at 501.8 ps) to ``u_pool.queue_entry[106]`` (clock at 414.6 ps): 87 ps of skew against it. Hold
at FF misses on ``in_beat`` into ``u_layer4``.

Run T14e: post-route ECO, a broken route
----------------------------------------

The ECO stage on T14's routed database (commit c2a122d, 8 threads) took 2 h 15 min. Its
repairs, from the stage's own lines:

.. code-block:: text

   round 1: 121 pins over their slew limit        (u_layer4's output pins among them)
   77 drivers swapped to SLVT, then 19 buffers on 42 nets (repair_design)
   setup: 13 endpoints, -53.1 ps to +2.1 ps by 19 resizes (15 of them flavour swaps)
   hold: 481 endpoints, worst -21.8 ps at u_layer4/in_re[6] with 26 ps of hold uncertainty at
         the partitions' clock pins; 604 hold buffers, +10.0 ps
   repair: 627 new or changed cells, 7861 nets to route again
           (6635 of them on the neighbours of changed cells; 14 flavour swaps keep their wires)

The detailed route then went 39,831, 4,055, 2,405, 785, 492, 390, 282, 230 and 174 violations
over its nine passes. The 174 markers lie almost all (170) in the junction square from (250,
150) to (300, 200) um: 78 shorts on M2 to M4, 39 end-of-line keep-outs, 24 spacing, 25 of them
against VDD. The hold buffers for the partitions' inputs went into the junction, where layers 1
and 5 and the pool meet, and the route stage had left it nearly clean (one marker).

On the stage's own extraction the layout is broken:

.. code-block:: text

   SS: setup WNS -2891.4 ps, TNS -224464.5 ps, hold WNS 12.5 ps
   FF: setup WNS -2455.6 ps, TNS -173895.2 ps, hold WNS -25.0 ps, TNS -6542.5 ps

The worst path runs from ``bank_spacing[10]`` through ``_27075_`` (an INVx6 that drives 178.9
fF) and 3,185 ps of wire to ``place11770``, whose loads lie 76 um apart: the router's new wire
for that net is far longer than its span, and the same shows at every partition's
``cfg_spacing`` input. The ECO's database is not used. Its causes, to be mended before the next
ECO:

- The hold repair into the partitions with 16 ps over the SDC's uncertainty found 481
  endpoints on the routed extraction, where the global route's estimate had found 5 partition
  inputs under the margin, so the margin's cost had not been judged on routed parasitics.
- Every net on a cell within 1 um of a changed cell is routed again (the cure for T10e's
  DRT-1231), which made 604 buffers cost 7,861 nets, and the router treated the junction as a
  fresh route, with more first-pass violations (39,831) than the whole route's (31,930).

The sign-off of T14 goes on from the route stage's database without the ECO (run T14w), as T10w
did for T10.

Run T14f: the post-route ECO reworked
-------------------------------------

The ECO stage was reworked before running again on T14's routed database (commits 9dffdf7,
746520f and 44ae813, ``flow/common/eco.tcl``), each change aimed at a cause found in
T14e or T14w:

- Hold into the partitions: 8 ps over the SDC's 10 ps of uncertainty at their clock pins, the
  gap between flat timing and the views that T14w measured at FF (-13.6 against -5.6 ps), in
  place of T14e's 16 ps; and a margin of 5 ps for every hold and setup repair at the top, since
  only the changed cells' nets are routed again after it. On T14's route 101 endpoints lie
  under that margin, against 481 for T14e.
- Clock-pin slew: a register clock pin over 55 ps at SS (104 ps at TT on T14w, limit 60)
  marks its leaf; the leaf's registers more than 20 um from its driver get buffers of the
  driver's master at the centre of each group within 20 um.
- The routed abstract leaves a 0.421 um band open along each partition's outer edge. The ECO
  closes it on M1 to M6 with one more obstruction, and the nets that ran there (7 on T14's
  route, three of them in ``u_layer5``'s band) are routed again.
- The route stage's marker nets (37 nets in 44 markers) are routed again from their global
  routes.
- Neighbours: only cells touching a changed cell lose their nets' wires, where T14e took every
  cell within 1 um. A DRT-1231 (pin without access point) stops the router; the stage then
  takes the named pins' cells' nets up as well and routes again, up to five times.

The first try (neighbours in the same row only) stopped in the router's third pass after 46
minutes with ``[ERROR DRT-1231] Pin g_port_in\[5\].u_port_in.head_beat\[39\]$_DFFE_PP_/SI does
not have access point``, one row from a new cell; the stage's retry began again from the first
pass, and the run was stopped and started with neighbours above and below counted too. That
second try (commit 44ae813) ran through (8 threads, 1 h 51 min):

.. code-block:: text

   slew swaps       121 pins over the limit, 67 after two rounds; 77 drivers to SLVT
   clock leaf       clknet_2_3__leaf_..._group_mux2: 6 registers at x 427.8 to 444.3 um and
                    2 at 476.0 to 491.1 um, each group on a new BUFx12f (driver at x 542.6)
   repair_design    40 slew misses, 17 buffers, 1 resized
   repair_timing    13 setup endpoints, -53.1 ps to +7.1 ps on its estimate: 23 resized
                    (4 up, 19 flavour), 1 pin swap
   hold             103 endpoints under 5 ps, worst -13.8 ps at u_layer4/in_re[6] (with the
                    partitions' 18 ps), 122 buffers, +5.0 ps
   routed again     145 new or changed cells; 972 nets (641 on touching neighbours, 7 band
                    nets and 37 marker nets with no cell change)
   detailed route   10,790, 928, 615, 138, 47, 30, 27, 27 and 2 violations over its nine passes
                    (1 h 41 min; passes 5 to 7 on about one thread, 8 to 16 min each)

The two markers left are M3 spacing between a top wire and the partitions' obstruction at
their spine edge (``u_layer5`` at (283.9, 173.1) and ``u_layer6`` at (361.2, 173.1)); T14's
route had both too. The junction stayed clean, and no slow clock leaf is left. On the stage's
own extraction:

.. code-block:: text

   eco: cells 41214 (taps, fill and macros aside), LVT 82.1%, RVT 14.6%, SLVT 3.3%
   SS: setup WNS -125.6 ps, TNS -1,629.6 ps, hold WNS 6.1 ps
   FF: setup WNS 151.5 ps, hold WNS 5.0 ps
   75 pins over the slew limit (at SS or FF)

The new routes of the parser's nets lost setup: 29 endpoints lie under 5 ps, 19 of them from
``bank_count[2]``, whose inverter and two placement buffers drive 39.5 to 42.9 fF with 180 to
205 ps of delay each toward ``u_pool``. The markers' nets went round the spine's hot spots
rather than through them. A second round of the same stage, on the first round's database and
extraction (``ECO_FROM=eco ECO_TO=eco2``, run T14g, commit 4320a21), repairs what that cost
and routes only what it changes; the top finishes from it.

Run T14g: the ECO's second round
--------------------------------

The stage again, on T14f's database and extraction (commit 4320a21, ``ECO_FROM=eco
ECO_TO=eco2``, 8 threads, 1 h 30 min):

.. code-block:: text

   slew swaps       75 pins over the limit, 60 after two rounds; 23 drivers to SLVT
   repair_design    40 slew misses, 5 buffers
   repair_timing    17 setup endpoints, -108.0 ps to -50.8 ps on its estimate: 38 resized
                    (21 up, 17 flavour), 15 pin swaps
   hold             2 endpoints under 5 ps, 1 buffer
   routed again     16 new or changed cells, 147 nets (108 on touching neighbours, the 2
                    marker nets)
   detailed route   1,550, 95, 61, 26, 26, 2, 2 and 2 violations

On the stage's own extraction:

.. code-block:: text

   eco2: cells 41220 (taps, fill and macros aside), LVT 82.0%, RVT 14.6%, SLVT 3.4%
   SS: setup WNS -72.5 ps, TNS -285.1 ps, hold WNS 5.9 ps
   FF: setup WNS 151.5 ps, hold WNS 4.3 ps
   48 pins over the slew limit; no slow clock leaf
   2 router markers: M3 spacing to u_layer5 and u_layer6 at their spine edge, as in T14f

The repair could not reach its margin: the worst paths now run from the parser's bank
registers (``bank_count[12]`` back to itself through five placement buffers, a 43 fF net
behind a BUFx3, and ``bank_count[2]`` into the pool) over wires of 110 to 200 um, which the
resizer's rebuffering does not take (RSZ-0075 on those drivers in T14f). The parser sits in
the west spine, where the route's markers stood, and broadcasts each bank register to all
eight partitions and to the pool. Two ECO rounds therefore traded T14's 44 markers and -53.1
ps for 2 markers and -72.5 ps. What is left is the placement of the parser and of the
partition-facing registers, for the next full build of the top.
