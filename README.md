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

![tfe, run 010: field interpolator blue, MAC lanes red, register file orange, operand network sand, divider purple, sequencer green, configuration registers cyan, track input pink, result output olive, AXI slave and crossing brown, SRAM macros dark grey, M8 straps black, M9 straps dark blue](runs/layout_010.png)

*Final database of run 010 (commit 94be157), die 215.95 x 135.81 um:
the eight field banks east, the two context banks west, cells coloured by
unit, the supply straps on M8 and M9 on top (`flow/layout_picture.py`).*

## Releases

| release | commit | state | how it is rebuilt |
|---|---|---|---|
| 2.0 | this branch, in development; RTL frozen at ee73a3f (RTL of 0a3e584) | open: release 1.3's function in 49,636 cells on a 14% smaller die; first full pass (run 017, a development build) gives SIGNOFF FAIL with 29 checks passed and `record` failed on the moved figures; the clock layers and the bit slices miss (below) | `make signoff` in this checkout |
| 1.3 | 4775867 (flow of 2ad59b2), with run 015 | **the signed-off release**, but for the clock layers: SIGNOFF PASS on `signoff/tfe_chi2_cut.toml` in the closing run and in the release run (run 015) | at 4775867, `make signoff`: release 1.2 from RTL, then release 1.3 as a functional ECO on its final database in a patched copy of the checkout |
| 1.2 | 94be157 | signed off but for the clock layers (runs 010, 011, 011r; rebuilt in runs 013 and 015) | at 94be157, `make signoff` |

Release 1.3 adds the register CHI2_CUT (0x0034) and result flag 4, set when a
track's chi-square is greater than the cut, and raises CAPABILITY's version
to 2 (`doc/interface.rst`). It was made as a functional ECO on release 1.2's
frozen final database (`runs/012_chi2_cut_eco.rst` to
`runs/015_release_1_3.rst`), and its views are the ones handed off. This
branch now holds release 1.3's RTL, testbench, cases, unit benches, faults
and flow whole, and `signoff/tfe.toml` judges them, so `make` builds release
1.3's function from RTL rather than as a patch. The patched copy, the patch
and its route left the branch with that change; the timing ECO stage, the
endpoint slack comparison, the stage digests and the held-wire check stay.

The testbench and its cases are locked at release 1.3's. A sign-off from
release 1.2's commit (94be157, or release 1.2's half of `make signoff` at
4775867) therefore fails its `lock` check, because its bench is release
1.2's. Release 1.3's sign-off at 4775867 runs in the patched copy, whose
bench equals the locked one.

Release 2.0 is an area-recovery derivative of release 1.3: the same
function bit for bit, with the same clocks, modes, ports, macros, three
lanes and targets, in fewer cells and an outline derived again from its own
area.

**RTL freeze** of release 2.0 is declared at commit ee73a3f: the RTL is
0a3e584's, and the outline derived from its synthesized area is frozen, a
core of 197.856 x 123.660 um and a die of 200.016 x 125.820 um (25,166.0
um2, 14% below release 1.3's 29,327.6 um2), in `flow/config.tcl`,
`scripts/check_floorplan.py` and a goal `die_area_um2` at most 25,167 um2 in
`signoff/tfe.toml`; `doc/specification.rst` (Floorplan) gives the
derivation and the regions. A later RTL change needs a reason from a report,
a review or a failing test. The locked limit still holds release 1.3's
29,328 um2.

![release 2.0, run 017, development build: cells coloured by unit as above, the field banks east, the context banks west, M8 and M9 straps on top](runs/layout_017.png)

*Release 2.0's final database of run 017 (development build at commit
3faec62 for the flow, RTL of 0a3e584): die 200.016 x 125.820 um, 59,648
placed cells (`flow/layout_picture.py`). Not a closing run.*

State of release 2.0, from run 017 (`runs/017_first_full_pass.rst`) unless
a line says otherwise:

- Closed: where the cells go (`runs/016_area.rst`) and the synthesis changes
  (full adders on `FAx1`, no ABC buffering, one mapping pass for every unit
  but the divider), the three RTL changes of the specification (Release 2.0
  sizes), their review (`doc/design_review.rst`, R20-1 to R20-7) and the
  benches: bench 15 of 15, coverage 99.78% of lines and 99.35% of branches,
  mutants 29 of 30 and 19 of 20 (the two listed survivors), faults 24 of 24.
