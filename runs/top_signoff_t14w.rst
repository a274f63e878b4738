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

``scripts/check_shift_edges.tcl`` passes at SS and TT on T14's route, with the stagger hops'
repeaters of the tree stage (the FF corner was still running):

.. code-block:: text

   group      pins  first ns   last ns   gap ns  credited
   top        5489     0.401     0.527
   group 0    8972     1.740     2.145    1.214     1.226
   group 1    8940     3.421     4.116    1.276     1.550
   group 2    8908     5.181     6.164    1.065     1.617
   group 3    8876     6.693     7.912    0.529     1.373      (SS)

``scripts/ir_shift.sh``: the L8 partition at shift power (22.6 mW, SRAMs at their Liberty
figure) drops 0.159% on VDD and 0.148% on VSS against its 0.3% share, the first run of it on
L8; the top's part was still running.

The remaining checks (slack, electrical, clocks, routing, LVS, DRC, IR, power and the rest),
flat timing, the layout check and the scan shift simulation were still running at this record
and are added when they end.
