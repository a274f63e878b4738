Runs T22e2a, T22e2b and T23: the ECO's marking of marker nets, and hold into the partitions before the route
==========================================================================================================

These runs start from the databases of the clean build of commit 1f2f1da (``build_l15.rst``),
kept in ``/var/cache/turkana-clean2``: the partition of run L15 and the top of run T22. Each ran
its stage scripts by hand with ``openroad -exit -no_init -threads N``, as make's stage macro does,
in a scratch folder whose ``build/pnt_layer`` links to L15's and whose ``build/pnt_top`` holds
copies of T22's inputs. None is a clean build.

Where T22's first ECO round put its hold buffers
------------------------------------------------

The first round of T22 (``build_l15.rst``) added 270 cells, 263 of them hold buffers. Followed
through buffers and inverters of at most four loads, 179 of those 263 reach a partition's data
pin (``in_tone``, ``in_im``, ``cfg_seed`` and the like of ``u_layer0`` and ``u_layer4``); 193
drive a hold buffer that an earlier stage had put in, and 167 of the 270 cells stand at x = 50
to 100 um, y = 150 to 175 um, in the spine's west half where the round's markers are densest.
The ECO repaired hold into the partitions with 25 ps of uncertainty at their clock pins (the
SDC's 10 ps and 15 ps for the gap between flat timing and the partition views), but the tree and
global-route stages repaired with the SDC's 10 ps, so every block-input path that ended between
the two figures was left to the ECO, in the most crowded part of the spine. The figures come
from the instance lists of T22's ``route.odb`` and ``eco.odb``, read with odb.

Commit a47bf7f gives the partitions' clock pins that uncertainty in every stage after the tree
(``backend_block_hold_uncertainty`` in ``read_backend_constraints``).

Round two again, first try (run T22e2a)
---------------------------------------

T22's second round stopped with ODB-0370 on the dont_touch stagger cell
``u_clock_ctrl.u_step2.g_cell[0].u_delay``. The repair marks each net to route again with no cell
change (the route's marker nets and the partitions' band nets) by taking one pin off and putting
it back, so that the incremental global router takes the net up, and it took the net's first
pin, which was that cell's input. With a pin on another cell taken instead (the cell released for
the moment where the net has no other), ``eco.tcl`` of round two, run on T22's first-round
database and extraction at 3 threads, passed that point and stopped in the setup repair:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_in_join.set_slot_last$_DFFE_PP_/QN'
   and net '_00692_' at grid (60135, 160455): found route to 1 pins, expected 3

``_00692_`` is one of the 1,165 marker nets: once marked it has no global route until the
incremental route ends, and the rebuffering of ``repair_timing`` reads global routes.

Round two again, second try (run T22e2b)
----------------------------------------

The marking now comes after the repair and the detailed placement, by net name, and skips a net
that the repair removed. The round ran through its repair in about 30 minutes at 3 threads and
started its detailed route, where it was stopped by hand, since at 3 threads beside T23 the route
would not end in the session:

