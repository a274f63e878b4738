Integration notes
=================

Turkana-PNT is delivered as one hard macro, ``pnt_top``, with eight placed
copies of the partition ``pnt_layer`` inside. The chip sees only the top's
ports, its supply pins on M8 and M9 and its keep-out. The baseband carries
four copies, one per 200 MHz carrier, and each copy is integrated in the same
way. The block is 645.408 x 322.200 um (run T14's floorplan), with routing on
M1 to M7 and the supply mesh on M8 and M9.

The block is not signed off yet. Its best routed layout is run T14's top
after the two rounds of the post-route ECO (runs T14f and T14g), and the
hand-off views go out from that layout, marked as such. Every top-level
figure below names the run that it comes from, and the last section says
what has been run on which layout.

Views
-----

``make handoff`` builds every view from the checkout's final databases into
``build/handoff/``. Timing views are written one corner per session, because
with several corners loaded the fast view takes the slow delays.

.. list-table::
   :header-rows: 1
   :widths: 30 44 13 13

   * - File
     - Content
     - Corner
     - Mode
   * - ``pnt_top.gds``
     - Layout with one top cell, ``pnt_top``, the eight partitions and the
       fill merged in, and the SRAM marked as a black box (see below)
     - every
     - every
   * - ``pnt_top_gds.rpt``
     - Cell tree and layer set of the GDS, read back
     -
     -
   * - ``pnt_top.lef``
     - Abstract with the outline, the signal pins, supply pins on M8 and M9
       with one port for each bump, and obstructions on M1 to M9 that leave
       the keep-out open on M1 to M7
     - every
     - every
   * - ``pnt_top_pins.rpt``
     - Every signal pin with its edge, position and layer
     -
     -
   * - ``pnt_top_func_SS.lib``, ``_TT``, ``_FF``
     - Timing model with ``clk`` only, ``test_mode`` and ``scan_en`` at 0
     - SS, TT, FF
     - ``func``
   * - ``pnt_top_shift_SS.lib``, ``_TT``, ``_FF``
     - Timing model with ``scan_clk`` only, ``test_mode`` and ``scan_en``
       at 1
     - SS, TT, FF
     - ``shift``
   * - ``check/lib/MODE_CORNER.rpt``
     - Each Liberty view against the block's own timing on its port paths
     -
     -
   * - ``check/sdc/MODE_sdc.rpt``
     - Each SDC file against the project's constraints
     -
     -
   * - ``pnt_top.v``, ``pnt_layer.v``
     - Netlists of the top and of the partition after routing, with the
       scan chains as stitched, fill and taps left out
     - every
     - every
   * - ``pnt_top.spef``, ``pnt_layer.spef``
     - Extracted parasitics of the top and of the partition, which is
       annotated on each of the eight instances
     - every
     - every
   * - ``pnt_top_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - Constraints of each mode, written out by the timer
     - every
     - one each

The corners are the PDK's, SS at 0.63 V and 100 C, TT at 0.70 V and 25 C
and FF at 0.77 V and 0 C. The PDK has one set of extraction rules, so one SPEF
serves every corner, and each level has exactly one.

The PDK's SRAM macro has a LEF and a typical Liberty view but no layout, so
its cell in the block's GDS would be empty. The hand-off GDS gives that cell
(``fakeram_256x64``, 40 placements) its LEF outline on the boundary layer
and its pins on the pin and label layers, with no drawn metal, so that the
chip's flow can find it and put the real SRAM layout in its place. The
chip's DRC and LVS of the block are only complete once that is done.

``scripts/handoff_gds_report.py`` reads the GDS back and fails when it is
missing, has more than one top cell or a top cell of another name, holds an
empty cell, or places ``pnt_layer`` other than 8 times.

The SDC files hold every command of the project's constraints with the
objects and values resolved, and source nothing. A port budget counts from
the mean clock arrival at the port registers, so each ``set_input_delay``
and ``set_output_delay`` names a reference register pin near that mean,
found on the final layout with its SPEF at SS. ``scripts/handoff_sdc_check.sh``
times the block at SS twice, once on the netlist with the hand-off file
alone, as the chip will, and once on the final database with the project's
constraints, as sign-off does. It fails unless the worst setup and hold
slack agree within 0.5 ps with the same number of failing endpoints.

Liberty views by mode
~~~~~~~~~~~~~~~~~~~~~

The top's view constraints (``constraints/pnt_top_view.sdc``) define both
clocks and hold no test control, as the partition's do. That is right for
the partition, whose one clock port serves every mode, but not for the top.
In the top the root clock also feeds the stagger chain through a gate on
``scan_en``, and each group mux passes either the chain's tap or the root.
With ``test_mode`` and ``scan_en`` left free, the timer sends both clocks
through the chain, so the view gets the delayed taps in its clock arcs and
in the arcs of the two controls. On run T10's routed top at SS such a view
gave ``clk`` a longest clock path of 7.38 ns, against 0.59 ns with the
functional case analysis, and ``scan_en`` a hold constraint of 6.6 ns.

Each mode therefore has its own view. The ``func`` view holds
``test_mode`` and ``scan_en`` at 0, so only ``clk`` reaches the registers
and neither control has an arc (both are static in ``func``). The ``shift``
view holds both at 1, so ``scan_clk`` reaches the top's registers directly
and the partitions through the stagger chain, and its clock arcs span the
four groups (0.35 to 7.39 ns at SS on run T10). The scan ports start and end
at the top's registers on the undelayed root clock, so their arcs are the
same in both views apart from the clock. There is no ``capture`` view. In
capture ``scan_en`` is timed against ``scan_clk`` with 2.0 ns outside the
block, as the capture SDC states.

Every view has one clock-to-output arc for each output, taken from the late
path. The early path is shorter by 12 to 20 ps at FF and by up to 34 ps at SS
on run T10's top, so hold checks at the chip on the block's outputs must
allow for that. The check reports list the figure for each output path that
they time.

``scripts/handoff_lib_check.sh`` times each view in a small wrapper netlist
and the block's own netlist with its SPEF under the same conditions (the
mode's clock and case analysis, ideal ports, a 4 fF load, no derate and no
uncertainty). It compares the setup and hold slack of inputs and the late
clock-to-output of outputs on a few ports of each edge, and fails on a
difference over 5 ps, half the hold uncertainty.

