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

![pnt_layer, routed and signed off on the current RTL (run L16s)](runs/pnt_layer_final.png)
![pnt_top, finished after the first post-route ECO round of run T17 (run T17es1)](runs/pnt_top_t17es1.png)

The routed partition of run L16 (left: five SRAMs along its outer edge with their pin channels,
logic towards the spine edge at the top, flops dark blue and repair and hold buffers orange) and
the block finished after the first round of its post-route ECO, run T17es1 (right: two rows
of four partitions, the top's logic in the west half of the spine and the junction, the
centre bay's north part and the south bay nearly empty, the monitor keep-out in red at the
south edge; pictures from `scripts/layout_png.tcl` and `scripts/layout_png.py`). The
partition is of the current RTL; the top is of the RTL of 1bdb98f.

## Status

**The partition is signed off on the current RTL (commit 0ea456c); the top is not, so the block
is not signed off.** Commit 0ea456c mends the regression of the partition for common phase steps
across a pause of the stream (below), so the partition was laid out again from synthesis, and the
top on its views, in one `make -k -j2 signoff FLOW_THREADS=12` on a clean checkout of that commit
(`runs/build_l16.rst`). That run laid out and signed off the partition (runs L16 and L16s: SIGNOFF
PASS, setup +12.9 ps at SS, hold +8.1 ps at FF, IR 0.161%). Its sign-off ran the bench of commit
0ea456c, which has no `pause_step`; the partition's function checks of commit 15c24a8, which
has it, pass on the same build (bench 15 of 15, coverage, gatesim 24 of 24, mutants 27 of 30 and
20 of 20). The top of the same build, run T24, has no finished database: its global route
ended with no overflow, +29.3 ps of setup at SS, and its detailed route took 4 h 49 min and ended
with 58 router markers (most where the spine meets the first channel and at the corners of
`u_layer1` and `u_layer5` by the centre bay), -11.4 ps of setup at SS on input ports into the port
stages, and -10.1 ps of hold at FF. Its first ECO round had started and had no result when these
figures were taken.

The layouts before it were of the RTL of ee4d63b. A clean build of commit 1f2f1da
(`runs/build_l15.rst`) laid out and signed off the partition (runs L15 and L15s), and its top, run
T22, routed in detail with no router marker, -73.0 ps of setup at SS (input ports into the port
stages' registers, and the parser's bank count into the pool at -39.8 ps) and -7.7 ps of hold at
FF on the flow's extraction. The first post-route ECO round routed 2,077 nets again and left 2,389
router markers along the spine's west half, -56.3 ps of setup at SS and +4.3 ps of hold at FF.
The second round then stopped in its repair with ODB-0370, an attempt to disconnect a dont_touch
delay cell of the shift stagger, and make ended there with exit status 2.

