Clean build of commit 0ea456c: runs L16, L16s and T24
======================================================

Commit 0ea456c mends the regression for common phase steps across a pause of the stream: the first
trusted symbol after a pause takes its differences about its first pilot's turn (block
specification, Reference and mean phase). That changes only the partition, whose ports stay as
they were, so both levels were laid out again from synthesis. The build is one
``make -k -j2 signoff FLOW_THREADS=12`` in a fresh clone of 0ea456c (``/var/cache/turkana-clean3``),
pinned to cores 0 to 12 and started at 22:34 UTC. The bench and cases of the next commit, 15c24a8,
add the run ``pause_step``, which the clone does not have, so the partition's function checks were
run again on that commit against this build's netlists (below).

Partition, run L16
------------------

.. code-block:: text

   stage        time     SS setup   SS TNS     FF hold   cells
   synth          90 s                                     48,915 (48,961 on ee4d63b)
   place         392 s   +6.4 ps    0          (ideal)   48,990; die 135.216 x 144.180 um
   cts           460 s   +0.1 ps    0          +18.6 ps  58,019
   grt           237 s   +0.1 ps    0          +19.7 ps  58,154, no overflow
   route       2,568 s   +12.9 ps   0          +8.1 ps   0 router markers
   eco            80 s   +12.9 ps   0          +8.1 ps   nothing to mend, nothing routed again
   finish        201 s                                   58,154, 54.6% utilization
   views      62-67 s    one session a corner

The mend adds 60 flops (the pause counter and flag, the reference's first pilot, the centre and
the moved reference), so the scan stitch put 4,568 flops in 8 chains of 571. The die is run
L15's. Before its repair the global route read -45.4 ps at SS on the pilot path, which the
repair closed to +0.1 ps; the detailed route then gained 12.8 ps.

Partition sign-off, run L16s
----------------------------

The make run's own ``signoff run signoff/pnt_layer.toml -j 12`` gave SIGNOFF PASS: 28 passed, and
not applicable lock (no lock in the clean folder), frozen, antenna, rebuilt, levels and faults.

.. code-block:: text

   slack      setup +12.9 ps (func, SS, u_pilot_select.in_symbol to the pilot generator's clock
              gate enable), hold +8.1 ps (FF)
   ir         VDD 0.161%, VSS 0.142% (at most 0.3%)
   drc        0 violations on 42 of 210 windows (26,241 markers in 12 rules that stock blocks
              break too, not judged); routing 0 opens, 0 shorts, 0 violations, nothing above M6
   coverage   99.7% of lines, 99.7% of branches; not covered pnt_regress.sv 408 and 409 (slope
              saturation)
   mutants    27 of 30 (1 more proved equivalent), control 20 of 20 (4 more proved equivalent);
              the three survivors of runs/mutants.rst (pnt_in_stage.sv:160,
              pnt_symbol_buffer.sv:108, pnt_sram_256x64.sv:25)
   gatesim    24 of 24
   record     16 of 16 within 2% of runs/signoff.csv (run L13s's figures)
   figures    synth_cells 48,915, cell area 6,957.1 um2, wire 226.4 mm, power 23.5 mW

The function checks were run again on commit 15c24a8, whose bench has ``pause_step``, against this
build's netlists (``signoff run signoff/pnt_layer.toml --only bench,coverage,mutants,gatesim -j 2``,
cores 13 and 14, beside the top's route): bench 15 of 15, coverage 99.7% of lines and branches (the
same two slope saturation lines), gatesim 24 of 24, mutants 27 of 30 and 20 of 20 with the same
three survivors.

The partition's part of the Makefile's ``scan-shift`` target was run by hand in the same folder
while the top routed (``scripts/scan_shift.sh build/pnt_layer/final.v``, cores 13 and 14): ``SCAN
SHIFT PASS``, 8 chains of 571 flops.

The picture ``runs/pnt_layer_final.png`` is of this run's final database
(``scripts/layout_png.tcl``, ``scripts/layout_png.py``).

Top, run T24
------------

The top's synthesis, floorplan, power grid and placement ran on the placed partition's views beside
the partition's back end (make's second job), and its tree stage started once the partition's final
views were written.

.. code-block:: text

   stage        time     SS setup   SS TNS      FF hold    cells
   synth          47 s
   place         637 s   -43.0 ps   -49.3 ps    (ideal)    34,911
   cts           669 s   -23.6 ps   -153.5 ps   +8.0 ps    43,456, 5,144 hold buffers
   grt         1,049 s   +29.3 ps   0           +0.3 ps    43,802, no overflow; SS hold -0.1 ps
   route       started 00:14 UTC, see below

The tree stage ran beside the partition's sign-off and took 669 s (462 s on T23). After its repair
the global route reads +29.3 ps at SS, against -44.7 ps on T23 and -51.2 ps on T22, with no
overflow (M2 20.9%, M4 21.2%, M6 19.8% of their tracks). The picture ``pnt_top_t24_grt.png`` is of
the global-route database: the top's logic lies in the spine's west half and the junction, as on
T22.

The detailed route went from 29,598 violations after its first pass to 9,240, 6,866, 974, 275 and
92 after its sixth (at 02:03 UTC, 1 h 49 min in). Its seventh pass, the first on the guides' tiles,
reached 50% in 6 minutes and then ran on one thread in one worker for 1 h 15 min, ending at 03:31
with 85 violations. The eighth pass again spent over an hour on one worker and left 59 at 04:44,
and the ninth and last left 58. The stage took 17,361 s (4 h 49 min, with extraction and timing):

.. code-block:: text

   route        SS setup -11.4 ps (TNS -19.3 ps; det_ inputs into g_port_in[6].head_beat[15],
                and g_port_in[5].head_beat[30] at -7.9 ps), SS hold -23.4 ps, FF hold -10.1 ps
                (det_tone[12] into g_port_in[5].skid_beat[12]); 58 router markers (24 shorts,
                14 spacing, 10 end-of-line keep-out, 7 rechecks, 1 cut short): 26 at x 130 to
                150 um, y 160 to 170 um, 21 at x 280 to 300 um, y 150 to 180 um (the corners
                of u_layer1 and u_layer5 by the centre bay), 5 at x 190 um, y 150 um

At the channel crossing one net of the scan enable tree, ``scan_en_tree1_23514187``, takes part in 9
of the 27 markers, with the supplies in 10 (M3 mostly); at the centre bay's corners the markers
are on M2 and M4 among signal nets and VSS. These are the leads for the next run at the top.

The markers went on to the first post-route ECO round, which make started at 05:05 UTC. Before its
repair it read -11.4 ps of setup at SS, -5.4 ps of hold (with the partitions' uncertainty), 14 slew
pins and 1 slow clock leaf; the repair changed 35 cells (19 hold buffers, 3 repeaters for the flat
estimate) and gave 320 nets to route again, and its detailed route left 4,625 violations after
its first pass (05:33). The round had no result when this record was written, and a round that routes has taken 1 h 20 min or more (run
T23e), so the top of this build has no finished database, hand-off or sign-off. The 92
violations of the sixth pass gather at x 130 to 150 um, y 160 to 170 um (54 of them: shorts and
spacing on M2 to M4), where the spine meets the channel between the first two partition columns,
among nets of the fanout trees rebuilt at placement and the scan enable tree. On the global-route
database a box of 40 by 30 um there (x 120 to 160 um, y 148 to 178 um) holds 3,451 instances, no
partition pin and the same supply shapes as a box of the same size at x 200 to 240 um (3,297
instances), so neither the cell count nor the grid sets the spot apart; it is still to be read on
the routed database.