Pins
----

Every signal pin sits on the west, east or north edge, none on the south
edge. Pin positions are fixed at the floorplan, so the figures below, from
run T14's floorplan, hold for its final layout. Within each group the
placer orders the bits to shorten the wires to their port registers, not by
index. ``pnt_top_pins.rpt`` lists each pin's position and layer in edge
order.

.. list-table::
   :header-rows: 1
   :widths: 10 36 10 14 30

   * - Edge
     - Pins
     - Count
     - Layers
     - Span (um from the south-west corner)
   * - West
     - From south to north: ``det_tone`` and ``det_valid`` on M6, then
       28 bits of ``det_re`` and all of ``det_im`` on M4, alternating with
       the rest of ``det_tone``, ``det_valid``, ``det_sym_last``,
       ``det_slot_last`` and ``det_ready`` on M6, then the other 100 bits of
       ``det_re`` on M6
     - 376
     - M4 (156), M6 (220)
     - y 146.7 to 183.2
   * - East
     - From south to north: ``dec_re`` on M6, then all of ``dec_im`` and
       27 bits of ``dec_re`` on M4, alternating with ``dec_ready``,
       ``dec_slot_last``, ``dec_sym_last``, ``dec_tone`` and ``dec_valid``
       on M6, then the last of ``dec_tone`` and ``dec_valid`` on M6
     - 376
     - M4 (155), M6 (221)
     - y 139.0 to 176.7
   * - North
     - From west to east: ``scan_out`` on M5 and M7, ``scan_in[63:0]``,
       then ``scan_clk``, ``rst_n`` and ``clk`` together at x 335.2 to
       335.4, and at the east end of the bay ``test_mode``,
       ``scan_in[67:64]`` and ``scan_en``
     - 141
     - M5 (120), M7 (21 bits of ``scan_out``)
     - x 316.9 to 354.6
   * - South
     - none
     -
     -
     -

The west and east pins face the spine between the two partition rows
(y 149.1 to 173.1), and the north pins the centre bay above the clock root.
The port budgets are in the Interface specification, section Ports of
pnt_top, counted from the mean clock arrival at the port registers.

Supply
------

The block takes its supply from bumps on a 50 um pitch over its whole area,
VDD and VSS alternating in a checkerboard, with a VDD bump at the centre of
the block (322.704, 161.100 um). That gives 13 columns from x 22.704 to
622.704 um and 7 rows from y 11.1 to 311.1 um, 45 VDD and 46 VSS bumps. The
bumps land on the block's M9 straps, vertical pairs of VDD and VSS 1.6 um wide
and 2.4 um apart, one pair under each bump column and one halfway between, 25
um apart. M8 carries the same pairs across the block, under each bump row and
halfway between. The mesh comes down through M7 straps on a 10.8 um pitch to
the top's own grid and to each partition's M6 straps.

