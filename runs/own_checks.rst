The project's own checks and their failures on bad inputs
=========================================================

Each script below was run once on an input made bad on purpose, in a scratch copy, and failed
there. The inputs are not kept: they were copies of the build databases with one thing
changed.

.. list-table::
   :header-rows: 1

   * - Script
     - What it checks
     - Bad inputs it failed on
   * - ``scripts/check_layout.tcl``
     - SLVT share, partition utilization, plain channels, the keep-out on M1 to M7, pin edges
       and chain balance on the final databases
     - 30.8% and 29.9% SLVT; 56.0% utilization; ``in_valid`` moved to the west edge; chains
       spliced to 471 to 639 flops (15.2% off) and, at the top, 1,139 to 1,541; a cell, an
       M3 wire, an M7 to M8 via, an M5 strap and via, M2 fill and a pin shape in the
       keep-out; a channel widened to 14 um; ``det_re[0]`` moved to the north edge;
       ``u_layer5`` turned to R0; a truncated database and the wrong level ("could not run")
   * - ``scripts/check_pin_straps.tcl``
     - the top's signal pins stand at least 0.15 um from every power strap of their layer, on
       the power grid's database, in CI with the floorplan check
     - the grid of run T7, built before the pins kept off the straps: 78 of 893 pin shapes
       within 0.15 um of an M6 strap, many on it (FAIL); a missing database ("does not exist")
   * - ``scripts/check_floorplan.tcl``
     - the same targets on the placed partition and the top's grid, in CI
     - as before its procs moved to ``scripts/layout_queries.tcl``; the same bad inputs still
       fail it
   * - ``scripts/ir_shift.sh`` and ``ir_shift.tcl``
     - static drop at shift power against the 0.3% and 2.1% shares
     - the partition fed at one point a net (70% drop, FAIL); a top feed point moved onto a
       strap of the other net ("lies on no VDD wire")
   * - ``scripts/bump_sources.tcl``
     - the feed points lie on wires of their own net
     - pointed at the partition's database ("lies on no VDD M9 wire")
   * - ``scripts/flat_timing.sh`` and ``flat_timing.tcl``
     - flat setup and hold of the whole block, every mode, SS and FF
     - a missing SPEF; a top netlist with ``u_layer5`` removed ("instantiates pnt_layer 7
       times"); an SDC with an unmatched pin (warning 363)
   * - ``scripts/check_shift_edges.tcl``
     - each shift group's edge at least 0.5 ns after the previous group's
     - the placed top with thirteen delay cells a step, judged on the plain gap before the
       judgement moved to the credited gap (``runs/shift_edges.rst``)
   * - ``scripts/scan_shift.sh``
     - a shift through every chain of a final netlist
     - the routed partition's netlist with one SI pin (of 4,438) tied to 0: its structure
       step stopped it ("chain 3: length 220 is -57.1% from the mean", SCAN SHIFT FAIL); the
       simulation step itself has not been shown a bad netlist that the structure step passes
   * - ``tests/scan/scan_shifter.sv``, test control protocol
     - ``scan_en`` and ``test_mode`` change only after ``scan_clk`` has been low for 10 ns,
       the rule behind the capture SDC's case analysis and disabled gating check
     - ``scripts/scan_shift.sh build/pnt_layer/final.v --ss --quiet 2000`` (the tester waits
       2 ns): three errors (changes 2.0 to 4.5 ns after scan_clk fell) and SCAN SHIFT FAIL; the same
       netlist at the default wait passes
   * - ``scripts/ir_map.py``
     - none: it draws the sign-off's voltage file
     - a missing file stops it
   * - ``scripts/congestion_map.sh``, ``congestion_map.tcl`` and ``congestion_png.py``
     - none: they draw OpenROAD's routing heat map of a global-routed database
     - a map with an unparsed line (``cannot parse``) and one with no tiles stop the drawing;
       a missing ``grt.odb`` stops the script, and the first try, with a heat map name that
       OpenROAD does not know (``Routing Congestion``, GUI-0028), wrote no map

On the routed top
-----------------

The shift-edge, layout and scan shift scripts ran on the routed and finished top of run T10
(no ECO), in a separate checkout at commit ad2254c, with the same commands as ``make
check-shift-edges``, ``make check-layout`` and ``make scan-shift``:

.. code-block:: text

   check_shift_edges.tcl   SHIFT EDGES PASS at SS, TT and FF (runs/shift_edges.rst)
   check_layout.tcl        every pnt_top item passes: SLVT 0.6%, channels 12.000 um, edge
                           strips 10.032, 9.984 and 6.000 um, keep-out cells, fill, signal
                           wires and vias (41,743 nets routed), supply wires and vias and pin
                           shapes 0 inside, pin edges, 4 chains of 1,340; only the partition's
                           utilization (52.5%) fails, as before
   scan_shift.sh (FF)      68 chains, flushed with 1,356 cycles, every pattern bit compared,
                           SCAN SHIFT PASS, in about 80 minutes of Icarus

   scan_shift.sh --ss      the same 68 chains with the stagger cells at their SS delays,
                           SCAN SHIFT PASS

``scripts/ir_shift.sh`` on the same layout: the top at shift power (191.6 mW, eight partitions
at their shift power) drops 1.511% on VDD and 1.483% on VSS against its 2.1% share, and the
two levels together 1.695% and 1.685% of the 2.4% left: IR SHIFT PASS.

``scripts/flat_timing.sh`` (``make flat-timing``'s command, two sessions at a time) on the same
layout fails in every mode of the top, while the partition alone passes in every mode:

.. code-block:: text

   pnt_top func    SS setup WNS -203.8 TNS -44788.9, hold WNS -22.7 TNS -881.9 ps, FAIL
   pnt_top func    FF setup WNS   68.4,               hold WNS -31.6 TNS -2235.6 ps, FAIL
   pnt_top shift   SS setup WNS 2012.3,               hold WNS  -2.0 TNS -5.7 ps, FAIL
   pnt_top shift   FF setup WNS 1724.0,               hold WNS  -2.7 TNS -6.8 ps, FAIL
   pnt_top capture SS setup WNS -1499.9 (scan_en),    hold WNS -22.1 TNS -845.8 ps, FAIL
   pnt_top capture FF setup WNS -393.7 (scan_en),     hold WNS -31.8 TNS -2329.2 ps, FAIL

   func FF, by boundary
   top_to_partition   hold   -31.6 ps  125 failing  in_beat[36]/QN -> u_layer0/beat_tone[4]/D
   inside_top         hold   -22.7 ps (SS)          scan_out[20] flop -> scan_out[20] port
   func SS
   top_to_partition   setup -203.8 ps  193 failing  in_beat[129]/QN -> u_layer2/beat_tone[7]/D
   partition_to_top   setup -132.0 ps    5 failing  u_layer7/in_ready -> u_in_join.credit
   inside_top         setup -111.1 ps  876 failing  dec_ready[5] -> dec_im[94]

Inside each partition the flat figures equal the partition's own within 0.1 ps. The sign-off
run on the same layout (T10w), which times the partitions by their Liberty views, read hold
-2.7 ps at FF and setup -83.4 ps at SS. At the boundary into the partitions flat timing reads
up to about 30 ps less hold. On the worst path the partition's clock reaches ``beat_tone[4]``
173 ps after its ``clk`` pin, with 63 ps of hold buffers inside on the data side. Flat timing
derates both by 5%, while the constraints derate cell and net delays only (no
``-cell_check``), so the view's hold arc goes underated: by reasoning that accounts for about
12 ps. On the same database with the views, the worst hold into ``u_layer0`` reads +12.8 ps
(``in_tone[8]``), so the gap there is up to 44 ps, and the rest of it has not been traced. The
worst setup path into ``u_layer2`` runs through a
117.5 fF top net driven by a BUFx4 (666 ps to the first cell inside), one of the slew misses
that sign-off's electrical check lists on T10. The port paths' figures rest on the script's
port budgets, taken from the mean clock arrival of every register of the flat block (the
registers inside the partitions among them), where sign-off takes the top's own registers;
that difference has not been worked out. The top's flow repairs hold against the views, so
the layout to be signed off needs the boundary's extra 30 ps in its hold repair, or views that
carry it.

Where the hold gap comes from: the partition's views
----------------------------------------------------

The FF view (``build/pnt_layer/final/pnt_layer_FF.lib``, written by ``write_timing_model`` from
the routed partition in a session of its own) gives ``in_tone[4]`` and ``in_tone[5]`` a hold
constraint of 50.1 ps (rise) and 57.0 ps (fall) to ``clk``. The routed partition alone at FF,
with its extraction, the view's SDC and an input delay of 0 on ``in_tone[4]`` (scratch
session), times the same input to ``beat_tone[4]``: clock latency 144.5 ps (five delay buffers
and five tree levels), hold time 5.5 ps, data 61.3 ps through five buffers, so the constraint
is 88.7 ps. The view is 32 to 39 ps short of the partition's own timing on that pin, before
any derate, which is most of the 44 ps between the views and flat timing at the top. Sign-off
times the top from these views, so a hold miss into the partitions can pass there while flat
timing fails. At SS the same scratch session reads the setup constraint of ``in_tone[4]`` as
-64.7 ps (data 133.7 ps, setup 17.6 ps, clock latency 216.0 ps), where the SS view gives -40.4
and -29.2 ps: there the view is 24 to 35 ps pessimistic. Both read as if the views carried
about 30 to 40 ps less clock latency inside the partition than its own timing does, which would
also make the clock-to-output arcs short (not checked). The views are therefore to be checked
against the partition's own timing pin by pin, and corrected, before the top's hold is
repaired again.

The cause, and the correction
-----------------------------

``flow/common/final_views.tcl`` extracted the routed partition in its own session and called
``write_timing_model`` on that in-session extraction. Two scratch sessions at FF on the same
``final.odb``, the view's SDC and an input delay of 0 on ``in_tone[4]`` read:

.. code-block:: text

   parasitics                          clk -> beat_tone[4]/CLK   data    hold constraint (fall)
   in-session extract_parasitics       107.6 ps                  55.4    57.0 ps (= the old view)
   the same extraction, written and    144.5 ps                  61.3    88.6 ps
     read back (route.spef)
   sign-off's FF.spef (cut resistances 144.5 ps                  61.3    88.6 ps
     of its own)

