New layout of the mended RTL (runs L9 and T17)
==============================================

The RTL of commits d8a0139 and 1bdb98f mends five faults (the strip's width, the reference far
from the phase, residue words not written in the slot, the join's guard across a mask change and
its restart after a refusal) and one that the first of them brought in (the ``sum_`` message
after a re-anchor). Both levels' netlists change, so the partition (run L9) and the top (run T17)
are built again from synthesis in an empty build folder, at 8 threads each. The bench runs that
show each fault are in ``runs/bench_mends.rst``.

Synthesis and the partition's outline
-------------------------------------

ABC's delay mapping moves the partition's area by a few percent with any change of the RTL. Four
syntheses of the flow's own script, each with part of the mends, gave:

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Area (um2, before the scan swap)
   * - before the mends (78f1fdd)
     - 46,375
     - 5,530
   * - strip and CORDIC widened only
     - 47,079
     - 5,600
   * - all mends but the words-written count
     - 46,577
     - 5,550
   * - all mends but the re-anchor
     - 49,053
     - 5,790
   * - all mends of d8a0139
     - 48,581
     - 5,730
   * - all mends, with the ``sum_`` message fix (1bdb98f, run L9)
     - 47,045
     - 5,590

With the floorplan's growth allowance at 0.13, the d8a0139 netlist asked for a die of
136.08 x 144.72 um (19,694 um2), over the 19,600 um2 that the outline allows, so that build was
stopped at its placement. Run L8 had grown its cells about 12% from synthesis to routing; the
allowance is now 0.11 (commit d5163f7). L9's netlist gives:

.. code-block:: text

   cells 5918.8 um2 (after scan swap), macros 3511.2 um2, taps about 122.2 um2
   core 18894.1 um2 = (cells x 1.11 + macros + taps) / 0.54
   die 133.920 x 142.560 um, core 133.920 x 141.480 um (524 rows)

and the top's plan 647.136 x 323.280 um (2.002:1, 209,206 um2).

Partition, run L9
-----------------

.. code-block:: text

   synth 80 s, floorplan 11 s, pdn 5 s, place 419 s, cts 458 s, grt 281 s
   place    47,239 cells; setup WNS +13.5 ps (ideal clocks), hold -12.4 ps
   cts      55,557 cells; SS setup +2.9 ps; FF hold +7.5 ps; utilization 54.3%
   grt      55,791 cells; SS setup -0.6 ps; FF hold +19.8 ps; utilization 54.4%

Run L9 then ran its ECO (no repair needed: setup +20.6 ps and hold +9.8 ps on its own
reading, no slew pin), the finish stage and the three timing views, each corner in a session
of its own. Its whole sign-off (run L9s, ``signoff run signoff/pnt_layer.toml --record -j 5``,
2,300 s for the last group) passes:

.. code-block:: text

   PASS  slack        51 of 51 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... synth_cells=47040 die_area_um2=19092 core_area_um2=18947 cell_area_um2=6704.5
            wire_length_um=2.174e+05 power_mw=23.348 setup_slack_ns=0.022911 hold_slack_ns=0.009783
   SIGNOFF PASS pnt_layer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote its figures to ``runs/signoff.csv`` in place of run L8's. The run with the
release bars (run L9r, ``--release -j 5``) then gave ``SIGNOFF PASS pnt_layer: 29 passed``, the
record check passing against those figures. ``scripts/scan_shift.sh`` on L9's final netlist:
``SCAN SHIFT PASS``.

.. image:: pnt_layer_final.png

Top, run T17
------------

Two flow changes go into T17 beside the RTL:

- ``repair_design`` keeps 25% of slew margin at placement, the tree stage and the global route
  (``design_slew_margin``). T16's route read 241 pins over the slew limit on its extraction
  after a global route that had them within it, and each ECO round that mended them rerouted
  the spine.
- The incremental global routes of the global-route stage and the ECO repeat the level's
  router options (commit 36bcdf1). Every ``global_route`` call sets the router's flags afresh,
  so until now the nets that a repair changed were routed without ``-resistance_aware``. That
  reads as the cause of T16's slow ECO reroutes (about twice the route stage's resistance for a
  like capacitance on ``net12266``).

.. code-block:: text

   synth 63 s (30,366 cells), floorplan 20 s, pdn 11 s, place 757 s
   place    34,726 cells (T16: 34,133); setup WNS -26.0 ps (ideal clocks; T16 -19.3 ps);
            hold +3.1 ps