The LEF gives each supply net one port with the whole of its M8 and M9
mesh, and one port of class BUMP for each of its bumps, holding the M9
straps of the net that lie under the bump's pad. The pad is taken as 16 um
square, as in the block's IR analyses, because the bump cell is the
chip's. The chip must place its bumps on this grid, since the analyses feed
the supply at these points, and nothing else of the chip may use M8 or M9
over the block.

Static drop is linear in current, so the 3% limit at 1.25 times the load is
2.4% at 1.0 times. The block takes all of it, 2.1% from the bumps to the
partition pins and 0.3% inside the partitions. The drop ahead of the bumps
is the chip's. The figures below are at SS and 0.63 V. Functional full load
is the testbench's sustained workload, with all eight layers taking tones
back to back (7.984 tones a cycle). Shift power is the project's own
estimate at 200 MHz with half the register outputs toggling each cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 8 16 16 14 14 12

   * - Load
     - Rail
     - Top, bumps to partition pins
     - Partition, pins to cells
     - Both at 1.0 times
     - Both at 1.25 times (at most 3%)
     - Runs
   * - Functional full load
     - VDD
     - 1.64%
     - 0.154%
     - 1.79%
     - 2.24%
     - T10w, L8
   * -
     - VSS
     - 1.74%
     - 0.162%
     - 1.90%
     - 2.38%
     - T10w, L8
   * - Shift
     - VDD
     - 1.511%
     - 0.184%
     - 1.695%
     - 2.12%
     - T10, L7
   * -
     - VSS
     - 1.483%
     - 0.202%
     - 1.685%
     - 2.11%
     - T10, L7

The top's figures are from run T10's routed top and not from the final
layout, whose grid is built on the smaller partition of run L8 with the
bumps centred on the block. The top's analysis takes each partition at its
own sign-off power.

Power
~~~~~

At the workload at SS the partition draws 23.2 mW (run L8), of which
13.7 mW is in its five SRAMs, and the whole block 203.7 mW, the eight
partitions 186.1 mW and the top's own logic 17.6 mW (run T10w, with the
partitions at run L7's power). In shift the block draws 191.6 mW (run T10).
The PDK's SRAM view is typical-only and charges its internal power on every
clock edge whatever the enables. The functional figures therefore count
each SRAM at its Liberty power plus 2 mW, the power of an SRAM accessed
every cycle, so that no SRAM is undercounted. In shift, where the enables
are held off, each SRAM counts at its Liberty power (0.67 mW) and never
below 0.2 mW. Every power figure that includes the SRAMs is an estimate.

Keep-out
--------

A keep-out of 60 x 40 um for the baseband's process and thermal monitor
stands at the centre of the south edge, from x 292.704 to 352.704 um and
from the edge to y 40 um. The block has no cells, no routing and no power on
M1 to M7 there. The slivers beside it are too narrow for a row, so the open
area on M1 to M7 is 64 x 40 um, from x 290.704 to 354.704 um, and the LEF
obstructs M1 to M7 everywhere else. The monitor and its wires may use M1 to
M7 inside that area and leave through the south edge. The block's M8 and M9
mesh crosses above it, so the chip may route nothing of its own over it on
those layers.

The LEF cannot show a placement hole inside a macro, so the chip's
floorplan must allow the monitor's placement there explicitly.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 0.8888 ns (1.125 GHz)
     - Core clock in ``func``, selected when ``test_mode`` is 0
   * - ``scan_clk``
     - 5.0 ns (200 MHz)
     - Test clock in ``shift`` and ``capture``, selected when
       ``test_mode`` is 1, asynchronous to ``clk``

``test_mode`` selects one of the two clocks for the whole block through one
mux at the root, so the chip needs no clock mux of its own for the block. No
clock leaves the block. In ``func`` the view gives ``clk`` a clock path of
0.35 to 0.59 ns at SS and 0.22 to 0.38 ns at FF on run T10's top.

In shift the block staggers its own four shift groups behind ``scan_clk``.
Group g holds layers g and g+4 and takes the root clock after g+1 delay
steps.

