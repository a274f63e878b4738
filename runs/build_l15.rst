Clean build of commit 1f2f1da: runs L15, L15s and T22
======================================================

Commit ee4d63b changed the trust rule of the regression and gave the partition a new input,
``in_skip``, from the top's join, so both levels were laid out again from synthesis. Commit 1f2f1da
lets the route stage and the ECO rounds before the finish's hand their router markers on. The
build is one ``make -k -j2 signoff FLOW_THREADS=12`` in a fresh clone of 1f2f1da
(``/var/cache/turkana-clean2``, ``build/`` a link to an empty folder beside it), pinned to cores 0
to 11 and started at 04:09 UTC. CI of the same commit ran beside it on cores 12 to 14 and passed
7 of 7 checks (model, units, both levels' function checks, four-state reset, make's plan, flow).

Partition, run L15
------------------

.. code-block:: text

   stage        time     SS setup   SS TNS     FF hold   cells
   synth          97 s                                     48,961 (48,841 on 02fb6ed)
   place         390 s   +1.5 ps    0          (ideal)   48,947; die 135.216 x 144.180 um
   cts           491 s   +1.3 ps    0          +18.6 ps  57,670
   grt           277 s   -1.1 ps    -1.6 ps    +20.0 ps  57,789, no overflow
   route       2,698 s   +20.1 ps   0          +11.4 ps  0 router markers
   eco           105 s   +21.7 ps   0          +11.4 ps  nothing to mend, nothing routed again
   finish        212 s                                   57,789, 54.3% utilization
   views      67-82 s    one session a corner

The die is the same as run L14's, since the cell area grew by 0.1%. The scan stitch put 4,510
flops in 8 chains of 563 or 564. Twelve threads took the detailed route in 45 min, against 51 min
at eight on run L14.

Partition sign-off, run L15s
----------------------------

The make run's own ``signoff run signoff/pnt_layer.toml -j 12`` gave SIGNOFF PASS: 28 passed, and
not applicable lock (no lock in the clean folder), frozen, antenna, rebuilt, levels and faults.

.. code-block:: text

   slack      setup +19.2 ps (func, SS, out_ready to u_out_stage.skid[17]), hold +11.4 ps (FF)
   ir         VDD 0.161%, VSS 0.142% (at most 0.3%)
   coverage   99.7% of lines, 99.6% of branches; not covered pnt_regress.sv 364 and 365 (slope
              saturation)
   mutants    27 of 30 (1 more proved equivalent), control 20 of 20; the three survivors of
              runs/mutants.rst (pnt_in_stage.sv:160, pnt_symbol_buffer.sv:108, pnt_sram_256x64.sv:25)
   gatesim    24 of 24
   record     16 of 16 within 2% of runs/signoff.csv (run L13s's figures)
   figures    synth_cells 48,961, cell area 6,902.7 um2, wire 223.4 mm, power 23.3 mW

The partition's part of the Makefile's ``scan-shift`` target was run by hand in the same folder while
the top routed (``scripts/scan_shift.sh build/pnt_layer/final.v``, cores 12 to 14): ``SCAN SHIFT
PASS``, 8 chains of 563 or 564 flops. The floorplan check of the make run passed all 64 items, and
the pin straps check passed.

The picture ``runs/pnt_layer_final.png`` is of this run's final database
(``scripts/layout_png.tcl``, ``scripts/layout_png.py``).

Top, run T22
------------

The top's synthesis, floorplan, power grid and placement ran on the placed partition's views
while the partition routed. Its tree stage waited for the routed views.

.. code-block:: text

   stage        time     SS setup    SS TNS      FF hold
   synth          44 s
   place         796 s   -29.2 ps    -29.2 ps    +9.8 ps (ideal clocks); 34,922 cells
   cts           803 s   -48.0 ps    -1,595.9    -0.2 ps; 43,832 cells, 77.3% utilization
   grt         1,251 s   -51.2 ps    -1,133.5    +1.8 ps; 44,375 cells, no overflow
                         (before its repair -73.4 ps, TNS -6,936.7, 815 endpoints)

The placement's one miss is the functional path from ``g_port_in[7]``'s skid register, the last
flop of chain 64, to ``scan_out[64]``, 536 ps of buffered wire across the die. After the tree the
worst paths are input ports into the port stages' skid registers (``det_re[76]`` into
``g_port_in[4].u_port_in.skid_beat[28]``, -48.0 ps): those registers are clocked 60 ps before the
mean arrival that the port budget counts from, and hold repair has put up to ten BUFx2 on the
way. On run T21 the tree stage read -17.9 ps.