Shift edges on the placed top
-----------------------------

``scripts/check_shift_edges.tcl`` now also judges the gap from group 3's last edge to the
top's next edge, one 5.0 ns period on. On T17's placement (``EDGE_DB``, estimated wires,
measured at the group muxes with ideal trees below) it fails at SS and TT and passes at FF:

.. code-block:: text

   corner  top        group 0    group 1    group 2    group 3    top+1 gap (credited)
   SS      0.21-0.25  2.47-2.93  4.12-4.86  5.91-6.94  7.46-8.76  -3.550 (-3.505) ns
   TT      0.11-0.13  1.83-2.15  2.92-3.42  4.10-4.78  5.12-5.97  -0.862 (-0.839) ns
   FF      0.07-0.08  1.47-1.71  2.25-2.61  3.09-3.58  3.82-4.43  +0.635 (+0.649) ns

The gaps between groups pass at every corner (smallest credited 0.732 ns, group 3 at FF). The
stagger is listed as missed at SS and TT (``signoff/pending``).

Tree stage and global route
---------------------------

.. code-block:: text

   cts      604 s; 3,400 hold buffers (T16: 5,460); 42,660 cells
            SS setup WNS -35.5 ps, TNS -131.4 ps; FF hold +6.3 ps (T16: -10.7 ps, +8.3 ps)
   grt      2,144 s; global route converged after 27 extra iterations in 28 min, no overflow,
            724,688 um (T16: 40 iterations, 42 min, 725,953 um)
   before   SS setup WNS -40.2 ps, TNS -414.8 ps; FF hold +1.9 ps
   repair   76 slew nets (64 buffers, 9 resized, with the 25% margin); setup to the 80 ps
            margin: 1,975 resized (1,688 flavour swaps), 101 buffers, worst +62.4 ps on the
            global routes; hold on the placement estimate: 268 buffers
   after    43,094 cells (L 81.8%, R 13.8%, SL 4.4%), 77.1% utilization
            SS setup WNS -113.3 ps, TNS -113.3 ps (one endpoint); FF hold +2.9 ps

Every endpoint but one meets setup after the repair. The one is ``in_beat[339]`` into
``u_layer7/in_re[8]``: the inverter ``_42075_`` (INVx3, x = 122 um) drives ``place10064``
(x = 221 um) over a net that the placement estimate reads at 17.2 fF and the global route, after
the incremental route that follows the hold buffers and the legalisation, at 103.3 fF, so the
wire takes about 450 ps. The incremental route took that net on a detour of about five times
its length, as T16's ECO reroutes in the spine did, now with the level's router options. The
detailed route was started on this database all the same, since only this net misses, and the
post-route ECO is to take it up again. A global-route stage that repairs setup once more after
its incremental route would be the fix at this stage; it was not tried.

Detailed route
--------------

The route stage (``make build/pnt_top/route.odb``, 8 threads) ran 2 h 52 min. Violations after
each pass: 29,510, 9,928, 7,682, 1,322, 543, 253, 132, 98, then 80 markers written. The stage
stops with an error when markers remain (``flow/common/route.tcl``), so make counts it failed:

.. code-block:: text

   route    43,094 cells; SS setup WNS -171.4 ps, TNS -378.4 ps; FF hold WNS -7.5 ps,
            TNS -104.6 ps; 80 router markers (T16: -17.1 ps, -3.5 ps, 20 markers)

The worst path is the global route's: ``in_beat[339]`` (x = 121 um, beside the detector
inputs) reaches ``u_layer7/in_re[8]`` (x = 552 um) over three segments, and the first,
from ``_42075_`` to ``place10064``, 99 um apart, carries 97.8 fF (about 1 fF a micron against
the 0.25 of the two segments after it), so ``place10064`` sees 1,125 ps of slew. The ECO's
check for wires inside the partitions names this net among nine: its detour crossed a
partition. The other endpoints under zero are the parser's fanout trees into the pool
(``bank_count[2]`` to ``u_pool.queue_entry[34]``, -35.5 ps) and ``dec_ready[4]`` into the
output registers.

The 80 markers lie in three spots, each a few microns across, and one pair:

.. code-block:: text

   x 0.5 to 1.3 um, y 151 to 153 um     23   shorts and end-of-line spacing among the det_re
                                            and det_im input nets at the west pins
   x 137 to 142 um, y 154 to 164 um     32   M2 shorts among the parser's fanout-tree inverters
   x 289 to 291 um, y 147 to 149 um     23   shorts among g_port_out[1]'s in_beat nets beside
                                            u_layer1's pins
   x 289.7 um, y 178.4 um                2   M6, beside u_layer5

Each is a local pile-up that the router's last passes did not untangle, not a routing
shortage. The ECO's first round takes the 62 nets of the markers up and routes them again from
their global routes, with the detoured net and the other eight nets with wires inside the
partitions.

Post-route ECO, first round (run T17e)
--------------------------------------

The first round (``make build/pnt_top/eco.odb``, 8 threads, cores 0 to 7) ran 1 h 52 min:

.. code-block:: text

   before the repair   SS setup -126.7 ps, FF hold -7.5 ps, 8 slew pins after 13 SLVT swaps,
                       2 slow clock leaves (group 2, u_scan_retime lockups), 62 nets in the
                       80 markers, 9 nets with wires inside the partitions
   repair              5 clock buffers on the 2 leaves, 2 slew drivers to BUFx6f, 1 repeater
                       for the flat estimate, 18 cells resized for setup, 139 hold buffers
   routed again        155 new or changed cells, 1,272 nets
   detailed route      passes 0 to 7: 23,136, 1,182, 445, 134, 62, 58, 58, 6 violations
   after the round     SS setup -232.9 ps (one endpoint), FF setup -0.8 ps, FF hold -6.2 ps
                       (TNS -17.9 ps), 2 slew pins, no slow clock leaf, 6 markers;
                       43,244 cells, utilization 77.1%

The markers went from 80 to 6: 4 at ``u_layer1``'s north-east corner (289.8 to 290.0 um,
148.5 um), where ``g_port_out[1]``'s nets reach the partition's pins, and 2 where the root
clock net ``clknet_1_0_1`` crosses ``u_layer5``'s corner on M6 at (289.7, 178.4) um.

The one setup miss is still ``in_beat[339]``. The round routed its net again from the global
route, which took it on the same detour: up the west edge strip on M7 to the north die edge,
134 um along it on M2, and down again on M7 in the channel at x = 144 um, 634 um of wire for
two pins 99 um apart. The repair did not see the miss, since a net that is to be routed again
is timed on the placement estimate until it is, so the upsized inverter (INVx4) now drives
93.7 fF and the wire takes 638 ps. The detour reads as the spine's horizontal layers between
x = 122 and 220 um having no room left for an incremental route of one more net there; the
congestion map of that area was not drawn.

The hold misses are the input ports' skid registers (``det_re[127]`` into
``g_port_in[7].u_port_in.skid_beat[31]``, -6.2 ps at FF): the 139 hold buffers were placed by
the estimate and came out 6 to 11 ps short once routed beside the west pins.

Sign-off of the first round (run T17es1)
----------------------------------------

While the second round ran, the first round's database was finished (``FINISH_FROM=eco``) and
signed off whole (``signoff run signoff/pnt_top.toml -j 7``) in a separate checkout of commit
7721531 on cores 8 to 14, with run L9's partition. The lock is not found there (``N/A
lock``). The layout picture of that finished database is ``runs/pnt_top_t17es1.png``. The
shortened verdicts:

.. code-block:: text

   PASS  size, design, structure, equiv, crossings, bench, coverage, gatesim, mutants,
         placement, grid, macros, rtl, power, ir, parasitics, corners, exceptions, clocks,
         constrained, sdc
   OPEN  slack       func setup -258.8 ps at SS (-116.2 at TT, -26.9 at FF), one endpoint:
                     in_beat[339] into u_layer7/in_re[8]; hold -2.8 ps (func), -6.1 ps (shift)
                     and -5.2 ps (capture) at FF on 2 to 6 input skid registers
                     (det_re[127] into g_port_in[7].u_port_in.skid_beat[31])
   OPEN  electrical  slew: place10064/A 1.341 ns at SS (at most 0.32), and
                     u_pool.capture_phase[116] D at 0.335 ns; capacitance passes
   FAIL  lvs         2 shorts, at the first round's markers
   OPEN  routing     the 6 markers (M2 to M6 shorts at u_layer1's north-east corner and
                     the root clock net against VSS beside u_layer5 on M6)
   PASS  drc         429 of the die's 2,145 windows (366,392 markers in 16 rules that stock
                     blocks break too, not judged), levels, goals
   FAIL  record      setup, cell area and synthesis cells differ from runs/signoff.csv, which
                     holds run T14gs (the RTL before the mends)
   SIGNOFF FAIL pnt_top: 24 passed; failed lvs, record; open routing, slack, electrical

