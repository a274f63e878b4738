Integration notes
=================

Turkana-PNT is delivered as one hard macro, ``pnt_top``, with eight placed
copies of the partition ``pnt_layer`` inside. The chip sees only the top's
ports, its supply pins on M9 and its keep-out. The baseband carries
four copies, one per 200 MHz carrier, and each copy is integrated in the same
way.

Views
-----

Every view is built by ``make`` (the ``handoff`` target) from the block's own
checkout and gathered in ``build/handoff/``. The timing views are written from
the routed database, one corner per session, so that each view keeps its own
corner's clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - Layout of ``pnt_top`` with the eight partitions merged, for the
       chip's DRC and LVS.
   * - LEF
     - Abstract of the outline, with the signal pins on the edges below,
       the supply pins on M9 and the keep-out left open on M1 to M7.
   * - Liberty
     - One timing model per corner (SS at 0.63 V and 100 C, TT, FF),
       written from constraints without a driving cell on the clock ports.
   * - Netlist
     - Verilog netlist of ``pnt_top`` and ``pnt_layer`` after routing, with
       the scan chains as stitched.
   * - SPEF
     - Extracted parasitics, one file for the top and one for ``pnt_layer``,
       which is annotated on each of the eight instances. The PDK has one set
       of extraction rules, which serves every corner.
   * - SDC
     - One file per mode (``func``, ``shift`` and ``capture``), written out by
       the timer from the project's constraints so that it stands alone.

Pins and edges
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins
   * - West
     - Detector interface (``det_*``), spread along the middle of the edge.
   * - East
     - Decoder interface (``dec_*``), spread along the middle of the edge.
   * - North
     - ``clk`` and ``scan_clk`` at the centre of the edge, then ``rst_n``,
       ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``.
   * - South
     - None. The monitor keep-out is at the centre of this edge.

The port timing budgets are given in the Interface specification, section
Ports of pnt_top. They are counted from the mean clock arrival at the port
registers.

Clocks
------

``clk`` is the core clock at 1.125 GHz (0.8888 ns). ``scan_clk`` is the test
clock at 200 MHz (5.0 ns), asynchronous to ``clk``. ``test_mode`` selects
``scan_clk`` for the whole block through one clock mux at the root, so the
chip needs no clock mux of its own for this block. No clock leaves the block.

In shift the block staggers its own four shift groups behind ``scan_clk``,
and the chip sees none of that. Every scan port is timed against
``scan_clk`` at the pins, with 2.0 ns outside the block. The tester must keep
to one protocol: ``scan_en`` and ``test_mode`` change only after
``scan_clk`` has been low for at least 10 ns. The capture constraints depend
on it. There are 68 chains, each from its own ``scan_in`` bit to the same
bit of ``scan_out``. The retiming flops at the ports make each chain of
shift group g longer by 2g + 2 at the pins, as described in the Turkana-PNT
block specification, section Clocks and scan, and the chain lengths handed
to the tester include them.

Reset
-----

``rst_n`` is asynchronous and active low at the pin, and is synchronized
inside the block. It must stay low for at least 8 cycles of ``clk``, with
``clk`` running. ``det_ready`` is low while the block is in reset and for a
few cycles after (Interface specification, section Reset). After reset no
configuration is in force, and the block drops every detector beat until a
configuration packet has been received and has taken force at a slot
boundary. The detector must therefore send a configuration packet after
every reset.

Power
-----

The block takes its supply from bumps on a 50 um pitch over its whole area,
VDD and VSS alternating in a checkerboard. The bumps land on the block's M9
straps, which feed an M8 mesh and come down through M7 to the top's own grid
and to each partition's M6 straps. The chip must place its bumps on the same
50 um grid over the block, because the block's IR drop analysis feeds the
supply at points under each pad at those positions. Of the 3% static drop
allowed at 1.25 times full load, 2.4% remains at 1.0 times, and the block
uses all of it, 2.1% from the bumps to the partition pins and 0.3% inside
the partitions. The drop ahead of the bumps is the chip's.

Keep-out
--------

A keep-out of 60 x 40 um for the baseband's process and thermal monitor is
placed at the centre of the south edge. The block has no cells, no routing
and no power on M1 to M7 there. Its M8 and M9 power straps cross above the
keep-out. The monitor's own wires must leave through the south edge.

Status
------

The block is not signed off yet. What passes and what is still open is
listed in the status section of the README.
