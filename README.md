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

![Placed tfe, cells coloured by unit; field banks in the east, context banks in the west](runs/placed.png)

*Placed design of run 002 (commit 061b526), 213.79 x 133.65 um core.*

The design is **not signed off**. The tables below say what is closed and
what is open, and which commit and run each figure comes from.

## Targets and measured results

| target | limit | measured | from |
|---|---|---|---|
| clk_core setup at SS, 0.63 V, 100 C | 1.176 ns, no negative slack | +6.5 ps in both modes, extracted parasitics (paths through the SRAMs are estimates: typical-only views) | run 006, `signoff run --only timing` on the final database (commit 533d26d) |
| hold at FF | no negative slack | -5.7 ps, 5 of 13,553 endpoints, in both modes (pending) | run 006, `signoff run --only timing` |
| sustained track rate | 4,800 lane cycles per reference track | 3 lanes x 1,470 cycles = 4,410 | bench `workload`, commit 1d822b8 |
| cells | about 50,000 (the locked limit plans 100,000) | 71,865 after synthesis; 77,589 placed after repair | runs 002 and 006 |
| outline (frozen) | 54%, 1.6:1 | die 215.946 x 135.810 um (29,327.6 um2), core 213.786 x 133.650 um; 57.2% after repair | run 006, `scripts/check_floorplan.py` |
| SLVT share | at most 25% of cells | 3.97% of 77,589 cells | run 006, `scripts/check_vt.py` |
| bit-slice placement | each flop within 2 um of its site | 672 flops, all on their sites | run 006, `scripts/check_bitslice.py` |
| signal layers | M1 to M7 | routed on M2 to M7, 0 detailed-routing violations, 638,230 um of wire | run 006 |
| clk_core insertion delay and skew | 350 ps, 80 ps at SS | 215.9 ps and 46.5 ps at SS, 127.1 ps and 26.2 ps at FF, extracted | run 006, `scripts/check_clock_tree.py` |
| power and static IR drop | 3% per rail | 65.98 mW at TT on the workload run; drop 6.43% on VDD and 8.71% on VSS (pending); both estimates on the typical-only SRAM views | run 006, `signoff run --only power,ir` |
| port budgets (470, 590, 1,290 ps), slew and capacitance | met at sign-off | port paths within the setup and hold figures above, port skew 25.4 ps, clocks, sdc, constrained and exceptions pass; 599 pins over the 0.32 ns slew limit and one over its capacitance limit (pending) | run 006, `signoff run --only timing` |
| bench, coverage, mutants, gate simulation | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 10 of 10 runs on RTL and on both netlists from four starts, 99.8% lines, 99.4% branches, mutants pass | run 006 (`--only logic,function` on the clock-tree database) |
| equivalence, RTL match, structure, crossings | proved, listed | all pass on the clock-tree database | run 006 |
| scan chains | 8 chains, balanced within 10% | 8 chains, 6,337 flops shifted on the final netlist, spread 0.1% | run 006, `tests/scan/run_scan_shift.py` |
| sign-off | SIGNOFF PASS | whole run not made yet; on the final database every timing check, placement, grid, macros, routing and power pass except slack (hold), electrical and IR drop | open |

RTL freeze is declared at run 006 (commit faf4647 for the flow, RTL unchanged
since run 002). The frozen outline is stated in `doc/specification.rst`.

## Open items

- The whole `signoff run` has not been made. Run 006 routed the design to 0
  violations and wrote the final database, netlist and GDS; on it, `signoff
  run --only timing` and `--only placement,grid,macros,routing,antenna,power,ir`
  were started. All of them reported: slack (hold), electrical and IR drop
  failed, and they are listed in `signoff/pending`. DRC and LVS
  were not run, and the function and logic groups were run on the
  clock-tree database only.
- Hold misses 5 endpoints by up to 5.7 ps at FF, 599 pins exceed the slew
  limit and one the capacitance limit. The scripted ECO stage (`make eco`)
  has not yet been run on the routed database.
- The clock nets route on M4 to M7. The specification puts the clock wires on
  M5 and above, and global routing with the clock nets on M5 to M7 had not
  removed its overflow after 25 extra iterations (run 006).
- The design is 71,865 cells against the requirements' estimate of about
  50,000. The field interpolator (21,700 cells against 12,000 planned), the
  register file with the operand network (15,800) and the eight-plane
  configuration table (6,700) are the causes (runs/001).
- `res_ready`, `axi_bready` and `axi_rready` select the hold multiplexer of
  their output flops directly rather than entering a flop first, so these
  three inputs are not registered next to their pins as the specification asks
  (`doc/interface.rst`).
- The hand-off views (`make views`: LEF, SS and FF timing models, SPEF,
  netlist, SDC, GDS) have been built only from the clock-tree database.
- The layout picture of run 006 (`runs/routed_006.png`) draws every metal in
  one colour.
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
lock,design,bench,mutants`, the flow through global placement, `signoff run
--early` on the placed database and the floorplan, scan and SLVT checks.

Other targets:

| command | result |
|---|---|
| `make synth` | synthesized netlist in `build/flow/` |
| `make place` | floorplan, power grid, scan substitution and placement |
| `make model` | regenerates the kernel ROM and its report |
| `make test` | model, unit and reset tests |
| `make signoff` | every stage to GDS, then the whole sign-off run, the project's own checks and the hand-off views |
| `make views` | hand-off views of the final database in `build/views/`: LEF, SS and FF timing models, SPEF, netlist, SDC and GDS |

`build/` is a link to a folder outside the checkout (for example
`ln -s /var/cache/tfe-build build`); every result in it is rebuilt by `make`
from committed files.
