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
