Top clock tree trials
=====================

The top's tree was first built in a scratch copy, from the placed top of commit 8e4e79c with
the partition views of run L4, stopping after clock_tree_synthesis. Latencies are SS with
wires estimated from placement; "late" is with the 5% late derate, and port figures are the
mean of early and late less the mean of all the top's registers.

The first attempt stopped in the tree step itself:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_clock_ctrl.u_root_mux.u_select_inv/A' is dont_touch.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net12567
   [ERROR ODB-0370] Attempt to disconnect term A1 of dont_touch instance u_clock_ctrl.u_group_mux3.u_mux

Placement keeps the clock muxes and the stagger cells untouched, and both repair_design (on
the test_mode net) and the tree builder (at the group muxes' clock inputs) stop at such a load
rather than skip it. The two commands now run with those cells released, and the cells get
their own masters back afterwards (``keeping_sizes`` in the back-end scripts).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree options and placement
     - Top registers, late (ps)
     - Partition registers
     - Port registers against the mean (ps)
   * - stock
     - insertion delay from the views, group muxes placed freely
     - 763 to 890, mean 811
     - about 50 ps early
     - det_* up to +71, dec_* -34 to +27
   * - a
     - as stock, with -balance_levels
     - identical to stock
     -
     -
   * - b
     - clusters of 20 sinks and 40 um
     - 763 to 898, mean 805
     -
     - det_* up to +82
   * - c
     - -no_insertion_delay
     - 432 to 819, mean 481
     - 230 to 520 ps late
     - det_* up to +55, dec_* down to -45
   * - m
     - stock, group muxes fixed in the spine under their columns
     - 763 to 896, mean 803
     - 0 to 2 buffers a partition to meet the mean
     - det_* up to +83, dec_* -35 to +34
   * - mc
     - m with -no_insertion_delay
     - 540 to 932, mean 590
     - 290 to 530 ps late
     - det_* up to +94
   * - nb
     - -no_insertion_delay, group muxes fixed in the north bay beside the root, leaf balancing
     - 614 to 1039, p10 630, p90 648, mean 649
     - 430 to 560 ps late
     - -26 to +4 at SS, -17 to +35 at FF

With the views' insertion delay, the tree builder pads the register tree with delay buffers
(57 to 64) to meet the partitions, which sit behind the group muxes. Each partition's
registers are then 0 to 50 ps ahead of the top's mean, and the partition clock pins take 0
to 4 buffers (``flow/common/block_latency.tcl``) to close that. Without the insertion delay
the top's registers are 300 ps earlier, but the partitions fall up to half a period behind
them, which no buffer on their side can mend.

Placed freely, the four group muxes had gathered at x = 493 to 500 um beside the delay chain,
up to 400 um from group 0's partitions. They are now fixed in the spine under their columns
(trial m and the run that follows), which shortens each group's branch, though the total
insertion stays near 800 ps.

Trial nb (commit 2f72516 with the two changes in a scratch copy) shows how the tree builder
treats the group muxes. With the muxes a few um from the root, their clock inputs still
arrive 350 to 430 ps after the root mux, at the register tree's own latency: the builder
balances the mux inputs as sinks of the root against the registers, and the partitions then
add the mux, a trunk of up to 300 um and their own 165 ps on top. With the views' insertion
delay (the stock trials) it pads the register tree instead. Either way one branch waits for the
other. The register leaves themselves balance well without the padding (p10 to p90 within
18 ps, port registers within 35 ps of the mean at both corners).

A last trial (split) on the same placement did this in part: the root net's 5,553 register
clock pins were moved behind a BUFx16f of their own, and the tree builder was given only that
net and the four group mux outputs (``-clk_nets``, no insertion delay). The top's registers
then came to 198 to 568 ps, 440 to 647 ps after the leaf balancing, mean 533 ps, and the
partitions to 567 to 796 ps, so group 3 sat level with the registers and groups 0 to 2 up to
260 ps behind. Balancing both to the latest would leave the insertion near 780 ps, so the
split alone gains little: the partitions' branches, from the north bay down to the spine and
out to the far columns, are the long part and need a trunk of their own.

Two more trials on the placement of commit 1bb4c1e (group muxes in the spine) finished that
step. In the first, the group muxes still drove their group's scan-transport registers in the
north bay as well as their two partitions, and the builder balanced each mux's partitions
against those registers: the partitions came to 610 to 903 ps against 618 ps for the top's
registers. In the second (split3), each group's registers also moved behind a root buffer of
their own, so that each mux drives only its two partitions a few um away:

.. code-block:: text

   top registers: 5681, late arrival at SS 497.7 to 703.6 ps, target 644.0 ps
   1214 buffers ahead of 247 leaves; registers now 605.4 to 703.6 ps
   top registers: 5681, mean late arrival at SS 629.9 ps
   u_layer0: registers at 632.2 ps after 1 buffers
   u_layer3: registers at 627.6 ps after 2 buffers
   u_layer6: registers at 620.0 ps after 2 buffers

The top's registers then lie within 19 ps from p10 to p90 (619 to 638 ps), the partitions
within 12 ps of their mean, and the port registers at FF within -15 and +42 ps of the mean
(44 ps allowed). The insertion falls from about 850 to 630 ps at SS, which gives the port and
boundary paths about 20 ps back on each side of the 5% OCV. It was judged at the tree
stage in a scratch copy only, on the placed database without the tree stage's test-net
buffers and repair. Moved into the tree stage after those steps, it stopped at the leaf
balancing (``no clock arrives at u_scan_retime.return_stage[152]$_DFF_P_/CLK``) in three
attempts. The tree builder takes the BUFx16f root of group 2's registers for a clock gate and
clones it (``clone_1_..._registers``) to split its 48 sinks, and in the tree stage the clone's
input is left unconnected; in the scratch trial the same clone was connected. The tree stage
now gives each such clone the input net of the cell it was cloned from
(``connect_root_clones``), and with that it ran through the balancing in a scratch copy of the
placed top of commit 1bb4c1e:

.. code-block:: text

   1 clone inputs connected
   top registers: 5681, late arrival at SS 497.0 to 739.3 ps, target 622.9 ps
   1054 buffers ahead of 246 leaves; registers now 584.3 to 739.3 ps
   top registers: 5681, mean late arrival at SS 601.4 ps
   u_layer0: registers at 643.1 ps after 0 buffers
   u_layer2: registers at 590.1 ps after 2 buffers
   u_layer5: registers at 604.1 ps after 3 buffers

The port registers at FF come within -16 and +45 ps of the mean, the detector side still
1 ps over the 44 ps allowed. This is the top's tree stage from commit 6b9acc9. Its first full run of the stage (run T6,
with repair) against the stock tree of run T4:

