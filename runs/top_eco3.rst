Third round of the top's ECO: fanout trees rebuilt (run T14h)
=============================================================

Run T14h is the ECO stage ``eco3`` of commit fc1f15d (``ECO_FROM=eco2 ECO_TO=eco3
ECO_TREES=1``, 8 threads) on run T14g's database, the top after T14's route and two ECO
rounds (``runs/top_eco.rst``). T14g's whole sign-off, run T14gs, left func setup at SS
(-88.0 ps, 10 endpoints), 45 slew pins at SS and 2 router markers open, and flat timing
across the hierarchy failed 87 endpoints into the partitions by up to -185.7 ps at SS and one
hold path at FF by 0.2 ps (``runs/top_signoff_t14g.rst``).

Cause
-----

Read on T14g's database with its extraction (views at SS), the worst path runs from
``bank_count[12]`` at x = 123 um to the partitions' ``cfg_count[12]`` pins at x = 89 um. The
tree that the placement and its repair left goes east first: the register's output rides
three buffers to x = 321 um, an inverter that the placer put at x = 432 um makes the pins'
polarity, and three more buffers bring it back west to x = 89 um. The pins and the
register's own feedback (``_37563_``, beside the register) are reached over about 650 um of
wire, through BUFx3 stages that each drive 35 to 43 fF and 46 to 87 um of M2:

.. code-block:: text

   bank_count[12]/QN      (123,158)  586.1 ps
   place12109/Y -> A      (250,157)  699.7   M2 46, M6 64 um
   place12108/Y -> A      (321,153)  790.4
   place12107/Y -> A      (432,152)  908.8   M4 105 um
   _27758_/Y (INVx8) -> A (347,151)  999.1   M2 87 um
   place9551/Y -> A       (255,151) 1096.8   M4 78 um
   place9550/Y -> A       (214,159) 1148.9
   wire20195/Y -> u_layer4/cfg_count[12] (89,173) 1353.7, slew 466 ps; slack -89.1 ps

The same trees feed the east partitions' ``cfg_*`` pins at 300 to 600 ps of slew. The views
hold each input's setup as one value for a sharp edge, so the top reads those pins as met
while flat timing, through the partition's first buffer, does not. The 87 flat misses come
from 44 bank registers into ``u_layer3`` and ``u_layer7`` (80), from ``in_beat`` registers
into ``u_layer6`` and ``u_layer7`` (6, pin slews of 590 to 980 ps) and from one partition
output into a decoder port register. Against the views at the same pins the flat result is
44.5 ps worse at a pin slew of 126 ps, 50 ps at 153 ps, 97 ps at 466 ps, 120 ps at 607 ps and
165 ps at 981 ps; 30 ps plus 0.14 of the pin's slew covers each of the 87.

The flat hold miss, ``in_beat[32]`` into ``u_layer0/beat_tone[0]`` at FF, reads +14.0 ps on
the views with the SDC's 10 ps of uncertainty: the flat-minus-view gap there is 14.2 ps,
where T14w's worst was 8.0 ps.

The two router markers are M3 spacing between a top net and a partition's obstruction. Read on
the database: the net runs on the last M2 track below the partition's spine edge (173.061 to
173.079 um, 21 nm from the edge at 173.100 um) and rises to M3 there; the via's M3 pad ends at
173.084 um, 16 nm short of the partition's M3 obstruction. No standard-cell row or supply rail
lies within 1.1 um of that edge. Rerouting the two nets in round two put them back in place.

Fix
---

``flow/common/eco_trees.tcl``, sourced by ``flow/common/eco.tcl`` only in this round:

- The roots to rebuild are the drivers (register outputs, gates, partition pins) on every
  path whose setup slack at SS, less the flat estimate above at a partition input (and 15 ps
  from a partition output), is under 10 ps, where the stretch of buffers and inverters up
  to the next logic input runs over 50 um from pin to pin; and the roots above each pin over
  its slew limit.
- Each root's buffers and inverters go (hold, port and clock buffers stay), and its leaves
  are grouped by polarity and by direction from the root. The inverted leaves hang on one
  INVx6 beside the root. Each group gets a chain of BUFx6f, one every 80 um of distance from
  the root, each driving the leaves of its stretch from the stretch's centroid, kept 1 um
  clear of the blocks; a BUFx8 beside the root drives the chains' heads.
- At each router marker on a block's edge, the marker's layer and the one below it are
  blocked for 60 nm out from the edge and 2 um either side, and the marker's nets are routed
  again.
- Hold into the partitions is repaired with 15 ps over the SDC's uncertainty at their clock
  pins (25 ps in all), for the 14.2 ps gap.

Rounds one and two run none of this (the Makefile sets ``ECO_TREES`` only for ``eco3``), so
their results stand.

Result
------

Before the detailed route the round read:

.. code-block:: text

   slew swaps        48 pins over the slew limit, 47 after one round of SLVT swaps
   routed timing     setup -56.6 ps, hold -2.7 ps (25 ps at the partitions' clock pins)
   blockages         2 markers beside u_layer5 and u_layer6, M2 and M3 blocked at each
   trees             75 paths under the margin, 35 roots from them, 36 above 47 slew pins;
                     65 trees rebuilt, 265 buffers and inverters removed, 441 placed
   repair_design     no slew miss left on the estimate (new nets carry no wire)
   repair_timing     no setup miss on the estimate
   hold              168 endpoints, 186 hold buffers, worst +5.0 ps
   routed again      627 new or changed cells, 3,041 nets (2,227 of them on neighbours)

Run T14h1, the first try at the Makefile's 8 threads, then stayed in the incremental global
route (``global_route -end_incremental``, one thread, inside FastRoute's maze routing) for
52 minutes. The default 50 congestion iterations and no ``-allow_congestion`` mean that the
global route ends with an error if the spine's overflow cannot be cleared, and nothing would be
written. Run T14h2 was started beside it from the same database, on the other seven cores
(7 threads, in a separate checkout of commit fc1f15d with ``flow/common/eco.tcl`` as committed in a5769df, and the build's inputs linked), with
``ECO_GRT_ARGS="-allow_congestion -congestion_iterations 10"``: its global route ended after
17 minutes with

.. code-block:: text

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

and T14h1 was stopped. The Makefile's ``eco3`` rule now passes the same arguments; at 8 threads
its detailed route can differ from T14h2's, which ran at 7.

T14h2's detailed route began with 36,868 violations after its first pass (40 min 47 s), against
10,790 for round one's 972 nets (``runs/top_eco.rst``) and 31,930 for T14's full route:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1128      0    858      0    269      0    174      0
   EOL                  0    461      0    362      0    508      0    148      0     73      0     11
   Metal Spacing        3    601      0   1146      0    520      0    171      0    175      0     29
   Recheck              0   2339      0   2511      0   2750      0   1890      0    757      0    195
   Short                0   3416    169   2181     49   3376    108   1153     66   1238     17     91
   eolKeepOut           0   2184      0   1641      0   2747      0    854      0    454      0     42

The detailed route then converged to 124 violations and stopped at the top's limit of eight
passes (``-droute_end_iter 8``), 2 h 13 min after its start:

.. code-block:: text

   pass      0       1      2     3     4     5     6     7
   markers   36,868  2,666  1,515  352  196  172  124  124

   eco3_drc.rpt: 76 shorts (61 of the 124 markers on M6), 18 end-of-line keep-outs,
   15 metal spacing, 8 cut spacing, 6 end-of-line spacing, 1 cut short

The round wrote its database and extraction and then stopped on the markers, as the stage does.
On its own extraction the top reads:

.. code-block:: text

   eco3: cells 41582; SS: setup WNS -3440.5 ps, TNS -492200.7 ps, hold WNS 3.5 ps
                      FF: setup WNS -2934.9 ps, hold WNS 0.2 ps
   slew pins after the ECO: 190
   total wire 725,260 um (T14g: 651,394 um)

The worst path shows why. ``bank_count[2]``'s rebuilt tree is placed as planned (inverter at
x = 123 um, chain at 88, 185, 247, 345, 442, 469 and 579 um), but the new nets were routed
far from their pins: the inverter's net, which joins points 100 um apart, carries 343 um of
M3 and 212 um of M2 (123.6 fF), and ``eco_tree_31377_0_w1``'s 55 um hop carries 335 um of M3
and 217 um of M2. The incremental global route, allowed to leave the spine's overflow, sent
the new nets round it through the bays, and the detailed route followed those guides:

.. code-block:: text

   eco_tree_123117_inv/Y   (123,168)  123.6 fF    27.8 ps
   eco_tree_123117_1_e1/Y  (185,164)   34.0 fF  1498.2 ps   (wire from the inverter)
   eco_tree_123117_1_e4/Y  (442,164)   19.7 fF   993.9 ps
   eco_tree_31377_0_w2/Y   (350,167)    6.1 fF   888.0 ps
   u_pool.queue_entry[106]/D                   4711.8 ps   slack -3440.5 ps

The two marker windows held: no marker is left at x = 281.277 or 356.733 um. But 43 of the
124 markers name a partition, and one of them is the same pattern 0.4 um beyond the first
window (``eco_tree_145844_0_e2_net``, M3 at 283.680 to 283.698 um, 173.084 to 173.100 um):
any net on the last M2 track under a spine edge that rises to M3 there makes one. The tree
stage of a level with blocks therefore now blocks M2 and M3 for 60 nm along each block's whole
pin edge (``add_pin_edge_strips`` in ``flow/common/block_abstracts.tcl``); the spine's rails at
that height run only in the channels between partitions, outside the strips.

Verdict
-------

T14h2 is not usable: the routed top's spine has no room for 627 new cells' nets without
detours, so trees cannot be rebuilt on the routed database. T14g stays the best routed top
(``runs/top_signoff_t14g.rst``). The rebuild moves to the placement of the next full build
of the top (``place_rebuild_trees`` in the top's settings), where every net is routed for the
first time, and the ECO keeps its small rounds.

Run T14h2 ran in a separate build folder, outside ``build/``, which was removed after the
figures above were read from its database, log and reports; no figure of the README rests on
it.