- Closed: the synthesis repeats. In one process the full-adder extraction
  gave a different netlist on every run (49,378 to 49,687 cells); the
  mapping now runs in a process of its own from a sorted netlist, and gives
  byte-equal netlists in any folder: 49,636 cells at sign-off's count.
- Closed: the clock tree. Run 017 read the tree level by level beside
  release 1.2's: the 64 clock gates (18 before) need one more level of the
  gates' tree, to which the register tree is balanced, the clock port drove
  113 um of unbuffered wire, and the SRAMs hung on heavy leaf nets far
  away. The flow now puts a root buffer at each clock port, moves leaf
  buffers to their flops and hangs each SRAM on the tree net whose arrival
  meets the registers' mean. On sign-off's parasitics: 315.5 ps of insertion
  delay and 57.1 ps of skew at SS, 203.8 and 43.8 ps at FF (limits 350 and
  80; the estimate before the fix was 385.7 ps at SS). The clock slew that
  failed `clocks` in 016g (84.3 ps) is 27.6 ps at most.
- Closed: the placed and routed design at the frozen outline: placed at
  -1.6 ps at SS with 56.4% of the core; global route with no overflow;
  detailed route with 0 violations; setup +31.6 ps at SS, hold +3.76 ps at
  FF after the timing ECO (release 1.3: +13.0 and +4.2 ps), in both modes.
  Review rows R20-2 and R20-3 are answered from the routed timing: the
  operand cycle into the divider's setup stage has +54.7 ps, into the
  interpolator +411.7 ps, and the lanes' Booth stage +299.1 ps.
- Sign-off (run 017, a development build): SIGNOFF FAIL with 29 checks
  passed, `equiv`, `rtl`, `gatesim`, `drc`, `lvs`, `clocks`, `slack` and
  `faults` among them; **`record` fails**, as it must until release 2.0's
  closing run renews the rows: cell area 8,295.9 um2 (release 1.3 10,142),
  die 25,166 um2 (29,328), wire 370,126 um (607,440), power 62.62 mW (65.86,
  an estimate). Listed in `signoff/pending`.
- Open: **the clock layers** miss as in release 1.3, and by more: 28
  segments of trunk below M5 over 2 um (release 1.3: 25), 17 of them on the
  first nets behind the configuration unit's gates. Listed in
  `signoff/pending`.
- Open: **the bit slices**: one accumulator flop of lane 0 lies one row
  (0.27 um) off its bit in the other lanes in run 017, moved by the clock
  stage's legalization. The flow now holds the slice flops through that
  stage, which was checked at the clock stage only; listed in
  `signoff/pending` until a routed build passes.
- Own checks that pass on run 017's final database: floorplan and frozen
  outline, SLVT share (1.66%), crossing arrivals (88.1 ps apart at SS, bound
  1,176), scan shift through the 8 chains, reset X, hand-off views.