.. list-table::
   :header-rows: 1

   * - Run
     - SS setup WNS / TNS (ps)
     - FF hold WNS / TNS (ps)
     - hold buffers
   * - T4, stock tree
     - -67.9 / -7,426
     - -15.6 / -90
     - 6,920
   * - T6, separate roots
     - -33.9 / -272
     - -90.2 / -1,164
     - 290

Setup is now led by the detector ports (``det_tone[46]`` into ``g_port_in[4]``). Hold repair
stopped at -97 ps on ``u_scan_retime.return_path[40]``, a scan-transport flop on the root clock
fed from a group's registers, which now hang on a root of their own (RSZ-0064); that path is
the next to read.

On the global routes of that run, before repair, setup read -187.0 ps at SS (TNS -65.8 ns)
and hold -142.2 ps at FF. The worst paths are long wires, not the clock: a BUFx6f of a
repeater chain to ``scan_out[66]`` takes 343 ps into 50 fF, and the detector port logic of
``g_port_in[2]`` reaches ``g_port_in[5]``. With the lower layer adjustments of commit ca196d9
the global router carries long nets on M2 and M3, whose resistance is several times that of
M4 to M7; layer assignment for long nets, the chains' order at their ``scan_out`` pins and the
functional-mode budget of the scan ports are the next items. The run's repair on the global
routes was still going at the time of this record.

The remaining open step was to keep the tree builder from balancing across the muxes: a buffer of our own
at the root for the top's registers, trees built only below it and below each group mux
(``-clk_nets``), and the balancing of ``flow/common/block_latency.tcl`` extended to delay the
register root when the partitions are the later branch. By the trial's figures that puts both
near 700 ps at SS, against 850 ps now.

