New layout for the rtl check (runs L11, L11s and T19)
====================================================

Commit 5c1ccdb puts the regression's registers ``d`` and ``first_angle`` on a clock gate of their
own, ``u_angle_gate`` (enable ``angle_valid``), in place of a data enable on the gated pilot
clock, which left the partition's ``rtl`` check unable to match 440 registers on run L10s
(``runs/build_t18.rst``). The function is unchanged: the checks ``lock``, ``design``, ``bench``
(15 entries at the partition, 16 at the top), ``coverage`` and ``mutants`` pass at both levels
(``signoff run --only lock,design,bench,coverage,mutants``), with the same mutant survivors as on
commit a5b054f; the X-propagation bench and the datapath unit benches (26 of 26) pass.

The regression's unit bench failed on this RTL under Verilator in its first 28 outputs of ``d``
(Icarus passed): it applied each cycle's inputs with nonblocking assignments at the rising edge,
and the first gated edge of ``u_angle_gate`` sampled the next cycle's inputs. The bench now
applies its inputs at the falling edge, and passes with both simulators on this RTL and on the
one before it.

Both levels are laid out again, the partition from synthesis (run L11) and the top from its
tree stage on L11's views (run T19), at 8 threads each (FLOW_THREADS=8).

Partition, run L11
------------------

.. code-block:: text

   synth 102 s (47,264 cells), floorplan 17 s, pdn 6 s, place 378 s, cts 349 s, grt 243 s,
   route 2,824 s, eco 85 s, finish 186 s, views 50, 53 and 49 s
   die 134.352 x 143.100 um (19,226 um2, core 19,081 um2)

   stage   cells    SS setup WNS   FF hold WNS   utilization
   place   47,424     +8.7 ps      -11.9 ps (ideal clocks)
   cts     56,035     -0.4 ps      +15.7 ps      54.3%
   grt     56,210     -1.7 ps      +19.8 ps      54.3%
   route   56,210    +14.9 ps       +9.3 ps      54.3%, 0 router violations
   eco     56,210    +17.6 ps       +9.3 ps      1 flavour swap (wire2932 to SLVT), 1 slew pin left

Partition sign-off, run L11s
----------------------------

``signoff run signoff/pnt_layer.toml --record -j 6 --out build/signoff/pnt_layer`` on cores 8 to
14 took 32 min:

.. code-block:: text

   PASS  lock, size, design, structure, crossings, lvs, equiv, grid, macros, placement,
         parasitics, corners, slack (51 of 51), routing, bench, coverage, power, exceptions,
         clocks, constrained, sdc, drc, gatesim (24 of 24), ir, mutants, goals
   FAIL  rtl          6 of 7 items passed
         fail pending/*: nothing fails under the pending row pnt_layer:rtl: remove the row
   FAIL  electrical   16 of 19 items passed
         fail slew/func/FF: 1 pins over; worst u_regress.operand[27]$_DFFE_PP_/SE 0.3203 ns
              (at most 0.32), the same pin in shift and capture
   figures: setup +17.6 ps (SS), hold +9.3 ps (FF), power 23.297 mW, IR drop 0.16%,
            47,259 cells synthesized, die 19,226 um2
   SIGNOFF FAIL pnt_layer (not signed off): 26 passed; failed: rtl, electrical

The ``rtl`` check proves every register and macro input of this netlist, so the new clock gate
mends L10s's failure; its one failed item is the pending row, which commit 04e30f4 removes.

The slew pin is the far load of ``net2931``: a BUFx24 (``wire2932``) at (51.3, 141.6) um drives
the scan enable pins of 62 registers along the partition's north edge, from x 16.2 to 49.4 um,
and ``u_regress.operand[27]`` at x 16.2 is 41 um from it. The ECO's flavour swap had nothing
left to swap, and a partition's ECO round then ran only for setup or hold.

Mending the slew pin
--------------------

Three remedies were tried on L11's databases; two did not serve and are taken out again.

- Commit 04e30f4 let the post-route ECO round run for slew pins at a level without blocks,
  with the repeater per net that the top uses. On L11's route the repeater went to
  (33.9, 138.6) um. The detailed route met DRT-1231 on ``u_buffer.bank_data[215]$_DFF_P_/SI``
  beside it, took up that register's nets (an SRAM data clock among them), and then stayed at
  213 markers from its 10th to its 64th pass. The round was stopped. A trial in a scratch
  checkout, with the repeater kept a free site from either neighbour, read 248 violations
  80% into its first pass and was stopped too. The partition's ECO rounds had never routed
  before (L9 and L10 needed flavour swaps alone), so no earlier run shows whether such a
  round converges here.
- The same commit gave the global route's repair 15% of slew margin at a level that sets
  none. Run again from L11's tree stage, that repair found no net within the margin and the
  global route came out as L11's. A scratch session on L11's global-route database read the
  pin at 134 ps on the placement estimate and 223 ps on the global routes' parasitics, 30%
  under the 320 ps that the extraction of the detailed route gives, so no margin short of
  that would reach it.
- Commit b8a29ba gives the partition the top's scan enable tree by location in the tree stage
  (``test_scan_enable_levels``: leaves over at most 24 SE pins within 20 um, branches over 8
  leaves within 80 um, then over 8 branches within 200 um), in place of repair_design's tree,
  and takes the other two out. The partition is laid out again from synthesis as run L12.

T19's first start, on L11's views (top placement 34,683 cells, -43.1 ps with ideal clocks;
tree stage 547 s; global route 1,139 s, no overflow, SS setup +14.8 ps), was stopped 90 minutes
into its detailed route, since the top's tree stage must be built again on the partition that
is signed off.

Partition, run L12
------------------

.. code-block:: text

   synth 80 s (47,264 cells, as L11), floorplan 14 s, pdn 5 s, place 319 s (as L11),
   cts 338 s, grt 218 s, route 2,790 s, eco 70 s, finish 233 s
   scan_en tree: 70 repeaters, deepest SE pin 11 down (repair_design's), rebuilt as
   244 repeaters, deepest 4 down

   stage   cells    SS setup WNS   FF hold WNS   utilization
   cts     56,205     -0.4 ps      +15.7 ps      54.3%
   grt     56,366     +0.1 ps      +20.0 ps      54.4%
   route   56,366    +16.0 ps      +10.3 ps      54.4%, 0 router violations, 219 mm of wire
   eco     56,366    +15.7 ps      +10.3 ps      no slew pin, no swap, no repair

L12's whole sign-off (run L12s, ``--record``) and T19's tree stage and global route on L12's
final views were started on cores 8 to 14 and 0 to 7 at the end of L12's views; their results
are not in this record.
