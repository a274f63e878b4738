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
   * - 9th to 15th, guides and stubborn tiles in turn
     - 63, 63, 60, 60, 59, 59, 59
     - 6 to 8 min each
   * - 16th stubborn tiles
     - stopped by hand at 22:49
     -

After the 6th iteration the 85 violations were, by layer:

.. code-block:: text

   Viol/Layer          M2     M3     M4     V4     M5     M6
   CutSpcTbl            0      0      0      1      0      0
   EOL                  0      0      1      0      3      0
   Metal Spacing        0      2      0      0      0     28
   Short                2      0      2      0      2     26
   eolKeepOut           0      0      6      0     12      0

After the 15th iteration the 59 were all on M5 and M6:

.. code-block:: text

   Viol/Layer          M5     M6
   Metal Spacing        0     27
   Short                3     26
   eolKeepOut           3      0

Wire after the 6th iteration: 649,251 um (M2 165 mm, M3 104 mm, M4 201 mm, M5 41 mm, M6
131 mm, M7 7.8 mm), 560,978 vias. The first three iterations, with thousands of violations
each, are where the time goes: the spine carries its most used layer at about 90% over its
western half (``runs/top_global_route.rst``), and the router works there with few free
tracks. The run was stopped at its 16th iteration, since ten iterations had taken it only from
84 to 59; the router writes its database and its markers only at its end, so nothing of it was
kept.

Cause of the markers that stayed
--------------------------------

The router writes where each marker lies only at its end, so the places were read from the
design instead. The top's west and east pins are on M4 and M6, placed at the floorplan, before
the power grid. The grid's M6 strap pairs (0.288 um wide, 0.096 um apart, every 4.32 um) cross
the spine and the edge strips and run to the die edge, since the core spans the die's full
width. On the grid of run T7, 78 of the 893 signal pin shapes lay within 0.15 um of an M6 strap,
many of them on it (for example ``dec_re[52]`` on the VDD strap at y = 162.78 um), which gives
exactly the spacing and short markers on M6 that the router could not clear: neither the pin
nor the strap is its to move.

The floorplan now keeps every pin slot 0.2 um clear of each strap pair on its edge's pin layers
(M6 on the west and east edges, M5 and M7 on the north edge), computed from the grid's own
pitch, offset, width and spacing (``flow/pnt_top/floorplan.tcl``, commit 5080320). On a scratch
floorplan and grid of that commit no pin lies within 0.15 um of a strap on its layer, the pin
placer has 34,141 slots (35,522 before) and the I/O nets' length is 275,198 um (273,987 before).
``scripts/check_pin_straps.tcl`` now judges this on every top grid, in CI with the floorplan
check, and fails on the grid of run T7.

Run T9
------

To have a routed database of this floorplan at all, the route stage ran again on the global
routes of run T7 with the router stopped after its 8th iteration and its markers written after
each (``route_drt_options`` in ``flow/pnt_top/settings.tcl``, commit b002051), started at 22:49.
It is expected to end with the pins' markers in place; its database is for a first whole
sign-off run, however dirty, of the top. Run T10 builds the top again from the floorplan of
commit 5080320, in a separate checkout and build folder, at the same 8 threads.

Run T10: the top again from the new floorplan, to global route
--------------------------------------------------------------

Commit 5080320, a separate checkout and build folder with the partition's routed results
copied in, ``make build/pnt_top/grt.odb`` at 8 threads and a lower priority than run T9, which
shared the machine with it. Figures from the stage summaries of that build:

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS / TNS (ps)
     - hold WNS (ps)
     - Notes
   * - place (611 s)
     - -14.2 / -14.2 (ideal clocks)
     - 9.9 (ideal clocks)
     - 33,149 cells
   * - tree (395 s)
     - -23.1 / -109.5
     - 8.8 at FF, 11.6 at SS
     - one hold round met the 10 ps margin at 4,518 buffers (run T7: 520 in two rounds)
   * - global route, before repair
     - -35.0 / -387.3
     - 2.5 at FF, 3.7 at SS
     - no overflow after 52 extra iterations (16 in run T7), 737,682 um
   * - global route, after repair (4,076 s in all)
     - +0.5 / 0.0
     - 2.5 at FF, 3.7 at SS
     - 45 buffers removed, 18 cells resized (17 to a faster flavour), 1 buffer added; 40,895 cells

