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

![pnt_layer after global routing](runs/pnt_layer_grt.png)
![pnt_top after placement](runs/pnt_top_place.png)

The partition after global routing (left: SRAMs along its outer edge with their pin
channels, logic towards the spine edge at the top, repair buffers in orange) and the block
after placement (right: two rows of four partitions, the top's logic in the spine and the
centre bays, and the monitor keep-out in red at the south edge).

## Status

**Not signed off.** The RTL, testbench, model, constraints and the flow through global
placement of both levels are in place, and CI passes. The partition has been routed and has
had one whole `signoff run` (`runs/layer_signoff_first.rst`): setup in every mode and
corner, equivalence, structure, crossings, placement, routing, DRC and LVS pass; gate
simulation, capture-mode hold, slew, power and IR do not, and each miss stands in
`signoff/pending` with its figure. Since that run the design checks and the bench's scan
phase were corrected, and gate simulation of the same routed partition passes 18 of 22
items (the reset runs, which start from random state without reset, still fail); the
flow fixes for slew and capture hold are checked only through global route. The top has
not been routed. The scan shift simulation passed on the stitched partition and a stitched, unplaced top;
flat timing, coverage and IR have not been run.
RTL freeze is not declared. Figures below come from the runs that `runs/index.rst` lists, on the commits named there.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 888.8 ps at SS 0.63 V 100 C, OCV 5%, 27 ps setup uncertainty | pnt_layer: sign-off setup passes in func, shift and capture at every corner; hold fails in capture by 43 ps (18 endpoints, scan_en to SE) | runs L4, L5 |
| | | pnt_top: -4.3 ps after placement (one endpoint, the reset synchronizer's input), with the partition's placed views (ideal clocks) | run T2 |
| throughput | at least 7.95 tones a cycle | 7.984 (workload run) | bench, commit 6f73e35 |
| pooled-loop latency | at most 64 cycles | 49 in the workload; worst symbol 62 in long_short | bench, `runs/loop_latency.rst` |
| bench | self-checking, 11 runs | 11 of 11 pass on the RTL, about 11 s of simulation; gate simulation of the routed partition 18 of 22 | `signoff --only bench,gatesim` |
| mutants | 26 of 30, 14 of 20 | pnt_layer 27 of 30 and 20 of 20; pnt_top 26 of 30 (2 more proved equivalent) and 17 of 20 | `runs/mutants.rst` |
| cells | about 25,000 a partition, 15,000 top | 46,370 a partition at `ROT_WIDTH` 14 (the smallest), 29,841 top | flow synthesis |
| SLVT share | at most 28% | 1.2% of the partition after routing | run L4 |
| partition utilization | 54% on the routed partition | 51.0% after detailed route | run L4 |
| block outline | 2:1 rectangle | 652.32 x 325.44 um (2.004:1) | `scripts/check_floorplan.tcl` |
| plain channels | at most 12 um | pass | `scripts/check_floorplan.tcl` |
| keep-out | 60 x 40 um, nothing on M1 to M7 | pass at the floorplan | `scripts/check_floorplan.tcl` |
| shift stagger | each group at least 0.5 ns after the previous | missed on the placed top: gaps down to 0.193 ns at FF with derates on both edges (0.500 ns with the shared chain credited); the steps need more cells | `signoff/pending` row shift-edges |
| scan chains | 8 a partition, 4 top, within 10% of the group mean | partition: 8 chains of 554 or 555 flops after placement; top chains and the shift simulation of the final netlists not yet run | `build/pnt_layer/scan_chains.rpt`, open |
| IR drop | 2.1% top, 0.3% partition at 1.0 times the load | not measured: the workload fails in its shift phase on the final netlist | run L5, open |
| DRC, LVS, antennas | the kit's rules | pnt_layer: drc and lvs pass, router 0 violations; top not routed | runs L4, L5 |

Known weaknesses of the verification, each found by the mutant runs and read against the
RTL (`runs/mutants.rst`): seven mutants survive at the top. Three stop a shift group's clock,
which the RTL shows at the ports only as traffic stopping in shift; such a check would fail
gate simulation of the stitched netlist, so the project's scan shift simulation is meant to
cover them, and it has not yet run on final netlists. One moves the partition's input credit
threshold by one entry, which no run reaches because the FIFO never holds more than seven
of its eight entries. Three (the join's backlog update, the pool's prediction register and
the residue store's modify event) change no output in any run and were not proved
equivalent. At the partition, a redundant read interlock in the symbol buffer and the SRAM's
hold-off in shift survive for the same kinds of reason.

Open items with their figures stand in `signoff/pending`. The cell counts are about twice the
specification's estimates with the sizing parameter at the end of its range that gives the
fewest cells; the design is neither padded nor cut to approach them. The locked limits give
`cells = 50000` for the partition and `30000` for the top, twice the specification's
estimates; this is listed in `signoff/pending` under a project key.

## Building and testing

The project needs the machine's EDA tools: `signoff` (the sign-off command, which judges
every level), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, datapath unit benches, `signoff --only lock,design,bench,mutants` at both levels, the four-state reset run, and the flow through global placement of the partition with the early sign-off runs and the floorplan check |
| `make flow` | synthesis, floorplan, power grid and global placement of both levels |
| `make route-pnt_layer` | clock tree, routing, fill and GDS of the partition |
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
