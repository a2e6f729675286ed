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

![tfe, release 2.0, run 019: field interpolator blue, MAC lanes red, register file orange, operand network sand, divider purple, sequencer green, configuration registers cyan, track input pink, result output olive, AXI slave and crossing brown, SRAM macros dark grey, M8 straps black, M9 straps dark blue](runs/layout_019.png)

*Release 2.0's final database from run 019, a development build of the
flow at 9e4cd26 (RTL of 0a3e584): die 200.016 x 125.820 um, the eight field
banks east, the two context banks west, cells coloured by unit
(`flow/layout_picture.py`). Not the closing run.*

Release 2.0 keeps release 1.3's function bit for bit, with the same clocks,
modes, ports, macros, three lanes and targets, in fewer cells. Its RTL was
frozen at ee73a3f (RTL of 0a3e584) on an outline derived from its own area
(`doc/specification.rst`, Floorplan): a die of 200.016 x 125.820 um
(25,166.0 um2, release 1.3: 29,327.6 um2), which the locked limits now hold.

**Release 2.0 is not signed off yet.** Run 019, a development build of the
flow at 9e4cd26, gives SIGNOFF OPEN: 28 checks pass, and `record` fails only
on the figures that release 2.0 moves, as `signoff/pending` lists (`lock` is
not applicable in its folder and passes in this checkout). Of the project's
own checks only the clock layers miss. The closing run, one `make signoff
SIGNOFF_FLAGS=--record` of a depth-1 clone from an empty `build/`, and the
release run follow at the start of a session. Until then no release of this
block is signed off at the current locked limits: release 1.3 (run 015) was
signed off, but its sign-off now fails `lock`.

## Targets and measured results

Figures are from run 019, the development build of the flow at 9e4cd26
(`runs/018_clock_layers.rst`), unless a row names another run. Release
1.3's figures (run 015) follow in brackets where release 2.0 moved them.
Power, IR drop and paths through the SRAMs are estimates, because the SRAM
views are typical only.

