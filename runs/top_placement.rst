Top placement
=============

The top was first placed (run T0) with views of a partition whose RTL still had
the regression path of run L1, and missed the period by 207.6 ps in the pool's
error stage. The pool and parser multipliers were split into carry-save and add
stages, after which the pool meets timing alone at SS with LVT cells.

Run T1 placed the top with views of the placed partition of run L2. Its
placement stage stops on an unconstrained endpoint, by design: the partition's
``scan_in`` and ``scan_out`` pins had no timing arcs, because chains were then
stitched only ahead of the clock tree, so the 64 scan-return registers of
``pnt_scan_retime`` had no constrained path. In a scratch copy with that check
bypassed the top placed with no negative slack (32,593 cells); the 0.0 ps worst
slack is time borrowed at the scan lockup latches, and the next path has
+31.3 ps. The chains are now stitched at placement, so the partition's placed
views carry the scan arcs.

Run T2 placed the top from a clean checkout of commit b3682cd with the
committed flow, and the place stage completes with every endpoint
constrained: 33,111 cells, 97.7% LVT, one failing endpoint of -4.3 ps.
That endpoint is the reset synchronizer's first stage, reached from the
``rst_n`` pin under its one-period ``set_max_delay``; the synchronizer sits
in the north bay but the pin-to-flop wire and port buffer take the whole
period, so the synchronizer is to be placed at the pin. The top's logic
lies in the spine and the centre bays as planned (``pnt_top_place.png``).

The block outline is 652.32 x 325.44 um (2.004:1) instead of the plan's
537 x 269 um, because the partition is larger. ``scripts/check_floorplan.tcl``
passes every item at both levels: plain channels of at most 12 um, the keep-out
clear on M1 to M7, pins on their edges, the north row mirrored about x, and the
routing layers. The keep-out's placement blockage spans the whole 64 um centre
bay, because the 2 um slivers left either side blocked power-grid repair.
