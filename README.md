# Turkana-PNT

Turkana-PNT tracks the common phase error that a base station's shared oscillator puts on
every uplink layer of one 200 MHz carrier. It is one ASAP7 hard macro clocked at 1.125 GHz.
Eight copies of one hardened partition, `pnt_layer`, take the equalized tones of one MIMO
layer each, strip the QPSK modulation of the pilot tones, measure their phase with a
vectoring CORDIC and regress it against tone index. The top, `pnt_top`, pools the eight
layers' pilot phases in a second-order loop and broadcasts the estimate back. Each partition
holds the symbol in four SRAMs until the estimate arrives, then derotates every tone with a
rotator and a complex multiplier and passes it to the decoder. The specification is
`doc/plan.rst`, and the ports and protocols are in `doc/interface.rst`.

![pnt_layer, routed and signed off](runs/pnt_layer_final.png)
![pnt_top, detailed route of run T12](runs/pnt_top_route_t12.png)

The routed partition (left: five SRAMs along its outer edge with their pin channels, logic
towards the spine edge at the top, flops dark blue and repair and hold buffers orange) and
the block after the detailed route of run T12, before the post-route ECO (right: two rows of
four partitions, the top's logic in the spine and the centre bay, and the monitor keep-out in
red at the south edge).

## Status

**pnt_layer is signed off; pnt_top is not.** `signoff run signoff/pnt_layer.toml --record` on
the routed partition gives `SIGNOFF PASS` (run L8, partition flow of commit 5617446 at 53.7%
utilization, feed points of commit 839a54f, record `runs/layer_signoff_pass.rst`, figures in
`runs/signoff.csv`). Run L7 before it passed too, at 52.5% utilization.

The top has had one whole sign-off run, on the routed layout of run T10 without a post-route
ECO (run T10w, `runs/top_signoff_whole.rst`): `SIGNOFF FAIL`, with 24 checks passing, among
them bench, coverage, mutants, gate simulation, equivalence, the RTL proof, crossings,
structure, macros, placement, grid, power, IR (1.74% against 2.1%), clocks, sdc, constrained
and exceptions. Routing, DRC (rule M4.AUX.3, 3 markers) and LVS (2 shorts) fail at T10's
router markers in the spine and along the partitions' outer edge at the north die edge, in a
0.144 um band that the partition's placed abstract leaves open and the routed partition
fills; electrical fails at the scan_en chain (0.79 ns slew) and a stagger hop; slack stays open
(func setup -83.4 ps at SS, capture setup -909 ps from scan_en, hold -2.7 ps at FF). Each miss
stands in `signoff/pending` with its figure. T10's GDS stands in a separate checkout, not in the
build folder, so `make handoff` cannot yet complete from it.

The flow has since moved each of those causes ahead of the detailed route: the tree stage
builds the scan_en tree by location and repeats the stagger chain's long hops, and adds the
routed partition abstract's obstructions to the master (run T11); the finish stage reads the
final database again from its DEF with the routed abstract as master, which made the macros
check pass; the global route adjusts M4 to M7 by 0.05, which converged in 36 minutes where 0.1
had not in 93, repairs setup to 80 ps and then hold on the placement estimate (runs T12a and
T12, `runs/top_eco.rst`). Run T12's global route ended with no overflow, and its detailed
route (2 h 23 min) with 93 router markers, 73 of them in one spine hotspot where T10's markers
were too; its extraction reads -117.7 ps of setup at SS (a scan-in net that a new buffer
lengthened, then -71.8 ps into `u_layer6`) and -21.5 ps of hold at FF.
T12's post-route ECO, with 60 ps of hold uncertainty at the partitions' clock pins for the
gap that flat timing showed, needed 2,090 hold buffers and 11,621 nets routed again, and was
stopped before its route (run T12e).

