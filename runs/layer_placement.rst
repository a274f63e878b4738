Partition placement and global route
====================================

The first placement of ``pnt_layer`` at full size (run L1) missed the period by
134 ps at SS:

.. code-block:: text

   Startpoint: acc_bank$_SDFFE_PN0P_
   Endpoint: u_regress.mean_middle[23]$_DFF_P_
   ...
   -134.2   slack (VIOLATED)
   worst setup slack -134.2 ps, total negative slack -10908.4 ps

The path ran from the symbol's bank register through the bank multiplexer of the
regression constants, then through the V x RN multiplier of ``pnt_regress``. The
multiplexer was moved a cycle earlier, so the constants reach the multiplier from
registers, and the mean is now accumulated as the sum of d x RN over the pilots, so
no multiply is left at the symbol's end. The same run showed that ABC's default
scripts turn the CORDIC and rotator adders into ripple chains; synthesis now maps
Kogge-Stone adders before ABC.

Run L2, on the changed RTL, met the period after placement (+27.1 ps, no negative
slack, 46,525 cells, 99.8% LVT). Its worst paths are the vectoring CORDIC's
two-iterations-a-cycle stages (``u_cordic.g_stage[5].first_turn`` to ``u_cordic.x_q``)
and ``out_ready`` into the output enables (+30.7 ps).

Run L3 took the same database through scan stitching, clock tree synthesis with hold
repair at FF, and global routing:

.. code-block:: text

   SS: setup WNS 0.1 ps, TNS 0.0 ps, hold WNS 20.4 ps, hold TNS 0.0 ps
   FF: setup WNS 127.9 ps, TNS 0.0 ps, hold WNS 8.0 ps, hold TNS 0.0 ps
   utilization 51.0% (cells, taps and macros 9971 um2 over a core of 19547 um2)
   Total                 1962400        368250           18.77%             0 /  0 /  0

No layer overflows (M2 39%, M3 37%, M4 10% of tracks used). Timing repair moved 1.2%
of the cells to SLVT, well under the 28% cap. Utilization after global route is
51.0% against the 54% target for the routed partition; the core was sized from the
synthesized area with 15% for repair and tree, and the tree and repair added less.
Runs L3 and L4 stitched the scan chains ahead of the clock tree, as the flow then did;
the committed flow now stitches them at placement, so a rebuild differs in placement
detail. Run L4 routed the same database in 44 minutes on 8 threads, within M1 to M6, and the
router ends clean; timing is read with the router's own parasitics, before sign-off
extraction:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   SS: setup WNS 22.0 ps, TNS 0.0 ps, hold WNS 19.8 ps, hold TNS 0.0 ps
   FF: setup WNS 137.3 ps, TNS 0.0 ps, hold WNS 0.5 ps, hold TNS 0.0 ps

The FF hold margin of 0.5 ps is below the 4 to 6 ps by which flat timing of the block
reads hold inside a partition worse than the partition alone, so the hold margin of the
repair is to be raised before the views are final.

The core is 136.08 x 143.64 um rather than the plan's 107 x 116 um, because
synthesis gives 46,370 cells where the plan estimated 25,000. The floorplan
arithmetic is in ``flow/pnt_layer/floorplan.tcl``.
