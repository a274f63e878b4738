Partition back end and sign-off pass
====================================

Run L6 rebuilt ``pnt_layer`` from placement to GDS with the flow of commit 0c13dac: test-net
port buffers and a tie cell for each tie load before the tree, scan_en hold repaired against
the registers' mean arrival, and hold repair with 20 ps in hand (8 ps before). Run L7 is the
whole ``signoff run signoff/pnt_layer.toml --record`` on that layout after the post-route ECO
stage. Verdict:

.. code-block:: text

   SIGNOFF PASS pnt_layer: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS (ps)
     - FF hold WNS (ps)
     - Cells
     - Note
   * - clock tree
     - +1.6
     - +12.8
     - 55,036
     - 7,585 hold buffers, mostly on scan paths between neighbouring flops
   * - global route
     - +0.1
     - +20.0
     - 55,155
     - no overflow
   * - detailed route
     - +10.7
     - +11.1
     - 55,155
     - 0 router violations after the 6th stubborn-tiles iteration, 41 minutes
   * - ECO
     - +10.7
     - +11.1
     - 55,155
     - one BUFx24 of the scan_en tree swapped from RVT to SLVT

Hold again fell by 9 ps in detailed routing, so the 20 ps margin leaves 11 ps at sign-off;
flat timing of the whole block reads hold inside a partition a few ps worse than alone.

The first sign-off run on L6, before the ECO, failed only in electrical:

.. code-block:: text

   fail slew/func/FF: 7 pins over; worst u_regress.chunks[25]$_DFF_P_/SE 0.3214 ns (at most 0.32)

All seven SE pins hang on one RVT BUFx24 of the scan_en tree. The ECO stage
(``flow/common/eco.tcl``) swaps such a driver to the SLVT flavour of the same cell, which keeps
footprint and routing, and the run after it passed electrical.

Sign-off figures (L7)
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst (capture, SS)
     - +3.6 ps
   * - setup slack, func SS / TT / FF
     - +11.2 / +92.4 / +134.2 ps
   * - hold slack, worst (every mode, FF)
     - +11.1 ps
   * - clock latency, skew, port skew, clock slew
     - 245 ps, 47 ps, 28 ps, 27 ps
   * - cells placed, area, utilization
     - 55,155, 6,645 um2 of cells and 3,511 um2 of SRAMs, 52.5%
   * - wire, vias, router violations, DRC
     - 217 mm, 450,828, 0, 0
   * - power (workload at SS), IR drop
     - 23.3 mW (13.7 mW in the SRAMs, with 2 mW added to each), 1.02 mV (0.16%)
   * - lines, branches, mutants
     - 99.3%, 98.8%, 27 of 30 and 20 of 20

The scan shift simulation (``scripts/scan_shift.sh build/pnt_layer/final.v``) passed through
all eight chains of the final netlist (554 or 555 flops). The static drop at shift power from
``scripts/ir_shift.sh`` is 0.20% on VSS against the 0.3% share.

Still open at this level: utilization is 52.5% against the specification's 54%
(``scripts/check_layout.tcl``), with the core sized for a growth that the run did not use.

Run L8: the partition at 54%
----------------------------

L7's core was sized for 15% growth from synthesis, and its cells grew 13.0% (5,856 to 6,618
um2). The floorplan also solved the core's height with the width's offset taken at the die's
height, where the width follows the die (core and both margins): the core came out 0.9% larger
than it asked for (19,215 against 19,037.8 um2 in a first try at a growth of 0.135, which
routed at 53.3% after global route). With the growth at 0.13 and the offset at the margins
(commit 5617446), the flow of that commit, at 8 threads in a separate checkout, gave:

.. code-block:: text

   core 18982.7 um2 = (cells x 1.13 + macros + taps) / 0.54
   die 134.352 x 143.100 um, core 134.352 x 142.020 um (526 rows)
   stages: synth 86 s, place 323 s, cts 378 s, grt 311 s, route 3546 s, eco 94 s, finish 213 s
   grt    SS: setup WNS -7.2 ps   FF: hold WNS 20.0 ps    utilization 53.7%
   route  SS: setup WNS 28.7 ps   FF: hold WNS 10.0 ps    0 router markers
   eco    no repair (setup 28.4 ps, hold 10.0 ps), no swap

``scripts/check_layout.tcl`` on it (partition items; the top's items fail without a final top):

.. code-block:: text

   PASS pnt_layer SLVT share: 0.8% (458 of 55061 cells), at most 28%
   PASS pnt_layer utilization: 53.7% routed, 54% +/- 1 wanted
   PASS pnt_layer pin edge: 0 of 447 signal pins off the north (spine) edge
   PASS pnt_layer scan chain balance: lengths 554 to 555, mean 554.75, worst 0.1% from it, at most 10%

Its first sign-off run (``-j 6``, the same checkout, with the IR feed points of the earlier top
grid) passed every check but ``record``, whose figures the change moves:

.. code-block:: text

   fail core_area_um2: 19081, recorded as 19546 (within 391)
   fail die_area_um2: 19226, recorded as 19694 (within 394)
   fail setup_slack_ns: 0.028163, recorded as 0.003571 (within 0.0178)
   SIGNOFF FAIL pnt_layer (not signed off): 26 passed; failed: record

The top's grid on the smaller partitions moves the feed points (``signoff/sources``, regenerated
from run T14's power grid), and the run that records L8's figures is made on those.

With the feed points of T14's grid, the run with ``--record`` (``-j 6``, commit 4dd0799 with the
L8 partition in ``build/pnt_layer``, 2,011 s):

.. code-block:: text

   SIGNOFF PASS pnt_layer: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   setup/func/SS     +28.2 ps  out_ready to u_out_stage.skid[37]/D
   setup/capture/SS  +131.1 ps scan_en to u_buffer.g_bank[0].u_sram.u_macro_gate.u_icg/ENA
   hold (every mode, FF) +9.96 ps  difference[11] to acc_difference[11]
   IR drop           VDD 0.154%, VSS 0.162% (at most 0.3%)
   power             23.23 mW (workload, func, SS)
   coverage          lines 99.3%, branches 98.8%; mutants 27 of 30 and 20 of 20
   clock slew 40.5 ps (TT), port skew 17.9 ps (func SS)

The figures stand in ``runs/signoff.csv``. The partition's scan shift simulation
(``scripts/scan_shift.sh build/pnt_layer/final.v``) passed through all eight chains of L8's
final netlist. The IR drop at shift power (``scripts/ir_shift.sh``) needs the final top and was
not run on L8.

Release bars (run L8r)
----------------------

``signoff run signoff/pnt_layer.toml --release -j 7 --out build/signoff/pnt_layer_release``
on the same L8 partition (commit fc1f15d's checkout, whose partition stages are unchanged since
5617446; 1,801 s on 7 cores):

.. code-block:: text

   SIGNOFF PASS pnt_layer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.02 ... power_mw=23.228 ... die_area_um2=19226

Under the release bars every check passes, the outline goal (19,226 against at most 19,600
um2) and the recorded figures among them (``record``: 16 of 16 against ``runs/signoff.csv``).
The release of the block also needs the top to pass, which it does not yet.