- Open: release 2.0's closing run from a depth-1 clone and its release run,
  the locked limits' outline (release 1.3's 29,328 um2 there), the README's
  targets table (still release 1.3's below) and the integration notes' pin
  table for the new outline.

The rest of this file describes release 1.3 as signed off in run 015, unless
a paragraph names release 2.0.

![release 1.3, run 015: the patch's 278 cells in magenta over release 1.2's layout](runs/layout_015_patch.png)

*Release 1.3's final database from run 015 (commit 4775867): the patch's
278 cells drawn enlarged in magenta over release 1.2's placement, coloured
by unit as above. The picture is byte-identical to run 014's.*

Run 015, the closing run of release 1.3, was one `make signoff
SIGNOFF_FLAGS=--record` of a depth-1 clone at 4775867, from an empty
`build/`, in 3 h 3 min. Release 1.2 was built from RTL with all 22 stage
digests equal to run 010's and gave SIGNOFF PASS (29 checks). Release 1.3's
patch route reached 0 markers in 7 iterations, the timing ECO found nothing
to mend, and `signoff/tfe_chi2_cut.toml` gave SIGNOFF PASS with 29 checks,
`frozen`, `equiv`, `rtl` and `faults` among them. The release run gave
SIGNOFF PASS with 31 checks, `lock` and `record` among them. Every own check
of release 1.3 passes but the listed clock layers (25 segments, no worse
than release 1.2's).

Release 1.2 is **not signed off at every target** either: it misses the clock layers, as release 1.3 does. The `signoff`
command gives SIGNOFF PASS with 29 checks on its ECO's final database (run
010, `runs/010_rebuild.rst`), the faults check included, and every own check
passes but one: detailed routing leaves 25 short runs of the clock trunk
below M5 (`scripts/check_clock_layers.py`, listed in `signoff/pending`). The
clock tree meets its targets on sign-off's parasitics: 315.4 ps of insertion
delay and 59.6 ps of skew at SS, 196.7 ps and 40.6 ps at FF, against 350 ps
and 80 ps. Run 010's `make signoff SIGNOFF_FLAGS=--record` of a fresh clone
at 94be157 gave SIGNOFF PASS with 29 checks, and run 011 repeated it on
another machine of the same kind with all 22 stage outputs byte-identical;
`signoff run signoff/tfe.toml --release` on run 011's build gave SIGNOFF PASS
with 30 checks (run 011r). Release 1.1 (f18ad4b, run 009) met the same
targets, but its rebuild did not repeat, and release 1.0 (07fc219, run 008)
missed the clock tree's targets.

## Targets and measured results

The table is release 1.3's, the signed-off release. Release 2.0's figures
of its development build are in the state list above and in
`runs/017_first_full_pass.rst`. Figures are from run 015, one `make signoff
SIGNOFF_FLAGS=--record` of a depth-1 clone with an empty `build/` at commit
4775867 (`runs/015_release_1_3.rst`, `runs/signoff.csv` rows
`tfe_chi2_cut`), on release 1.3's final database, unless the row says
otherwise. Release 1.2's figures stay in `runs/010_rebuild.rst`; where
release 1.3's differ, the row gives release 1.2's (run 010) in brackets.
Power, IR drop and paths through the SRAMs are estimates, because the SRAM
views are typical only.

| target | limit | measured | from |
|---|---|---|---|
| clk_core setup at SS, 0.63 V, 100 C | 1.176 ns, no negative slack | +13.0 ps in `func` (release 1.2: +12.8), +443 ps in `shift`, extracted parasitics | run 015, `signoff run` (slack) |
| hold | no negative slack | +4.2 ps at FF (+3.7), +18.8 ps at SS (+15.5), in both modes | run 015, `signoff run` (slack) |
| sustained track rate | 4,800 lane cycles per reference track | 3 lanes x 1,470 cycles = 4,410 | run 015, goal `lane_cycles_per_track` |
| cells | about 50,000 (requirements' estimate); the plan is the synthesized count at `LANES` = 3 | 72,767 after synthesis (65,258 logic cells, 6,361 flops); 79,145 placed in the final database (78,867 of release 1.2 and the patch's 278). Over the estimate: the field interpolator (21,664), the register file with the operand network (7,993 + 7,852) and the configuration registers (6,715) | run 015, `signoff run` (size, placement); units from `runs/001_first_synthesis.rst` |
| patch: cells added | at most 400 | 278 (the CHI2_CUT register's 24 scan flops, decode, read-back and the compare tree) | run 015, `signoff run` (frozen, goal `cells_added`) |
| patch: start cells moved, removed, resized | moved 0 | 0 moved, 0 removed, 0 resized; ports, pins, pin order, outline, placement and clock tree unchanged (the tree's 24 new sinks listed under `frozen.except`) | run 015, `signoff run` (frozen, goal `cells_moved`) |
| patch: nets rerouted | (no limit) | 56,681 nets whose wires differ from release 1.2's: every signal net and 63 clock nets were routed again from their guides (78,407 nets), since the router checks spacing only among the wires that it routes; the other 970 clock nets kept their wires | run 015, `signoff run` (frozen); `runs/014_chi2_cut_reroute.rst` |
| outline (frozen) | 54%, 1.6:1; die at most 29,328 um2 | die 215.946 x 135.810 um (29,327.6 um2), core 213.786 x 133.650 um; 57.7% of the core used (cells 10,298 um2 with taps, macros 6,180 um2); sign-off's cell area 10,178 um2 (10,143) | run 015, `scripts/check_floorplan.py`, goal `die_area_um2` |
| SLVT share | at most 25% of cells | 3.83% of 79,145 cells | run 015, `scripts/check_vt.py` |
| bit-slice placement | each flop within 2 um of its site | 672 flops, all on their sites | run 015, `scripts/check_bitslice.py` |
| signal layers | M1 to M7 | routed on M2 to M7, 0 detailed-routing violations, 612,211 um of wire (607,438), 930,651 vias | run 015, `signoff run` (routing) |
| clk_core insertion delay and skew | 350 ps, 80 ps | 317.5 ps and 59.6 ps at SS, 196.1 ps and 38.7 ps at FF (315.4/59.6 and 196.7/40.6), on sign-off's parasitics | run 015, `scripts/check_clock_tree.py` |
| clock trunk and branches on M5 and above | no trunk or branch segment below M5 over 2 um | **missed**: 91.1% of the trunk wire on M5 to M7, 4.3% on M4; 25 segments below M5 over 2 um, the longest 5.5 um, no more than release 1.2's 25 (two new, two of release 1.2's gone) | run 015, `scripts/check_clock_layers.py` |
| clock guides at global route | no detour beyond 1.6 times the pin box and 40 um, no trunk guide below M5 | passes on release 1.2's global route, whose clock guides the patch route keeps: longest trunk guide 72.4 um for a 42.7 um box (17 pins); 0 um of trunk guides below M5 | run 015's start build (release 1.2), `scripts/check_clock_guides.py` |
| power and static IR drop | 3% per rail | 65.84 mW at TT on the workload run (65.86); drop 1.49% (10.4 mV) on VDD and 1.30% (9.1 mV) on VSS (estimates) | run 015, `signoff run` (power, ir) |
| port budgets (470, 590, 1,290 ps), clocks and constraints | met at sign-off | port skew 25.1 ps at SS and 16.7 ps at FF (at most 58.8), clock slew 49.7 ps (at most 60); clocks, sdc, constrained, exceptions, corners and parasitics pass | run 015, `signoff run` |
| crossing request and echo | arrive within one `clk_core` period of each other | bounded between 0 and 588 ps each in `constraints/func.sdc`; arrivals differ by at most 91.4 ps at SS and 49.3 ps at FF | run 015, `scripts/report_crossing.py` |
| slew and capacitance | Liberty limits | worst slew 0.293 ns (0.32), worst load 15.12 fF (23.04); no pin over | run 015, `signoff run` (electrical) |
| bench, coverage, mutants, gate simulation | every run passes; 90% lines and branches; 85% of mutants, 70% of control mutants | 11 runs pass on RTL and on both netlists (the new `chi2_cut` among them); 99.78% lines, 99.36% branches; 29 of 30 mutants (96.7%), 19 of 20 control mutants (95%); gate simulation 22 of 22 | run 015, `signoff run` |
| faults | each RTL fix of the design review caught | 23 of 23 faults caught (the three of release 1.3 by the `chi2_cut` run, the `armed_q` fault by a bounded search of the crossing's formal model) | run 015, `signoff run` (faults) |
| crossing reset rule | proved or shown by a failing case | RTL proved with `abc pdr`; the copy without `armed_q` refuted once the clock sources may drift | `make prove-crossing`, `runs/010_rebuild.rst` |
| equivalence, RTL match, structure, crossings | proved, listed | all pass; the placed patch is equivalent to the new RTL's synthesis | run 015, `signoff run` |
| DRC and LVS | no class of error beyond a stock block's | 0 violations in 258 rules on 62 of the die's 308 windows, as the command draws them; LVS 7 of 7 | run 015, `signoff run` (drc, lvs) |
| scan chains | 8 chains, balanced within 10% | 8 chains of 262 and 867 to 892 flops, 6,361 flops, spread 2.8% (0.1%: the 24 new flops join chain 2); every chain shifts on the final netlist | run 015, `tests/scan/run_scan_shift.py` |
| reset | no control output unknown after each reset | passes | run 015, `scripts/check_reset_x.py` |
| hand-off views | LEF, Liberty at SS and FF, netlist, SPEF, SDC, GDS | built from release 1.3's final database, each Liberty model in a session of its own corner; `scripts/check_views.py` passes; pin table equal to release 1.2's (`doc/generated/pins.rst`) | run 015, `make check-views compare-pins` in the copy |
| timing against release 1.2 | every endpoint's move beyond 2 ps named with its cause, none negative | 15,295 endpoints in both, 48 new, 0 gone, in each mode and corner; every move beyond 2 ps named; worst slack +13.0 ps setup and +4.2 ps hold | run 015, `scripts/compare_endpoint_slack.py` |
| rebuild | one commit gives one database | release 1.2's 22 stage outputs equal run 010's (runs 010, 011, 011i, 013 and 015); release 1.3's 15 equal in runs 014, 014b and 015, synthesis through the final DEF and GDS | `scripts/stage_digests.py` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass; lock (its files lie outside the copy), antenna, rebuilt, levels and record not applicable; release run SIGNOFF PASS with 31 checks, lock 1 of 1, record 20 of 20; antenna, rebuilt and levels not applicable | run 015, `signoff run`; run 015's release run, `signoff run --release` |

RTL freeze is declared at run 006 (commit faf4647 for the flow, RTL unchanged
since run 002). The frozen outline is stated in `doc/specification.rst`.

## Open items

- Release 1.3's patch route (at 4775867) held 970 clock nets' wires. The router checks them as
  regular wires, but it marks what it misreads on the 57 non-default clock
  nets, which it therefore routes, and it is not known to check every rule
  against a held wire: `eco/check_held_wires.py` counts corners and new
  cells at held clock wires after the route and stops the build on any.
  A fault that it finds is not mended in the flow: a windowed reroute of
  the two nets of a corner, tried once, stopped on DRT-0255 at held clock
  nets, as in run 012a.
- Release 1.3's patch took its access points for a master or class that the start database
  lacks from pin access in a scratch session. The session gives no
  vias, so each point reached from above takes the kit's one fixed via above
  its layer. This patch used it for two classes of AND4x2 only; a master
  absent from the start was not tried.
- Release 1.3's pin comparison (at 4775867) was not seen to fail. The
  endpoint slack scripts agreed with sign-off's own slack at every endpoint
  of release 1.2's final database to 0.0001 ps; after a full signal reroute
  they name as cause the first changed net on a path, which is not always
  the net that moved the slack most (runs 014 and 015).
- In the closing run, release 1.3's sign-off in the copy has no `lock`
  check (the locked limits lie outside the copy); the release run had the
  locked limits beside the copy and its `lock` check passed.
- Detailed routing leaves 25 runs of the clock trunk and branches on M4, M3
  or M2 longer than the 2 um pin stubs that `scripts/check_clock_layers.py`
  allows (run 010: the longest 5.5 um; 4.0% of the trunk wire on M4; release 1.3 in run 015: 25, the longest 5.5 um, 4.3% on M4). Global routing
  now gives the trunk no guide below M5, so the detailed router leaves M6
  guides for M4 beside the buffer pins. Attempts: the clock layer range
  M5 to M7 at global route (run 008, 70 segments), the trunk routed alone on
  an empty grid (run 009a, still 82 um of guides below M5), and those guides
  moved up to M6 (run 009, 25 segments). Listed in `signoff/pending`.
- A rebuild is compared stage by stage. `make signoff` writes the SHA-256 of
  every stage's output to `build/backend/stage_digests.txt`, and `make
  compare-digests OTHER=...` names the first stage that differs from another
  build's table. A rebuild of release 1.2 should match the table of run 010
  (`runs/010_rebuild.rst`) at every stage, through the final DEF and GDS, at
  the same thread counts: 4 for the stages, 14 for detailed routing, 8 for
  the ECO's router. Runs 011 and 011i did, on another machine of the same
  kind. The flow no longer
  runs `optimize_mirroring`, whose choices followed the layout of memory and
  changed with the size of the process environment; with it gone, builds with
  environments 5,000 characters apart matched through global routing. A
  rebuild of release 1.0 on another machine of the same kind matched through
  global routing and then differed by a few tenths of a ps of slack and about
  1 ps of clock figures, with the same verdicts. The mirroring step runs
  before global routing, so it does not explain that, and it is not
  explained; a rebuild on a machine with another core count, other thread
  counts or other tool versions was not tried and may differ from detailed
  routing on.
- The crossing's `armed_q` rule is needed: `make prove-crossing` proves the
  RTL and refutes the copy without it once the clock sources may drift, and
  its fault is caught by a bounded search of that model, not by a bench case,
  since the top-level bench has fixed clocks at exactly 2:1
  (`doc/verification.rst`). With drift the RTL holds at the specified reset
  length with no cycle to spare (six `clk_core` edges refute `no_replay`).
- The ECO stage routes a Vt-swapped cell as its original master, so it relies
  on the flavors having the same routing and cut geometry; it stops if they
  differ. It does not give access points to a master that changes footprint.
- The ECO times both corners in one session, where one reference register
  serves both; it adds that register's offset from each corner's own pick
  (under 0.6 ps in run 010) to its hold floor and setup target.
- Sign-off's mutant check runs only the top-level bench. The two mutants
  that it has let survive (a leading-zero count bit of the divider, a bit of
  the sequencer's load counter) are killed by the unit benches.
- The DRC deck ran on 62 of the die's 308 windows, as the command draws them.
- Not evaluated: what sign-off's own copies of the SEQ Liberty files change,
  which drop the `when` condition of the clock gates' clock arc
  (`runs/008_closure.rst`).
- The SRAM views are typical only: power, IR drop and the paths through the
  macros, among them the worst hold paths, are estimates.
- The `lock` check runs only where the locked copy is beside the checkout;
  in CI it is not applicable.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `kernel_rom.sv` and `kernel_table_pkg.sv` are generated by `model/generate_rom.py` |
| `model/` | bit-exact Python model (`model/release.py` keeps release 1.2's settings beside release 1.3's), double-precision reference, kernel ROM generator and cycle model of the ROM |
| `tb/` | self-checking top-level testbench and the behavioural models of the two macros and the clock gate |
| `tests/` | model tests (pytest), unit benches, the four-state reset simulation, the bench cases in `tests/cases/` with their generator `tests/make_cases.py`, the faults that sign-off plants (`tests/faults/`), the crossing's formal proof (`tests/formal/`) and the inputs that the clock layer and endpoint slack checks were seen to fail on |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the project's Tcl flow on Yosys and OpenROAD, one script per stage; `bitslice.tcl` is also the slice placement script handed to the top level (`doc/integration.rst`); `load_estimates.py` compares global-route and extracted loads; `layout_picture.py` draws the picture above |
| `scripts/` | the project's own checks (floorplan and scan targets, bit-slice placement, SLVT share, reset X, clock insertion delay and skew with the estimate beside sign-off, clock guides at global route, clock layers, hand-off views), the crossing's arrival report, the clock wire measurement, a sink's clock path level by level (`clock_path.py`), the review rows' paths (`review_paths.py`), the ECO's paths beside sign-off's, the stage digests and the pin table generator |
| `signoff/` | the sign-off configuration `tfe.toml` with the faults, the locked limits and `pending`, which lists what is not met yet |
| `doc/` | specification (`specification.rst`, `interface.rst`, `algorithm.rst`, `schedule.rst`), the design review, `verification.rst`, which lists every check and the input it was seen to fail on, and `integration.rst`, the notes for the top level that places 32 copies, with its pin table in `generated/pins.rst` (written by `scripts/pin_table.py`) |
| `eco/` | the incremental route and legalization of the timing ECO (`eco_route.tcl`, `eco_place.tcl`), which can also route every signal net again after a functional patch, and the tools that release 1.3's patch used and a later functional ECO can use: the held-wire check, access points for new masters, the synthesis comparison and the router's marker table |
| `runs/` | the runs table, a record of each run that decided something, and the stage digests of run 010 (release 1.2), run 014 (release 1.3's patch) and run 017 (release 2.0's development build) |

## Tools

The project needs the machine's `signoff` command, which is the sign-off of
this block, and Yosys (with `read_slang`), SymbiYosys with ABC, OpenROAD,
OpenSTA, KLayout, Verilator, Icarus Verilog 13, Python 3.11 with numpy and
pytest, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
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
| `make pin-table RUN=010` | rewrites `doc/generated/pins.rst` from the LEF in `build/views/` |
| `make prove-crossing` | the crossing's formal proof on the RTL and its patched copies (about 6 minutes, four threads; not in CI) |
| `make compare-digests OTHER=path` | compares this build's stage digests with another build's table and names the first stage that differs |

`build/` is a link to a folder outside the checkout (for example
`ln -s /var/cache/tfe-build build`); every result in it is rebuilt by `make`
from committed files.

Run 010's `make signoff` of release 1.2 from a fresh clone took 1 h 29 min,
the sign-off run with its faults about 15 min of it. The thread counts are
fixed (4 for the stages, 14 for detailed routing, 8 for the timing ECO's
router), and a build of one commit on this machine repeats byte for byte at
every stage; `build/backend/stage_digests.txt` holds the digests to compare.