So the top meets setup and hold at the global route on this floorplan, with no overflow; hold
is under the 10 ps margin by up to 7.5 ps, which the post-route ECO is to judge on extracted
parasitics. The global route needed three times the congestion iterations of run T7 (52
against 16) and took 68 minutes on a shared machine. The pins now fill three quarters of each
side's span, since a quarter lies under the strap pairs, so they stand closer together; that
is the likely cause, not yet read from the congestion map. Its detailed route has not run.

Run T9: result
--------------

The router ended after its 8th iteration with 84 markers, as run T8 had at the same point
(29,948, 8,516, 6,672, 595, 137, 106, 85, 84, 84), and the stage wrote the database and the
extraction before stopping on the markers (2 h 32 min in all). Its markers, read from
``route_drc.rpt`` by place and kind:

.. code-block:: text

   28  Metal Spacing        M6   at the die edge, against VDD or VSS
   26  Short                M6   at the die edge, against VDD or VSS
   12  Lef58EolKeepOut      M5   at the die edge
    3  Lef58EolKeepOut      M4   at the die edge
    3  Lef58SpacingEndOfLine M5  at the die edge
    2  Short                M5   at the die edge
    1  Lef58SpacingEndOfLine M4  at the die edge
    1  Lef58CutSpacingTable V4   at the die edge
    8  others (M2, M3, M4) inside the core

76 of the 84 lie within 1 um of the west or east die edge, where the pins are; the 54 on M6
are pins against the power straps, which confirms the cause above. Timing on the extraction,
from the stage's own report (constraints read before routing):

.. code-block:: text

   SS: setup WNS -78.9 ps, TNS -2561.2 ps, hold WNS -2.6 ps, hold TNS -4.3 ps
   FF: setup WNS 50.9 ps, TNS 0.0 ps, hold WNS -12.0 ps, hold TNS -49.8 ps

against -1.0 ps and -6.0 ps at the global route. The worst setup path runs from
``bank_count[13]`` (its QN drives 18.7 fF with a 243 ps slew) to ``u_pool.queue_entry[34]``
and launches 88 ps later than it captures; the post-route ECO, which has not run on it, is
where such paths are to be repaired. This database (old floorplan, commit b002051) is kept
outside the project's build folder for a first dirty whole sign-off; the build folder now
holds run T10's stages up to the global route, so that the next step there is the detailed
route of the new floorplan.

Run T10: detailed route of the new floorplan
--------------------------------------------

The route stage of commit 3057725 on T10's global routes took 2 h 52 min at 8 threads (the
machine shared with a sign-off run) and stopped, as set, after its 8th iteration:

.. code-block:: text

   iteration      0       1      2     3    4   5   6   7   8
   violations  28,975  8,099  6,571  669  151  53  45  45   7

None of the seven markers is at a die edge, so keeping the pins off the straps removed the
cause found in T8 and T9. Four are one end-of-line conflict on M2 between two nets at
(293.5, 164.5) um, and the rest are single spacing, end-of-line and short markers on M3 and M4
within 70 um of it, in the middle of the spine, where the global route read its highest use.
Timing on the extraction, before any ECO:

.. code-block:: text

   SS: setup WNS -83.4 ps, TNS -5686.4 ps, hold WNS -2.0 ps, hold TNS -5.7 ps
   FF: setup WNS 134.1 ps, TNS 0.0 ps, hold WNS -2.7 ps, hold TNS -6.8 ps

Setup lost 84 ps from the global route's +0.5 ps, as it did from T7 to T9. The post-route ECO
is to repair it, rebuild the scan_en tree and route the seven markers again
(``runs/top_signoff_first.rst``).
