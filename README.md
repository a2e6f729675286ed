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

![Routed tfe: M2 blue, M3 green, M4 orange, M5 red, M6 purple, M7 teal; the field banks are the empty blocks in the east, the context banks in the west](runs/routed_007.png)

*Routed design of run 007 (commit aeccb2a), die 215.95 x 135.81 um; the
regular lines are the power straps.*

The design is **not signed off**. The whole `signoff run` that `make
signoff` makes from a clean checkout (run 007, ECO included) gives SIGNOFF
OPEN: 26 checks pass, and electrical stays open on one driver that exceeds
its capacitance limit by 0.33 to 0.44 fF (`signoff/pending`). The tables
below say what is closed and what is open, and which commit and run each
figure comes from.

## Targets and measured results

Figures are from run 007, the `make signoff` of a clean checkout (commits
0d798bc to aeccb2a for the layout, 1e80903 for the ECO and the checks;
`build/signoff/tfe/report.json` of the ECO's final database), unless the row
says otherwise. Power, IR drop and paths through the SRAMs are
estimates, because the SRAM views are typical only.

| target | limit | measured | from |
|---|---|---|---|
| clk_core setup at SS, 0.63 V, 100 C | 1.176 ns, no negative slack | +11.2 ps in `func`, +443 ps in `shift`, extracted parasitics | run 007, `signoff run` |
| hold at FF | no negative slack | +3.2 ps in both modes | run 007, `signoff run` |
| sustained track rate | 4,800 lane cycles per reference track | 3 lanes x 1,470 cycles = 4,410 | run 007, goal `lane_cycles_per_track` |
| cells | about 50,000 (the locked limit plans 100,000) | 71,855 after synthesis (64,480 logic cells); 79,308 placed after repair (pending) | run 007 |
| outline (frozen) | 54%, 1.6:1 | die 215.946 x 135.810 um (29,327.6 um2), core 213.786 x 133.650 um; 57.7% after repair | run 007, `scripts/check_floorplan.py` |
| SLVT share | at most 25% of cells | 3.89% of 79,308 cells | run 007, `scripts/check_vt.py` |
| bit-slice placement | each flop within 2 um of its site | 672 flops, all on their sites | run 007, `scripts/check_bitslice.py` |
| signal layers | M1 to M7 | routed on M2 to M7, 0 detailed-routing violations, 625,630 um of wire, 965,667 vias | run 007, `signoff run` (routing) |
| clk_core insertion delay and skew | 350 ps, 80 ps at SS | 215.9 ps and 46.5 ps at SS, 127.1 ps and 26.2 ps at FF, extracted | run 007, `scripts/check_clock_tree.py` |
| power and static IR drop | 3% per rail | 65.96 mW at TT on the workload run (47.8 mW in the macros); drop 1.49% (10.4 mV) | run 007, `signoff run` (power, ir) |
| port budgets (470, 590, 1,290 ps), clocks and constraints | met at sign-off | port skew 21.8 ps, clock slew 51.6 ps; clocks, sdc, constrained, exceptions, corners and parasitics pass | run 007, `signoff run` |
| slew and capacitance | Liberty limits | slew met after the ECO (40 load pins over 0.32 ns before it, worst 0.347 ns); one driver at 23.37 to 23.48 fF against 23.04 fF (pending) | run 007, `signoff run` before and after the ECO |
| bench, coverage, mutants, gate simulation | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | every run on RTL and on both netlists, 99.8% lines, 99.4% branches, 96.7% of mutants (95% of control mutants), gate simulation 20 of 20 | run 007, `signoff run` |
| equivalence, RTL match, structure, crossings | proved, listed | all pass | run 007, `signoff run` |
| DRC and LVS | no class of error beyond a stock block's | 0 violations (62 of 308 windows drawn), LVS 7 of 7 | run 007, `signoff run` |
| scan chains | 8 chains, balanced within 10% | 8 chains, 6,337 flops shifted on the final netlist, spread 0.1% | run 007, `tests/scan/run_scan_shift.py` |
| reset | no control output unknown after each reset | passes | run 007, `scripts/check_reset_x.py` |
| hand-off views | LEF, Liberty, netlist, SPEF, SDC, GDS | built from the ECO's final database, `scripts/check_views.py` passes | run 007, `make views` |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass, electrical open (one capacitance pin); lock, frozen, antenna, rebuilt, levels, faults and record not applicable | run 007, `make signoff` |

RTL freeze is declared at run 006 (commit faf4647 for the flow, RTL unchanged
since run 002). The frozen outline is stated in `doc/specification.rst`.

## Open items

- One driver (`u_register_file._48826_/Y`, an AOI21x1, the largest AOI21)
  exceeds its 23.04 fF capacitance limit by 0.33 to 0.44 fF, mostly wire to a
  far scan flop. The ECO stage swaps Vt, which keeps every wire, and all Vts
  have the same limit; a buffer or a move needs detailed routing again, which
  took the whole die (runs/007). It stands in `signoff/pending`.
- The ECO stage mends slew only by Vt swaps (12 cells in run 007), because
  an ECO with new buffers needs detailed routing of the whole die again
  (over an hour here). The capacitance pin above needs such an ECO.
- The clock nets route on M4 to M7. The specification puts the clock wires on
  M5 and above, and global routing with the clock nets on M5 to M7 had not
  removed its overflow after 25 extra iterations (run 006).
- The design is 71,855 cells against the requirements' estimate of about
  50,000. The field interpolator (21,700 cells against 12,000 planned), the
  register file with the operand network (15,800) and the eight-plane
  configuration table (6,700) are the causes (runs/001).
- `res_ready`, `axi_bready` and `axi_rready` select the hold multiplexer of
  their output flops directly rather than entering a flop first, so these
  three inputs are not registered next to their pins as the specification asks
  (`doc/interface.rst`).
- Two mutants survive (a leading-zero count bit of the divider, a bit of the
  sequencer's load counter); the mutant bars are met, and better tests for
  them are not written yet.
- The DRC deck ran on 62 of the die's 308 windows, as the command draws them.
- The `lock` check is not applicable in a clean checkout, which has no locked
  copy to compare with.
- Flat timing across a hierarchy does not arise: the block is flat.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `kernel_rom.sv` and `kernel_table_pkg.sv` are generated by `model/generate_rom.py` |
| `model/` | bit-exact Python model, double-precision reference, kernel ROM generator and cycle model of the ROM |
| `tb/` | self-checking top-level testbench and the behavioural models of the two macros and the clock gate |
| `tests/` | model tests (pytest), unit benches, the four-state reset simulation, bench cases in `tests/cases/` with their generator `tests/make_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | our Tcl flow on Yosys and OpenROAD, one script per stage |
| `scripts/` | the project's own checks (floorplan and scan targets, bit-slice placement, SLVT share, reset X, clock tree) |
| `signoff/` | sign-off configuration (`tfe.toml`), the locked limits and the pending list |
| `doc/` | specification (`specification.rst`, `interface.rst`, `algorithm.rst`, `schedule.rst`), the design review and `verification.rst`, which lists every check and the input it was seen to fail on |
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
| `make eco` | sign-off timing on the final database, then the Vt-swap ECO on its parasitics, finished as `eco_final` |
| `make views` | hand-off views of the ECO's final database in `build/views/`: LEF, SS and FF timing models, SPEF, netlist, SDC and GDS |

`build/` is a link to a folder outside the checkout (for example
`ln -s /var/cache/tfe-build build`); every result in it is rebuilt by `make`
from committed files.
