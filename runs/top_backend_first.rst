First back end of the top
=========================

Runs T3 to T5 took ``pnt_top`` from the placement of commit 1bb4c1e (group muxes fixed in the
spine, the grid halo fix) through the clock tree to global routing, with the routed views of
the signed-off partition (run L7). The trees and their trials are in ``top_clock_tree.rst``.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Hold margin
     - Hold buffers
     - SS setup WNS / TNS (ps)
     - FF hold WNS (ps)
     - Cells
   * - T3
     - 20 ps
     - 11,000 (stopped at the buffer limit in a first attempt, 9,536)
     - -100.1 / -9,205
     - -27.5
     - 46,558
   * - T4
     - 10 ps
     - 6,920
     - -67.9 / -7,426
     - -15.6
     - 42,238

Both runs build the stock tree (5,795 register sinks, 266 leaf buffers, 64 delay buffers of
latency padding), then add 981 buffers ahead of 258 early leaves and 2 to 5 buffers at each
partition's clock pin (``flow/common/block_latency.tcl``). That took the registers from 763-896
ps to 826-933 ps at SS, and the port registers to within -15 and +29 ps of the mean at SS, but
the detector side stays up to +50 ps at FF, where the tree's long west branches weigh more
than the buffers added elsewhere.

The worst setup paths after the tree are the detector inputs into the port registers
(``det_tone`` to ``g_port_in[4].u_port_in.head_beat``): 400 ps outside, hold buffers inserted
for FF, and the capture clock early-derated by 5% of about 800 ps while the port's reference
is late-derated, which costs about 80 ps that no common path gives back.

Global route
------------

With the partition's layer adjustments (0.45 on M2, 0.3 on M3, 0.2 above) global routing of T4
ran into overflow and had not converged after 12 extra iterations of two minutes each; that
run was stopped. The partitions block M1 to M6, so every horizontal wire runs in the 24 um
spine or the edge strips, and 1,022 nets cross the centre of the block (647 to 964 at the
partition columns). With 0.2, 0.15 and 0.1 (run T5) it converged in 20 extra iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1510244        309932           20.52%             0 /  0 /  0
   M4             1530471        350137           22.88%             0 /  0 /  0
   M6             1074948        216454           20.14%             0 /  0 /  0
   M7             1102609          2290            0.21%             0 /  0 /  0
   Total          8462147       1127213           13.32%             0 /  0 /  0

Timing on the global routes before repair was far worse than the tree stage estimated:

.. code-block:: text

   SS: setup WNS -220.8 ps, TNS -78149.9 ps, hold WNS -69.3 ps, hold TNS -2768.4 ps
   FF: setup WNS -67.4 ps, TNS -67.4 ps, hold WNS -103.6 ps, hold TNS -15049.7 ps

Repair on the global routes (repair_design, then repair_timing) left setup at -251.0 ps with
86 endpoints (TNS -5.1 ns), all port registers of ``g_port_in``, and hold at FF at -103.6 ps
(TNS -21.2 ns, led by ``u_scan_retime.return_path``) before its own repair.

The worst path runs inside ``g_port_in[2]`` from ``main_is_config`` to ``head_beat[29]``:
its clock is launched at 985 ps and captured at 804 ps (82 ps given back by the common path),
and its wires, detoured through the spine, add 130 to 180 ps on single gates. The clock nets
themselves detour as well, so the leaf balancing done on placement estimates no longer holds
on the global routes.

Reading
-------

The top's clock is the cause to mend next. The stock tree with its latency padding puts about
800 ps between the clock pin and the top's registers, and 5% OCV on each side of that costs
every port and cross-boundary path about 80 ps. The spine carries the clock's branches, the
streams, the configuration broadcast and the hold buffers at once. A trunk of our own along
the spine, with the partitions and the register leaves hung from it at matched distances,
would cut the insertion to about 500 ps and let the leaves be balanced on routed wires.

No congestion picture was made: the router's heat map could not be dumped from a stand-alone
session (GUI-0072, "Routing Congestion" is not populated), so the layer table above stands for
it. The hold repair that follows on the global routes had printed no progress past its first
line (WNS -103.6 ps, TNS -21.2 ns) after 45 minutes, and the run was stopped there, so the top
has no detailed route yet. Hold repair on global-route parasitics reroutes each change
incrementally; with thousands of endpoints it needs the clock fixed first.
