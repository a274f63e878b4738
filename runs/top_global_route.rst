Top global route: layer assignment and hold repair
==================================================

Long wires on M2 and M3
-----------------------

On the tree of run T6 (commit 6b9acc9), the global route with the top's lowered layer
adjustments (M2 0.2, M3 0.15, M4 to M7 0.1, ``flow/pnt_top/settings.tcl``) read before any
repair:

.. code-block:: text

   SS: setup WNS -187.0 ps, TNS -65823.2 ps, hold WNS -78.1 ps, hold TNS -515.7 ps
   FF: setup WNS -14.3 ps, TNS -14.3 ps, hold WNS -142.2 ps, hold TNS -10194.9 ps

The worst path was a repeater chain to ``scan_out[66]`` whose third buffer (BUFx6f) took
343 ps into 50.5 fF: a net of some 250 um carried on M2, which the kit's RC table gives
46 ohm/um against 20 on M4 and 12 on M6. The placer's estimate uses one mean layer
(32 ohm/um), so repair before routing had sized the chain for a faster wire.

The same database, routed again in a scratch session with ``global_route
-resistance_aware -critical_nets_percentage 10`` and nothing else changed (same adjustments,
100 congestion iterations, 4 threads), read:

.. code-block:: text

   SS: setup WNS -58.4 ps, TNS -1925.7 ps, hold WNS -7.0 ps, hold TNS -7.3 ps
   FF: setup WNS 39.4 ps, TNS 0.0 ps, hold WNS -22.3 ps, hold TNS -66.7 ps

with no overflow on any layer and 714,806 um of wire (717,096 um before). M7 carries 1.1% of
its capacity against 0.2%, M2 to M6 within half a point of before. The worst paths are now the
detector input ports into ``g_port_in[*]`` (``det_tone[69]`` to ``g_port_in[4].skid_beat[45]``,
-58.4 ps), which repair on the global routes closed to -30 ps in run T6. The global route took
14 minutes (12 before). These options are now the top's (``route_grt_options``); the partition
keeps the plain call.

Hold repair that stops early
----------------------------

In run T6 the tree stage's hold repair stopped at -97 ps after 290 buffers with RSZ-0064,
and the miss was left to the global route, whose own hold repair in run T5 had not ended after
45 minutes. The stopping path, ``u_layer5/scan_out[0]`` into ``u_scan_retime.return_path[40]``,
had 739 ps of setup slack, so nothing barred more delay on it. A second ``repair_timing -hold``
on the same database (scratch, 4 threads) met the margin for every endpoint in 20 s with 269
more buffers (worst hold at FF then +8.7 ps; 10 ps asked). The stages now call hold repair in
rounds (``repair_hold_rounds`` in ``flow/common/backend_load.tcl``) while the worst hold slack
is under the margin and the last round improved it.

Writing that loop showed a unit error in the global-route stage: ``sta::worst_slack``
answers in the session's unit (ps), and the stage passed it through ``sta::time_sta_ui`` once
more, which multiplied it by 1e12. The test "hold slack under the margin" was therefore false
for any positive slack, and a stage with setup met would have skipped hold repair between 0
and the margin. Both stages now read the worst slack per corner from
``sta::worst_slack_scene`` (``worst_slack_ps``). In the partition's last run (L7) the global
route's repair ran, and its hold repair met the margin in one call at both stages (no RSZ-0064
in either log), so the partition's results do not change.

Run T7: the stages with both changes
------------------------------------

The tree stage ran again with hold repair in rounds: the first round stopped at -97.3 ps as
before, the second reached +7.7 ps with 230 more buffers, the third made no progress and the
loop ended. After legalisation the stage reads (``build/pnt_top/cts_summary.txt``):

.. code-block:: text

   SS: setup WNS -40.6 ps, TNS -257.6 ps, hold WNS 8.6 ps, hold TNS 0.0 ps
   FF: setup WNS 21.8 ps, TNS 0.0 ps, hold WNS 3.6 ps, hold TNS 0.0 ps

The global route with the resistance-aware options converged with no overflow in 16 extra
iterations (about 18 minutes at 8 threads) with 720,764 um of wire, and read -64.9 ps at SS
before repair. Setup repair on the global routes closed it in 4 minutes (89 buffers removed,
170 cells resized, 165 of them to a faster flavour, 3 buffers added):

.. code-block:: text

   SS: setup WNS -1.0 ps, TNS -2.3 ps, hold WNS -6.0 ps, hold TNS -6.0 ps
   FF: setup WNS 39.0 ps, TNS 0.0 ps, hold WNS 2.5 ps, hold TNS 0.0 ps

Hold repair on the global routes was tried first (run T7a) and stopped by hand: with 122
endpoints under the 10 ps margin (one below zero, -6.0 ps on a scan input of
``g_port_in[1].head_beat[5]``) it had not printed its tenth buffer after 11 minutes. A stack
sample showed it in the global router's search for congested nets
(``FastRouteCore::getCongestionNets``), which the resizer calls after every buffer to route
the new nets on the spot. The top now leaves hold at this stage (``route_grt_hold_repair 0``)
to the post-route ECO, which repairs it on the extracted parasitics with the resizer's own
estimate for the new nets and one incremental global route at the end
(``flow/common/eco.tcl``). The partition keeps its hold repair here.

The ECO's timing round was tried on a scratch copy of the partition's routed database, with
the margin raised to 25 ps so that it had work: its first form stopped with EST-0104
(inconsistent parasitics state) at the incremental global route, because the stage loader
estimates parasitics from the placement before the SPEF is read. Loaded without that estimate,
the round placed 1,665 hold buffers in under three minutes and handed 3,318 nets to the
router; that detailed route was stopped unfinished, to free the cores for the top's route.

Congestion maps
---------------

``scripts/congestion_map.sh`` routes a global-routed database again with the level's own
adjustments and options and draws OpenROAD's "Routing" heat map: each tile shows the usage of
its most used layer, white at 0%, yellow at 50%, red at 100%, each pixel the mean of the tiles
under it.

.. image:: pnt_top_congestion.png

The top after run T7's global route (652,080 tiles, none over 100%): the partitions read full,
since their abstracts block M1 to M6 and the map shows the most used layer, so only the spine,
the centre bays and the plain channels carry information. Read from the map's tiles (spine
band y = 152 to 172 um, in 60 um steps from the west edge), the spine's most used layer runs
at a mean of 65 to 71% at its ends, 89 to 90% from x = 120 to 300 um (90th percentile 97%),
and 78 to 86% east of the centre bay; the centre bays' free tiles average 35%.

.. image:: pnt_layer_congestion.png

The partition after run L7's global route (60,214 tiles, none over 100%): the SRAMs along the
south edge read full, the logic area runs at about 50 to 70% with its hot spots at the north
edge, where the ports are, and in the channels between SRAMs.
