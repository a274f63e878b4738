Sign-off of the top after the ECO's two rounds (run T14gs)
==========================================================

Run T14gs judges the top's final database of run T14g (T14's route, the ECO's two rounds and
the finish stage, all in the build folder from commit 4320a21's flow), with the partition of
run L8. On the second round's own extraction the top reads -72.5 ps of setup at SS, +4.3 ps
of hold at FF, 48 pins over the slew limit and 2 router markers (``runs/top_eco.rst``).

The sign-off command runs whole, ``signoff run signoff/pnt_top.toml -j 12 --record`` on 12
cores, with the project's own checks on the other three.

Project checks
--------------

``scripts/check_layout.tcl`` passes every item on both levels, the outer-edge band among them
(``wires over partitions``: 0 top wires or vias on M1 to M6 inside a partition, where T14w had
7 on M2 in ``u_layer5``'s band). The keep-out is clear on M1 to M7 (42,070 nets routed), the
four top chains hold 1,340 flops each, and the block's SLVT share is 1.1% (5,064 of 481,708
cells; the top 3.4%).

``scripts/flat_timing.sh`` (two sessions at a time): the partition alone passes every mode at
SS and FF as before. The top in func:

.. code-block:: text

   pnt_top func SS  setup WNS -185.7 TNS -2711.4, hold WNS 5.9 ps, FAIL
   pnt_top func FF  setup WNS  133.8,             hold WNS -0.2 TNS -0.2 ps, FAIL

   by boundary (ps)        SS setup   SS hold   FF setup   FF hold
   top to partition         -185.7     +40.1     +133.8      -0.2
   partition to top          -11.5     +58.3     +264.1      +4.3
   inside the top            -72.4      +5.9     +152.0      +5.0

Hold into the partitions now misses flat on one endpoint by 0.2 ps (``in_beat[32]`` into
``u_layer0/beat_tone[0]``), where T14w missed on 24 by up to 13.6 ps: the ECO's 8 ps over the
SDC's uncertainty at the partitions' clock pins took nearly all of the gap. Setup into the
partitions misses by 185.7 ps on 87 endpoints, led by ``bank_count[12]`` into
``u_layer4/count[12]``: the net arrives over a 43.0 fF wire behind a BUFx3 and the partition's
first buffer then takes 259.1 ps, which the view, with one setup value per input and no limit
on the pin's slew, does not see (``runs/top_signoff_t14w.rst``, "Slews at the partitions'
pins"). Inside the top flat timing reads what the ECO's extraction reads.

Flat timing in shift passes at both corners (SS setup +2,250.7 ps, hold +5.8 ps; FF setup
+2,330.5 ps, hold +2.8 ps).

Sign-off command, first verdicts
--------------------------------

The tool's lines for the checks that had ended 43 minutes into the run, shortened:

.. code-block:: text

   PASS  lock, size, design, structure, bench, equiv, coverage, gatesim, mutants, grid,
         parasitics, corners, placement
   N/A   frozen, rebuilt, antenna (the kit has none)
   FAIL  lvs          7 of 8 items passed
         fail pending/*: nothing fails under the pending row pnt_top:lvs: remove the row
   OPEN  electrical   10 of 19 items passed
         fail slew/func/SS: 45 pins over; worst place8902/A 0.5131 ns (at most 0.32)
         fail slew/func/TT: 35 pins over; fail slew/func/FF: 32 pins over (and the same in
         shift and capture)
   OPEN  slack        44 of 45 items passed
         fail setup/func/SS: -0.087974 ns, bank_count[12]$_SDFFE_PN0P_/QN to
         u_layer4/cfg_count[12]; 10 of 14033 endpoints miss, by 0.3366 ns in all

LVS now finds nothing: T14w's 11 shorts stood at the route's markers, which the ECO cleared.
The check fails only on its pending row, which is removed. Hold passes in every mode at every
corner, and so does capture setup; the one slack item left is func setup at SS, 15.5 ps worse
than on the ECO's own extraction, on the parser's bank nets.

Later verdicts and checks
-------------------------

.. code-block:: text

   PASS  macros, power, crossings, exceptions, constrained, sdc, ir
   FAIL  clocks       15 of 16 items passed
         fail pending/*: nothing fails under the pending row pnt_top:clocks: remove the row

The clock-pin slew that failed T14w (104 ps at TT on eight lockup latches) is gone with the
split leaf, so the pending row ``pnt_top:clocks`` is removed.

Flat timing in capture: SS passes (setup +719.0 ps, hold +5.9 ps); FF misses hold by 0.4 ps
on one endpoint into a partition, as in func.

``scripts/check_shift_edges.tcl`` passes at all three corners on the finished top:

.. code-block:: text

   corner   group 0 gap (credited)   group 1         group 2         group 3
   SS       1.212 (1.224) ns         1.281 (1.556)   1.063 (1.615)   0.526 (1.370)
   TT       0.806 (0.815)            see report      see report      0.353 (0.896)
   FF       0.579 (0.585)            0.579 (0.708)   0.478 (0.730)   0.256 (0.637)

The smallest credited gap is 0.585 ns at FF (group 0); group 3's plain gap at FF, 0.256 ns,
rests on the credit for the shared stagger steps, as on T10 and T14.

``scripts/ir_shift.sh`` passes both levels at shift power on the finished top (the grid is
T14's, unchanged by the ECO): the partition draws 22.6 mW and drops 0.159% (VDD) and 0.148%
(VSS) of its 0.3%; the block draws 191.4 mW (partitions 180.8 mW) and the top drops 1.526% and
1.480% of its 2.1%; both levels together 1.685% and 1.628%, or 2.11% and 2.04% at 1.25 times
the load, against 3% for each rail.

.. code-block:: text

   OPEN  routing      5 of 6 items passed
         fail rules/Metal_Spacing/M3: 2 in routing/violations.txt: inst:u_layer5 and
         u_scan_retime.g_chain[43].g_hop[0].u_group_lockup.q at 281.277 173.092 um,
         inst:u_layer6 and net16132 at 356.733 173.092 um

The routing check finds exactly the ECO's two markers: M3 wires that end 16 nm short of the
spine edge of ``u_layer5`` and ``u_layer6``, against the partition's obstruction, which starts
at that edge on M3. T14's route had the same two (at 289.9 and 361.2 um).

``make handoff`` built the merged GDS (``GDS CHECK PASS``: one top cell, the eight partitions
and fill, the SRAM marked as a black box), the LEF and pin report, and Liberty views that each
agree with the block's own timing (``LIBERTY CHECK PASS``, 0 of 17 port paths off by more than
5 ps in func, 0 of 12 in shift).

``scripts/scan_shift.sh`` on T14g's netlists, with the stagger cells at their FF delay, shifts
every one of the 68 chains and compares the patterns (``SCAN SHIFT PASS``).

Verdict
-------

The run took 2 h 2 min on 12 cores (7,296 s) and ended:

.. code-block:: text

   FAIL  drc          3 of 4 items passed
         fail pending/*: nothing fails under the pending row pnt_top:drc: remove the row
         note: the deck ran on 429 of the die's 2145 windows; --seed draws others
         note: 365032 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels, goals
   SIGNOFF FAIL pnt_top (not signed off): 23 passed; failed: drc, lvs, clocks; open: routing,
         slack, electrical; not applicable: frozen, antenna, rebuilt

DRC, LVS and clocks fail only on their pending rows, since nothing under them fails any more;
the three rows are removed. What keeps the top from sign-off is func setup at SS (-88.0 ps on
10 endpoints), 45 slew pins at SS and the 2 router markers at the partitions' spine edge, and
beyond the command, flat setup into the partitions (-185.7 ps at SS) and flat hold at FF
(-0.2 and -0.4 ps on one path). The run's figures are in ``runs/signoff.csv`` (``--record``):
setup -87.97 ps, hold +2.85 ps, 203.8 mW at the workload, 651,394 um of wire, die 207,950 um2.

The three stand-alone SDC files of ``make handoff`` each time the block as the project's
constraints do (``SDC CHECK PASS`` in func, shift and capture). The scan shift simulation at
the stagger cells' SS delays was still running on T14g's netlists when the session's time ran
out, and has no verdict here.