The sign-off reads the ECO's own figures within 26 ps (the ECO's extraction: -232.9 ps).
Earlier the route stage's database had been finished too and run through the same checks
but the function group and DRC (``--only logic,layout,timing,lvs``): it read setup -170.3 ps,
FF hold -7.5 ps, 18 LVS shorts at the route's markers, and clock-pin slew of 93 ps at TT (at
most 60) on 13 lockup clock pins behind the two slow group 2 leaves. That clock slew passes
after the first round's 5 clock buffers.

Post-route ECO, second round, first try (run T17e2a)
----------------------------------------------------

The second round (``make build/pnt_top/eco2.odb``, 8 threads) put a BUFx6f repeater halfway
along ``in_beat[339]``'s net, at (171.9, 169.8) um, for the 1,319 ps of slew at
``place10064/A``, one repeater for the flat estimate and 35 hold buffers, and blocked M4, M5
and the layers below them for 60 nm beside ``u_layer1``'s east edge at the first round's
corner markers. 37 new or changed cells and 355 nets were routed again (1 h 23 min):

.. code-block:: text

   detailed route   passes 0 to 8: 1,664, 298, 205, 120, 119, 119, 119, 119, 119 violations
   after the round  SS setup +3.2 ps, SS hold +6.3 ps, FF hold +5.6 ps, FF setup +140.3 ps,
                    no slew pin, no slow clock leaf; 43,281 cells; 119 markers

Timing closed on the round's own extraction: both halves of ``in_beat[339]``'s net were routed
straight, and the worst path is now the parser's ``bank_count[4]`` into the pool (+3.2 ps).
The markers did not: 110 of the 119 are shorts or spacing against the new blockages at
x = 289.9 um, y 147 to 150.5 um. Each
blockage ran 2 um either side of its marker, and the markers sat at ``u_layer1``'s north-east
corner (y = 148.56 um), so the blockages reached 2 um past the corner into the spine, across
every horizontal track of M4 and M3 there.

``marker_edge_blockages`` (``flow/common/eco_trees.tcl``) now ends each blockage at the
block's corner. The first round's one blockage (M5 beside ``u_layer4``, x 139.5 to 143.5 um)
lies inside the edge and is unchanged by this, so the first round's database stands, and the
second round runs again from it (run T17e2).

Post-route ECO, second round (run T17e2)
----------------------------------------

The round ran again from the first round's database and extraction with the blockages ended
at the corner (``make build/pnt_top/eco2.odb``, 8 threads, 1 h 19 min). Its repair was the
first try's: the repeater on ``in_beat[339]``'s net, one repeater for the flat estimate, 35
hold buffers, 37 new or changed cells and 355 nets routed again; the blockages beside
``u_layer1`` now run from y = 146.46 to 148.56 um only.

.. code-block:: text

   detailed route   passes 0 to 8: 1,563, 199, 117, 34, 34, 15, 15, 8, 8 violations
   after the round  SS setup +3.1 ps, SS hold +6.3 ps, FF hold +5.6 ps, FF setup +140.3 ps
                    (the round's own extraction, 25 ps of hold uncertainty at the partitions'
                    clock pins), no slew pin, no slow clock leaf; 43,281 cells,
                    utilization 77.1%; 8 markers

Timing is closed on the ECO's own reading. The 8 markers are the two spots that every round
has kept:

.. code-block:: text

   u_layer1's north-east corner, x 289.7 to 290.4 um, y 148.0 to 148.9 um   6
       shorts on M2 to M4 among g_port_out[1]'s in_beat nets and two repeater nets, and
       spacing to the partition and to the blockages on M4 and M6
   u_layer5's south-east corner, (289.7, 178.4) um on M6                     2
       the root clock net clknet_1_0_1 ends 155 nm inside the partition's outline,
       against its obstruction and VSS

Both lie at the corners of the second column of partitions that face the centre bay, where
the spine's nets turn into the bay. The second spot is inside the outline, so
``marker_edge_blockages`` reports it as not on an edge and blocks nothing. The third round
(``eco3``), the finish stage and the sign-off have not yet run on this database.