.. code-block:: text

   before the repair   setup -55.7 ps, hold +4.3 ps, 8 slew pins (the first round's extraction)
   repair              26 routing blockages at markers on a block's edge, 98 setup endpoints
                       repaired, 7 hold buffers (worst hold +5.2 ps after), 16 flavour swaps
   to route again      16 new or changed cells, 1,298 nets (1,165 marker nets, 109 neighbours)

Both mends are in commit a47bf7f. Whether such a round takes the first round's 2,389 markers
away was not learnt.

Run T23: the top from T22's placement with the blocks' hold uncertainty
-----------------------------------------------------------------------

T23 runs the tree stage, the global route and the detailed route of commit a47bf7f's scripts on
T22's placed top (``place.odb``) and L15's partition, at 12 threads on cores 0 to 11.

.. code-block:: text

   stage        time     SS setup    SS TNS      FF hold
   cts           462 s   -48.0 ps    -1,595.9    -0.2 ps; 44,082 cells (T22: 43,832)
   grt           979 s   -44.7 ps    -1,015.0    +3.1 ps; 44,626 cells (T22: 44,375), no overflow
                         (before its repair -71.7 ps, TNS -6,449.6)

The tree stage's hold repair put in 250 more cells than T22's, and the global route's repair,
on the placement estimate, 389 hold buffers to a worst +10.0 ps (its margin). The stage times
are shorter than T22's because T22's ran beside the partition's sign-off in the same make run.

The detailed route (7,072 s with extraction and timing) ended its eighth pass with 12 markers:

.. code-block:: text

   passes 0 to 8    28,905, 8,837, 6,727, 843, 197, 65, 17, 12, 12 violations
   after the route  SS setup -78.1 ps (TNS -1,317.7 ps), FF hold -0.2 ps (TNS -0.2 ps),
                    44,626 cells, 77.3% utilization
   worst paths      det_re[45] into g_port_in[2].u_port_in.head_beat[29] -78.1 ps and into
                    its skid_beat[29] -63.6 ps, as on T22
   markers          5 in the centre bay's east mouth by u_layer6's corner (x 355 to 358 um,
                    y 167 to 171 um), 5 at u_layer1's north-east corner (292 um, 150.4 um),
                    2 on M6 by u_layer5's east edge (292.4 um, 255.2 um)

Against T22's route, hold at FF went from -7.7 ps (TNS -57.4 ps) to -0.2 ps; setup is the same
input-port paths, 5 ps worse.

Post-route ECO, first round (run T23e)
--------------------------------------

The first round of commit a47bf7f's ``eco.tcl`` (``ECO_FINAL=0``, as make runs it) took
4,798 s:

.. code-block:: text

   before the repair  setup -76.0 ps, hold -0.2 ps, 4 slew pins (the route's extraction)
   repair             113 setup endpoints (176 cells resized, 127 of them flavour swaps), 23 hold
                      buffers, 1 repeater for the flat estimate; 69 new or changed cells, 121
                      flavour swaps that keep their wires, 736 nets routed again (577 of them
                      as neighbours, 16 marker nets)
   detailed route     4,565, 584, 400, 123, 75, 43, 43, 2, 2 violations
   after the round    SS setup -6.0 ps (TNS -6.0 ps, one endpoint: bank_count[5] into
                      u_pool.queue_entry[322]), FF hold +4.5 ps, SS hold +7.2 ps;
                      44,654 cells, 77.3% utilization; no slow clock leaf; 7 slew pins;
                      2 router markers, both at net12383 on M6 by u_layer5's east edge
                      (292.4 um, 255.2 um), a short to the partition's obstruction and to VSS

T22's first round had 308 changed cells and 2,077 nets to route again and ended with 2,389
markers at -56.3 ps. The round's database is pictured in ``pnt_top_t23e.png`` (from
``scripts/layout_png.tcl`` and ``scripts/layout_png.py``).

Post-route ECO, second round (run T23e2)
----------------------------------------

The second round (``ECO_FROM=eco ECO_TO=eco2 ECO_FINAL=0``, 4,744 s) repaired 9 setup endpoints
(9 cells resized) and put in 3 hold buffers: 8 new or changed cells, 47 nets routed again
(30 as neighbours, 1 marker net).

.. code-block:: text

   detailed route     550, 106, 82, 23, 22, 2, 2, 2 violations
   after the round    SS setup +4.7 ps (TNS 0), FF hold +4.8 ps, SS hold +7.3 ps, on its own
                      extraction; 44,658 cells, 77.3% utilization; 4 slew pins; 2 router
                      markers, the same two at net12383 by u_layer5's east edge

The round's timing is met on the flow's extraction; the two markers stay. The third round, which
stops on any marker left (``ECO_FINAL=1``), and the finish were started after it in the same
way; their results are not in this record, and no sign-off has run on T23.
