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

The route lost about 58 ps on the global route's worst endpoint and left four times T16's
markers; the worst paths and the markers were not read before the session ended. T17 is not
closed: the next step is to read them before any ECO round.