| target | limit | measured | from |
|---|---|---|---|
| clk_core setup at SS, 0.63 V, 100 C | 1.176 ns, no negative slack | +5.5 ps in `func` (+13.0), +441.2 ps in `shift` (+443), extracted parasitics | `signoff run` (slack) |
| hold | no negative slack | +4.02 ps at FF (+4.2), +31.8 ps at SS (+18.8), in both modes | `signoff run` (slack) |
| sustained track rate | 4,800 lane cycles per reference track | 3 lanes x 1,470 cycles = 4,410 | goal `lane_cycles_per_track` |
| cells | about 50,000 (requirements' estimate) | 49,636 after synthesis (72,767), 59,286 placed (79,145) | `signoff run` (size, placement) |
| outline (frozen) | 54%, 1.6:1; die at most 25,167 um2 | die 200.016 x 125.820 um, 25,166.0 um2 (29,327.6); core 197.856 x 123.660 um; 59.6% of the core used (57.7%); sign-off's cell area 8,279.3 um2 (10,178) | `scripts/check_floorplan.py`, goal `die_area_um2` |
| SLVT share | at most 25% of cells | 1.86% of 59,286 cells (3.83%) | `scripts/check_vt.py` |
| bit-slice placement | each flop within 2 um of its site | 672 flops on their sites, bit order equal in every lane, on the final database (run 017: one flop a row off) | `scripts/check_bitslice.py` |
| signal layers | M1 to M7 | routed on M2 to M7, 0 detailed-routing violations, 372,746 um of wire (612,211), 650,466 vias (930,651) | `signoff run` (routing) |
| clk_core insertion delay and skew | 350 ps, 80 ps | 328.8 ps and 69.7 ps at SS, 206.3 ps and 44.7 ps at FF (317.5/59.6 and 196.1/38.7 ps), on sign-off's parasitics | `scripts/check_clock_tree.py` |
| clock trunk and branches on M5 and above | no trunk or branch segment below M5 over 2 um | **missed**: 5 segments below M5 over 2 um, the longest 3.8 um, 2.6% of the trunk wire on M4 (25 segments, 5.5 um, 4.3%; run 017: 28) | `scripts/check_clock_layers.py` |
| clock guides at global route | no detour beyond 1.6 times the pin box and 40 um, no trunk guide below M5 | passes: no trunk guide below M5, the longest trunk guides 275.9 um for a 198.9 um box (7 pins) | `scripts/check_clock_guides.py` |
| pins | release 1.3's names, order, edges and layers | every signal pin at release 1.3's place along its edge; the east pins move with the edge from x 215.946 to 200.016 um | `scripts/compare_pins.py` |
| power and static IR drop | 3% per rail | 62.65 mW at TT on the workload run (65.84); drop 1.54% (10.8 mV), one figure for both rails (1.49% and 1.30%), estimates | `signoff run` (power, ir) |
| port budgets (470, 590, 1,290 ps), clocks and constraints | met at sign-off | port skew 16.2 ps (25.1), clock slew 40.8 ps (49.7); clocks, sdc, constrained, exceptions, corners and parasitics pass | `signoff run` |
| crossing request and echo | arrive within one `clk_core` period of each other | bounded between 0 and 588 ps each in `constraints/func.sdc`; arrivals differ by at most 88.1 ps at SS and 47.9 ps at FF (91.4 and 49.3) | `scripts/report_crossing.py` |
| bench, coverage, mutants, gate simulation | every run passes; 90% lines and branches; 85% of mutants, 70% of control mutants | bench 15 of 15 items, on RTL and on both netlists; 99.78% lines, 99.35% branches (99.36%); 29 of 30 mutants, 19 of 20 control mutants; gate simulation 22 of 22 | `signoff run` |
| faults | each RTL fix of the design review caught | 24 of 24 (23 of 23) | `signoff run` (faults) |
| crossing reset rule | proved or shown by a failing case | RTL proved with `abc pdr`; the copy without `armed_q` refuted once the clock sources may drift | `make prove-crossing` (run 010; `rtl/config_crossing.sv` and the proof are unchanged since 94be157) |
| equivalence, RTL match, structure, crossings | proved, listed | all pass | `signoff run` |
| DRC and LVS | no class of error beyond a stock block's | 0 violations on 55 of the die's 273 windows, as the command draws them (62 of 308); LVS 7 of 7 | `signoff run` (drc, lvs) |
| scan chains | 8 chains, balanced within 10% | 8 chains of 262 and 842 to 843 flops, 6,162 flops (6,361), spread 0.1% (2.8%); every chain shifts on the final netlist | `tests/scan/run_scan_shift.py` |
| reset | no control output unknown after each reset | passes | `scripts/check_reset_x.py` |
| hand-off views | LEF, Liberty at SS and FF, netlist, SPEF, SDC, GDS | built from run 019's final database, each Liberty model in a session of its own corner; `scripts/check_views.py` passes; the pin table (`doc/generated/pins.rst`) has release 1.3's rows | `make check-views` |
| rebuild | one commit gives one database | run 019's stage digests in `runs/019_stage_digests.txt`, for the closing run to match | `scripts/stage_digests.py` |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, and `record` fails only on the figures that release 2.0 moves, as `signoff/pending` lists (`lock` not applicable in its folder; it passes in this checkout) | `signoff run` |

## Releases

The history of releases 1.0 to 1.3 is in [doc/releases.rst](doc/releases.rst).

| release | commit | state | how it is rebuilt | its sign-off now |
|---|---|---|---|---|
| 2.0 | this branch; RTL frozen at ee73a3f (RTL of 0a3e584) | development build run 019 of the flow at 9e4cd26; closing and release runs open | `make signoff` in this checkout | SIGNOFF OPEN in run 019, `record` open as listed |
| 1.3 | 4775867 (flow of 2ad59b2), run 015 | signed off but for the clock layers | at 4775867, `make signoff`: release 1.2 from RTL, then release 1.3 as a functional ECO in a patched copy | fails `lock` (3 of 12 locked files differ at 4775867), and its die is over the locked 25,167 um2 |
| 1.2 | 94be157, runs 010, 011 and 011r | signed off but for the clock layers | at 94be157, `make signoff` | fails `lock`: its bench is release 1.2's, and the locked limits are release 2.0's |
| 1.1 | f18ad4b, run 009 | signed off but for the clock layers | at f18ad4b, `make signoff`; the rebuild does not repeat from the clock tree on | not run again; fails `lock` on the locked bench and limits |
| 1.0 | 07fc219, run 008 | clock tree over its insertion delay and skew | at 07fc219, `make signoff`; scan shift needs the clock gate models of 5217cd7 | not run again; fails `lock` on the locked bench and limits |

## Closed and open

Figures are from run 019 at 9e4cd26 unless an item names a run.

- Closed: the area, by full adders on `FAx1`, no ABC buffering, one mapping
  pass for every unit but the divider and the specification's three RTL
  changes (Release 2.0 sizes), reviewed as R20-1 to R20-7
  (`runs/016_area.rst`, `doc/design_review.rst`).
- Closed in run 017: a synthesis that repeats, with the mapping in a Yosys
  process of its own, and the clock tree's root buffers, leaf buffers at
  their flops and SRAM leaves chosen by arrival.
- Closed: the bit slices. The clock stage holds the slice flops, and the
  672 flops lie on their sites with the bit order equal in every lane on the
  final database (run 017 had one flop a row off).
- Closed: the pins keep release 1.3's names, order, edges and places along
  their edges (`flow/pin_positions.tsv`). Run 017's pin placer had
  reordered the east edge.
- Closed: the tree after the pin change. With the pins back, placement
  moved and the tree estimate read 365.2 ps and 91.0 ps at SS (019a); the
  clock stage now splits a heavy branch buffer on the latest register's
  path while that lowers the latest arrival (346.7 and 72.5 ps on the
  estimate).
- Open: **the clock layers**: 5 segments below M5 over 2 um, the longest
  3.8 um, against the specification's 0 (run 017: 28). The trunk is now
  routed alone with half of M6 held back, and its runs in rows that the
  straps fill move beside them (runs 018 and 019). Three of the five lie
  under or at the edge of a strap pair in rows that keep two free tracks.
  Listed in `signoff/pending`.
- Setup has only +5.5 ps at SS in run 019 (run 017: +31.6 ps), at
  `u_sequencer.bundle[131]_reg` after one Vt swap of the ECO, with the
  tree 13 ps later than run 017's at SS.
- Open: `record` fails until the closing run renews `runs/signoff.csv`,
  whose rows are still release 1.2's run 010 (listed in `signoff/pending`).
- Open: the closing run and the release run of release 2.0, and the hand-off
  views and pin table from the closing run's database (run 019's are in
  `doc/generated/pins.rst` and `doc/integration.rst`).
