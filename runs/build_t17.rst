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