Commit a47bf7f mends that stop and the next one behind it (RSZ-0074), and repairs hold into the
partitions with the same 15 ps over the SDC in the tree and global-route stages as in the ECO,
which before had left most of T22's first-round hold buffers to the ECO, in the spine's west
half. Run T23, the top of commit a47bf7f's scripts from T22's placement (not a clean build),
routed in detail with 12 router markers, -78.1 ps of setup at SS (the same input-port paths) and
-0.2 ps of hold at FF; its first ECO round changed 69 cells, routed 736 nets again and left
2 router markers (one net on M6 by `u_layer5`'s east edge), -6.0 ps of setup at SS on one
endpoint (the parser's bank count into the pool) and +4.5 ps of hold at FF on its own extraction
(`runs/top_t23.rst`). Its second round (run T23e2) changed 8 cells and ended with timing met
on its own extraction, +4.7 ps of setup at SS and +4.8 ps of hold at FF, 4 slew pins and the same
2 router markers. T23's third round, finish, hand-off views and sign-off have no recorded result,
so the top of the RTL of ee4d63b has no finished database and no sign-off.

The last top routed before this one, run T21 on the RTL of 02fb6ed (clean build of 6fddb5b,
`runs/build_l14.rst`), ended its detailed route with 26 router markers (23 at `u_layer1`'s
corner in the centre bay's west mouth), -16.4 ps of setup at SS and -4.2 ps of hold at FF, and
went no further.

A layer takes a symbol's pilot differences from its reference, wrapped to a half turn, while it
trusts the reference: from its first whole symbol after a reset until the block forwards a symbol
without it. The pilots' angles have no part in that decision. In steady tracking a layer therefore
takes any pilot within a half turn of its reference at every pilot count, and one pilot far from its
neighbours, the first among them, moves the mean and the slope by its own share. A symbol of a layer
that does not trust its reference (after a reset, or back from sitting out a symbol) chains its
differences from its own first pilot, which tracks pilots on a line up to a half turn either side of
their centre with 3 or more pilots, and a quarter turn with 2.

The stream may pause, and the common phase may step by any amount across a pause. A pause is 1,024 or
more cycles in a row in which no tone enters a layer's pilot path, whether the detector sends nothing
or the decoder holds the block. The first trusted symbol after a pause takes its differences within a
half turn of the reference moved by its first pilot's turn since the first pilot of the symbol that
set the reference, so the step moves the window with it and the symbol tracks pilots on a line up to a
half turn either side of where its first pilot lies. In that symbol a first pilot with an error of its
own moves the window by that error, and each pilot that it puts more than a half turn away wraps and
moves the mean by its share of a turn (block specification, Reference and mean phase). The runs
`wide_slope`, `reset_slope`, `two_pilot_slope`, `far_pilot`, `idle_return`, `idle_slope`,
`far_pilots` and `pause_step` test these rules.

The last top that was finished and signed off whole is run T17es1 (RTL of 1bdb98f), which
failed on one setup path of -258.8 ps at SS over a net detoured round the partitions, 6 ps of
hold at FF, 2 slew pins, 6 router markers and 2 LVS shorts (`runs/build_t17.rst`).

The shift stagger is missed at SS and TT and listed as open: taken modulo the 5.0 ns shift
period, group 3's edges fall among the next period's. A fixed chain of delay cells cannot keep
0.5 ns a step at FF and fit four steps in the period at SS.

The mends went into a new layout from synthesis, so no functional or metal-only patch was
ever made on a laid-out database. The post-route ECO rounds (`flow/common/eco.tcl`) are part of
the flow and run on the new layout as they did on the old. Two of their options are set by no
stage: `ECO_TREES`, which rebuilds fanout trees on the routed top (run T14h2, commit a5769df),
and `eco_block_input_slew`, a slew limit at the partitions' data inputs (run T16e1, commit
52fa411). Flow changes that were tried on a branch and not taken are in `runs/trials/`, each
with the commit it applies to.

Every open item stands in `signoff/pending` with its figure and cause. Open beyond it:

- The top's tree stage needs thousands of hold buffers (5,460 on T16, 3,400 on T17). On T16's placement most of them go to
  the input ports' paths (777 endpoints before repair, against 204 into the partitions), whose
  earliest arrival the port budget puts at the registers' mean clock arrival; the kit's delay
  cells save 2,400 cells but leave setup on those paths at -32.4 ps after the global route's
  repair, against +22.3 ps with BUFx2 (`runs/top_t16.rst`).
- `make signoff` from a clean checkout has not yet run to its end. The build of 0ea456c (runs
  L16, L16s and T24, `runs/build_l16.rst`) laid out the partition in 1 h 10 min and signed it off
  beside the top's tree stage; the top's detailed route then took 4 h 49 min at twelve threads,
  two of its passes over an hour each on one worker, and left 58 markers to the ECO rounds, the
  first of which had no result when the last figures were taken. The build of 1f2f1da (runs L15, L15s and T22) stopped in the top's second ECO round with
  ODB-0370 (`runs/build_l15.rst`), which commit a47bf7f mends. With the top's route at 2 to 3.5 h
  and each ECO round that routes at 1.3 to 1.9 h (runs T17, T21 and T23), a whole clean run takes
  longer than the eight hours a session gives. The route stage and every ECO round but the one
  that the finish reads hand their router markers on; that round still stops make while markers
  remain. No clean run has gone through the top's ECO rounds, the hand-off and the checks after
  them. The last layout finished at each level: the partition of run L16 (commit 0ea456c, signed
  off), and the top of run T17es1 (commit 7721531, RTL of 1bdb98f, whose sign-off failed). No
  release has been made.
- `runs/signoff.csv`, which each whole sign-off's `record` check compares with, holds the
  partition figures of the RTL of 02fb6ed (written by run L13s; run L15s on the RTL of ee4d63b lies
  within 2% of all 16)
  and the top's figures of run T14gs (RTL before d8a0139). The top's `record` check fails
  until a sign-off of the current top writes its own with `--record`.
- The IR figures of runs L10s and L11s were read at feed points of an earlier plan (that of
  runs L9 and T17), up to about 2.6 um off their straps; runs L14s and L15s read the points
  regenerated from the current plan (`signoff/sources/`).
- The pause rule places the window of the first trusted symbol after a pause by its first pilot
  alone. So whatever moves that pilot since the reference's own first pilot moves the window too:
  an error of its own, a change of the phase slope (by the slope times the pilots' span from their
  centre) or a change of k0 between banks across the pause. A pause inside a symbol is cleared by
  that symbol's next pilot, so the next symbol keeps its window at the reference; physically the
  common phase cannot step inside one symbol, but a step between that symbol and the next is then
  taken as in a running stream. The bench pauses only ahead of a symbol, so the case of a pause
  inside a symbol is not tested.
- Surviving mutants at both levels, each read against the RTL, are listed in `runs/mutants.rst`.
- The top's own timing views (`build/pnt_top/final/`) read 10 to 25 ps optimistic on port
  paths (run T10); the hand-off's views are written from `route.spef` instead. Every view has
  one clock-to-output arc, from the late path (`doc/integration.rst`).

The history of the runs, with the weaknesses found on the way, is in `runs/history.rst`, and
`runs/index.rst` lists every run with its commit.

Figures come from the runs that `runs/index.rst` lists, on the commits named there. Rows that name runs L8, T10, T14w or T14gs are of the RTL before the mends of commit d8a0139; runs L9 and T17 are of the RTL of 1bdb98f; runs L10 and T18 are of the RTL of e2755d0; runs L11, L11s, L12 and T19 are of the RTL of 5c1ccdb (whose function is e2755d0's), before the differences from a trusted reference; runs L14, L14s and T21 are of the RTL of 02fb6ed, built from commit 6fddb5b (`runs/build_l14.rst`); runs L15, L15s and T22 are of the RTL of ee4d63b, built from commit 1f2f1da (`runs/build_l15.rst`); runs T22e2a, T22e2b, T23, T23e and T23e2 are of the RTL of ee4d63b, from T22's databases with the flow of commit a47bf7f (`runs/top_t23.rst`).

| target | specification | measured | source |
|---|---|---|---|
| core clock | 888.8 ps at SS 0.63 V 100 C, OCV 5%, 27 ps setup uncertainty | pnt_layer on the current RTL: sign-off setup +12.9 ps (func, SS), hold +8.1 ps at FF, every mode and corner met (run L16s, SIGNOFF PASS) | run L16s |
| | | pnt_top on the current RTL: -11.4 ps of setup at SS and -10.1 ps of hold at FF on the flow's extraction after the detailed route, 58 router markers, not finished or signed off (run T24). On the RTL of ee4d63b: +4.7 ps of setup at SS and +4.8 ps of hold at FF on the flow's extraction after the second ECO round, 2 router markers, not finished or signed off (run T23e2, flow of a47bf7f; -6.0 ps and +4.5 ps after the first round, run T23e); -73.0 ps and -7.7 ps after T22's detailed route, -56.3 ps and +4.3 ps after its first ECO round with 2,389 markers (run T22). On the RTL of e2755d0: -27.3 ps of setup at SS and -10.8 ps of hold at FF after the detailed route, before any ECO (run T18r). On the RTL of 1bdb98f: sign-off -258.8 ps of setup at SS (func, one endpoint over a detoured net), hold -6.1 ps at FF (shift, input skid registers) after the ECO's first round (run T17es1); the second round reads +3.1 ps and +5.6 ps on its own extraction, not yet signed off (run T17e2); flat timing has not run on T17 | runs T24, T23e2, T23e, T22, T18r, T17es1, T17e2 |
| throughput | at least 7.95 tones a cycle | 7.984 (workload run) | bench, run L16s |
| pooled-loop latency | at most 64 cycles | 49 in the workload; worst symbol 62 in long_short | bench, `runs/loop_latency.rst` |
| bench | self-checking, 11 runs | 12 entries (11 runs and one chain of 17 further runs) pass on the current RTL (`signoff --only bench` on commit 0ea456c's RTL with the bench and cases of the next commit; the runs took 46 s in all on a loaded machine, over the 40 s that the tool advises); gate simulation of the synthesized and routed partition of ee4d63b 24 of 24 (run L15s) | `runs/bench_mends.rst`, `runs/bench_trust.rst`, run L15s |
| coverage | 90% of lines and branches | pnt_layer 99.7% and 99.7% (run L16s), pnt_top 99.5% and 99.2% (CI of 1f2f1da) | `signoff --only coverage`, in CI; run L16s |
| mutants | 26 of 30, 14 of 20 | pnt_layer 27 of 30 and 20 of 20 (run L16s); pnt_top 26 of 30 (2 more proved equivalent) and 18 of 20 (CI of 1f2f1da) | `runs/mutants.rst`, `signoff --only mutants` |
| cells | planned 50,000 a partition and 30,000 top (the size check allows 1.5 times) | 48,915 a partition at `ROT_WIDTH` 14 (the smallest; 47,356 without buffers and ties), 58,154 after the global route's repair; 30,366 top on the RTL of 5c1ccdb | run L16s's size check, run L16, run T19; sizing in `runs/sizing.rst` |
| SLVT share | at most 28% | 0.8% of the partition at its finish (run L16) | final summary of run L16 |
| partition utilization | 54% on the routed partition | 54.6% on run L16's finished partition | final summary of run L16, run L16s |
| block outline | 2:1 rectangle | 648.864 x 324.360 um (2.000:1) on run L15's 135.216 x 144.180 um partition | run T22's power grid, `scripts/check_floorplan.tcl` (all 64 passed, pin straps pass) |
| plain channels | at most 12 um | 12.000 um between columns, edge strips 9.984 to 10.032 um and 6.0 um (run T22's plan) | `scripts/check_floorplan.tcl` |
| keep-out | 60 x 40 um, nothing on M1 to M7 | pass on T14g's finished top: no cell, wire, via, fill, strap or pin shape inside | `scripts/check_layout.tcl`, run T14gs |
| shift stagger | each group at least 0.5 ns after the previous, at every corner | **missed at SS and TT** (open): taken modulo the 5.0 ns shift period, group 3's edges fall among the next period's group 0 edges at SS (T14w: group 3 to 7.912 ns, the top's next edge from 5.401) and 0.02 ns after the top's next edge at TT (T10); four steps of fixed delay cells cannot keep 0.5 ns at FF and fit the period at SS; the gaps between groups pass at every corner on T14g | runs T14w, T10, T14gs; `signoff/pending` |
| scan chains | 8 a partition, 4 top, within 10% of the group mean | partition: 8 chains of 571 (run L16); top: 4 chains of 1,340 (run T14g); shift simulation passes on run L16's final partition netlist (`scripts/scan_shift.sh`, run by hand) and, at FF delays, on T14g's finished top | run L16's scan report, `scripts/check_layout.tcl`, `scripts/scan_shift.sh` |
| IR drop | 2.1% top, 0.3% partition at 1.0 times the load; 3% in all at 1.25 times | functional: pnt_layer 0.161% (run L16s), pnt_top 1.635% (VDD) and 1.761% (VSS) of its 2.1% at 204.9 mW (run T17es1); shift power: pnt_layer 0.159%, pnt_top 1.526% (VDD), 2.11% in all at 1.25 times (run T14gs) | runs L15s, T17es1, T14gs, `scripts/ir_shift.sh` |
| routing | top within M1 to M7, partition within M1 to M6 | pnt_layer: 226.4 mm on M2 to M6, 0 router violations (run L16s); pnt_top on the RTL of 1bdb98f: 657 mm on M2 to M7 (run T17es1), 6 router markers after the ECO's first round, 8 after its second, at the corners of u_layer1 and u_layer5 that face the centre bay; on the RTL of ee4d63b 2 router markers after the first ECO round, on one net by u_layer5's east edge (run T23e, not finished); on the current RTL 58 router markers after the detailed route (run T24, not finished) | runs L16s, T17es1, T17e2, T23e, T24 |
| DRC, LVS, antennas | the kit's rules | pnt_layer: 0 DRC violations, LVS passes (run L16s); pnt_top on the RTL of 1bdb98f: DRC passes (429 windows; 366,392 markers in 16 rules that stock blocks break too, not judged), LVS fails on 2 shorts at the router markers (run T17es1); the kit has no antenna rules | runs L16s, T17es1 |

## Building and testing

The project needs the machine's EDA tools: `signoff` (the sign-off command, which judges
every level), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, datapath unit benches, `signoff --only lock,design,bench,coverage,mutants` at both levels, the four-state reset run, a check of make's plan that each level's finish reads its own last ECO round and that only that round stops on router markers (`scripts/check_make_plan.py`), and the flow through global placement of the partition with the early sign-off runs and the floorplan check |
| `make` | both levels to GDS and the block's hand-off views in `build/handoff/` (`doc/integration.rst`): the merged GDS with its read-back report, the LEF with the supply mesh and bump pins, Liberty for func and shift at SS, TT and FF (each checked against the block's own timing), the netlists, SPEF of both levels and stand-alone SDC of each mode (each timed against the project's) |
| `make -k signoff` | everything above from a clean checkout, both whole sign-off runs, and the project's own checks: floorplan and layout targets, shift edges at every corner, scan shift simulation of the final netlists, static IR at shift power, flat timing across the hierarchy and the four-state reset run. It ends non-zero while an item is open: the shift-edge check fails at SS and TT (`signoff/pending`), and the top's sign-off fails until the top is closed. With `-j2 FLOW_THREADS=12` on 12 cores the partition and its sign-off took 1 h 48 min (run L15s); the top's back end takes over five hours more |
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
