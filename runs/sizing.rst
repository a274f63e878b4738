First synthesis and sizing
==========================

The specification estimates about 25,000 cells a partition and 15,000 for the top's own
logic, with ``ROT_WIDTH`` free between 14 and 18. The partition was synthesized flat with
Yosys (LVT, SRAMs as black boxes) at each end of that range and in the middle:

.. list-table::
   :header-rows: 1

   * - ``ROT_WIDTH``
     - Cells
     - Flops
     - Area (um2)
   * - 14
     - 28,257
     - 4,448
     - 4,336
   * - 16
     - 29,962
     - 4,571
     - 4,557
   * - 18
     - 31,579
     - 4,686
     - 4,775

``ROT_WIDTH`` is therefore 14, the setting nearest the estimate. The flow's own synthesis,
which maps Kogge-Stone carries and runs ABC for delay at the 888.8 ps period, gives 46,370
cells and 5,532 um2 for the partition (5,856 um2 after the scan flop swap), and 29,841 cells
for the top's own logic. Both are about twice the estimates; nothing was padded or cut to
approach them.

Cells and flops by unit, at ``ROT_WIDTH`` 16 in a run that kept the hierarchy (area by unit
was not recorded):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - ``pnt_regress``
     - 7,707
     - 572
   * - ``pnt_cmul``
     - 5,546
     - 274
   * - ``pnt_cordic_vector``
     - 4,154
     - 409
   * - ``pnt_rotator``
     - 4,141
     - 712
   * - ``pnt_phase_queue``
     - 2,179
     - 405
   * - ``pnt_symbol_buffer``
     - 2,011
     - 581
   * - ``pnt_in_stage``
     - 1,397
     - 509
   * - ``pnt_residue_store``
     - 663
     - 225
   * - ``pnt_pilot_select``
     - 460
     - 32
   * - ``pnt_layer`` pin registers
     - 447
     - 380
   * - ``pnt_out_stage``
     - 441
     - 105
   * - ``pnt_qpsk_strip``
     - 406
     - 36
   * - 5 x ``pnt_sram_256x64``
     - 350
     - 325
   * - ``pnt_pilot_gen``
     - 224
     - 62

The top's own logic before the loop-latency guard, by unit (LVT, partitions as black boxes):
``pnt_port_in`` 8 x 308, ``pnt_in_join`` 1,100, ``pnt_cfg_parser`` 5,519, ``pnt_pool`` about
8,300, ``pnt_port_out`` 8 x 587, ``pnt_clock_ctrl`` 78, 21,841 cells in all with 5,182 flops.
The guard added about 2,950 cells to ``pnt_in_join``. Most of the excess over the estimate is
the skid registers of the stream pipelines (about 2,900 flops), the pool's eight sum queues
and the parser's one-step-a-cycle arithmetic.
