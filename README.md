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

![tfe, run 008: field interpolator blue, MAC lanes red, register file orange, operand network sand, divider purple, sequencer green, configuration registers cyan, track input pink, result output olive, AXI slave and crossing brown, SRAM macros dark grey, M8 straps black, M9 straps dark blue](runs/layout_008.png)

*Final database of run 008 (commit 07fc219), die 215.95 x 135.81 um:
the eight field banks east, the two context banks west, cells coloured by
unit, the supply straps on M8 and M9 on top (`flow/layout_picture.py`).*

The design is **not signed off at every target**. The `signoff`
command gives SIGNOFF PASS on the ECO's final database: all 28 checks that
apply pass (run 008, `runs/008_closure.rst`). Three of the
project's own checks fail in the closing run: the clock tree's insertion
delay and skew (`scripts/check_clock_tree.py`: 353.7 ps and 95.7 ps at SS,
93.8 ps of skew at FF, against 350 ps and 80 ps), the clock trunk's layers
(`scripts/check_clock_layers.py`: 70 trunk segments below M5), and the scan
shift simulation, which had no model of the clock gate that the ECO moved to
SLVT. The simulation now writes that model (commit 5217cd7), and all
eight chains shift on the closing run's netlist. The tables below say what
is closed and what is open, and which commit and run each figure comes
from.

Release 1.0 is commit 07fc219. Run 008's `make signoff` of a fresh clone at
that commit gave SIGNOFF PASS, and `signoff run signoff/tfe.toml --release`
on the same build gave SIGNOFF PASS with 29 checks (record included; frozen,
antenna, rebuilt, levels and faults not applicable). The release carries the
open items below: the clock tree misses its insertion-delay and skew targets
and its trunk is partly on M4, so the block is not signed off at every
target; its scan shift simulation needs the clock gate models that 5217cd7
added. Commits after 07fc219 change only tests, documents and records.

## Targets and measured results

Figures are from run 008, one `make signoff SIGNOFF_FLAGS=--record` of a
fresh clone with an empty `build/` at commit 07fc219 (`runs/008_closure.rst`,
`runs/signoff.csv`), on the ECO's final database, unless the row says
otherwise. Power, IR drop and paths through the SRAMs are estimates, because
the SRAM views are typical only.