- `make compare-digests OTHER=...` names the first stage whose digest
  differs from another build's table, such as `runs/019_stage_digests.txt`. Another core count, other thread
  counts or other tool versions were not tried and may differ from
  detailed routing on.
- `make prove-crossing` proves the crossing's RTL and refutes the copy
  without `armed_q` once the clock sources drift. The bench runs its clocks
  at exactly 2:1, so a bounded search of that model catches the fault. With
  drift the RTL holds at the specified reset length with no cycle to spare.
- The ECO routes a Vt-swapped cell as its original master, stops if the
  flavors differ in routing or cut geometry, and gives no access points to a
  master that changes footprint. It times both corners with one reference
  register, whose offset from each corner's own pick (under 0.6 ps in run
  010) it adds to its hold floor and setup target.
- Sign-off's mutant check runs only the top-level bench. Its two survivors
  (a leading-zero count bit of the divider, a bit of the sequencer's load
  counter) are killed by the unit benches.
- The DRC deck ran on 55 of the die's 273 windows, as the command draws
  them.
- Not evaluated: sign-off's own copies of the SEQ Liberty files, which drop
  the `when` condition of the clock gates' clock arc (`runs/008_closure.rst`).
- The SRAM views are typical only, so power, IR drop and paths through the
  macros, the worst hold paths among them, are estimates.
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
| `runs/` | the runs table, a record of each run that decided something, and the stage digests of run 010 (release 1.2), run 014 (release 1.3's patch) and runs 017 and 019 (release 2.0's development builds) |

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
| `make eco` | sign-off timing on the final database, access points for the classes of the ECO's buffer that no routed cell holds (`flow/eco_masters.txt`), then the ECO on its parasitics (Vt swaps for slew, port-register clock arrival, setup and hold, and a buffer where a swap cannot mend a slew or capacitance miss, routed in a window around the changed nets with each swapped cell routed as its original master), finished as `eco_final`; it writes its worst paths to `build/backend/eco_paths.tsv`, which `make signoff` sets beside sign-off's |
| `make load-estimates` | compares the loads that repair saw on global routes with sign-off's extracted loads, net by net |
| `make check-clock-tree` | insertion delay and skew of the clock tree on the flow's estimate (the clock-tree stage writes the same to `clock_tree_estimate.txt`, and `make signoff` measures them on sign-off's parasitics and sets the two side by side) |
| `make views` | hand-off views of the ECO's final database in `build/views/`: LEF, SS and FF timing models (one session each), SPEF, netlist, SDC of both modes and GDS; the slice placement script is `flow/bitslice.tcl` itself |
| `make check-views` | builds the views and holds them to the netlist and the floorplan (`scripts/check_views.py`) |
| `make pin-table RUN=019` | rewrites `doc/generated/pins.rst` from the LEF in `build/views/` |
| `make prove-crossing` | the crossing's formal proof on the RTL and its patched copies (about 6 minutes, four threads; not in CI) |
| `make compare-digests OTHER=path` | compares this build's stage digests with another build's table and names the first stage that differs |

`build/` is a link to a folder outside the checkout (for example
`ln -s /var/cache/tfe-build build`); every result in it is rebuilt by `make`
from committed files. The thread counts are fixed (4 for the stages, 14 for
detailed routing, 8 for the timing ECO's router). Run 019's detailed
routing took 51 min and 26.5 GB, and run 017's `make signoff` took 1 h 50
min from global routing on. A session that changes a flow input must not commit it
into a checkout whose `make signoff` still runs: the views' sub-make reads
the stamps again and rebuilds from the changed stage.
