Full build of the top with broadcast trees rebuilt and no input limit on the views (run T16)
==========================================================================================

Run T15 (``runs/top_t15.rst``) rebuilt the setup-critical fanout trees at placement and gave
every data input of the partition's views a 150 ps ``max_transition``. Its tree stage carried
about 5,500 more cells than T14's, nearly all of them buffers that the limit put in the spine,
and its global route did not converge. Run T16 keeps the rebuild and drops the limit:

- The partition's views carry no input limit (``view_input_max_transition_ps`` empty,
  ``flow/common/view_limits.tcl``).
- The placement rebuilds a tree only with at least 4 leaves and a leaf at least 150 um from its
  root (``place_tree_min_leaves``, ``place_tree_min_span``), so that a short tree such as
  ``u_in_join.latency_ok``'s (3 leaves) keeps its buffers.
- It also rebuilds the trees that reach a partition's input pin with over 200 ps of slew
  (``place_tree_pin_slew``), in place of the views' limit, since the views time each input for
  a sharp edge.

The build runs at 8 threads (``make build/pnt_top/grt.odb``, cores 0 to 7) from synthesis on
the L8 partition.

Placement
---------

.. code-block:: text

   rebuild_trees     1,076 partition input pins over 200 ps; 897 paths under the margin,
                     52 roots from paths and 527 above the slow pins;
                     305 of 568 trees rebuilt, 1,518 buffers and inverters removed, 2,475 placed;
                     kept: 191 trees of 2 leaves, 25 of 3, 28 of 1, 5 of 4 leaves within 150 um
   place_summary     34,133 cells; setup WNS -19.3 ps, TNS -19.3 ps (ideal clocks); hold +9.9 ps

Tree stage
----------

.. code-block:: text

   block_latency   top registers 468.3 to 696.0 ps at SS (mean 561.3 ps after the leaves'
                   padding); partitions' registers at 672.1, 591.0, 598.6, 664.3 (south row,
                   west to east) and 657.6, 612.1, 592.5, 664.2 ps (north row)
   repair          195 setup endpoints; 5,460 hold buffers (3,280 endpoints), hold round 1 at
                   +10.0 ps
   cts_summary     41,842 cells (L 85.0%, R 14.4%, SL 0.6%), 77.1% utilization
                   SS setup WNS -10.7 ps, TNS -332.9 ps; FF hold WNS +8.3 ps

The worst setup path is a port path (``dec_ready[5]`` to ``dec_im[83]``), as in T14's and
trial run A's tree stages. On the placement estimate, 2,691 of the partitions' 2,928 data
inputs see under 100 ps of slew at SS, 36 between 100 and 300 ps and 201 over 300 ps (the
2-leaf trees kept above: ``test_mode``, ``in_valid``, ``in_sym_last``, ``in_slot_last`` and
``bc_valid`` driven by small cells); no path into a partition has less than 150 ps of setup
slack, so no endpoint misses after the flat estimate (30 ps + 0.14 of the pin's slew).

Trial run D, in a checkout of its own at 6 threads on the same synthesis, gave the views a
300 ps limit in place of none: 33,808 cells after placement (-16.6 ps), but 9,893 hold
buffers and 46,376 cells at the tree stage, with the west column's partitions clocked about
175 ps later (``u_layer0`` at 847.3 ps, ``u_layer4`` at 837.7 ps), since the tree builder put
the two buffers below group mux 0 at x = 174 and 209 um, 100 um east of the mux and the pins.
It was not taken further.

Where the hold buffers go
-------------------------

The tree stage's hold misses at FF before repair, on the same placement (a probe of the tree
stage up to its repair, ``find_timing_paths -path_delay min``, one path an endpoint), by the
kind of start and end point:

.. code-block:: text

   input port -> top register          777 endpoints, worst -88.8 ps
   top register -> top register        655 endpoints, worst -73.1 ps
   top register -> partition pin       204 endpoints, worst -34.4 ps
   partition -> top register             8 endpoints, worst -60.2 ps