| target | limit | measured | from |
|---|---|---|---|
| clk_core setup at SS, 0.63 V, 100 C | 1.176 ns, no negative slack | +7.8 ps in `func`, +443 ps in `shift`, extracted parasitics | run 008, `signoff run` (slack) |
| hold | no negative slack | +8.6 ps at FF, +24.9 ps at SS, in both modes | run 008, `signoff run` (slack) |
| sustained track rate | 4,800 lane cycles per reference track | 3 lanes x 1,470 cycles = 4,410 | run 008, goal `lane_cycles_per_track` |
| cells | about 50,000 (requirements' estimate); the plan is the synthesized count at `LANES` = 3 | 71,855 after synthesis (64,480 logic cells, 6,337 flops); 79,995 placed in the final database. Over the estimate: the field interpolator (21,664), the register file with the operand network (7,993 + 7,852) and the configuration registers (6,715) | run 008, `signoff run` (size, placement); units from `runs/001_first_synthesis.rst` |
| outline (frozen) | 54%, 1.6:1; die at most 29,328 um2 | die 215.946 x 135.810 um (29,327.6 um2), core 213.786 x 133.650 um; 58.0% of the core used (cells 10,391 um2, macros 6,180 um2) | run 008, `scripts/check_floorplan.py`, goal `die_area_um2` |
| SLVT share | at most 25% of cells | 3.80% of 79,995 cells | run 008, `scripts/check_vt.py` |
| bit-slice placement | each flop within 2 um of its site | 672 flops, all on their sites | run 008, `scripts/check_bitslice.py` |
| signal layers | M1 to M7 | routed on M2 to M7, 0 detailed-routing violations, 633,883 um of wire, 978,791 vias | run 008, `signoff run` (routing) |
| clk_core insertion delay and skew | 350 ps, 80 ps | **missed**: 353.7 ps and 95.7 ps at SS, 250.9 ps and 93.8 ps at FF, on sign-off's parasitics; lane 0's 451 sinks arrive late behind a 275 um trunk wire | run 008, `scripts/check_clock_tree.py` |
| clock trunk and branches on M5 and above | no trunk segment below M5 over 2 um | **missed**: 84% of the trunk wire on M5 and M6, 9.3% on M4; 70 segments below M5 | run 008, `scripts/check_clock_layers.py` |
| power and static IR drop | 3% per rail | 66.13 mW at TT on the workload run; drop 1.49% (10.4 mV) on VDD and 1.30% on VSS (estimates) | run 008, `signoff run` (power, ir) |
| port budgets (470, 590, 1,290 ps), clocks and constraints | met at sign-off | port skew 33.2 ps at SS and 51.5 ps at FF (at most 58.8), clock slew 54.6 ps (at most 60); clocks, sdc, constrained, exceptions, corners and parasitics pass | run 008, `signoff run` |
| slew and capacitance | Liberty limits | worst slew 0.286 ns (0.32), worst load 16.56 fF (23.04); no pin over | run 008, `signoff run` (electrical) |
| bench, coverage, mutants, gate simulation | every run passes; 90% lines and branches; 85% of mutants, 70% of control mutants | 10 runs pass on RTL and on both netlists; 99.78% lines, 99.35% branches; 29 of 30 mutants (96.7%), 19 of 20 control mutants (95%); gate simulation 20 of 20 | run 008, `signoff run` |
| equivalence, RTL match, structure, crossings | proved, listed | all pass | run 008, `signoff run` |
| DRC and LVS | no class of error beyond a stock block's | 0 violations in 258 rules on 62 of the die's 308 windows, as the command draws them; LVS 7 of 7 | run 008, `signoff run` (drc, lvs) |
| scan chains | 8 chains, balanced within 10% | 8 chains of 262 and 867 to 868 flops, 6,337 flops, spread 0.1%; every chain shifts on the final netlist with the clock gate models of 5217cd7 (in run 008 itself the simulation stopped: no model of ICGx4 in SLVT) | run 008, `tests/scan/run_scan_shift.py` |
| reset | no control output unknown after each reset | passes | run 008, `scripts/check_reset_x.py` |
| hand-off views | LEF, Liberty at SS and FF, netlist, SPEF, SDC, GDS | built from the ECO's final database; `scripts/check_views.py` passes | run 008, `make views` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass; frozen, antenna, rebuilt, levels, faults and record not applicable | run 008, `signoff run` |

RTL freeze is declared at run 006 (commit faf4647 for the flow, RTL unchanged
since run 002). The frozen outline is stated in `doc/specification.rst`.

## Open items

- The clock tree misses its insertion delay and skew targets (353.7 ps and
  95.7 ps at SS, 93.8 ps of skew at FF). Lane 0's clock gate hangs on
  `clknet_1_0__leaf_clk_core`, whose global route runs north to the die's
  edge and back: 276 um of guides for a 78 um pin box, about 88 ps at FF.
  The other sinks span 258.0 to 334.6 ps at SS. The ECO's Vt swaps on lane
  0's branch won 18 ps; an incremental reroute of the net kept the same
  guides. Not yet tried: routing the clock nets before the signal nets, a
  check at global route that stops on a clock net far longer than its pin
  box, and a buffer in the middle of the wire.
- Detailed routing put 9.3% of the clock trunk wire on M4 (70 segments over
  2 um), although global routing gave the trunk M5 to M7 only. Run 007 had
  47% on M4.
- The configuration crossing relies on the request and the reset echo that
  change on one `clk_cfg` edge reaching their two synchronizers less than a
  `clk_core` cycle apart; no check of the project measures that bound. The
  broken crossing copy without `armed_q` passes the crossing bench, since
  only two cycles of skew expose it (`doc/verification.rst`).
- Sign-off's mutant check runs only the top-level bench. The two mutants
  that it has let survive (a leading-zero count bit of the divider, a bit of
  the sequencer's load counter) are killed by the unit benches.
- The DRC deck ran on 62 of the die's 308 windows, as the command draws them.
- Not evaluated: what sign-off's own copies of the SEQ Liberty files change,
  which drop the `when` condition of the clock gates' clock arc
  (`runs/008_closure.rst`). The ECO's buffer insertion was shown once on run
  007's database, where whole-die DRC and LVS were not run; run 008 needed
  no buffer.
- The SRAM views are typical only: power, IR drop and the paths through the
  macros, among them the worst hold paths, are estimates.
- The `lock` check runs only where the locked copy is beside the checkout;
  in CI it is not applicable.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `kernel_rom.sv` and `kernel_table_pkg.sv` are generated by `model/generate_rom.py` |
| `model/` | bit-exact Python model, double-precision reference, kernel ROM generator and cycle model of the ROM |
| `tb/` | self-checking top-level testbench and the behavioural models of the two macros and the clock gate |
| `tests/` | model tests (pytest), unit benches, the four-state reset simulation, bench cases in `tests/cases/` with their generator `tests/make_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | our Tcl flow on Yosys and OpenROAD, one script per stage; `bitslice.tcl` is also the slice placement script handed to the top level (`doc/integration.rst`); `load_estimates.py` compares global-route and extracted loads; `layout_picture.py` draws the picture above |
| `scripts/` | the project's own checks (floorplan and scan targets, bit-slice placement, SLVT share, reset X, clock insertion delay and skew, clock layers, hand-off views) |
| `signoff/` | sign-off configuration (`tfe.toml`) and the locked limits; `signoff/pending` would list what sign-off has not met yet (nothing at present, so it is absent) |
| `doc/` | specification (`specification.rst`, `interface.rst`, `algorithm.rst`, `schedule.rst`), the design review, `verification.rst`, which lists every check and the input it was seen to fail on, and `integration.rst`, the notes for the top level that places 32 copies |
| `runs/` | the runs table and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is the sign-off of
this block, and Yosys (with `read_slang`), OpenROAD, OpenSTA, KLayout,
Verilator, Icarus Verilog 13, Python 3.11 with numpy and pytest, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
No kit file is copied into the repository.

## Building and testing

The test command, which `.ci/run` calls after installing what it needs, is

    make ci

It runs the model and unit tests, `signoff run signoff/tfe.toml --only
lock,design` and `--only bench,coverage,mutants`, the four-state reset
simulation, the flow through global placement, `signoff run --early` on the
placed database and the floorplan, scan and SLVT checks.

Other targets:

| command | result |
|---|---|
| `make synth` | synthesized netlist in `build/flow/` |
| `make place` | floorplan, power grid, scan substitution and placement |
| `make model` | regenerates the kernel ROM and its report |
| `make test` | model, unit and reset tests |
| `make signoff` | every stage to GDS, the ECO, then the whole sign-off run, the project's own checks and the hand-off views |
| `make eco` | sign-off timing on the final database, then the ECO on its parasitics (Vt swaps, and a buffer where a swap cannot mend a slew or capacitance miss, routed in a window around the changed nets), finished as `eco_final` |
| `make load-estimates` | compares the loads that repair saw on global routes with sign-off's extracted loads, net by net |
| `make check-clock-tree` | insertion delay and skew of the clock tree (`make signoff` runs it on sign-off's parasitics) |
| `make views` | hand-off views of the ECO's final database in `build/views/`: LEF, SS and FF timing models (one session each), SPEF, netlist, SDC of both modes and GDS; the slice placement script is `flow/bitslice.tcl` itself |
| `make check-views` | builds the views and holds them to the netlist and the floorplan (`scripts/check_views.py`) |

`build/` is a link to a folder outside the checkout (for example
`ln -s /var/cache/tfe-build build`); every result in it is rebuilt by `make`
from committed files.
