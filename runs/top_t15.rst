Full build of the top with trees rebuilt at placement (run T15)
===============================================================

Run T15 builds the top again from synthesis on the L8 partition, with three changes that the
ECO's third round (run T14h2, ``runs/top_eco3.rst``) showed to be needed before routing:

- The placement rebuilds the fanout trees of its setup-critical paths as repeater chains
  after its timing repair and before legalisation (``place_rebuild_trees``, margin 100 ps
  after the flat estimate; ``flow/common/eco_trees.tcl``). On T14 the placement left the bank
  registers' broadcast trees zigzagging across the spine, and on the routed top there was no
  room to rebuild them.
- Every data input of the partition's views carries a 150 ps ``max_transition``
  (``flow/common/view_limits.tcl``), so that the top's repair and sign-off hold the slew at
  the partitions' pins, which the views' one setup value per input does not see (909 of 2,928
  pins over 300 ps at SS on T14's route).
- The tree stage blocks M2 and M3 for 60 nm along each partition's pin edge, where the last
  M2 track gave the M3 markers of T14 and T14h2.

The build runs at 8 threads on commit ba86e55's flow (the partition's stages unchanged).

Placement
---------

.. code-block:: text

   rebuild_trees     1,627 paths under the margin, 32 roots with a stretch over 50 um;
                     30 trees rebuilt (2 kept: 202 and 772 leaves), 175 buffers and
                     inverters removed, 209 placed
   legalisation      max displacement 58.8 um, HPWL 561,598 -> 564,440 um
   place_summary     34,670 cells; setup WNS -26.9 ps, TNS -934.5 ps (ideal clocks);
                     hold +9.4 ps

The worst placed paths now run from ``u_in_join.latency_ok`` into the detector join's credit
and port registers (-26.9, -16.7 and -16.4 ps), not from the bank registers.

Tree stage
----------

.. code-block:: text

   before repair   SS setup -102.3 ps (TNS -21,194.8), FF hold -148.9 ps (4,037 endpoints)
   repair          564 setup endpoints; 2,696 hold buffers, hold round 1 at +10.0 ps
   cts_summary     46,359 cells (L 76.8%, R 22.6%, SL 0.6%), 77.2% utilization
                   SS setup WNS -25.2 ps, TNS -141.7 ps; FF hold WNS -0.2 ps

The tree stage needs 2,696 hold buffers, where T14's needed 5,403, for the same tree and the
same hold budget; T14's tree stage ended at -10.7 ps of setup.

Global route
------------

The global route (100 congestion iterations, as T14's) did not converge. Its iterations grew
from about 40 s to about 2.5 minutes each, and it was stopped at its 60th extra iteration,
1 h 45 min after it began, with nothing written; T14's converged after 22 extra iterations in
20 minutes. That is the pattern of T15p, whose global route was stopped unconverged
(``runs/top_placement_t15p.rst``). The tree stage carries 46,359 cells against 40,825 in
T14's flow (trial run A below), with fewer hold buffers (2,696 against 5,403). The trial runs
below tell the two changes apart.

The tree stage's congestion map (``STAGE=cts ITERATIONS=10 scripts/congestion_map.sh``,
7 threads), cut off after 10 congestion iterations with the overflow left:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1487986        313493           21.07%             2 /  0 / 785
   M4             1635996        351473           21.48%             2 /  0 / 74
   M6             1054770        204027           19.34%             2 /  0 / 68
   Total          8590145       1137919           13.25%             6 /  0 / 927
   [INFO GRT-0018] Total wirelength: 741884 um
   639580 tiles, worst 106.1%, mean 86.3%, 878 tiles over 100%

T15p's tree stage, read the same way, had 4,496 of overflow and 1,901 tiles over 100%; T14's
converged global route had none. Most of T15's overflow is on M2 (785 of 927).

.. image:: pnt_top_congestion_t15.png

Which change adds the cells
---------------------------

Two trial runs of the placement and tree stages on the same synthesis and power grid, each in
a checkout of commit 212efc0 of its own at 6 threads, separate the two changes: A with neither
(the views' input limit taken out of the partition's views, ``place_rebuild_trees`` 0, which is
T14's flow), B with the limit alone.

.. list-table::
   :header-rows: 1

   * - Run
     - A: T14's flow
     - B: input limit
     - T15: limit and trees
   * - placement: cells, setup WNS / TNS (ps, ideal clocks)
     - 33,176, -18.9 / -18.9
     - 34,636, -2.5 / -2.5
     - 34,670, -26.9 / -934.5
   * - tree stage: cells
     - 40,825
     - 46,245
     - 46,359
   * - tree stage: hold buffers
     - 5,403
     - 5,456
     - 2,696
   * - tree stage: SS setup WNS / TNS (ps)
     - -10.7 / -333.2
     - -20.7 / -62.8
     - -25.2 / -141.7
   * - tree stage: FF hold WNS (ps)
     - +8.3
     - -0.2
     - -0.2

A repeats T14's tree stage (5,403 hold buffers, -10.7 ps). The partitions' 150 ps input limit
adds about 5,400 cells by the end of the tree stage, the cells that crowd the spine. The
rebuilt trees add few cells but change their kind: half the hold buffers, about 2,900 more of
other cells, and worse placed setup (-934.5 ps of TNS against -2.5 ps), led by a short tree
(``u_in_join.latency_ok``, 3 leaves) that the rebuild gave a root buffer and a chain it did not
need. The next build should keep the trees' rebuild to long broadcast trees and give the
partitions' pins a limit that the spine can carry, or strong drivers in place of more buffers;
both are to be judged at the global route.