The table below gives each group's first and last edge after the ``scan_clk``
pin with the shift SDC's derates, from ``scripts/check_shift_edges.tcl`` on
run T10's routed top, flat with both levels' netlists and extracted wires. The
gap is from the previous group's last edge to the group's first edge, and the
credited gap adds back the early-late spread of the delay steps that both
groups share. Each credited gap must be at least 0.5 ns, and so must the gap
from group 3's last edge to the top's first edge of the next 5 ns period.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 10 10 10 10 10 10 10

   * - Group
     - SS first (ns)
     - SS last
     - SS credited gap
     - TT first
     - TT last
     - TT credited gap
     - FF first
     - FF last
     - FF credited gap
   * - top
     - 0.413
     - 0.528
     -
     - 0.312
     - 0.406
     -
     - 0.254
     - 0.345
     -
   * - 0
     - 1.719
     - 2.117
     - 1.206
     - 1.197
     - 1.472
     - 0.801
     - 0.911
     - 1.121
     - 0.573
   * - 1
     - 3.562
     - 4.287
     - 1.720
     - 2.395
     - 2.874
     - 1.103
     - 1.758
     - 2.106
     - 0.767
   * - 2
     - 5.307
     - 6.337
     - 1.591
     - 3.539
     - 4.212
     - 1.032
     - 2.573
     - 3.058
     - 0.725
   * - 3
     - 6.805
     - 8.033
     - 1.326
     - 4.533
     - 5.331
     - 0.870
     - 3.293
     - 3.865
     - 0.621

On run T10 the gaps between groups pass at all three corners (group 3's
plain gap at FF, 0.235 ns, rests on the credit for the shared steps), but
the stagger misses at SS and TT once the period is counted. The top's next
edge comes 2.62 ns before group 3's last edge at SS and 0.02 ns before it at
TT, and 1.39 ns after it at FF. At SS and TT the chip therefore sees the
block's shift current in fewer, larger steps than four groups would give.
The check that judges the period was written after run T10 and has not yet
run on a routed top.

Test
----

Scan is full scan with the PDK's mux-D scan flops. Every scan port is timed
against ``scan_clk`` at the pins with 2.0 ns outside the block, in shift and
in capture. The tester must change ``test_mode`` and ``scan_en`` only after
``scan_clk`` has been low for at least 10 ns, when the stagger chain is
empty. A mux that switched with delayed pulses still in the
chain would gain or lose an edge, and the capture constraints hold the group
muxes at bypass on the strength of this rule.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 52

   * - Step
     - ``test_mode``
     - ``scan_en``
     - ``scan_clk``
   * - Functional
     - 0
     - 0
     - ignored by the block
   * - Enter test
     - 1
     - 0
     - low for at least 10 ns before ``test_mode`` rises
   * - Shift
     - 1
     - 1
     - low for at least 10 ns before ``scan_en`` rises, then 1,340
       pulses at up to 200 MHz to load and unload every chain
   * - Capture
     - 1
     - 0
     - low for at least 10 ns before ``scan_en`` falls, then the capture
       pulses, not staggered, then low for at least 10 ns before
       ``scan_en`` rises for the next shift
   * - Leave test
     - 0
     - 0
     - low for at least 10 ns before ``test_mode`` falls, then a reset
       (below) before functional traffic

There are 68 chains, each from its own ``scan_in`` bit to the same bit of
``scan_out``. Chain c for c below 64 is chain c mod 8 of layer l = c / 8
(rounded down), in group l mod 4. Each such chain passes through the top's
retiming flops on its way in and out, one on the root clock at each end
and one on each group clock below its own, so it is 2g + 2 flops longer at
the pins than inside its partition. Chains 64 to 67 are the top's own and
shift on the root clock. A chain of odd length inverts its data from
``scan_in`` to ``scan_out``, and the scan shift simulation checks that
polarity on every chain.

.. list-table::
   :header-rows: 1
   :widths: 28 34 20 18

   * - Chains
     - Registers
     - Flops at the pins
     - Polarity
   * - 8l to 8l+5, layer l
     - chains 0 to 5 of ``u_layer<l>``, 555 each
     - 557 + 2 (l mod 4)
     - inverted
   * - 8l+6 and 8l+7, layer l
     - chains 6 and 7 of ``u_layer<l>``, 554 each
     - 556 + 2 (l mod 4)
     - not inverted
   * - 64 to 67
     - the top's registers, 1,340 each
     - 1,340
     - not inverted

For example, chain 29 is chain 5 of layer 3 in group 3 and is 563 flops long
at the pins, and chain 30 is 562. The partition lengths are those of run
L8's final partition and the top's of run T14's placement, where the chains
are stitched.

