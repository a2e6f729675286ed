# tfe: track extrapolation and Kalman fit engine

`tfe` extrapolates particle tracks through a nonuniform magnetic field with
fourth-order Runge-Kutta steps and fits each one to a hit per detector plane
with a one-dimensional Kalman filter. It is one flat ASAP7 block for the
trigger processor, which carries 32 copies, clocked at 850 MHz (`clk_core`)
with a 425 MHz AXI4-Lite port (`clk_cfg`). Up to eight tracks are in flight,
and they run as a batch through kernels that a generated ROM schedules on
three MAC lanes, a shared radix-4 SRT divider and a trilinear field
interpolator fed by eight field-map SRAM banks. Two register-file macros hold
the tracks' context.

![tfe, release 2.0: field interpolator blue, MAC lanes red, register file orange, operand network sand, divider purple, sequencer green, configuration registers cyan, track input pink, result output olive, AXI slave and crossing brown, SRAM macros dark grey, M8 straps black, M9 straps dark blue](runs/layout_020.png)

*Release 2.0's final database, cells coloured by unit
(`flow/layout_picture.py`): die 200.016 x 125.820 um, the eight field banks
east, the two context banks west. The picture was drawn from run 020's
database; run 021's, which adds one buffer, draws it byte for byte.*

Release 2.0 keeps release 1.3's results bit for bit, with the same clocks,
modes, ports, macros, three lanes and targets, on an outline derived from
its own area (`doc/specification.rst`, Floorplan): a die of 200.016 x
125.820 um (25,166.0 um2), which the locked limits hold. It starts partial
batches by the idle rule of the specification, and `scan_en` is timed in
`shift` with a budget of 5,000 ps on each clock. `doc/integration.rst`
lists what a top with release 1.3 in place must change.

**Release 2.0 passes the sign-off command, but one own check misses.** Run
021 (`runs/021_hold_buffer_eco.rst`), `make signoff` at 7dbe63c, gives
SIGNOFF PASS with 30 checks passed, and so does the release run on its
build. Of the project's own checks, the clock guides at global route miss on
three nets (listed in `signoff/pending`), so `make signoff` fails and the
release is not signed off. Every other own check passes.

## Targets and measured results

Figures are from run 021 (`make signoff` at 7dbe63c), unless a row names
another run. Power, IR drop and paths through
the SRAMs are estimates, because the SRAM views are typical only.

