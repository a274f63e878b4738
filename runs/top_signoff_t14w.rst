Sign-off of T14's route without an ECO (run T14w)
=================================================

Run T14w judges the route stage's database of run T14 (commit 839a54f's flow to the global
route, the route stage at commit c2a122d), since its post-route ECO (T14e, ``runs/top_eco.rst``)
broke the layout. The finish stage ran on ``route.odb`` in a separate checkout at commit
3354bb3, with the route stage's extraction written again there (the ECO had replaced
``route.spef`` with its own; the finish stage's first timing report, read with the ECO's SPEF,
showed -2.9 ns and is void). On the route's own extraction:

.. code-block:: text

   route: cells 41073 (taps, fill and macros aside), 77.0%
   SS: setup WNS -53.1 ps, TNS -400.1 ps, hold WNS 0.6 ps
   FF: setup WNS 146.6 ps, hold WNS -5.8 ps, TNS -51.5 ps
   44 router markers, 42 in the spine from x 100 to 200 um

The sign-off command runs as two parts side by side: DRC alone (``--only drc -j 6``) and every
other check (``-j 4``), with the project's own checks on the remaining cores.

Results
-------

The tool's verdicts of the part without DRC, with its lines shortened:

.. code-block:: text

   PASS  size, design, structure, equiv, coverage, bench, placement, grid, gatesim, mutants,
         rtl, crossings, macros, power, parasitics, corners, ir, exceptions, constrained, sdc
   N/A   lock (no lock in that checkout), frozen, rebuilt, antenna (the kit has none)
   OPEN  slack       setup/func/SS: -0.05306 ns, bank_count[10]/QN to u_pool.queue_entry[106]/D;
                     16 of 14033 endpoints miss
                     hold/func/FF: -0.005636 ns, in_beat[202]/QN to u_layer4/in_re[6]; 23 miss
                     hold/shift/FF: -0.004773 ns, u_pool.queue_entry[94] to [130]/SI; 13 miss
                     hold/capture/FF: -0.005772 ns, the same as func; 23 miss
   OPEN  electrical  slew/*/SS: 121 pins over; worst place11180/A 0.4308 ns (at most 0.32)
                     slew/*/TT and FF: 49 pins over; worst _47927_/B 0.4385 ns at FF
   FAIL  clocks      slew/*/TT: 104.03 ps (at most 60) at u_scan_retime.g_chain[61].g_hop[2].
                     u_group_lockup.u_latch/CLK; 8 of 5841 pins over, in every mode
   OPEN  lvs         shorts: 11 shorts: VSS to bank_recip_count[6], _00221_ to _20915_,
                     _20843_ to bank_center[17], _20928_ to bank_seed[56] and 7 more

The part ended ``SIGNOFF FAIL pnt_top (not signed off): 21 passed; failed: clocks, levels; open:
routing, lvs, slack, electrical; not run: drc, record`` after 1 h 55 min (goals pass with the
die at 207,950 um2). The routing check finds exactly the route stage's 44 markers, 27 from (150,
150) to (200, 200) um and 15 from (100, 150) to (150, 200), and none along the partitions' outer
edge. Levels fails only because the separate checkout holds no sign-off run of ``pnt_layer``
(``pnt_layer: no run of its own has judged this GDS``); in the main checkout run L8 is that run.

Against T10w, capture setup now passes (it read -908.9 ps from the scan_en chain), the scan_en
and stagger hops are gone from the slew misses and no pin is over its capacitance: the tree
stage's scan_en tree and stagger repeaters (since T11) did what they were for. Setup and hold
are the route's own figures, which the post-route ECO was to repair. Clock-pin slew is a new
miss: eight scan-transport lockup latches on a group clock, which passed on T10's tree. The LVS
shorts are bank-register and supply nets of the configuration parser, where the route's markers
stand in the west spine. 

``scripts/check_layout.tcl`` fails one item of the top (every other item passes, the block's
SLVT share is 1.0%):

.. code-block:: text

   FAIL pnt_top wires over partitions: 7 top wires or vias on M1 to M6 inside a partition
        {u_layer5: net12178 M2} {u_layer5: net12181 M2} {u_layer5: net12185 M2}

``u_layer5``'s outline ends at y = 316.200 um, and those nets run on M2 along the north edge
strip from x = 150.5 to 291.7 um at y = 315.81 to 316.03 um, inside the partition's outer-edge
band. So the routed abstract's obstructions do not keep the top's M2 out of that band on T14,
as they were meant to since run T11; the cause is still to be traced in the abstract's M2
obstruction at that edge.

``scripts/check_shift_edges.tcl`` passes at SS, TT and FF on T14's route, with the stagger
hops' repeaters of the tree stage (``SHIFT EDGES PASS`` at each corner):

.. code-block:: text

   corner  group  first ns  last ns  gap ns  credited
   SS      top     0.401     0.527
           0       1.740     2.145   1.214   1.226
           1       3.421     4.116   1.276   1.550
           2       5.181     6.164   1.065   1.617
           3       6.693     7.912   0.529   1.373
   TT      top     0.305     0.403
           0       1.212     1.492   0.808   0.817
           3       4.479     5.276   0.355   0.899
   FF      top     0.250     0.341
           0       0.922     1.135   0.581   0.587
           1       1.711     2.056   0.576   0.705
           2       2.535     3.005   0.479   0.731
           3       3.262     3.833   0.258   0.639

The smallest credited gap is 0.587 ns (FF, group 0). Group 3's plain gap at FF, 0.258 ns, rests
on the credit for the stagger steps that groups share, as on T10.

``scripts/ir_shift.sh`` passes on both levels (``IR SHIFT PASS``). The L8 partition at shift
power (22.6 mW, SRAMs at their Liberty figure, typical-only, so an estimate) drops 0.159% on VDD
and 0.148% on VSS against its 0.3% share, the first run of it on L8. The top at shift power
(191.3 mW, of which the partitions 180.8 mW) drops 1.526% on VDD and 1.480% on VSS against its
2.1% share, and the two levels together 1.685% and 1.628% of the 2.4% left at 1.0 times the
load. At 1.25 times that is 2.11% and 2.04%, against 3% for each rail.

``scripts/scan_shift.sh`` on T14's netlists, with the stagger cells at their FF delay, shifts
every one of the 68 chains and compares the patterns (``SCAN SHIFT PASS``, 80 min on one core).

At the stagger cells' SS delay the scan shift simulation passes too (``SCAN SHIFT PASS``).

``scripts/flat_timing.sh`` (two sessions at a time, after the sign-off part) passes the L8
partition alone in every mode at SS and FF. Of the top, func had finished by the end of the
session, and fails at both corners:

.. code-block:: text

   pnt_top func SS  setup WNS -130.3 TNS -15805.4, hold WNS -21.2 TNS -478.7 ps, FAIL
   pnt_top func FF  setup WNS  103.3,              hold WNS -23.6 TNS  -934.1 ps, FAIL

   by boundary (ps)        SS setup   SS hold   FF setup   FF hold
   top to partition         -130.3      +7.6     +133.1     -13.6
   partition to top          +29.9     +57.6     +345.4      +3.8
   inside the top            -70.8     -21.2     +103.3     -23.6
   inside each partition     +28.7     +40.8     +381.6      +8.8 to +10.8

Into the partitions flat hold reads -13.6 ps at FF, where the views read -5.6 ps: a gap of
about 8 ps on this layout, half the 16 ps that the ECO of T14e added at the partitions' clock
pins. Inside the partitions flat hold is 1.2 ps worse than alone (+8.8 against +10.0 ps). The
flat port budgets take the mean arrival of every register of the flat block, the partitions'
among them, where sign-off takes the top's own, which is why inside-the-top setup and hold read
worse flat; that difference has not been worked out. Shift and capture had not run.

Not finished in the session: the DRC part of the sign-off command (332 of its 429 windows had
run when the session ended; no verdict), and flat timing of the top in shift and capture.

Flat timing with the top's own port budgets
-------------------------------------------

The flat session read the SDC's ``at_mean_arrival`` over every register of the flat block, and
took ``u_layer5/rotate_re[2]`` as its reference; sign-off, with the partitions as blocks, takes
the mean of the top's own registers. ``scripts/flat_timing.tcl`` (commit 753e277) now lists
only the top's registers to the SDC while it is read. func on T14w's netlists and extraction
again, each corner in its own session:

.. code-block:: text

   pnt_top func SS  setup WNS -130.3 TNS -3525.5, hold WNS 0.6 ps, FAIL
   pnt_top func FF  setup WNS  133.1,             hold WNS -13.6 TNS -147.2 ps, FAIL

   by boundary (ps)        SS setup   SS hold   FF setup   FF hold
   top to partition         -130.3      +7.6     +133.1     -13.6
   partition to top          +29.9     +57.6     +345.4      +3.8
   inside the top            -53.1      +0.6     +151.1      -4.8

   reference register: g_port_out[5].u_port_out.skid_beat[21] (SS), in_beat[96] (FF)

Inside the top flat timing now reads what sign-off reads (setup -53.1 ps at SS, hold -4.8 ps
at FF on the pool's scan path). Into the partitions setup is still 77 ps worse flat than by
the views: the worst path, ``in_beat[286]`` into ``u_layer6/in_re[0]``, runs through
``place9849``, a BUFx3 that drives 60.2 fF of top wire to the partition's pin (sign-off's own
extraction reads the same 60.2 fF) with a 238.5 ps slew at its output; inside the partition the
first buffer then takes 495.5 ps flat. The partition's view holds the setup and hold of each
input as one value, with no dependence on the slew at the pin (``in_re[0]``: setup -63.7 ps,
hold 96.7 ps at SS), so a slow pin costs nothing by the views. Slow slews at partition inputs
are therefore the cause of the setup gap, and flat timing, not the views, has to judge them.


Slews at the partitions' pins
-----------------------------

A probe on T14's route and extraction (a scratch session, not part of the flow) read the slew
at every input pin of the eight partitions at SS and FF, clock pins aside: of 2,928 pins, 909
see over 300 ps, 1,598 over 200 ps and 2,380 over 100 ps, worst ``u_layer4/scan_in[3]`` at
1.20 ns and ``u_layer6/in_re[0]`` at 0.99 ns. The partition was signed off with a BUFx4 at
each input and no wire (``pnt_set_port_electricals``), so its first cells now see slews that
its own sign-off never met. The views give their input pins no ``max_transition``, so neither
the top's ``repair_design`` nor sign-off's electrical check holds these pins to any limit. With
a copy of the views that gives every input pin a limit, the same probe counted 815 partition
pins over 320 ps (``repair_design`` then put in 580 buffers) and 2,380 over 100 ps (2,401
buffers in 1,133 nets).

``in_beat[286]`` stands at x 24 um, by the detector pins, and drives ``u_layer6/in_re[0]`` at
x 412 um through two placement buffers: the registers next to a partition's pins are placed
far from them. The cure belongs to the next full build of the top: views whose input pins
carry a slew limit, so that every stage of the top repairs them, and placement of the
partition-facing registers next to their partition (the data-flow regions of runs T15p).
