Functional D pins of scan flops in shift
=========================================

In ``shift`` the SDC holds ``scan_en`` at 1 by case analysis. The question was whether the
timer still times the functional D pins of the scan flops there, which would put paths between
the staggered groups into the shift timing where the flops take SI.

The kit's Liberty for SDFHx1 to SDFHx4 (LVT, RVT and SLVT) gives D conditional setup and hold
checks for ``!SE*SI`` and ``!SE*!SI`` and, beside them, one unconditional setup and one
unconditional hold check. SE and SI follow the same pattern. With SE at 1 OpenSTA disables the
conditional checks and keeps the unconditional ones, since its ``cond_default_arcs_enabled``
is on by default. On the placed top of commit 1bb4c1e, of 5,681 flops 5,360 have SE at 1 in
shift, and 5,473 D pins are timed; with that setting off, 129 are. Sign-off times with the
default, so the D pins count.

Paths between different shift clocks that end at a D pin, on the placed top and in a flat
view with the partition of run L4 (``scripts/flat_timing.sh``, SS, no clock tree at the top):

.. list-table::
   :header-rows: 1

   * - Launch to capture
     - Paths
     - Setup (ps)
     - Hold (ps)
   * - scan_clk to scan_clk_g0
     - 48
     - 3374.9
     - -2153.0
   * - scan_clk_g0 to scan_clk
     - 64
     - 897.9
     - 2104.3
   * - scan_clk_g0 to scan_clk_g1
     - 32
     - 4443.8
     - -441.2
   * - scan_clk_g1 to scan_clk_g0
     - 48
     - 3072.1
     - 1053.3
   * - scan_clk_g1 to scan_clk_g2
     - 16
     - 4095.1
     - -24.0
   * - scan_clk_g2 to scan_clk_g1
     - 32
     - 3117.2
     - 1093.0
   * - scan_clk_g3 to scan_clk_g2
     - 16
     - 3158.6
     - 1325.1

All 256 end on flops whose SE is 0 in shift: the scan-transport flops of ``pnt_scan_retime``
and the ``scan_out`` registers, which carry the chains between groups on their D pins by
design and must be timed. None ends on a scan flop that shifts through SI, so no exception is
needed for this. The hold figures come from a top without its clock tree and mean nothing
yet; they are judged again on the routed top. Paths from the top into the partitions' input
registers in shift end at partition pins, whose registers take SI, and the shift SDC already
excepts them with that reason.