Reset
-----

``rst_n`` is asynchronous and active low at the pin, and is synchronized to
the root clock inside. It must stay low for at least 8 cycles of ``clk``,
with ``clk`` running and ``test_mode`` low. Counting ``clk`` edges from the
one at which the synchronizer's output changes (edge 0), ``det_ready`` is 0 after
edge 2 of an assertion, and after a release it stays 0 until edge 8, 4
cycles after the last partition register has left reset, so the first
detector beat is taken at edge 9. ``dec_valid`` is 0 while the top is in
reset.

After reset no configuration is in force. The block drops every detector
beat until a configuration packet has been accepted and has taken force at
a slot boundary, and its outputs restart with the first tone of the next
slot. The detector must therefore send a configuration packet after every
reset, and after test, since the scan load leaves every register with
arbitrary contents. The cycle-by-cycle behaviour is in the Turkana-PNT block
specification, section Reset.

Timing figures
--------------

Hold slack in ps, with 5% OCV and 10 ps of hold uncertainty. The partition's
figures are from its sign-off, which passes. The top's sign-off times the
partitions by their Liberty views, and flat timing reads both levels'
netlists and SPEF.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Level
     - Mode
     - SS
     - FF
     - Run
   * - ``pnt_layer``, sign-off
     - ``func``
     - +40.9
     - +10.0
     - L8
   * -
     - ``shift``
     - +40.9
     - +10.0
     - L8
   * -
     - ``capture``
     - +40.9
     - +10.0
     - L8
   * - ``pnt_top``, sign-off
     - ``func``
     - +5.9
     - +5.0
     - T14gs
   * -
     - ``shift``
     - +5.8
     - +2.8
     - T14gs
   * -
     - ``capture``
     - +5.9
     - +5.0
     - T14gs
   * - Flat, both levels
     - ``func``
     - +5.9
     - -0.2
     - T14gs
   * -
     - ``shift``
     - +5.8
     - +2.8
     - T14gs
   * -
     - ``capture``
     - +5.9
     - -0.4
     - T14gs

The top's figures are from run T14gs, the sign-off run on the best routed top
(run T14, with the two rounds of its post-route ECO, T14f and T14g), which is
not signed off. Sign-off meets hold in every mode and corner. Flat timing
misses by 0.2 and 0.4 ps on one path at FF, ``in_beat[32]`` into
``u_layer0``; inside each partition the flat figures equal the partition's
own within 1.2 ps. Setup at SS misses in ``func``: -88.0 ps on 10 endpoints
by sign-off and -185.7 ps flat, from the configuration parser's bank
registers over long wires into the partitions, whose views carry one setup
value for each input with no dependence on the pin's slew.

What has been run
-----------------

On run T14g's finished top (T14's route after the ECO's two rounds), with
run L8's partition:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Result
   * - Sign-off command (run T14gs)
     - ``SIGNOFF FAIL`` with 23 checks passed: DRC, LVS, hold in every
       mode and corner, clock slew and skew, IR at functional load, SDC,
       constraints, exceptions, crossings and the RTL-side checks are clean;
       func setup at SS (-88.0 ps on 10 endpoints), slew (45 pins at SS) and
       routing (2 router markers at two partitions' spine edge) stay open
   * - ``make handoff``
     - merged GDS, ``GDS CHECK PASS``; LEF and pin report; six Liberty
       views, each ``LIBERTY CHECK PASS`` against the block's own timing;
       netlists, SPEF and the three SDC files with their checks
   * - Shift edges
     - gaps between groups pass at SS, TT and FF, smallest credited gap
       0.585 ns (FF, group 0); judged modulo the period the stagger misses
       at SS (and at TT on run T10's figures)
   * - IR at shift power
     - pass at both levels, 2.11% (VDD) and 2.04% (VSS) at 1.25 times
   * - Flat timing
     - the partition passes every mode; the top passes shift, misses hold
       by 0.2 and 0.4 ps at FF in ``func`` and ``capture`` and setup at SS
       in ``func``
   * - Layout check
     - every item passes, the partitions' outer-edge band clear

The scan shift simulation passes through all 68 chains of T14g's netlists
with the stagger cells at their FF delays; at their SS delays it ran on run
T14's netlists (run T14w) and was still running on T14g's. The IR
table above is run T10's and the power figures T10w's; the sign-off run's
own IR verdict on T14g passes.