| target | limit | measured | from |
|---|---|---|---|
| clk_core setup at SS, 0.63 V, 100 C | 1.176 ns, no negative slack | +16.1 ps in `func`, +440.2 ps in `shift`, extracted parasitics | `signoff run` (slack) |
| hold | no negative slack | +3.46 ps at FF in both modes (an SRAM's `addr_in[7]`, estimate), +22.6 ps at SS | `signoff run` (slack) |
| sustained track rate | 4,800 lane cycles per reference track | 3 lanes x 1,470 cycles = 4,410, from the first result of the first to the first result of the fourth of four full batches of back-to-back reference packets (workload run) | goal `lane_cycles_per_track` |
| batches from a back-to-back source | eight packets make one batch at every `BATCH_IDLE` from 1 | `batch_fill` run passes at 1, 5 and 10, on RTL and both netlists | `signoff run` (bench, gatesim) |
| cells | about 50,000 (requirements' estimate) | 49,627 after synthesis, 59,521 placed | `signoff run` (size, placement) |
| outline (frozen) | 54%, 1.6:1; die at most 25,167 um2 | die 200.016 x 125.820 um, 25,166.0 um2; core 197.856 x 123.660 um; 59.6% of the core used; sign-off's cell area 8,290.2 um2 | `scripts/check_floorplan.py`, goal `die_area_um2` |
| SLVT share | at most 25% of cells | 1.76% of 59,521 cells | `scripts/check_vt.py` |
| bit-slice placement | each flop within 2 um of its site | 672 flops on their sites, bit order equal in every lane, on the final database | `scripts/check_bitslice.py` |
| signal layers | M1 to M7 | routed on M2 to M7, 0 detailed-routing violations, 372,304 um of wire, 651,166 vias | `signoff run` (routing) |
| clk_core insertion delay and skew | 350 ps, 80 ps | 325.0 ps and 67.6 ps at SS, 209.7 ps and 51.2 ps at FF, on sign-off's parasitics | `scripts/check_clock_tree.py` |
| clock trunk and branches on M5 and above | no trunk or branch segment below M5 over 2 um | passes: no segment below M5 over 2 um; 1.6% of the trunk wire on M2, 2.0% on M3, 2.1% on M4, in pin stubs | `scripts/check_clock_layers.py` |
| clock guides at global route | no detour beyond 1.6 times the pin box and 40 um, no trunk guide below M5 | **missed** (run 020's global route): 3 nets over the bound, the worst 106.6 um of guides for a 61.8 um box (17 pins); no trunk guide below M5 | `scripts/check_clock_guides.py` |
| pins | release 1.3's names, order, edges and layers | every signal pin at release 1.3's place along its edge; the east pins move with the edge from x 215.946 to 200.016 um | `scripts/compare_pins.py` |
| power and static IR drop | 3% per rail | 62.60 mW at TT on the workload run; drop 1.54% (10.8 mV), estimates | `signoff run` (power, ir) |
| port budgets (470, 590, 1,290 ps; 5,000 ps for the scan ports and `scan_en` in `shift`), clocks and constraints | met at sign-off | port skew 41.5 ps, clock slew 29.9 ps; clocks, sdc, constrained, exceptions, corners and parasitics pass | `signoff run` |
| crossing request and echo | arrive within one `clk_core` period of each other | bounded between 0 and 588 ps each in `constraints/func.sdc`; arrivals differ by at most 89.9 ps at SS and 49.7 ps at FF | `scripts/report_crossing.py` |
| bench, coverage, mutants, gate simulation | every run passes; 90% lines and branches; 85% of mutants, 70% of control mutants | bench 16 of 16 items (12 runs), on RTL and on both netlists; 99.78% lines, 99.35% branches; 29 of 30 mutants, 19 of 20 control mutants; gate simulation 24 of 24 | `signoff run` |
| faults | each RTL fix of the design review, and the idle rule, caught | 25 of 25 | `signoff run` (faults) |
| crossing reset rule | proved or shown by a failing case | RTL proved with `abc pdr`; the copy without `armed_q` refuted once the clock sources may drift | `make prove-crossing` (run 010; `rtl/config_crossing.sv` and the proof are unchanged since 94be157) |
| equivalence, RTL match, structure, crossings | proved, listed | pass | `signoff run` |
| DRC and LVS | no class of error beyond a stock block's | 0 violations on 55 of the die's 273 windows, as the command draws them; LVS 7 of 7 | `signoff run` (drc, lvs) |
| scan chains | 8 chains, balanced within 10% | 8 chains of 262 and 842 to 843 flops, 6,162 flops, spread 0.1%; every chain shifts in simulation of the final netlist | `scripts/check_floorplan.py`, `tests/scan/run_scan_shift.py` |
| reset | no control output unknown after each reset | passes | `scripts/check_reset_x.py` |
| hand-off views | LEF, Liberty at SS and FF, netlist, SPEF, SDC, GDS | pass | `make check-views` |
| rebuild | one commit gives one database | run 021's stage digests in `runs/021_stage_digests.txt` | `scripts/stage_digests.py` |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks passed | `signoff run` |

## Releases

The history of releases 1.0 to 1.3 is in [doc/releases.rst](doc/releases.rst).

| release | commit | state | how it is rebuilt | its sign-off now |
|---|---|---|---|---|
| 2.0 | this branch; run 021 at 7dbe63c (RTL of e87b497, layout to detailed routing from run 020 at fa07016) | SIGNOFF PASS; the own clock guide check misses (listed) | `make signoff` in this checkout | SIGNOFF PASS in run 021 |
| 1.3 | 4775867 (flow of 2ad59b2), run 015 | signed off but for the clock layers | at 4775867, `make signoff`: release 1.2 from RTL, then release 1.3 as a functional ECO in a patched copy; the patch and its tools (`eco/check_held_wires.py`, `eco/compare_synthesis.py`, `eco/marker_table.py`) run at that commit and are outside the build and CI | fails `lock` (3 of 12 locked files differ at 4775867), and its die is over the locked 25,167 um2 |
| 1.2 | 94be157, runs 010, 011 and 011r | signed off but for the clock layers | at 94be157, `make signoff` | fails `lock`: its bench is release 1.2's, and the locked limits are release 2.0's |
| 1.1 | f18ad4b, run 009 | signed off but for the clock layers | at f18ad4b, `make signoff`; the rebuild does not repeat from the clock tree on | not run again; fails `lock` on the locked bench and limits |
| 1.0 | 07fc219, run 008 | clock tree over its insertion delay and skew | at 07fc219, `make signoff`; scan shift needs the clock gate models of 5217cd7 | not run again; fails `lock` on the locked bench and limits |

## Closed and open

Figures are from run 021 unless an item names a run.

- Closed: the sign-off command. `signoff run` gives SIGNOFF PASS on the
  final database, with hold met at both corners in both modes (+3.46 ps at
  FF). The timing ECO buffers an endpoint that its Vt swaps leave under the
  hold floor (`flow/eco.tcl`, HOLD BUFFERS).
- Closed: the idle rule. A beat offered while CONTROL.run is 1 restarts the
  idle count (`rtl/tfe.sv`, `rtl/sequencer.sv`); the locked bench's
  `batch_fill` run fails on the old rule (fault `idle_counts_refused_beats`)
  and passes on the RTL and both netlists.
- Closed: `scan_en` is timed in `shift` from its port to every SE and TE
  pin (`constraints/shift.sdc`), with its budget in `doc/integration.rst`,
  and the flow repairs its hold against each clock.
- Closed: the clock layers, the area, the bit slices, the pins at release
  1.3's places and the tree's insertion delay and skew.
- Open: **the clock guides** at global route: 3 nets over the bound, whose
  guides follow 15 to 17 scattered pins without turning back
  (`runs/020_idle_rule_scan_enable.rst`). The cause is the spread of those
  registers' flops under one leaf buffer. `make signoff` fails on it.
  Listed in `signoff/pending`.
- The release run on run 021's build (`signoff run signoff/tfe.toml
  --release`, 7dbe63c) gives SIGNOFF PASS with 30 checks passed, in about
  38 minutes at 12 jobs. It runs the command's checks only, not the own
  checks of `make signoff`.
- Run 021 took every stage up to the ECO's access points from run 020's
  build (a `make signoff` from an empty folder at fa07016), whose digests it
  kept, and ran the ECO, its finish, the sign-off run, the own checks and
  the views. A `make signoff` of 7dbe63c from an empty folder has not been
  run. `make compare-digests OTHER=...` names the first stage whose digest
  differs from another build's table.
- `make prove-crossing` proves the crossing's RTL and refutes the copy
  without `armed_q` once the clock sources drift; the bench runs its clocks
  at exactly 2:1, so a bounded search of that model catches the fault.
- The ECO routes a Vt-swapped cell as its original master and stops if the
  flavors differ in routing or cut geometry. It times both corners with one
  reference register, and a new buffer's net without extracted parasitics.
- Sign-off's mutant check runs only the top-level bench. Its two survivors
  (a leading-zero count bit of the divider, a bit of the sequencer's load
  counter) are killed by the unit benches.
- The DRC deck ran on 55 of the die's 273 windows, as the command draws
  them.
- Not evaluated: sign-off's own copies of the SEQ Liberty files, which drop
  the `when` condition of the clock gates' clock arc (`runs/008_closure.rst`).
- The SRAM views are typical only, so power, IR drop and paths through the
  macros, the four worst hold paths among them, are estimates.
- The `lock` check runs only where the locked copy is beside the checkout,
  so it is not applicable in CI.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `kernel_rom.sv` and `kernel_table_pkg.sv` are generated by `model/generate_rom.py` |
| `model/` | bit-exact Python model (`model/release.py` keeps release 1.2's settings beside release 1.3's), double-precision reference, kernel ROM generator and cycle model of the ROM |
| `tb/` | self-checking top-level testbench and the behavioural models of the two macros and the clock gate |
| `tests/` | model tests (pytest), unit benches, the four-state reset simulation, the bench cases in `tests/cases/` with their generator `tests/make_cases.py`, the faults that sign-off plants (`tests/faults/`), the crossing's formal proof (`tests/formal/`) and the inputs that the clock layer and endpoint slack checks were seen to fail on |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the project's Tcl flow on Yosys and OpenROAD, one script per stage; `bitslice.tcl` is also the slice placement script handed to the top level (`doc/integration.rst`); `load_estimates.py` compares global-route and extracted loads; `layout_picture.py` draws the picture above; `pin_positions.tsv` holds every signal pin's place |
| `scripts/` | the project's own checks (floorplan and scan targets, bit-slice placement, SLVT share, reset X, clock insertion delay and skew with the estimate beside sign-off, clock guides at global route, clock layers, hand-off views), the crossing's arrival report, the clock wire measurement, a sink's clock path level by level (`clock_path.py`), the review rows' paths (`review_paths.py`), the ECO's paths beside sign-off's, the stage digests, the pin table generator, the pin comparison (`compare_pins.py`) and the pin positions' generator (`pin_positions.py`) |
| `signoff/` | the sign-off configuration `tfe.toml` with the faults, the locked limits and `pending`, which lists what is not met yet |
| `doc/` | specification (`specification.rst`, `interface.rst`, `algorithm.rst`, `schedule.rst`), the design review, `verification.rst`, which lists every check and the input it was seen to fail on, `integration.rst`, the notes for the top level that places 32 copies, with its pin table in `generated/pins.rst` (written by `scripts/pin_table.py`), and `releases.rst`, the history of releases 1.0 to 1.3 |
| `eco/` | the incremental route and legalization of the timing ECO (`eco_route.tcl`, `eco_place.tcl`), which can also route every signal net again after a functional patch, and the tools that release 1.3's patch used and a later functional ECO can use: the held-wire check, access points for new masters, the synthesis comparison and the router's marker table |
| `runs/` | the runs table, a record of each run that decided something, and the stage digests of run 010 (release 1.2), run 014 (release 1.3's patch), runs 017 and 019 (release 2.0's development builds), run 020 (release 2.0's layout) and run 021 (its ECO and sign-off) |

## Tools

The project needs the machine's `signoff` command, which is the sign-off of
this block, and Yosys (with `read_slang`), SymbiYosys with ABC, OpenROAD,
OpenSTA, KLayout, Verilator, Icarus Verilog 13, Python 3.11 with numpy and
pytest, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.
No kit file is copied into the repository.

## Building and testing

The test command, which `.ci/run` calls after installing what it needs, is

    make ci

It runs the model tests, `signoff run signoff/tfe.toml --only
lock,design,bench,coverage,mutants`, the four-state reset simulation, the
unit benches, and the flow through global placement with `signoff run
--early` on the placed database and the floorplan, bit-slice and SLVT
checks.

Other targets:

| command | result |
|---|---|
| `make synth` | synthesized netlist in `build/flow/` |
| `make place` | floorplan, power grid, scan substitution and placement |
| `make model` | regenerates the kernel ROM and its report |
| `make test` | model, unit and reset tests |
| `make signoff` | every stage to the ECO's final database, the sign-off run on `signoff/tfe.toml` in `build/signoff/tfe`, the own checks and the views in `build/views` |
| `make eco` | sign-off timing on the final database, access points for the classes of the ECO's buffer that no routed cell holds (`flow/eco_masters.txt`), then the ECO on its parasitics (Vt swaps for slew, port-register clock arrival, setup and hold, a buffer where a swap cannot mend a slew or capacitance miss, and a hold buffer in front of an endpoint that the swaps leave under the hold floor, routed in a window around the changed nets with each swapped cell routed as its original master), finished as `eco_final`; it writes its worst paths to `build/backend/eco_paths.tsv`, which `make signoff` sets beside sign-off's |
| `make load-estimates` | compares the loads that repair saw on global routes with sign-off's extracted loads, net by net |
| `make check-clock-tree` | insertion delay and skew of the clock tree on the flow's estimate (the clock-tree stage writes the same to `clock_tree_estimate.txt`, and `make signoff` measures them on sign-off's parasitics and sets the two side by side) |
| `make views` | hand-off views of the ECO's final database in `build/views/`: LEF, SS and FF timing models (one session each), SPEF, netlist, SDC of both modes and GDS; the slice placement script is `flow/bitslice.tcl` itself |
| `make check-views` | builds the views and holds them to the netlist and the floorplan (`scripts/check_views.py`) |
| `make pin-table RUN=021` | rewrites `doc/generated/pins.rst` from the LEF in `build/views/` |
| `make prove-crossing` | the crossing's formal proof on the RTL and its patched copies (about 6 minutes, four threads; not in CI) |
| `make compare-digests OTHER=path` | compares this build's stage digests with another build's table and names the first stage that differs |

`build/` is a link to a folder outside the checkout (for example
`ln -s /var/cache/tfe-build build`); every result in it is rebuilt by `make`
from committed files. The thread counts are fixed (4 for the stages, 14 for
detailed routing, 8 for the timing ECO's router). Run 020's detailed
routing took 1 h 40 min and 26.8 GB, and its whole `make signoff` about 4 h
30 min from an empty folder. Run 021's ECO stage took about 6
minutes, `signoff run` about 29 and the own checks with the views 10. A
session that changes a flow input must not commit it into a checkout whose `make signoff` still runs: the views' sub-make reads
the stamps again and rebuilds from the changed stage.