Open
----

The detector-side port registers stand up to 83 ps after the mean of the top's registers, and
sign-off allows them 5% of the period (44 ps) in ASAP7. A trial run at full repair also showed
a skew of 200 ps between two registers of the join in the spine (a setup miss of 123 ps before
repair). Both point at the register tree's padding, which lands on some branches and not
others; neither is mended yet.

Input-port registers on roots of their own (T15c1, T15c2)
---------------------------------------------------------

Run T14's tree stage put in 5,403 hold buffers. Traced forward from each buffer to the first
register or partition pin it serves (on T14's ``cts.odb``), they divide as follows:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Hold buffers
   * - detector port registers, ``g_port_in[*]``
     - 2,257
   * - decoder port registers, ``g_port_out[*]``
     - 607
   * - scan transport, ``u_scan_retime``
     - 559
   * - pool, ``u_pool``
     - 502
   * - partition input pins
     - 395
   * - input join and ``in_beat``
     - 622
   * - the rest
     - 461

The port registers' clock is not out of line: read one corner at a time, as sign-off reads it,
they stand 30.6 ps before to 29.9 ps after the mean at FF on T14's global route, inside the
window of 5% of the period. The cost comes from the budget. An input's hold check starts at the
early (derated) latency of the mean arrival's reference register and ends at the late latency
of the capturing register, and the timer credits no common path between them (CRPR 0.0 on
``det_re[74]`` to ``g_port_in[4].u_port_in.skid_beat[26]``). With 5% each way on about 340 ps
of tree at FF, a port register at the mean starts about 34 ps behind, plus 10 ps of
uncertainty and 7 ps of library hold, against an input path of about 22 ps: two to three
buffers on every input bit.

We tried to clock the input-port registers 20 ps (SS, late) ahead of the mean, on a tree of
their own (``flow/common/block_latency.tcl`` on a trial branch, not on main), both from T14's
placed database at 3 threads:

- T15c1: the 1,212 registers that capture from ``det_*``, ``dec_ready*`` and ``scan_in*`` moved
  behind one root buffer at the root mux. The tree builder spread them from 513.9 to 563.6 ps
  at SS (23 of 60 leaves later than the target), the main tree's leaves widened to 507 to
  702 ps, and the decoder-side registers came 110 ps after the reference at FF.
- T15c2: one root at the centroid of each cluster (west, east and under the north pins), each
  fed from the mux by BUFx12f repeaters every 60 um. The port leaves came 258.6 to 489.2 ps
  before padding, far ahead of the main tree, and padding by a fixed step left them at 390.9
  to 512.4 ps.

.. list-table::
   :header-rows: 1

   * - Tree stage, before repair
     - T14
     - T15c1
     - T15c2
   * - SS setup WNS / TNS (ps)
     - -53.1 / -5,568
     - -54.3 / -8,321
     - -137.4 / -24,716
   * - SS hold WNS (ps)
     - -72.9
     - -85.8
     - -144.9
   * - FF hold WNS / TNS (ps)
     - -88.8 / -36,943
     - -99.9 / -62,752
     - -130.6 / -73,458
   * - hold endpoints at FF
     - 3,210
     - 3,890
     - not run
   * - hold buffers
     - 5,403
     - 8,748
     - not run
   * - after repair: SS setup, FF hold (ps)
     - -10.7, +8.3
     - -9.9, -34.8
     - not run

Both are worse, and T15c2 was stopped before its repair. The reason is in the paths: an early
input-port register gains on its input but gives the same amount away on its own outputs,
which are short too (T15c2's worst hold is ``u_scan_retime.g_chain[55].u_root_lockup.d`` at
204 ps into its lockup latch at 361 ps at FF), and an early capture costs the input's setup
(``dec_ready[1]`` into ``dec_tone[18]``, -137.4 ps). Moving port registers along the tree only
moves the hold buffers. What would reduce them is less insertion delay, since the derate's
share grows with it: the top's tree takes 10 buffer levels and about 340 ps at FF (560 ps at
SS) from the pin, with up to 128 ps on a single leaf wire on the detector side. That is left
open, and T14's tree stands.