So the timer reads the session's own extraction with less delay than the same extraction read
back from SPEF, as every other stage of the flow and sign-off read it; the difference grows with
wire length. The views stage now writes the extraction to
``build/pnt_layer/views_CORNER.spef`` and reads it back before ``write_timing_model``. The new
FF view gives ``in_tone[4]`` 81.1 ps (rise) and 88.6 ps (fall), equal to the partition's own
timing. Change over all 364 inputs and the clock arcs (new minus old view, ps):

.. code-block:: text

   corner  hold constraints     setup constraints      min / max clock tree path   clk->out (first entry)
   SS      mean +29.0           mean -24.5             134.4 -> 185.2 / 192.6 -> 247.3
   TT      mean +28.6           mean -23.8              98.8 -> 141.0 / 140.8 -> 189.4
   FF      mean +28.4           mean -23.9              75.7 -> 116.1 / 111.8 -> 159.7   +60 to +97
   scan_en setup: SS 899.2 -> 1633.5, FF 478.3 -> 1166.7 (its buffer tree's long wires)

The old views were optimistic on hold into the partitions by about 30 ps, and on the
partitions' clock-to-output by 60 to 97 ps at FF, which is the gap to flat timing above. The
top's tree stage balances the partitions' clock pins against the views' clock tree paths, so the
top is rebuilt (run T13, from synthesis, since the top's settings file has changed since its
last synthesis), and the ECO's extra hold uncertainty at the
partitions' clock pins is dropped. The partition's own sign-off (run L7) does not read its views,
and stands.