That gap came from the partition's views: `write_timing_model` ran on the session's own
extraction, which the timer reads with less delay than the same extraction written to SPEF
and read back, as every other stage and sign-off read it. The views carried 37 ps too little
clock latency at FF (in_tone[4]'s hold constraint 57.0 ps against the partition's own
88.6 ps) and 60 to 97 ps too little clock-to-output. The views stage now reads its extraction
back from SPEF, and the new views equal the partition's own timing on the pins compared
(`runs/own_checks.rst`); the ECO's extra hold uncertainty is gone. The top is being rebuilt on
them (run T13: the same netlist, the partitions now 25 to 110 ps after the top's registers,
which the tree stage leaves, since delaying the top's registers to meet them cost setup, run
T13b; `runs/top_eco.rst`). T13's global route ended with no overflow, -5.3 ps of setup at SS
and +2.8 ps of hold at FF; its detailed route reached 65 violations after eight passes, in the
same spine squares as T12's markers, and was stopped when the partition was resized to 54%
(run L8), which moves the top's floorplan.

Run T14 builds the top from synthesis on the L8 partition (block 645.408 x 322.200 um). Its
tree stage reads -10.7 ps of setup at SS and +8.3 ps of hold at FF after repair (5,403 hold
buffers), and its global route ends with no overflow, +24.5 ps of setup at SS and -1.5 ps of
hold at FF (TNS -2.6 ps), the first top global route with setup met. The build folder holds
T14 through the global route; the detailed route, the post-route ECO (which now keeps the wires of flavour swaps and routes only for changed
nets or the route's markers), finish, views and the whole sign-off follow.

The project's own checks have run on T10's routed top, in the same separate checkout: the shift
edges pass at SS, TT and FF, the layout check passes every top item (keep-out wires and vias
included), the scan shift simulation passes through all 68 chains with the stagger cells at
their FF and at their SS delays, and the IR drop at shift power passes (1.51% of the top's
2.1%); flat timing fails in every mode (see below) (`runs/own_checks.rst`). RTL freeze is declared at commit 18917b8
(`doc/plan.rst`): an RTL change now needs a reason from a report, a review finding or a
failing test.

Figures come from the runs that `runs/index.rst` lists, on the commits named there.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 888.8 ps at SS 0.63 V 100 C, OCV 5%, 27 ps setup uncertainty | pnt_layer: sign-off setup +28.2 ps (func, SS), +131.1 ps in capture; hold +9.96 ps at FF, every mode | run L8 |
| | | pnt_top: sign-off -83.4 ps of setup at SS (func) and -908.9 ps in capture from the scan_en chain, hold -2.7 ps at FF, on T10's route without ECO (run T10w); run T14's global route +24.5 ps at SS and -1.5 ps of hold at FF on the global routes, not yet routed | runs T10w, T14 |
| throughput | at least 7.95 tones a cycle | 7.984 (workload run) | bench, run L8 |
| pooled-loop latency | at most 64 cycles | 49 in the workload; worst symbol 62 in long_short | bench, `runs/loop_latency.rst` |
| bench | self-checking, 11 runs | 11 of 11 on the RTL; gate simulation of the synthesized and routed partition 22 of 22 | run L8 |
| coverage | 90% of lines and branches | pnt_layer 99.3% and 98.8%, pnt_top 99.4% and 99.1% | `signoff --only coverage`, in CI |
| mutants | 26 of 30, 14 of 20 | pnt_layer 27 of 30 and 20 of 20 (run L8); pnt_top 26 of 30 (2 more proved equivalent) and 17 of 20 on the frozen RTL | `runs/mutants.rst`, `signoff --only mutants` |
| cells | planned 50,000 a partition and 30,000 top (the size check allows 1.5 times) | 46,370 a partition at `ROT_WIDTH` 14 (the smallest), 55,061 placed after repair; 29,841 top | flow synthesis, run L8; sizing in `runs/sizing.rst` |
| SLVT share | at most 28% | 0.8% of the partition | run L8, `scripts/check_layout.tcl` |
| partition utilization | 54% on the routed partition | 53.7% (52.5% in run L7) | run L8, `scripts/check_layout.tcl` |
| block outline | 2:1 rectangle | 645.408 x 322.200 um (2.003:1) on the 54% partition | run T14's power grid, `scripts/check_floorplan.tcl` (all passed, pin straps pass) |
| plain channels | at most 12 um | 12.000 um between columns, edge strips 10.0 and 6.0 um | `scripts/check_floorplan.tcl` |
| keep-out | 60 x 40 um, nothing on M1 to M7 | pass on the routed top of run T10: no cell, wire, via, fill, strap or pin shape inside | `scripts/check_layout.tcl`, run T10 |
| shift stagger | each group at least 0.5 ns after the previous | pass at SS, TT and FF on T10's routed top, smallest credited gap 0.573 ns at FF; not yet run on T12, which adds repeaters on the stagger hops | `runs/shift_edges.rst`, pending row shift-edges |
| scan chains | 8 a partition, 4 top, within 10% of the group mean | partition: 8 chains of 554 or 555; top: 4 chains of 1,340; shift simulation passes on the routed partition and, at FF and SS delays, on T10's routed top | `scripts/check_layout.tcl`, `scripts/scan_shift.sh` |
| IR drop | 2.1% top, 0.3% partition at 1.0 times the load | pnt_layer 0.16% (workload, sign-off, run L8), 0.20% at shift power (run L7); pnt_top 1.74% (VSS) and 1.64% (VDD) in the whole sign-off run on T10's route | runs L8, T10w |
| routing | top within M1 to M7, partition within M1 to M6 | pnt_layer: 215 mm on M2 to M6, 0 router violations (run L8); pnt_top: 660 mm on M2 to M7, and sign-off's routing check finds 13 markers on T10's route (its router markers and the partitions' outer-edge band) | runs L8, T10w |
| DRC, LVS, antennas | the kit's rules | pnt_layer: 0 DRC violations, LVS passes (run L8); pnt_top on T10's route: M4.AUX.3, 3 markers (358,098 more in rules that stock blocks break, not judged), LVS 2 shorts; the kit has no antenna rules | runs L8, T10w |

Known weaknesses of the verification, each found by the mutant runs and read against the
RTL (`runs/mutants.rst`): seven mutants survive at the top. Three stop a shift group's clock,
which the RTL shows at the ports only as traffic stopping in shift; such a check would fail
gate simulation of the stitched netlist, so the project's scan shift simulation is meant to
cover them; it has passed on the routed partition and on T10's routed top, but has not been run
on a netlist with one of those mutants in it. One moves the partition's input credit
threshold by one entry, which no run reaches because the FIFO never holds more than seven
of its eight entries. Three (the join's backlog update, the pool's prediction register and
the residue store's modify event) change no output in any run and were not proved
equivalent. At the partition, a redundant read interlock in the symbol buffer and the SRAM's
hold-off in shift survive for the same kinds of reason.

Other open points and weaknesses:

- Routing time. The top's detailed route takes close to three hours at 8 threads (run T10:
  28,975 violations after the first pass, 7 after the eighth), and the spine carries its most
  used layer at 89 to 90% over its western half (`runs/top_global_route.rst`). The post-route
  ECO's detailed route of about 800 changed nets starts again from the whole block and took
  most of an hour a pass in run T10e, so each ECO round costs about as much as a route, and
  the flow keeps 80 ps of setup margin and repairs hold at the global route to need little.
  The whole sign-off run of the top takes close to three hours, most of it the DRC deck.
- The top is floorplanned on the partition's abstract from its placed database, so that the
  flow can reach the top's floorplan check in CI without routing the partition. The routed
  partition's abstract obstructs 0.144 um more of its outer edge on M1 to M6 and adds the SLVT
  implant layers. The tree stage and the ECO add the routed abstract's boxes to the master, so
  that the routers see them, and the finish stage reads the final database again from its DEF
  with the routed abstract as master (macros passes on run T10w).
- Flat timing (`scripts/flat_timing.sh`) fails on T10's routed top in every mode, while the
  view-based sign-off run on the same layout reads far less: hold at FF -31.6 ps flat on 125
  paths from the top's registers into the partitions, against -2.7 ps, and setup at SS
  -203.8 ps flat on a top net of 117.5 fF into `u_layer2` (`runs/own_checks.rst`). Part of the
  hold gap, about 12 ps by reasoning, is the 5% derate on the partition's internal clock
  latency and hold buffers, which the views' check arcs do not get (the constraints derate
  cell and net delays only); with the views the worst hold into `u_layer0` reads +12.8 ps, so
  the gap is up to 44 ps. Most of it was in the views, written from an in-session extraction
  that the timer reads short: the FF view gave `in_tone[4]` a hold constraint of 50.1 to
  57.0 ps, where the routed partition's own timing gives 88.6 ps. The views are now written
  from the extraction read back from SPEF and give 81.1 to 88.6 ps; flat timing is still to be
  run on a top built on them (run T13).
- The top's clock tree. The tree builder pads the top's register tree by about 300 ps to meet
  the partitions behind their group muxes, so the top's registers sit about 800 ps after the
  clock pin at SS. With 5% OCV on both sides that costs the detector and decoder port paths
  about 80 ps. The project's own leaf balancing brings the port registers within 30 ps of the
  mean at SS, but the west side stays up to 50 ps late at FF. A trial with separate roots for
  the top's registers and for each group's own registers, so that each group mux drives only
  its two partitions, balanced everything within 20 ps at about 600 to 630 ps, with the port
  registers within 45 ps at FF (44 ps allowed). It is now the top's tree stage: after its repair the top
  reads -33.9 ps of setup at SS with 290 hold buffers (6,920 with the stock tree), and hold at
  FF stopped at -90 ps on the scan return flops (run T6, `runs/top_clock_tree.rst`). With hold
  repair in rounds the stage reaches +3.6 ps of hold at FF with 520 buffers (run T7). On T10's
  routed top sign-off's port skew is 30.6 ps at SS and 25.1 ps at FF (at most 44.4), and the
  clock-pin slew 47.4 ps at TT (at most 60) (run T10w).
- In shift the kit's scan flop keeps an unconditional D check with `scan_en` at 1, so OpenSTA
  times functional D pins there. On the placed top the 256 such paths between shift groups all
  end on the top's own scan-transport flops (`scan_en` 0), which are meant to be timed; none end
  on a scan flop in shift. They are judged again on the routed top.
- The SDC sets no clock-path slew limit, so no script of the project's reads clock slew; the
  sign-off's own clock check holds clock-pin slew to 60 ps at typical.

Open items with their figures stand in `signoff/pending`. The specification's first cell
estimates (25,000 a partition and 15,000 for the top's own logic) were corrected after the first
synthesis, with the sizing parameter `ROT_WIDTH` at 14, the end of its range that gives the
fewest cells: the flow synthesizes 46,370 and 29,841 cells (`runs/sizing.rst`). The planned
sizes in the locked limits are 50,000 and 30,000, and the design is neither padded nor cut to
approach them.

## Building and testing

The project needs the machine's EDA tools: `signoff` (the sign-off command, which judges
every level), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, datapath unit benches, `signoff --only lock,design,bench,coverage,mutants` at both levels, the four-state reset run, and the flow through global placement of the partition with the early sign-off runs and the floorplan check |
| `make` | both levels to GDS and the block's hand-off views in `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, the netlists, SPEF of both levels and stand-alone SDC of each mode |
| `make -k signoff` | everything above from a clean checkout, both whole sign-off runs, and the project's own checks: floorplan and layout targets, shift edges at every corner, scan shift simulation of the final netlists, static IR at shift power, flat timing across the hierarchy and the four-state reset run |
| `make flow` | synthesis, floorplan, power grid and global placement of both levels |
| `make route-pnt_layer`, `make route-pnt_top` | clock tree, routing, post-route ECO, fill and GDS of one level |
| `scripts/congestion_map.sh LEVEL OUT.png` | global route of `build/LEVEL/grt.odb` again and a picture of OpenROAD's routing heat map (OpenROAD's GUI on Qt's offscreen platform, no display; about 3 minutes for the partition and 20 for the top) |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the bit-exact model |
| `tests/unit/run_units.sh` | the datapath unit benches against the model |

## Layout

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the SRAM macro and the kit cells that the RTL instantiates |
| `model/` | bit-exact reference model and the case generator |
| `tb/`, `tests/` | top-level testbench, generated cases, unit, scan and four-state benches |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks and CI |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records and layout pictures |