Most of the hold repair is at the block's input ports, not at the partitions. The top's
register tree itself is balanced: the port registers' clocks arrive at 535.6 to 589.1 ps
(``g_port_in``, mean 564.3 ps) and 548.7 to 571.4 ps (``g_port_out``), against a mean of
561.3 ps over all 5,681 top registers, and only the scan transport's group registers
(``u_scan_retime``, up to 694.6 ps) stand far from it. The specification's port budget puts the
inputs' earliest arrival at the registers' mean clock arrival (``-min 0``), so each input path
needs the capture clock's 5% late derate (about 28 ps at 564 ps), the 10 ps hold uncertainty and
the register's hold time in delay of its own inside the block: several hold buffers an input.

Global route
------------

.. code-block:: text

   global_route    converged after 40 extra iterations, 42 min at 8 threads; no overflow,
                   725,953 um of wire (M2 20.9%, M4 21.4%, M6 19.6% used)
   before repair   SS setup WNS -9.8 ps, TNS -59.3 ps; FF hold +0.4 ps
   repair          setup to the 80 ps margin: 851 resized, 90 buffers (worst +67.3 ps on the
                   estimate); hold on the placement estimate after it: 185 buffers
   grt_summary     42,134 cells (L 83.2%, R 13.4%, SL 3.4%), 77.1% utilization
                   SS setup WNS +22.3 ps, TNS 0; FF hold WNS +1.3 ps

T14's global route converged after 22 extra iterations in 20 min and read +24.5 ps and -1.5 ps
after its repair; T15's, with about 4,200 more cells, did not converge in 60.

The routing heat map of T16's global route (``scripts/congestion_map.sh pnt_top``, 6 threads,
global route again to convergence): 639,580 tiles, worst 100.0%, mean 86.3%, none over
100%. The partitions read as blocked, and the spine and the centre bay carry the top's
routes.

.. image:: pnt_top_congestion_t16.png

Trial: the kit's delay cells for hold
-------------------------------------

