Top: first detailed route (run T8)
==================================

``make build/pnt_top/route.odb`` on the global-routed database of run T7 (commit 87ef65d),
8 threads, started at 19:45 by the machine's clock. The router's own counts after each
iteration (``build/pnt_top/route.log``):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Wall time (about)
   * - 0th optimization
     - 29,948
     - 40 min
   * - 1st optimization
     - 8,516
     - 25 min
   * - 2nd optimization
     - 6,672
     - 25 min
   * - 3rd optimization
     - 595
     - 12 min
   * - 4th to 6th optimization
     - 137, 106, 85
     - 2 to 8 min each
   * - 7th and 8th guides tiles
     - 84, 84
     - 8 min each
   * - 9th stubborn tiles
     - running at this record
     -

After the 6th iteration the 85 violations were, by layer:

.. code-block:: text

   Viol/Layer          M2     M3     M4     V4     M5     M6
   CutSpcTbl            0      0      0      1      0      0
   EOL                  0      0      1      0      3      0
   Metal Spacing        0      2      0      0      0     28
   Short                2      0      2      0      2     26
   eolKeepOut           0      0      6      0     12      0

Wire after the 6th iteration: 649,251 um (M2 165 mm, M3 104 mm, M4 201 mm, M5 41 mm, M6
131 mm, M7 7.8 mm), 560,978 vias. The first three iterations, with thousands of violations
each, are where the time goes: the spine carries its most used layer at about 90% over its
western half (``runs/top_global_route.rst``), and the router works there with few free
tracks. Most of what is left is on M6, the layer of the spine's power straps, and at
end-of-line keep-outs on M4 and M5, where the partitions' pins are; the router writes where
each marker lies only at its end, so their places are not yet read.
