Sign-off of T14's route without an ECO (run T14w)
=================================================

Run T14w judges the route stage's database of run T14 (commit 839a54f's flow to the global
route, the route stage at commit c2a122d), since its post-route ECO (T14e, ``runs/top_eco.rst``)
broke the layout. The finish stage ran on ``route.odb`` in a separate checkout at commit
3354bb3, with the route stage's extraction written again there (the ECO had replaced
``route.spef`` with its own; the finish stage's first timing report, read with the ECO's SPEF,
showed -2.9 ns and is void). On the route's own extraction:

.. code-block:: text

   route: cells 41073 (taps, fill and macros aside), 77.0%
   SS: setup WNS -53.1 ps, TNS -400.1 ps, hold WNS 0.6 ps
   FF: setup WNS 146.6 ps, hold WNS -5.8 ps, TNS -51.5 ps
   44 router markers, 42 in the spine from x 100 to 200 um

The sign-off command runs as two parts side by side: DRC alone (``--only drc -j 6``) and every
other check (``-j 4``), with the project's own checks on the remaining cores.

Results so far
--------------

.. code-block:: text

   PASS  size, design, structure, equiv, coverage, bench, placement, grid, gatesim
   N/A   lock (no lock in that checkout), frozen, rebuilt, antenna (the kit has none)

``scripts/check_shift_edges.tcl`` passes at SS, TT and FF on T14's route, with the stagger
hops' repeaters of the tree stage (``SHIFT EDGES PASS`` at each corner):

.. code-block:: text

   corner  group  first ns  last ns  gap ns  credited
   SS      top     0.401     0.527
           0       1.740     2.145   1.214   1.226
           1       3.421     4.116   1.276   1.550
           2       5.181     6.164   1.065   1.617
           3       6.693     7.912   0.529   1.373
   TT      top     0.305     0.403
           0       1.212     1.492   0.808   0.817
           3       4.479     5.276   0.355   0.899
   FF      top     0.250     0.341
           0       0.922     1.135   0.581   0.587
           1       1.711     2.056   0.576   0.705
           2       2.535     3.005   0.479   0.731
           3       3.262     3.833   0.258   0.639

The smallest credited gap is 0.587 ns (FF, group 0). Group 3's plain gap at FF, 0.258 ns, rests
on the credit for the stagger steps that groups share, as on T10.

``scripts/ir_shift.sh`` passes on both levels (``IR SHIFT PASS``). The L8 partition at shift
power (22.6 mW, SRAMs at their Liberty figure, typical-only, so an estimate) drops 0.159% on VDD
and 0.148% on VSS against its 0.3% share, the first run of it on L8. The top at shift power
(191.3 mW, of which the partitions 180.8 mW) drops 1.526% on VDD and 1.480% on VSS against its
2.1% share, and the two levels together 1.685% and 1.628% of the 2.4% left at 1.0 times the
load. At 1.25 times that is 2.11% and 2.04%, against 3% for each rail.

The remaining checks of the sign-off command (slack, electrical, clocks, routing, LVS, DRC, IR,
power and the rest), flat timing, the layout check and the scan shift simulation were still
running at this record and are added when they end.