The platform's list of cells not to use bars every ``*xp*`` cell, and with it the kit's HB
delay cells, so hold repair strings BUFx2 cells. A trial in the separate checkout at 6 threads
ran T16's tree stage and global route on T16's placement with ``HB1xp67`` to ``HB4xp67`` freed
(``unset_dont_use`` after the tree stage's ``set_dont_use``):

.. list-table::
   :header-rows: 1

   * - Stage
     - T16 (BUFx2 for hold)
     - trial (HB cells free)
   * - tree stage: hold cells
     - 5,460 BUFx2
     - 3,030 HB4xp67 (the repair's own count reads 29); stopped at -7.3 ps with 92
       endpoints left (RSZ-0064)
   * - tree stage: cells, SS setup, FF hold
     - 41,842; -10.7 ps; +8.3 ps
     - 39,477; -12.6 ps; -6.9 ps
   * - global route
     - 40 extra iterations, 42 min, 725,953 um
     - 40 extra iterations, 42 min, 720,484 um
   * - before repair: SS setup WNS / TNS
     - -9.8 / -59.3 ps
     - -30.8 / -630.7 ps
   * - after repair: cells, SS setup, FF hold
     - 42,134; +22.3 ps; +1.3 ps
     - 39,759; -32.4 ps; +0.4 ps

The delay cells save about 2,400 cells, but their delay overshoots on the input ports' paths,
which carry 400 ps of input delay for setup: the global route's worst setup paths are then
the detector ports' (``g_port_in[5].u_port_in.head_beat[8]``), and setup stays 32 ps short after
the repair. T16 keeps BUFx2 for hold and goes on to the detailed route from its own global
route.

Detailed route
--------------

The route stage ran on T16's global route at 8 threads (``flow/common/route.tcl``, started by
hand on the build folder while the trial's global route finished, 2 h 15 min in all). The
router's violations after each of its 8 iterations, with each iteration's time:

.. code-block:: text

   26,433 (33 min), 9,187 (39 min), 7,123 (22 min), 1,389 (14 min), 481 (7 min),
   108 (3 min), 43 (2 min), 25 (5 min); 20 markers written
   653,303 um of wire (M2 167,903, M3 111,028, M4 200,140, M5 38,709, M6 126,916,
   M7 8,604), 579,307 vias
   route_summary   42,134 cells; SS setup WNS -17.1 ps, TNS -20.3 ps;
                   FF hold WNS -3.5 ps, TNS -12.4 ps (the SDC's 10 ps at every clock pin)

T14's route ended with 44 markers and -53.1 ps of setup at SS. The 20 markers are 9 shorts,
6 metal spacing, 4 end-of-line keep-outs and 1 end-of-line spacing, all inside the spine on
M2 to M4 at x = 191 um, 219 to 221 um and 282 um, y = 154 to 170 um; none lies on a
partition's edge. The worst setup path runs from the parser's ``bank_count[2]`` into the
pool (``u_pool.queue_entry[322]``, -17.1 ps); the next are ``u_layer7`` into
``u_in_join.credit`` (-2.7 ps) and ``bank_count[6]`` into the pool (-0.4 ps).

Read on the route's extraction at SS (a session like the ECO's), the partitions' data
inputs see:

.. code-block:: text

   pin slew     < 100   100-150   150-200   200-300   300-450   > 450 ps
   pins         2,632        64        16        18        61      137

With the flat estimate (30 ps + 0.14 of the pin's slew) one path into a partition misses:
``in_beat[274]`` into ``u_layer6/in_im[4]``, +105.1 ps on the views with 783 ps of slew at
the pin (-34.6 ps estimated flat); six are under 20 ps. Hold at FF with 25 ps of uncertainty
at the partitions' clock pins, as the ECO repairs it, reads -18.5 ps, with 124 endpoints
under the ECO's 5 ps margin.

The ECO therefore now reads copies of the partition's views with a 300 ps ``max_transition``
on every data input (``eco_block_input_slew``, the default for a level with blocks,
``flow/common/eco.tcl``), so that its ``repair_design`` mends the 198 pins over it.

Flat timing on the route stage (``scripts/flat_timing.sh pnt_top func SS`` and ``FF`` on a
netlist written from ``route.odb`` and the route's SPEF, in a folder of their own, with the
partition's stand-alone results of run L8) reads, against the views' -17.1 ps and -3.5 ps:

.. code-block:: text

   pnt_top func SS  setup WNS -36.4 ps, TNS -54.4 ps  (in_beat[274] -> u_layer6/beat_im[4])
   pnt_top func FF  hold WNS -11.5 ps, TNS -67.9 ps   (in_beat[221] -> u_layer4/beat_tone[9],
                                                        ten misses, all into u_layer4)

The flat estimate had put the setup miss at -34.6 ps on the same path. The worst flat hold
lies 8 ps under the views' worst (-11.5 against -3.5 ps), less than the 15 ps that the ECO adds
to the SDC's hold uncertainty at the partitions' clock pins.

Post-route ECO
--------------

Run T16e1, the ECO's first round with the 300 ps slew limit at the partitions' data inputs
(``make build/pnt_top/final.odb``, 8 threads), mended 266 slew pins with 211 buffers on 206
nets, 150 hold buffers and the setup misses, and handed 1,952 nets to the incremental global
route (366 new or changed cells, 1,213 neighbours' nets). That route had not ended after
36 minutes on one thread, with no output, the pattern of run T14h1 (``runs/top_eco3.rst``);
it was stopped. The limit is now a setting that no level sets (``eco_block_input_slew``).

The round without it (run T16e, the Makefile's ``eco`` stage, 8 threads; the same round at 6
threads in a separate checkout was stopped once this one had passed its global route):

.. code-block:: text

   before the repair   SS setup -17.1 ps, FF hold -18.5 ps (25 ps of hold uncertainty at the
                       partitions' clock pins), 241 slew pins, 2 slow clock leaves
   repair              10 buffers on 21 slew nets, 5 cells resized for setup (+6.8 ps on the
                       estimate), 150 hold buffers (128 endpoints, to +5.0 ps), 3 clock buffers
   routed again        165 new or changed cells, 1,067 nets (713 of them neighbours' nets);
                       the incremental global route took 45 s

Its detailed route stopped once after 4.6 minutes with ``DRT-1231`` (``bank_ki[1]``'s SE pin
without an access point) and ran again with the wires of the 5 nets named taken up, as the
ECO does up to five times. Its first pass then ended with 13,083 violations after 25 min.
The session ended in its fourth pass; the round was run again whole on the same inputs
(``make build/pnt_top/final.odb``, 8 threads, cores 0 to 7), and repeated the first run's
figures up to the fourth pass. In the rerun the slew stage swapped 27 drivers to SLVT, after
which the flat estimate named no partition pin under its 10 ps margin, so no repeater went in
(the four pins named on the route stage's database had been read before that stage).

.. code-block:: text

   detailed route   passes 0 to 7: 14,165, 727, 440, 130, 56, 52, 50, 5 violations
                    2 h 15 min (first pass 21.5 min), peak 26.9 GB; the whole round 2 h 30 min
   after the round  SS setup +5.1 ps, SS hold +5.9 ps, FF hold -0.0 ps (on the round's own
                    extraction, 25 ps of hold uncertainty at the partitions' clock pins),
                    16 pins over the slew limit, no slow clock leaf, 42,297 cells,
                    utilization 77.1%
   markers left     5: net12185 (M4 spacing to u_layer5's edge at y = 316.2 um, x 179 to
                    191 um) and 4 at x = 191.3 um, y = 162 to 165 um against VDD on M3 and M4

The passes from the fourth on took 10 to 18 minutes each for 50 to 130 violations. 23 of the
50 left after the sixth pass lay on one net, ``net12185``: a repeater in the channel at
(292.2, 251.4) um driving ``u_layer0/scan_in[5]`` on the spine at (129.7, 149.0) um, routed on
M4 along the north die edge at y = 316.2 um, where the spacing to the partitions' outer-edge
obstruction (which the ECO closes, see ``nets_inside_blocks``) fails every 8 um. The last pass
left two of those. The stage stops with the 5 markers, as written, and the second round
(``eco2``) takes their nets up and routes them again.

For the one flat miss, the ECO now puts a repeater halfway between a partition's pin and its
driver where a path meets the views but misses by the flat estimate (``flat_pin_misses`` and
``repair_flat_pins`` in ``flow/common/eco.tcl``, margin 10 ps). Tried on the route stage's
database, it names four pins (``u_layer6/in_im[4]``, ``in_tone[0]``, ``in_re[10]`` and
``u_layer3/in_re[13]``). It was added while T16e's first round routed, so it acts first in the
second round (``eco2``); a clean build runs it in both rounds.

Second ECO round
----------------

The second round (``ECO_FROM=eco ECO_TO=eco2``, 8 threads, cores 0 to 7) first ran as the
Makefile's stage. Its slew stage swapped 6 more drivers and left 14 pins over the limit on the
first round's extraction, and its ``repair_design`` then inserted nothing: it judges a net by
its own wire estimate, not by the routed extraction. The 14 pins sit at the ends of long
two-pin nets behind BUFx2 and BUFx3 repeaters, most of them in the spine (worst
``place8902/A``, 437 ps at the end of 93 um from ``wire20159``; it was also the worst of
T14gs's 45, at 513 ps). That run was stopped 15 minutes into its detailed route.

The ECO now gives each net with a pin still over the limit a repeater (BUFx6f) halfway between
its driver and the loads that miss (``repair_slew_pins``). Tried on the first round's database
up to the repair, it placed 13 repeaters and left no pin over the limit on the timer's reading
(the new nets unextracted). The round then ran again with it (started by hand with the stage's
own command, since the Makefile would have run the first round again for the changed script):

.. code-block:: text

   before the repair   SS setup +5.1 ps, FF hold -0.0 ps, 14 slew pins, 5 markers (5 nets)
   repair              13 slew repeaters, 2 routing blockages at the markers on u_layer5's
                       north edge, hold to +5.0 ps; 22 new or changed cells, 203 nets

That run also first extracted the first round's database afresh in an OpenROAD session of its
own, with the cut layers' resistances set from the platform's RC script, on the guess that the
ECO's extraction left the vias without resistance (which would explain T14gs's 15.5 ps gap
between the ECO's and the sign-off's setup). The SPEF equalled the first round's byte for byte
apart from its date: ``set_layer_rc -via`` in that script, which every stage sources, already
gives the cuts their resistance (17.2 ohm on V1 to V3 in the SPEF). The step was taken out of
the ECO again; the gap's cause stays open.

The second round's detailed route ran passes 0 to 7 (4,387, 307, 169, 15, 12, 12, 2, 2, then
0 violations) and ended with **no router marker**, the x = 191 um spot and the north-edge one
included. On its own extraction afterwards:

.. code-block:: text

   after the round   SS setup -102.0 ps (one endpoint), SS hold +6.0 ps, FF hold +4.9 ps,
                     FF setup +55.9 ps; 42,319 cells, utilization 77.1%; 1 h 34 min

The one endpoint is the scan output ``scan_out[66]`` in func mode, from ``bank_recip_count[11]``
through the repeater chain ``wire12268`` to ``wire12263`` toward the north edge. The new slew
repeater on ``net12266`` (``slew_pin_buffer220320``) lies on the spine at (223.9, 171.3) um,
since the halfway point between its driver at (155.1, 227.2) um and its load at
(292.3, 250.4) um falls inside ``u_layer5``; the two halves then take 203 and 152 ps. Read on
the round's database up to the repair (a copy of the next round's script, one thread), the
slew pins left are this repeater's input (389 ps) and the inputs of the repeaters behind the
BUFx2 drivers ``place9825`` and ``place9881`` (637 and 588 ps): those drivers keep their own
share of the wire, and the spine's reroutes run longer than the old nets.

The round's script was changed while the round ran (the cut-resistance step taken out).
OpenSTA's ``source`` reads a script in 32 KB blocks, so the session read the rest of the file
from the new version at the old offset; the new file was shorter than that offset, so the
round's last checks (slow clock leaves, slew pins and the marker count after the ECO) were not
run and the stage ended with ``STA-0341`` (incomplete command at end of file). Everything up
to the round's timing report ran from the first version, and the database, the SPEF and the
report are complete. Scripts are not to be edited while a stage runs.

The finish stage ran on the second round's database by the stage's own command (10 min 35 s).

Sign-off of the first round's finished database (run T16es1)
-----------------------------------------------------------

To learn what the sign-off reads on T16's layout while the second round routed, the first
round's database was finished (``FINISH_FROM=eco``, 6 threads) and signed off whole
(``signoff run signoff/pnt_top.toml -j 7 --record``), both in a separate checkout of commit
4a779e7 on cores 8 to 14 with the partition of run L8. In that checkout the lock is not found
(``N/A lock``). The shortened verdicts:

.. code-block:: text

   PASS  size, design, structure, equiv, bench, coverage, crossings, gatesim, power, mutants,
         placement, grid, macros, rtl, parasitics, corners, ir, exceptions, clocks,
         constrained, sdc
   N/A   lock (separate checkout), frozen, rebuilt, antenna (the kit has none)
   FAIL  lvs         6 of 7: 1 short, VDD to _05624_, eco_tree_124367_inv_net and net9287
   OPEN  electrical  10 of 19: slew 16 pins over at SS (worst place8902/A 460.5 ps, at most
                     320), 7 at TT, 4 at FF, in every mode
   OPEN  slack       42 of 45: hold at FF -0.05 ps in func, shift and capture, one endpoint
                     (u_pool.queue_entry[314] to u_pool.queue_read[8]/SI)
   OPEN  routing     4 of 7: 4 markers, all at x = 191.35 um, y 162.26 to 164.42 um (M3
                     spacing and M4 shorts against VDD)
   (drc)             stopped at about 57% of its windows, to free the cores for the third round

Func setup at SS reads +5.1 ps, the same as the ECO's own extraction: the 15.5 ps gap between
the ECO and the sign-off on T14gs did not recur. The ECO's marker at ``u_layer5``'s north edge
(``net12185``) is not among the sign-off's markers. Every remaining item is one that the
second round set out to mend (the markers, the slew pins and the hold endpoint); it cleared
the markers and the hold miss, and left 3 slew pins and a new setup miss, as above.

Flat timing on the same database (``scripts/flat_timing.sh pnt_top func SS`` and ``FF`` in that
checkout, with run L8's partition results) reads setup -5.6 ps at SS on one path,
``in_beat[274]`` into ``u_layer6/beat_im[4]``, where the BUFx2 ``place9825`` drives 58 fF at
323 ps (the partition's first buffer then takes 392.5 ps), and hold -0.0 ps at FF inside the
top (the same ``u_pool`` endpoint); top to partition hold is +5.9 ps at FF, so the ECO's 25 ps
of hold uncertainty at the partitions' clock pins covered the route's -11.5 ps.

Sign-off of the second round's finished database (run T16es2, in part)
-----------------------------------------------------------------------

The second round's finished database was signed off in the same separate checkout on cores 8
to 13 while the third round routed (``--only slack,electrical,lvs,routing,clocks -j 6``):

.. code-block:: text

   PASS  lvs         7 of 7 (T16es1: one short)
   OPEN  electrical  10 of 19: slew 3 pins over in every mode and corner,
                     slew_pin_buffer1120329/A 636.7 ps and slew_pin_buffer1020328/A 587.8 ps
                     at SS
   OPEN  slack       43 of 45: output setup in func, bank_recip_count[11] to scan_out[66],
                     -103.5 ps at SS and -1.3 ps at TT, one endpoint; hold passes everywhere
   PASS  clocks      15 of 15
   FAIL  routing     6 of 7: every rule and trace passes (no marker, no short, no open); it
                     fails only on the pending row pnt_top:routing, which has nothing under it

The sign-off reads what the ECO read on its own extraction (-102.0 ps).

Third ECO round
---------------

The ECO now takes out a slew repeater whose place makes its net's way more than 1.25 times
the straight one, places none there (the pin stays over the limit and is reported), and gives
a BUFx2 to BUFx5 driver of a net that misses the slew limit the BUFx6f of its flavour instead
of a repeater. Tried on the second round's database up to the repair, it took
``slew_pin_buffer220320`` out (detour 1.70) and routed ``net12266`` again. The Makefile now
runs a third round (``eco3``, from ``eco2``) and finishes from it; it was started at commit
6708b81 (8 threads, cores 0 to 7).

The third round's repair, on the second round's extraction: ``slew_pin_buffer220320`` taken
out (detour 1.70; setup back to +5.0 ps on the ECO's reading), ``repair_design`` put 2 buffers
on the 2 nets of the repeaters behind BUFx2 drivers, 1 repeater for the flat estimate
(``u_layer7/in_tone[1]``), 2 hold buffers, one pin swap for setup; 5 new or changed cells and
43 nets to route again. Its detailed route's first pass ended with 971 violations after about
25 minutes.

The third round's detailed route ran passes 0 to 5 (971, 128, 58, 15, 15, 0 violations) and
ended with no marker, in 69 min for the whole round. On its own extraction afterwards:

.. code-block:: text

   after the round   SS setup -111.3 ps, TNS -163.8 ps (3 endpoints), SS hold +6.0 ps,
                     FF hold +5.0 ps, FF setup +36.2 ps; 3 slew pins; 42,323 cells

The rerouted nets came out slower than the nets that they replaced:

.. code-block:: text

   net (SPEF total capacitance)     round 1    round 2    round 3
   net12266 (to scan_out[66])       48.6 fF    33.4 fF    54.6 fF   (repeater taken out)
   net9825  (to u_layer6/in_im[4])  55.0 fF    44.9 fF     5.0 fF   (behind the new BUFx2)

- ``scan_out[66]``: with the repeater out, ``net12266`` is one net again, as in round 1, where
  the path met timing; rerouted by the ECO it takes 354.5 ps (-111.3 ps). Its round-1 route
  read 6 fF less; the rest of the difference lies in the new route's resistance, which these
  figures do not separate.
- ``u_layer6/in_im[4]`` (-44.7 ps): ``repair_design`` put a BUFx2 (``wire20341``) on the net
  behind ``place9825`` and it drives 47.8 fF at 221.8 ps; the repeater after it then takes
  342.3 ps into the partition's pin.
- ``u_pool.queue_entry[322]`` (-7.8 ps), the parser's tree, was +5.0 ps before the round.

Each round that takes up a long net in the spine routes it anew beside the neighbours' nets,
and the new way is longer or slower than the route stage's; two rounds of slew repeaters have
now cost more setup than they saved. Three rounds of ECO have not closed T16: round 1 left
slew and markers, round 2 cleared the markers and broke one setup path, round 3 broke three.
The next step is a repair that keeps long nets' wires (flavour swaps and same-footprint
changes only, as the slew stage does) and judges any rerouted net on the routed result
before the round is kept, or a route stage that does not need the repair.

The resistance, summed over each net's SPEF segments (a measure of how much thin metal and how
many cuts the route uses, not the Elmore resistance to one pin), separates the two:

.. code-block:: text

   net          round   C (fF)   R summed (ohm)   segments
   net12266     1        48.6         5,612          90
   net12266     3        54.6        10,602         203
   net9825      1        55.0         7,698         159
   net9825      2        44.9         9,877         225

The ECO's reroutes of these long nets carry about twice the resistance of the route stage's
for a like capacitance: they run on lower layers and through more cuts beside the spine's
other nets. A repair that keeps a long net's wires, or routes it again within a layer range
from M4 up, is the next thing to try.