The global route's repair took 815 failing endpoints to 5, all of them input ports into the port
stages' registers (``det_re[45]`` into ``g_port_in[2].u_port_in.head_beat[29]``, -51.2 ps). Run
T21 read -5.6 ps at this stage.

The detailed route (06:05 to 08:17, 7,940 s with extraction and timing, 12 threads) ended its
eighth pass with no router marker, where run T21's ended with 26:

.. code-block:: text

   passes 0 to 7    29,326, 8,990, ..., 699, 138, 65, 44, 44, 0 violations
   after the route  SS setup -73.0 ps (TNS -1,213.3 ps), FF hold -7.7 ps (TNS -57.4 ps),
                    44,375 cells, 77.3% utilization
   worst paths      det_re[45] into g_port_in[2].u_port_in.head_beat[29] -73.0 ps and into
                    its skid_beat[29] -59.2 ps; bank_count[4] into u_pool.queue_entry[34] -39.8 ps

Post-route ECO, first round
---------------------------

The first round (08:17 to 10:29, 7,946 s) repaired on the route's extraction, which read setup
-70.0 ps and hold -10.5 ps with 12 slew pins:

.. code-block:: text

   repair          263 hold buffers, 3 repeaters for slew pins, 81 flavour swaps that keep
                   their wires; 308 new or changed cells, 2,077 nets routed again (1,448 of
                   them only as neighbours of changed cells)
   detailed route  10,113, 2,563, 11,045, 3,487, 3,255, 2,591, 2,440, 2,408, 2,408, 2,408,
                   2,389 violations
   after the round SS setup -56.3 ps (TNS -1,708.0 ps), FF hold +4.3 ps; 2,389 router markers
                   (986 shorts, 729 end-of-line keep-outs, 361 spacing), along the spine
                   (y 150 to 200 um), most of them west of x = 200 um

The route had left no marker, and the round's own detailed route of 2,077 nets did not converge.
The markers lie where the input port stages and their hold buffers crowd the spine's west half.
That reading rests on the markers' places and on the new cells' loads: 179 of the 263 hold
buffers lie on paths that reach a partition's data pin through buffers and inverters alone, most
of them at x = 50 to 100 um in the spine (``top_t23.rst``). The round's congestion report was not
read.

Post-route ECO, second round: stopped
-------------------------------------

The first round handed its markers on, and the second round took 1,165 nets from them. Its repair
then stopped at the end of the incremental global route (``flow/common/eco.tcl``, line 775):

.. code-block:: text

   [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance u_clock_ctrl.u_step2.g_cell\[0\].u_delay

The cell is one of the shift stagger's delay cells, which are dont_touch. The step was the
repair's marking of each marker net for the incremental global router, which takes one pin off
the net and puts it back, and took the net's first pin, here the delay cell's input; Tcl gave
the line of the enclosing block. The marking is mended in commit a47bf7f (``top_t23.rst``).
make ended with exit status 2 at 10:31, and the top's third
round, finish, hand-off views, sign-off and the project's checks after them did not run. The top
of the current RTL therefore has no finished database. The last top finished and signed off whole
is still run T17es1 (RTL of 1bdb98f, ``build_t17.rst``).

